ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build/tb
PYTHON ?= python3
JOBS ?= 2
SEED ?= 1

# SOURCES
PACKAGES := $(ROOT)/rtl/pkg/ipd_pkg.sv $(filter-out $(ROOT)/rtl/pkg/ipd_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*/*_pkg.sv)))
RTL_SOURCES ?= $(PACKAGES) \
	$(filter-out $(PACKAGES),$(sort $(wildcard $(ROOT)/rtl/*/*.sv))) \
	$(sort $(wildcard $(ROOT)/sim/ecp5/*.v $(ROOT)/sim/ecp5/*.sv))
INCLUDES := $(addprefix -I,$(sort $(dir $(wildcard $(ROOT)/rtl/*/*.svh))))
TB_SOURCES := $(wildcard $(ROOT)/tb/top/*.cpp)
CHECK_SOURCES := $(sort $(wildcard $(ROOT)/tb/checks/*.sv))
TB_HEADERS := $(wildcard $(ROOT)/tb/top/*.h)
MODEL_SOURCES := $(wildcard $(ROOT)/model/ipd/*.py)

# VERILATOR
VERILATOR_FLAGS := --cc --exe --build --timing --pins-inout-enables --assert --top-module ipd_top $(INCLUDES) \
	--timescale 1ns/1ps -Wno-fatal --x-assign unique --x-initial unique \
	-j $(JOBS) --build-jobs $(JOBS) -CFLAGS "-O2 -std=c++17" \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"

OBJ ?= $(BUILD)/obj
BINARY := $(OBJ)/Vipd_top
COVERAGE_BINARY := $(BUILD)/coverage/obj/Vipd_top

$(BINARY): $(RTL_SOURCES) $(CHECK_SOURCES) $(TB_SOURCES) $(TB_HEADERS)
	@test -n "$(filter %ipd_top.sv,$(RTL_SOURCES))" || { echo "ERROR no ipd_top.sv among the RTL sources"; exit 1; }
	mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) --Mdir $(OBJ) -o Vipd_top $(RTL_SOURCES) $(CHECK_SOURCES) $(TB_SOURCES) \
		> $(BUILD)/verilator.log 2>&1 || { tail -40 $(BUILD)/verilator.log; exit 1; }
	grep -c '%Warning' $(BUILD)/verilator.log | sed 's/^/verilator warnings: /' || true

$(COVERAGE_BINARY): $(RTL_SOURCES) $(CHECK_SOURCES) $(TB_SOURCES) $(TB_HEADERS)
	mkdir -p $(BUILD)/coverage/obj
	verilator $(VERILATOR_FLAGS) --coverage-line --coverage-toggle --Mdir $(BUILD)/coverage/obj -o Vipd_top \
		$(RTL_SOURCES) $(CHECK_SOURCES) $(TB_SOURCES) > $(BUILD)/coverage/verilator.log 2>&1 \
		|| { tail -40 $(BUILD)/coverage/verilator.log; exit 1; }

# TRAFFIC, BANKS AND EXPECTED RESULTS
MODEL_SUITES := mutations edge short vxlan8472 stacks geneve geneve_shared geneve_outer carrier carrier_edge \
	carrier_stacks carrier_off carrier_off_pw carrier_off_eoip carrier_off_mog
TB_SUITES := tb_min tb_mix tb_runt tb_rate tb_limit
include $(ROOT)/tb/banks.mk

# The middle sampling threshold is taken from the digests of the mutations suite.
$(BUILD)/banks.stamp: $(ROOT)/tb/banks.py $(ROOT)/tb/banks.mk $(ROOT)/tests/cases/mutations.frames $(MODEL_SOURCES)
	mkdir -p $(BUILD)
	$(PYTHON) $(ROOT)/tb/banks.py --model $(ROOT)/model --out $(BUILD)
	test "$$(cat $(BUILD)/banks.txt)" = "$$(printf '%s\n' $(BANKS))" || \
		{ echo "ERROR $(BUILD)/banks.txt does not list the banks of tb/banks.mk"; exit 1; }
	touch $@

$(BUILD)/traffic.stamp: $(ROOT)/tb/traffic.py
	mkdir -p $(BUILD)
	$(PYTHON) $(ROOT)/tb/traffic.py --out $(BUILD)
	touch $@

frames_path = $(if $(filter $(1),$(TB_SUITES)),$(BUILD)/$(1).frames,$(if $(filter stacks carrier_stacks,$(1)),\
	$(ROOT)/tests/cases/functional/$(1).frames,$(ROOT)/tests/cases/$(1).frames))

# The stacks suites must be what their generator writes today, or their holes may be open again.
STACKS := $(ROOT)/tests/cases/functional/stacks.frames $(ROOT)/tests/cases/functional/carrier_stacks.frames
$(BUILD)/stacks.stamp: $(STACKS) $(MODEL_SOURCES)
	mkdir -p $(BUILD)/stacks
	cd $(ROOT) && PYTHONPATH=model $(PYTHON) -m ipd.stacks --out $(BUILD)/stacks
	for file in $(STACKS); do \
		cmp $(BUILD)/stacks/$$(basename $$file) $$file || { echo "ERROR $$file differs from python3 -m ipd.stacks"; exit 1; }; \
	done
	touch $@

define expect_rule
$(BUILD)/$(1).$(2).expect: $(BUILD)/banks.stamp $(BUILD)/traffic.stamp $(BUILD)/stacks.stamp $(call frames_path,$(1)) \
		$(MODEL_SOURCES)
	cd $(ROOT) && PYTHONPATH=model $(PYTHON) -m ipd.expect --bank $(BUILD)/$(2).bank --bank-index 0 \
		--frames $(call frames_path,$(1)) --out $$@
endef
$(foreach suite,$(MODEL_SUITES) $(TB_SUITES),$(foreach bank,$(BANKS),$(eval $(call expect_rule,$(suite),$(bank)))))

EXPECT_FILES := $(foreach suite,$(MODEL_SUITES) $(TB_SUITES),$(foreach bank,$(BANKS),$(BUILD)/$(suite).$(bank).expect))

# The trace checks compare each rule decision on a probe bus with the lowest rule that hits.
define rules_rule
$(BUILD)/$(1).$(2).rules: $(BUILD)/banks.stamp $(BUILD)/traffic.stamp $(ROOT)/tb/banks.py $(MODEL_SOURCES)
	$(PYTHON) $(ROOT)/tb/banks.py --model $(ROOT)/model --rules $(call frames_path,$(1)) --bank $(BUILD)/$(2).bank \
		--out $$@
endef
$(foreach suite,$(TB_SUITES),$(foreach bank,$(BANKS),$(eval $(call rules_rule,$(suite),$(bank)))))

EXPECT_FILES += $(foreach suite,$(TB_SUITES),$(foreach bank,$(BANKS),$(BUILD)/$(suite).$(bank).rules))

# RUNS
RUN := $(PYTHON) $(ROOT)/tb/run.py --jobs $(JOBS)
RUN_ARGUMENTS := --data $(BUILD) --cases $(ROOT)/tests/cases --seed $(SEED)

.PHONY: tb-build tb-data tb-short tb-long tb-coverage tb-functional tb-run tb-plants tb-parser-planted

tb-build: $(BINARY)

tb-data: $(EXPECT_FILES)

tb-short: $(BINARY) $(EXPECT_FILES)
	$(RUN) --binary $(BINARY) --set short --timeout 600 --log $(BUILD)/short -- $(RUN_ARGUMENTS)

tb-long: $(BINARY) $(EXPECT_FILES)
	$(RUN) --binary $(BINARY) --set long --timeout 14400 --log $(BUILD)/long -- $(RUN_ARGUMENTS) --long

# One scenario by name, for example make -f tb/Makefile tb-run SCENARIO=swap
tb-run: $(BINARY) $(EXPECT_FILES)
	$(RUN) --binary $(BINARY) --scenario $(SCENARIO) --timeout 14400 --log $(BUILD)/named -- $(RUN_ARGUMENTS)

# Every planted fault of tb/top/plants.txt must fail its scenario with the message given.
# The planted copies of the RTL in tb/top/rtl_plants.tsv are each built as a binary of their own.
# PLANTS="a b" runs the faults named alone.
tb-plants: $(BINARY) $(EXPECT_FILES)
	$(PYTHON) $(ROOT)/tb/top/plants.py --binary $(BINARY) --table $(ROOT)/tb/top/plants.txt --jobs $(JOBS) \
		$(addprefix --only ,$(PLANTS)) \
		--rtl-table $(ROOT)/tb/top/rtl_plants.tsv --rtl-sources "$(RTL_SOURCES)" --rtl-build $(BUILD)/rtl_plants \
		--root $(ROOT) --log $(BUILD)/plants -- $(RUN_ARGUMENTS)

# Toggle points would count as lines in the LCOV file, so only line and branch points go into it.
COVERAGE := $(BUILD)/coverage
tb-coverage: $(COVERAGE_BINARY) $(EXPECT_FILES)
	rm -rf $(COVERAGE)/data && mkdir -p $(COVERAGE)/data
	$(RUN) --binary $(COVERAGE_BINARY) --set short --timeout 2400 --log $(COVERAGE)/logs -- \
		$(RUN_ARGUMENTS) --coverage $(COVERAGE)/data/run; \
	status=$$?; \
	verilator_coverage --write $(COVERAGE)/merged.dat $(COVERAGE)/data/*.dat && \
	verilator_coverage --filter-type line --write $(COVERAGE)/line.dat $(COVERAGE)/merged.dat && \
	verilator_coverage --filter-type branch --write $(COVERAGE)/branch.dat $(COVERAGE)/merged.dat && \
	verilator_coverage --write-info $(COVERAGE)/merged.info $(COVERAGE)/line.dat $(COVERAGE)/branch.dat && \
	$(PYTHON) $(ROOT)/tb/coverage.py --toggle $(COVERAGE)/merged.dat --scope ipd_top.ipd_top.subsystem --root $(ROOT) && \
	$(PYTHON) $(ROOT)/tb/coverage.py --info $(COVERAGE)/merged.info --root $(ROOT) --under rtl \
		--bar 90 && exit $$status

# Functional coverage of the last tb-short and tb-long runs, from the summaries beside their logs.
# FUNCTIONAL_SETS=short reports the short set alone.
FUNCTIONAL_SETS ?= short long
tb-functional:
	$(PYTHON) $(ROOT)/tb/functional.py --model $(ROOT)/model --data $(BUILD) --holes $(ROOT)/tb/functional_holes.txt \
		$(foreach set,$(FUNCTIONAL_SETS),--set $(set)=$(BUILD)/$(set))

# PLANTED PARSER
# The top level with the first planted copy of the parser, whose VXLAN turn is not followed
# by a skip. The alignment assertion must stop a scenario with VXLAN frames, and the same
# build must pass the smoke scenario, which has no tunnel, so that the stop is the plant's.
PLANTED := $(BUILD)/parser_planted
PLANTED_BINARY := $(PLANTED)/obj/Vipd_top
PLANTED_SOURCES := $(patsubst %/engine/engine_parser.sv,$(PLANTED)/engine_parser.sv,$(RTL_SOURCES))
PLANTED_SCENARIO ?= mutations
PLANTED_CLEAN_SCENARIO ?= smoke
ALIGNMENT_MESSAGE := parser alignment: the view was turned and the next step is not a skip

$(PLANTED)/engine_parser.sv: $(ROOT)/rtl/engine/engine_parser.sv $(ROOT)/tb/unit/engine/plant_alignment.py
	mkdir -p $(PLANTED)
	$(PYTHON) $(ROOT)/tb/unit/engine/plant_alignment.py --plant turn --source $< --out $@
	! cmp -s $@ $< || { echo "ERROR the planted copy of the parser is the parser"; rm -f $@; exit 1; }

$(PLANTED_BINARY): $(PLANTED)/engine_parser.sv $(RTL_SOURCES) $(CHECK_SOURCES) $(TB_SOURCES) $(TB_HEADERS)
	@test "$(words $(filter $(PLANTED)/engine_parser.sv,$(PLANTED_SOURCES)))" = 1 || \
		{ echo "ERROR the planted parser did not replace engine_parser.sv among the RTL sources"; exit 1; }
	mkdir -p $(PLANTED)/obj
	verilator $(VERILATOR_FLAGS) --Mdir $(PLANTED)/obj -o Vipd_top $(PLANTED_SOURCES) $(CHECK_SOURCES) \
		$(TB_SOURCES) > $(PLANTED)/verilator.log 2>&1 || { tail -40 $(PLANTED)/verilator.log; exit 1; }

tb-parser-planted: $(PLANTED_BINARY) $(EXPECT_FILES)
	timeout 1800 $(PLANTED_BINARY) --scenario $(PLANTED_CLEAN_SCENARIO) $(RUN_ARGUMENTS) \
		> $(PLANTED)/$(PLANTED_CLEAN_SCENARIO).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || grep -q "$(ALIGNMENT_MESSAGE)" $(PLANTED)/$(PLANTED_CLEAN_SCENARIO).log || \
		! grep -q "^PASS $(PLANTED_CLEAN_SCENARIO)" $(PLANTED)/$(PLANTED_CLEAN_SCENARIO).log; then \
		echo "FAIL the planted parser does not pass $(PLANTED_CLEAN_SCENARIO), which has no tunnel (exit status $$status," \
			"log $(PLANTED)/$(PLANTED_CLEAN_SCENARIO).log)"; exit 1; \
	fi
	timeout 1800 $(PLANTED_BINARY) --scenario $(PLANTED_SCENARIO) $(RUN_ARGUMENTS) \
		> $(PLANTED)/$(PLANTED_SCENARIO).log 2>&1; \
	status=$$?; \
	if grep -m1 "$(ALIGNMENT_MESSAGE)" $(PLANTED)/$(PLANTED_SCENARIO).log && [ $$status -ne 0 ] && \
		! grep -q "^PASS $(PLANTED_SCENARIO)" $(PLANTED)/$(PLANTED_SCENARIO).log; then \
		echo "PASS the alignment assertion stopped $(PLANTED_SCENARIO) on the planted parser (exit status $$status)"; \
	else \
		echo "FAIL the planted parser ran $(PLANTED_SCENARIO) without the alignment message (exit status $$status," \
			"log $(PLANTED)/$(PLANTED_SCENARIO).log)"; exit 1; \
	fi

# ENGINE IN OVERLOAD
# No legal spacing outruns an engine, so the overload runs give one tap a PHY clock half as
# fast again, in a build whose clock monitor takes it. The monitor's tolerance is the only
# change to the RTL, and the planted errors of plants_overload.txt must each fail their run.
OVERLOAD := $(BUILD)/overload
OVERLOAD_BINARY := $(OVERLOAD)/obj/Vipd_top
OVERLOAD_SOURCES := $(patsubst %/tap/clock_monitor.sv,$(OVERLOAD)/clock_monitor.sv,$(RTL_SOURCES))

$(OVERLOAD)/clock_monitor.sv: $(ROOT)/rtl/tap/clock_monitor.sv
	mkdir -p $(OVERLOAD)
	sed 's/\(parameter int TOLERANCE *= *\)6,/\16000,/' $< > $@
	! cmp -s $@ $< || { echo "ERROR the clock monitor's tolerance was not widened"; rm -f $@; exit 1; }

$(OVERLOAD_BINARY): $(OVERLOAD)/clock_monitor.sv $(RTL_SOURCES) $(CHECK_SOURCES) $(TB_SOURCES) $(TB_HEADERS)
	@test "$(words $(filter $(OVERLOAD)/clock_monitor.sv,$(OVERLOAD_SOURCES)))" = 1 || \
		{ echo "ERROR the widened clock monitor did not replace clock_monitor.sv among the RTL sources"; exit 1; }
	mkdir -p $(OVERLOAD)/obj
	verilator $(VERILATOR_FLAGS) -CFLAGS -DTB_WIDE_MONITOR --Mdir $(OVERLOAD)/obj -o Vipd_top $(OVERLOAD_SOURCES) \
		$(CHECK_SOURCES) $(TB_SOURCES) > $(OVERLOAD)/verilator.log 2>&1 || { tail -40 $(OVERLOAD)/verilator.log; exit 1; }

.PHONY: tb-overload
tb-overload: $(OVERLOAD_BINARY) $(EXPECT_FILES)
	$(RUN) --binary $(OVERLOAD_BINARY) --scenario rate_overload --scenario rate_overload_geneve --timeout 3600 \
		--log $(OVERLOAD)/runs -- $(RUN_ARGUMENTS)
	$(PYTHON) $(ROOT)/tb/top/plants.py --binary $(OVERLOAD_BINARY) --table $(ROOT)/tb/top/plants_overload.txt \
		--jobs $(JOBS) --log $(OVERLOAD)/plants -- $(RUN_ARGUMENTS)
