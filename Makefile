TOP      := ipd_top
BUILD    := build
DEVICE   := --85k --package CABGA381 --speed 8
LPF      := constraints/ipd.lpf
SEED     := $(shell cat flow/seed)
SEEDS    := $(SEED) 1 23 37  # the committed seed and three others
STAMP    := python3 tools/stamp.py

# SOURCES
PACKAGES   := rtl/pkg/ipd_pkg.sv $(filter-out rtl/pkg/ipd_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
UNIT_RTL   := $(sort $(wildcard rtl/lib/*.sv rtl/digest/*.sv rtl/engine/*.sv rtl/tap/*.sv rtl/host/*.sv \
                rtl/trace/*.sv rtl/sdram/*.sv))
TOP_RTL    := $(sort $(wildcard rtl/top/*.sv))
RTL        := $(PACKAGES) $(filter-out $(PACKAGES),$(UNIT_RTL) $(TOP_RTL))
HEADERS    := $(sort $(wildcard rtl/*/*.svh))
INCLUDES   := $(addprefix -I,$(sort $(dir $(RTL) $(HEADERS))))
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v))
BLACKBOX   := flow/ecp5_blackbox.sv

YOSYS_VERSION    := --tool "yosys -V"
NEXTPNR_VERSION  := --tool "nextpnr-ecp5 --version"

.PHONY: all ci release clean lint pins model-test tb-short tb-long tb-plants tb-overload fourstate units tb-netlist synth pack pnr pnr-seeds formal \
        ooc placement-png constraints faults bitstream release-tests release-checks release-pnr release-ooc \
        crossings crossings-netlist crossings-test ooc-seeds handoff handoff-planted tb-functional growth growth-planted \
        preflight preflight-planted faults-baseline faults-planted tb-coverage tb-parser-planted gate-planted model-plants

all: lint pins synth pack

ci:
	bash flow/ci.sh

# LINT
lint:
	@mkdir -p $(BUILD)/lint
	@$(STAMP) --name lint --stamp $(BUILD)/lint/stamp \
	  --inputs $(RTL) $(HEADERS) $(SIM_MODELS) $(BLACKBOX) flow/verilator.vlt flow/lint.sh rtl/ipd_subsystem.f \
	  --tool "verilator --version" $(YOSYS_VERSION) \
	  -- bash flow/lint.sh "$(TOP)" "$(INCLUDES)" "$(RTL)" "$(SIM_MODELS)"

# PIN PLAN
constraints:
	python3 tools/pinplan.py --lpf $(LPF)

pins:
	@mkdir -p $(BUILD)/pins
	python3 tools/pinplan.py --lpf $(BUILD)/pins/ipd.lpf
	cmp $(BUILD)/pins/ipd.lpf $(LPF) || { echo "pins: $(LPF) differs from what tools/pinplan.py writes"; exit 1; }
	python3 tools/pinplan.py --check $(LPF)
	python3 tools/pinplan.py --check-board doc/board.rst

# MODEL AND TESTBENCH
model-test:
	PYTHONPATH=model python3 -m pytest -q tests/model

# Each planted fault of the model and the case generator must fail its named tests.
model-plants:
	python3 tests/model/plants.py

tb-short:
	$(MAKE) -C tb tb-short

# The unit groups build in folders of their own, so four run side by side, each group's
# output kept together.
UNIT_GROUPS := digest engine tap host sdram trace gate
UNIT_TARGETS_digest := test
UNIT_TARGETS_engine := parser engine
UNIT_TARGETS_tap    := test
UNIT_TARGETS_host   := all
UNIT_TARGETS_sdram  := test
UNIT_TARGETS_trace  := test
UNIT_TARGETS_gate   := test hold

units:
	$(MAKE) --no-print-directory -k -j4 --output-sync=recurse $(addprefix unit-,$(UNIT_GROUPS))

unit-%:
	$(MAKE) -C tb/unit/$* $(UNIT_TARGETS_$*)

gate-planted:
	$(MAKE) -C tb/unit/gate planted

# Each row of a unit's mutant table is a copy of one source with a planted fault, which that
# unit's testbench must report. The five tables build in folders of their own and run side by side.
UNIT_MUTANTS := digest:mutants host:mutants-shell host:mutants-registers sdram:mutants trace:mutants
.PHONY: unit-mutants
unit-mutants:
	$(MAKE) --no-print-directory -k -j5 --output-sync=recurse $(addprefix unit-mutants-,$(subst :,@,$(UNIT_MUTANTS)))

unit-mutants-%:
	$(MAKE) -C tb/unit/$(firstword $(subst @, ,$*)) $(lastword $(subst @, ,$*))

# RATES
# Release 1.1 must miss line time at the short gaps (exit 3). Each plant is applied to the
# testbench table as it stands, and the result must be refused (exit 4) with the message of
# its expect line.
.PHONY: rates-check
rates-check:
	python3 tools/rates.py --check
	@python3 tools/rates.py --check --design 1.1 > /dev/null; code=$$?; \
	test $$code -eq 3 || { echo "rates-check: design 1.1 gave exit $$code, not a miss of line time"; exit 1; }; \
	echo "rates-check: design 1.1 misses line time, as it must"
	@plants=$$(ls tests/cases/rates/*.plant) || exit 1; \
	for plant in $$plants; do \
	  expect=$$(sed -n 's|^expect: ||p' $$plant); \
	  output=$$(python3 tools/rates.py --check-tb tb/top/rates.cpp --plant $$plant); code=$$?; \
	  if [ $$code -ne 4 ] || [ -z "$$expect" ] || ! printf '%s\n' "$$output" | grep -qF "$$expect"; then \
	    printf '%s\n' "$$output" | grep FAIL; \
	    echo "rates-check: $$plant gave exit $$code without \"$$expect\""; exit 1; \
	  fi; \
	  echo "rates-check: $$plant refused ($$expect)"; \
	done
	python3 tools/rates.py --check-tb tb/top/rates.cpp

tb-long:
	$(MAKE) -C tb tb-long

tb-plants:
	$(MAKE) -C tb tb-plants

# The engine timed behind a tap clock half as fast again, in a build with a widened clock monitor
tb-overload:
	$(MAKE) -C tb tb-overload

tb-functional:
	$(MAKE) -C tb tb-functional

tb-coverage:
	$(MAKE) -C tb tb-coverage

tb-parser-planted:
	$(MAKE) -C tb tb-parser-planted

fourstate:
	$(MAKE) -C tb/fourstate run planted planted-cell

# NETLIST SMOKE
tb-netlist: synth
	$(MAKE) -C tb/netlist smoke smoke-negative

# The expected records of the netlist smoke test, for every bank of tb/banks.mk, without
# the netlist, so that CI reads tb/netlist/Makefile and checks its bank list. The folder is
# its own, because the release runs this beside tb-netlist.
.PHONY: netlist-data
netlist-data:
	$(MAKE) -C tb/netlist data BUILD=$(abspath $(BUILD))/netlist-data

# BOUNDED CHECK OF THE REGISTER CROSSING
formal:
	$(MAKE) -C tb/unit/host formal TASKS="cover quick_bmc"

# PROOF OF THE PARSER ALIGNMENT RULE
# abc pdr and k-induction beside a bounded check, then the planted parsers. Each task stops
# after an hour, and the whole target after three.
.PHONY: parser-proof
parser-proof:
	timeout 10800 python3 tb/formal/parser/prove.py --root . --build $(BUILD)/parser-proof

# PLANTED FAULTS
# The tool is first run on its own planted inputs, so that no catch is counted by a tool
# that takes a check which did not run for one that failed.
# CI runs the rows of FAULTS_CI (FAULT_SET=ci), among them F3 in the constraints, and the
# release runs every row.
FAULT_JOBS := 4
FAULT_SET  ?= all
FAULTS_CI  := F1 F3 F10 F12 F13 F20 F21 F22 F23

faults: faults-planted
	python3 tools/faults.py run --jobs $(FAULT_JOBS) --logs $(BUILD)/faults \
	  $(if $(filter ci,$(FAULT_SET)),--only $(FAULTS_CI),$(if $(filter all,$(FAULT_SET)),,$(error FAULT_SET is ci or all)))

# Each check of the table must pass on the tree without a fault, or its catches mean nothing.
faults-baseline:
	python3 tools/faults.py baseline --logs $(BUILD)/faults

faults-planted:
	python3 -m pytest -q -p no:cacheprovider tests/faults

# SYNTHESIS
synth:
	@mkdir -p $(BUILD)/synth
	@printf '%s\n' --top $(TOP) --empty-blackboxes $(INCLUDES) $(BLACKBOX) $(RTL) > $(BUILD)/synth/sources.f
	@$(STAMP) --name synth --stamp $(BUILD)/synth/stamp \
	  --inputs $(RTL) $(HEADERS) $(BLACKBOX) $(BUILD)/synth/sources.f \
	  --outputs $(BUILD)/synth/$(TOP).json $(BUILD)/synth/utilization.txt \
	  $(YOSYS_VERSION) \
	  -- yosys -q -l $(BUILD)/synth/yosys.log -p "read_slang -f $(BUILD)/synth/sources.f; hierarchy -top $(TOP); \
	     synth_ecp5 -nowidelut -top $(TOP) -json $(BUILD)/synth/$(TOP).json; tee -q -o $(BUILD)/synth/utilization.txt stat"
	python3 flow/utilization.py $(BUILD)/synth/utilization.txt

# PACK
pack: synth
	@mkdir -p $(BUILD)/pack
	@$(STAMP) --name pack --stamp $(BUILD)/pack/stamp \
	  --inputs $(BUILD)/synth/$(TOP).json $(LPF) \
	  --outputs $(BUILD)/pack/nextpnr.log \
	  $(NEXTPNR_VERSION) \
	  -- nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/$(TOP).json --lpf $(LPF) \
	     --pack-only --threads 1 -q -l $(BUILD)/pack/nextpnr.log
	python3 tools/pinplan.py --check $(LPF) --netlist $(BUILD)/synth/$(TOP).json
	python3 flow/pack_report.py $(BUILD)/pack/nextpnr.log

# ASIC HAND-OFF
handoff:
	python3 flow/handoff_check.py --build $(BUILD)/handoff

handoff-planted:
	python3 flow/handoff_planted.py --build $(BUILD)/handoff-planted --clean $(BUILD)/handoff

# CLOCK CROSSINGS
crossings: crossings-netlist crossings-test

crossings-netlist: synth
	python3 flow/crossings_netlist.py $(BUILD)/synth/$(TOP).json

crossings-test:
	bash flow/crossings_test.sh $(BUILD)/crossings-test

# PLACE AND ROUTE
pnr: synth
	@$(MAKE) --no-print-directory pnr-run SEED_DIR=$(BUILD)/pnr RUN_SEED=$(SEED) THREADS=2
	ecppack --compress --input $(BUILD)/pnr/$(TOP).config --bit $(BUILD)/pnr/$(TOP).bit

pnr-run:
	@mkdir -p $(SEED_DIR)
	@$(STAMP) --name "pnr seed $(RUN_SEED)" --stamp $(SEED_DIR)/stamp \
	  --inputs $(BUILD)/synth/$(TOP).json $(LPF) flow/pnr.sh flow/post_route.py flow/global_routes.py flow/clock_routes.py \
	    flow/budget/lock_tap_clocks.py flow/place_sdram_dq.py \
	  --outputs $(SEED_DIR)/report.json $(SEED_DIR)/$(TOP).config $(SEED_DIR)/clock_routes.json \
	  $(NEXTPNR_VERSION) \
	  -- bash flow/pnr.sh $(SEED_DIR) $(RUN_SEED) $(THREADS) $(BUILD)/synth/$(TOP).json; routed=$$?; \
	python3 flow/timing_report.py $(SEED_DIR)/report.json --log $(SEED_DIR)/nextpnr.log; timing=$$?; \
	python3 flow/budget/budget.py --check --routed $(SEED_DIR)/routed.json \
	  --report $(SEED_DIR)/report.json; budget=$$?; \
	python3 flow/clock_check.py --routes $(SEED_DIR)/clock_routes.json --netlist $(BUILD)/synth/$(TOP).json; \
	clocks=$$?; \
	python3 flow/crossings.py $(SEED_DIR)/report.json --netlist $(SEED_DIR)/routed.json; crossings=$$?; \
	test $$routed -eq 0 -a $$timing -eq 0 -a $$budget -eq 0 -a $$clocks -eq 0 -a $$crossings -eq 0

pnr-seeds: synth
	@$(MAKE) --no-print-directory -k -j4 $(addprefix pnr-seed-,$(SEEDS)); \
	  python3 flow/seed_summary.py --committed $(SEED) $(foreach s,$(SEEDS),$(BUILD)/pnr-seed-$(s))

pnr-seed-%:
	-@$(MAKE) --no-print-directory pnr-run SEED_DIR=$(BUILD)/pnr-seed-$* RUN_SEED=$* THREADS=1 \
	  > $(BUILD)/pnr-seed-$*.out 2>&1; status=$$?; mkdir -p $(BUILD)/pnr-seed-$*; \
	  echo $$status > $(BUILD)/pnr-seed-$*/status; tail -n 40 $(BUILD)/pnr-seed-$*.out

# OUT OF CONTEXT
# unit, top module and clocks at one third above their targets
OOC_UNITS := receiver parser gather engine digest merge pps host trace sdram
OOC_TOP_receiver := tap_shell
OOC_CLOCKS_receiver := rx_clk=166.7 clk_core=66.7
OOC_TOP_parser := engine_parser
OOC_CLOCKS_parser := clk=66.7
OOC_TOP_gather := engine_gather
OOC_CLOCKS_gather := clk=66.7
OOC_TOP_engine := digest_engine
OOC_CLOCKS_engine := clk=66.7
OOC_TOP_digest := digest_core
OOC_CLOCKS_digest := clk=66.7
OOC_TOP_merge := record_merge
OOC_CLOCKS_merge := clk=66.7
OOC_TOP_pps := pps_capture
OOC_CLOCKS_pps := clk_time=166.7 clk_core=66.7
OOC_TOP_host := host_shell
OOC_CLOCKS_host := clk_bridge=133.3 clk_core=66.7 clk_time=166.7
OOC_TOP_trace := trace_capture
OOC_CLOCKS_trace := clk_core=66.7 clk_time=166.7
OOC_TOP_sdram := sdram_interface
OOC_CLOCKS_sdram := clk_time=166.7 clk_read=166.7

ooc: $(addprefix ooc-,$(OOC_UNITS))

ooc-%:
	@test -n "$(OOC_TOP_$*)" || { echo "ooc: no unit named $*"; exit 1; }
	@mkdir -p $(BUILD)/ooc/$*
	@printf '%s\n' --top $(OOC_TOP_$*) --empty-blackboxes $(INCLUDES) $(BLACKBOX) $(RTL) > $(BUILD)/ooc/$*/sources.f
	@$(STAMP) --name "ooc $*" --stamp $(BUILD)/ooc/$*/stamp \
	  --inputs $(RTL) $(HEADERS) $(BLACKBOX) flow/ooc.sh flow/ooc_clocks.py $(BUILD)/ooc/$*/sources.f \
	  --outputs $(BUILD)/ooc/$*/report.json \
	  $(YOSYS_VERSION) $(NEXTPNR_VERSION) \
	  -- env OOC_OUT=$(BUILD)/ooc/$* bash flow/ooc.sh $* $(OOC_TOP_$*) "$(OOC_CLOCKS_$*)"; routed=$$?; \
	python3 flow/timing_report.py $(BUILD)/ooc/$*/report.json --log $(BUILD)/ooc/$*/nextpnr.log \
	  --targets $(OOC_CLOCKS_$*); timing=$$?; test $$routed -eq 0 -a $$timing -eq 0

# UNIT GROWTH
# The parser and the templates, gather and reorder buffer unit against release 1.2, bound to a
# tenth, with their growth over release 1.0 beside it, and every unit against release 1.2,
# reported only. growth-planted runs the bound against a baseline whose parser is a tenth and
# more below the measured one, and must fail.
GROWTH_BOUNDED := runs/20-growth-release-1.2.json
GROWTH_FIRST   := runs/16-growth-release-1.0.json
GROWTH_LAST    := runs/23-growth-release-1.3.json

growth:
	@mkdir -p $(BUILD)/growth
	@printf '%s\n' --empty-blackboxes $(INCLUDES) $(BLACKBOX) $(RTL) > $(BUILD)/growth/sources.f
	bash flow/growth.sh $(BUILD)/growth
	python3 flow/growth.py $(BUILD)/growth --json $(BUILD)/growth/growth.json \
	  $(if $(NO_BASELINE),,--bounded $(GROWTH_BOUNDED) --first $(GROWTH_FIRST) --last $(GROWTH_LAST))

growth-planted:
	@test -f $(BUILD)/growth/growth.json || { echo "growth-planted: no measurement, run make growth first"; exit 1; }
	python3 -c 'import json, sys; data = json.load(open(sys.argv[1])); \
	  data["units"]["parser"]["LUT"] = int(data["units"]["parser"]["LUT"] / 1.12); \
	  json.dump(data, open(sys.argv[2], "w"))' $(BUILD)/growth/growth.json $(BUILD)/growth/planted-baseline.json
	@if python3 flow/growth.py $(BUILD)/growth --json $(BUILD)/growth/planted.json \
	    --bounded $(BUILD)/growth/planted-baseline.json --first $(GROWTH_FIRST) > $(BUILD)/growth/planted.log; then \
	  cat $(BUILD)/growth/planted.log; echo "growth-planted: FAIL, the bound passed a parser 12% over its baseline"; exit 1; \
	elif grep -q "^parser *LUT .* OVER" $(BUILD)/growth/planted.log; then \
	  grep "OVER" $(BUILD)/growth/planted.log; echo "growth-planted: PASS, the bound failed on the planted baseline"; \
	else \
	  cat $(BUILD)/growth/planted.log; echo "growth-planted: FAIL, the bound failed for another reason"; exit 1; \
	fi

# OUT OF CONTEXT ON FOUR SEEDS
# One unit on the committed seed and the three others side by side, for example
# make ooc-seeds UNIT=host. Every seed must meet every clock of the unit.
ooc-seeds:
	@test -n "$(OOC_TOP_$(UNIT))" || { echo "ooc-seeds: no unit named $(UNIT)"; exit 1; }
	@$(MAKE) --no-print-directory -k -j4 $(addprefix seed-ooc-,$(SEEDS)) UNIT=$(UNIT); status=$$?; \
	for seed in $(SEEDS); do \
	  echo "seed $$seed: $$(cat $(BUILD)/ooc-seeds/$(UNIT)/$$seed/result 2>/dev/null || echo 'did not run')"; \
	  sed -n '2,/^$$/p' $(BUILD)/ooc-seeds/$(UNIT)/$$seed/timing.txt 2>/dev/null; \
	done; exit $$status

seed-ooc-%:
	@test -n "$(OOC_TOP_$(UNIT))" || { echo "ooc-seeds: no unit named $(UNIT)"; exit 1; }
	@mkdir -p $(BUILD)/ooc-seeds/$(UNIT)/$*
	@rm -f $(BUILD)/ooc-seeds/$(UNIT)/$*/result
	@printf '%s\n' --top $(OOC_TOP_$(UNIT)) --empty-blackboxes $(INCLUDES) $(BLACKBOX) $(RTL) \
	  > $(BUILD)/ooc-seeds/$(UNIT)/$*/sources.f
	@OOC_OUT=$(BUILD)/ooc-seeds/$(UNIT)/$* OOC_SEED=$* bash flow/ooc.sh $(UNIT) $(OOC_TOP_$(UNIT)) "$(OOC_CLOCKS_$(UNIT))" \
	  > $(BUILD)/ooc-seeds/$(UNIT)/$*/run.log 2>&1; routed=$$?; \
	python3 flow/timing_report.py $(BUILD)/ooc-seeds/$(UNIT)/$*/report.json --log $(BUILD)/ooc-seeds/$(UNIT)/$*/nextpnr.log \
	  --targets $(OOC_CLOCKS_$(UNIT)) > $(BUILD)/ooc-seeds/$(UNIT)/$*/timing.txt 2>&1; timing=$$?; \
	if [ $$routed -eq 0 -a $$timing -eq 0 ]; then echo pass > $(BUILD)/ooc-seeds/$(UNIT)/$*/result; \
	else echo "FAIL, see $(BUILD)/ooc-seeds/$(UNIT)/$*" > $(BUILD)/ooc-seeds/$(UNIT)/$*/result; exit 1; fi

# FLOORPLAN PICTURE
ROUTED ?= $(BUILD)/pnr/routed.json

placement-png:
	@test -f $(ROUTED) || { echo "placement: no routed design at $(ROUTED)"; exit 1; }
	python3 flow/placement_png.py $(ROUTED) $(dir $(ROUTED))placement.png

# BITSTREAM OF THE COMMITTED SEED
# The USERCODE carries the value of the VERSION register, 0x00010004, which ecppack takes in decimal.
USERCODE := 65540

bitstream: synth
	@version=$$(sed -n "s/.*VERSION_VALUE *= *32'h\([0-9a-fA-F_]*\);.*/\1/p" rtl/pkg/ipd_pkg.sv | tr -d _); \
	test "$$(printf '%d' 0x$$version 2>/dev/null)" = "$(USERCODE)" || \
	  { echo "bitstream: USERCODE $(USERCODE) is not VERSION_VALUE 0x$$version of rtl/pkg/ipd_pkg.sv"; exit 1; }
	@$(MAKE) --no-print-directory pnr-seed-$(SEED)
	@mkdir -p $(BUILD)/bitstream
	ecppack --compress --usercode $(USERCODE) $(BUILD)/pnr-seed-$(SEED)/$(TOP).config $(BUILD)/bitstream/$(TOP).bit
	@{ echo "commit    $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ', with uncommitted changes')"; \
	  echo "seed      $(SEED), checks exit $$(cat $(BUILD)/pnr-seed-$(SEED)/status)"; \
	  echo "usercode  $(USERCODE) (0x$$(printf '%08X' $(USERCODE)))"; \
	  echo "size      $$(stat -c %s $(BUILD)/bitstream/$(TOP).bit) bytes"; \
	  echo "sha256    $$(sha256sum $(BUILD)/bitstream/$(TOP).bit | cut -d' ' -f1)"; \
	  echo "yosys     $$(yosys -V)"; \
	  echo "nextpnr   $$(nextpnr-ecp5 --version 2>&1 | head -n 1)"; \
	  echo "ecppack   $$(ecppack --help 2>&1 | grep -m 1 Version)"; } | tee $(BUILD)/bitstream/record.txt
	@test "$$(cat $(BUILD)/pnr-seed-$(SEED)/status)" = 0 || \
	  { echo "bitstream: seed $(SEED) failed a check, see $(BUILD)/pnr-seed-$(SEED).out"; exit 1; }

# RELEASE STAGES
# Each group runs its stages in this order. CI runs some of them, and the preflight check
# requires every CI stage to be listed here as well. The testbench stages share one
# testbench build and the functional report reads the short and long logs, so they form one
# group. The other checks build in folders of their own and run beside it.
RELEASE_SYNTH   := synth
RELEASE_TESTS   := tb-short tb-long tb-functional tb-overload tb-plants tb-parser-planted tb-coverage tb-netlist
RELEASE_CHECKS  := preflight-planted lint pins rates-check model-test model-plants units unit-mutants gate-planted fourstate \
                   formal parser-proof faults faults-baseline pack crossings handoff handoff-planted netlist-data
RELEASE_PNR     := pnr-seeds bitstream
RELEASE_OOC     := ooc ooc-seeds growth growth-planted
RELEASE_PICTURE := placement-png
RELEASE_JOBS    := 4   # testbench scenarios side by side in the release

# PREFLIGHT
preflight:
	python3 tools/preflight.py --build $(BUILD) --ci flow/ci.sh \
	  --targets $(RELEASE_SYNTH) $(RELEASE_TESTS) $(RELEASE_CHECKS) $(RELEASE_PNR) $(RELEASE_OOC) $(RELEASE_PICTURE) \
	  tb:tb-coverage tb:tb-parser-planted tb/unit/gate:planted

preflight-planted:
	python3 tools/preflight.py --planted --ci flow/ci.sh \
	  --targets $(RELEASE_SYNTH) $(RELEASE_TESTS) $(RELEASE_CHECKS) $(RELEASE_PNR) $(RELEASE_OOC) $(RELEASE_PICTURE)

# EVERYTHING FROM COMMITTED FILES
# After synthesis four groups run side by side: the testbench stages, the other checks, the
# four seeds with the bitstream, and the out-of-context units with the growth figures. Each
# group runs its stages one after another. Each stage runs in
# a make of its own even when one before it failed, and its result goes into the summary of
# its group. The release fails if any stage failed or any group did not report every stage.
SUMMARIES := $(BUILD)/release/summary

define run_stages
mkdir -p $(SUMMARIES); summary=$(SUMMARIES)/$(1).txt; : > $$summary; status=0; \
for stage in $(3); do \
  echo "==== release $(1): $$stage"; \
  start=$$(date +%s); \
  $(MAKE) --no-print-directory $(2) $$stage; code=$$?; \
  if [ $$code -eq 0 ]; then result=pass; else result=FAIL; status=1; fi; \
  printf '%-10s %-18s %-5s %6d s\n' $(1) $$stage $$result $$(( $$(date +%s) - start )) >> $$summary; \
done; \
echo "==== release $(1): summary"; cat $$summary; exit $$status
endef

RELEASE_GROUPS := synthesis:$(words $(RELEASE_SYNTH)) tests:$(words $(RELEASE_TESTS)) checks:$(words $(RELEASE_CHECKS)) pnr:$(words $(RELEASE_PNR)) \
                  ooc:$(words $(RELEASE_OOC)) picture:$(words $(RELEASE_PICTURE))

release:
	@$(MAKE) --no-print-directory preflight
	rm -rf $(BUILD)/lint $(BUILD)/pins $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr $(BUILD)/pnr-seed-* $(BUILD)/ooc \
	  $(BUILD)/bitstream $(BUILD)/tb $(BUILD)/crossings-test $(BUILD)/ooc-seeds $(BUILD)/growth $(BUILD)/release \
	  $(BUILD)/digest $(BUILD)/engine $(BUILD)/tap $(BUILD)/host $(BUILD)/sdram $(BUILD)/trace $(BUILD)/gate \
	  $(BUILD)/fourstate $(BUILD)/netlist $(BUILD)/handoff $(BUILD)/handoff-planted $(BUILD)/parser-proof \
	  $(BUILD)/faults $(BUILD)/netlist-data
	@mkdir -p $(SUMMARIES) && date +%s > $(SUMMARIES)/started
	-@$(call run_stages,synthesis,-j1,$(RELEASE_SYNTH))
	-@$(MAKE) --no-print-directory -k -j4 release-tests release-checks release-pnr release-ooc
	-@$(call run_stages,picture,ROUTED=$(BUILD)/pnr-seed-$(SEED)/routed.json,$(RELEASE_PICTURE))
	@echo "==== release: summary"; status=0; \
	for group in $(RELEASE_GROUPS); do \
	  name=$${group%:*}; wanted=$${group#*:}; \
	  reported=$$(cat $(SUMMARIES)/$$name.txt 2>/dev/null | wc -l); \
	  cat $(SUMMARIES)/$$name.txt 2>/dev/null; \
	  if [ $$reported -ne $$wanted ]; then \
	    echo "$$name: $$reported of $$wanted stages reported, the group did not finish"; status=1; \
	  fi; \
	done; \
	passed=$$(cat $(SUMMARIES)/*.txt | grep -c ' pass '); failed=$$(cat $(SUMMARIES)/*.txt | grep -c ' FAIL '); \
	echo "release: $$passed passed, $$failed failed, $$(( $$(date +%s) - $$(cat $(SUMMARIES)/started) )) s"; \
	test $$failed -eq 0 -a $$status -eq 0

release-tests:
	@$(call run_stages,tests,-j1 -k JOBS=$(RELEASE_JOBS),$(RELEASE_TESTS))

release-checks:
	@$(call run_stages,checks,-j1 -k,$(RELEASE_CHECKS))

release-pnr:
	@$(call run_stages,pnr,-j1 -k,$(RELEASE_PNR))

release-ooc:
	@$(call run_stages,ooc,-k -j5 UNIT=host,$(RELEASE_OOC))

clean:
	rm -rf $(BUILD)/lint $(BUILD)/pins $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr $(BUILD)/pnr-seed-* $(BUILD)/ooc \
	  $(BUILD)/bitstream $(BUILD)/crossings-test
