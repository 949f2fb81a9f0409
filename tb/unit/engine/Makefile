ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/engine
$(shell mkdir -p $(BUILD))
RTL := $(ROOT)/rtl
CASES := $(ROOT)/tests/cases
SOURCES := $(RTL)/pkg/ipd_pkg.sv $(RTL)/lib/ipd_clock_gate.sv $(RTL)/lib/ipd_sram_sdp.sv $(RTL)/digest/digest_core.sv \
  $(RTL)/digest/rule_match.sv $(RTL)/digest/record_builder.sv $(RTL)/engine/engine_parser.sv \
  $(RTL)/engine/engine_gather.sv $(RTL)/engine/digest_engine.sv
# The parser's alignment rule is bound into every parser build and the hit entry rules into
# every engine build, and --assert runs them.
CHECKS := $(ROOT)/tb/checks/parser_alignment.sv
ENGINE_CHECKS := $(CHECKS) $(ROOT)/tb/checks/hit_entries.sv
VERILATOR_FLAGS := --cc --exe --build -j 2 -Wall -Wno-UNUSEDPARAM -O2 --x-assign unique --x-initial unique --assert
PYTHON := PYTHONPATH=$(ROOT)/model python3
CARRIER_SUITES := carrier carrier_edge carrier_off carrier_off_pw carrier_off_eoip carrier_off_mog
SUITES := mutations vxlan8472 edge short geneve geneve_shared $(CARRIER_SUITES)
TAP := 3
FIFO_LIMIT := 144

SUITE_BANK_vxlan8472     := bank_8472
SUITE_BANK_geneve        := bank_geneve
SUITE_BANK_geneve_shared := bank_geneve_shared
$(foreach s,$(CARRIER_SUITES),$(eval SUITE_BANK_$(s) := bank_$(s)))
bank_of = $(BUILD)/$(or $(SUITE_BANK_$(1)),bank_default).txt

.PHONY: all lint parser engine banks reset throughput mixed planted alignment-planted ooc

all: lint parser engine banks reset throughput mixed planted

# LINT
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module digest_engine $(SOURCES) $(ENGINE_CHECKS)
	yosys -q -p 'read_slang $(SOURCES); hierarchy -top digest_engine'

# EXPECTATIONS
BANKS := $(BUILD)/bank_default.txt $(BUILD)/bank_8472.txt $(BUILD)/bank_p256.txt $(BUILD)/bank_second.txt \
  $(BUILD)/bank_rules.txt $(BUILD)/bank_geneve.txt $(BUILD)/bank_geneve_shared.txt $(BUILD)/bank_services.txt \
  $(CARRIER_SUITES:%=$(BUILD)/bank_%.txt)

$(BANKS) &: write_banks.py
	mkdir -p $(BUILD)
	$(PYTHON) write_banks.py $(BUILD) $(CARRIER_SUITES)

$(BUILD)/%.expect: $(CASES)/%.frames $(BANKS)
	$(PYTHON) -m ipd.expect --bank $(call bank_of,$*) --bank-index 0 --tap $(TAP) --frames $< --out $@

$(BUILD)/%.parse: $(CASES)/%.frames $(BANKS) parse_expect.py
	$(PYTHON) parse_expect.py --bank $(call bank_of,$*) --frames $< --out $@

$(BUILD)/%.second.expect: $(CASES)/%.frames $(BANKS)
	$(PYTHON) -m ipd.expect --bank $(BUILD)/bank_second.txt --bank-index 1 --tap $(TAP) --frames $< --out $@

$(BUILD)/%.second.parse: $(CASES)/%.frames $(BANKS) parse_expect.py
	$(PYTHON) parse_expect.py --bank $(BUILD)/bank_second.txt --frames $< --out $@

$(BUILD)/%.rules.expect: $(CASES)/%.frames $(BANKS)
	$(PYTHON) -m ipd.expect --bank $(BUILD)/bank_rules.txt --bank-index 0 --tap $(TAP) --frames $< --out $@

# PARSER ALONE
$(BUILD)/parser/Vparser: $(SOURCES) $(CHECKS) tb_parser.cpp cases.h result_bits.h
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/parser --top-module engine_parser \
	  +define+ALIGNMENT_COUNTS $(RTL)/pkg/ipd_pkg.sv $(RTL)/engine/engine_parser.sv $(CHECKS) tb_parser.cpp -o Vparser

# Every suite holds VXLAN, GRE, GENEVE or carrier tunnels to Ethernet, so each run must have seen a turn
# of the view.
PARSER_RUN = $(BUILD)/parser/Vparser +frames=$(CASES)/$(1).frames +expect=$(BUILD)/$(1).parse \
  +bank=$(call bank_of,$(1))

# The planted alignment breaks come last, because they change the parser's text, and a
# planted fault on those lines must first meet the suites.
parser: $(BUILD)/parser/Vparser $(SUITES:%=$(BUILD)/%.parse) $(BUILD)/geneve_bounds.parse \
  $(BUILD)/carrier_bounds.parse $(BUILD)/carrier_bounds.off.parse
	@$(foreach s,$(SUITES),$(call PARSER_RUN,$(s)) > $(BUILD)/parser_$(s).log 2>&1; status=$$?; \
	  cat $(BUILD)/parser_$(s).log; test $$status -eq 0 || exit 1; \
	  grep -q "parser alignment: [1-9][0-9]* turns" $(BUILD)/parser_$(s).log \
	    || { echo "parser: no turn of the view was checked on $(s)"; exit 1; };) true
	$(BUILD)/parser/Vparser +frames=$(BUILD)/geneve_bounds.frames +expect=$(BUILD)/geneve_bounds.parse \
	  +bank=$(BUILD)/bank_geneve.txt
	$(BUILD)/parser/Vparser +frames=$(BUILD)/carrier_bounds.frames +expect=$(BUILD)/carrier_bounds.parse \
	  +bank=$(BUILD)/bank_services.txt
	$(BUILD)/parser/Vparser +frames=$(BUILD)/carrier_bounds.frames +expect=$(BUILD)/carrier_bounds.off.parse \
	  +bank=$(BUILD)/bank_default.txt
	@$(MAKE) --no-print-directory alignment-planted

# GENEVE BOUNDS
# Frames cut one byte either side of every bound of a GENEVE header and of the inner
# header behind it, under IPv6 and under VXLAN, so both view alignments meet each bound.
$(BUILD)/geneve_bounds.frames: geneve_bounds.py
	$(PYTHON) geneve_bounds.py --out $@

$(BUILD)/geneve_bounds.parse: $(BUILD)/geneve_bounds.frames $(BANKS) parse_expect.py
	$(PYTHON) parse_expect.py --bank $(BUILD)/bank_geneve.txt --frames $< --out $@

# CARRIER BOUNDS
# Frames cut one byte either side of every bound of a control word, of the Ethernet header
# of protocol 143 and of the labels after GRE, at both view alignments and at byte 256. They
# run with every carrier service on, and again with all off.
$(BUILD)/carrier_bounds.frames: carrier_bounds.py
	$(PYTHON) carrier_bounds.py --out $@

$(BUILD)/carrier_bounds.parse: $(BUILD)/carrier_bounds.frames $(BANKS) parse_expect.py
	$(PYTHON) parse_expect.py --bank $(BUILD)/bank_services.txt --frames $< --out $@

$(BUILD)/carrier_bounds.off.parse: $(BUILD)/carrier_bounds.frames $(BANKS) parse_expect.py
	$(PYTHON) parse_expect.py --bank $(BUILD)/bank_default.txt --frames $< --out $@

# ALIGNMENT RULE
# Copies of the parser break the rule, one in each half and one at each new turn, and each
# must stop on its assertion.
$(BUILD)/plant_%/engine_parser.sv: $(RTL)/engine/engine_parser.sv plant_alignment.py
	mkdir -p $(dir $@)
	python3 plant_alignment.py --plant $* --source $< --out $@

$(BUILD)/plant_%/Vparser: $(BUILD)/plant_%/engine_parser.sv $(CHECKS) tb_parser.cpp cases.h result_bits.h
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/plant_$* --top-module engine_parser \
	  $(RTL)/pkg/ipd_pkg.sv $< $(CHECKS) tb_parser.cpp -o Vparser

ALIGNMENT_LOG := $(BUILD)/alignment_planted.log
ALIGNMENT_RUN = $(BUILD)/plant_$(1)/Vparser +frames=$(CASES)/vxlan8472.frames +expect=$(BUILD)/vxlan8472.parse \
  +bank=$(BUILD)/bank_8472.txt
CARRIER_RUN = $(BUILD)/plant_$(1)/Vparser +frames=$(BUILD)/carrier_bounds.frames \
  +expect=$(BUILD)/carrier_bounds.parse +bank=$(BUILD)/bank_services.txt

alignment-planted: $(BUILD)/plant_turn/Vparser $(BUILD)/plant_skip/Vparser $(BUILD)/plant_control_word/Vparser \
  $(BUILD)/plant_ethernet_ip/Vparser $(BUILD)/vxlan8472.parse $(BUILD)/carrier_bounds.parse
	@$(call expect_failure_in,$(ALIGNMENT_LOG),$(call ALIGNMENT_RUN,turn),turn,next step is not a skip)
	@grep -m1 "parser alignment" $(ALIGNMENT_LOG)
	@$(call expect_failure_in,$(ALIGNMENT_LOG),$(call ALIGNMENT_RUN,skip),skip,a skip step set a flag)
	@grep -m1 "parser alignment" $(ALIGNMENT_LOG)
	@$(call expect_failure_in,$(ALIGNMENT_LOG),$(call CARRIER_RUN,control_word),control_word,next step is not a skip)
	@grep -m1 "parser alignment" $(ALIGNMENT_LOG)
	@$(call expect_failure_in,$(ALIGNMENT_LOG),$(call CARRIER_RUN,ethernet_ip),ethernet_ip,next step is not a skip)
	@grep -m1 "parser alignment" $(ALIGNMENT_LOG)
	@echo "planted: all four breaks of the alignment rule were reported"

# ENGINE
$(BUILD)/engine/Vengine: $(SOURCES) $(ENGINE_CHECKS) tb_engine.cpp cases.h result_bits.h
	verilator $(VERILATOR_FLAGS) --public-flat-rw --Mdir $(BUILD)/engine --top-module digest_engine \
	  +define+HIT_ENTRY_COUNTS -GTAP=$(TAP) -CFLAGS -DTAP=$(TAP) $(SOURCES) $(ENGINE_CHECKS) tb_engine.cpp -o Vengine

ENGINE_RUN = $(BUILD)/engine/Vengine +frames=$(CASES)/$(1).frames +expect=$(BUILD)/$(1).expect \
  +parse=$(BUILD)/$(1).parse +bank=$(call bank_of,$(1))

# A not-IP string that starts at frame_end is empty, which only a pseudowire in a pseudowire
# cut at its second nibble byte reaches.
EMPTY_FRAMES := $(CASES)/engine/carrier_empty.frames

$(BUILD)/carrier_empty.expect: $(EMPTY_FRAMES) $(BANKS)
	$(PYTHON) -m ipd.expect --bank $(BUILD)/bank_services.txt --bank-index 0 --tap $(TAP) --frames $< --out $@

$(BUILD)/carrier_empty.parse: $(EMPTY_FRAMES) $(BANKS) parse_expect.py
	$(PYTHON) parse_expect.py --bank $(BUILD)/bank_services.txt --frames $< --out $@

# The rules bank hits on several rule numbers and misses some frames, for the probe.
RULES_RUN = $(BUILD)/engine/Vengine +frames=$(CASES)/$(1).frames +expect=$(BUILD)/$(1).rules.expect \
  +parse=$(BUILD)/$(1).parse +bank=$(BUILD)/bank_rules.txt

engine: $(BUILD)/engine/Vengine $(SUITES:%=$(BUILD)/%.expect) $(SUITES:%=$(BUILD)/%.parse) \
  $(BUILD)/mutations.rules.expect $(BUILD)/short.rules.expect $(BUILD)/carrier_empty.expect $(BUILD)/carrier_empty.parse
	$(BUILD)/engine/Vengine +frames=$(EMPTY_FRAMES) +expect=$(BUILD)/carrier_empty.expect \
	  +parse=$(BUILD)/carrier_empty.parse +bank=$(BUILD)/bank_services.txt +mode=line +seed=1
	$(foreach s,$(SUITES),$(call ENGINE_RUN,$(s)) +mode=line +seed=1 && \
	  $(call ENGINE_RUN,$(s)) +mode=stall +seed=2 +invalid_every=7 +aborted_every=11 +drops=1 && \
	  $(call ENGINE_RUN,$(s)) +mode=burst +seed=3 &&) true
	$(call RULES_RUN,mutations) +mode=stall +seed=12 +aborted_every=13
	$(call RULES_RUN,short) +mode=burst +seed=13
	$(call RULES_RUN,short) +mode=burst +seed=14 +ready_stall=300 > $(BUILD)/hit_entries.log 2>&1; status=$$?; \
	  cat $(BUILD)/hit_entries.log; test $$status -eq 0 || exit 1; \
	  grep -q "hit entries: [1-9][0-9]* cycles with both full, [1-9][0-9]* matches done beside a waiting hit" \
	    $(BUILD)/hit_entries.log || { echo "engine: the hit entries never filled with a match waiting"; exit 1; }

# Frames alternate between the banks, which differ in key, P, rules and one template.
banks: $(BUILD)/engine/Vengine $(BUILD)/mutations.expect $(BUILD)/mutations.parse \
  $(BUILD)/mutations.second.expect $(BUILD)/mutations.second.parse
	$(call ENGINE_RUN,mutations) +bank1=$(BUILD)/bank_second.txt +expect1=$(BUILD)/mutations.second.expect \
	  +parse1=$(BUILD)/mutations.second.parse +swap_every=5 +mode=stall +seed=7
	$(call ENGINE_RUN,mutations) +bank1=$(BUILD)/bank_second.txt +expect1=$(BUILD)/mutations.second.expect \
	  +parse1=$(BUILD)/mutations.second.parse +swap_every=1 +mode=burst +seed=8

# The engine is reset in mid-traffic at several points, and the stream then runs again.
RESET_POINTS := 2000 2007 3011 4444 5203

reset: $(BUILD)/engine/Vengine $(BUILD)/short.expect $(BUILD)/short.parse
	$(foreach c,$(RESET_POINTS),$(call ENGINE_RUN,short) +mode=stall +seed=$(c) +reset_at=$(c) && \
	  $(call ENGINE_RUN,short) +mode=burst +seed=$(c) +reset_at=$(c) &&) true

# MINIMUM FRAMES
# Every case cut to 64 bytes keeps as much of its stack as a minimum frame holds. They run
# at the standard gap and preamble, at an 8-byte gap with a 2-byte preamble, and at an
# 8-byte gap with the SFD alone.
$(BUILD)/minimum.frames: minimum_frames.py $(CASES)/mutations.frames $(CASES)/edge.frames
	$(PYTHON) minimum_frames.py --out $@ $(CASES)/mutations.frames $(CASES)/edge.frames

$(BUILD)/minimum.expect: $(BUILD)/minimum.frames $(BANKS)
	$(PYTHON) -m ipd.expect --bank $(BUILD)/bank_default.txt --bank-index 0 --tap $(TAP) --frames $< --out $@

$(BUILD)/minimum.parse: $(BUILD)/minimum.frames $(BANKS) parse_expect.py
	$(PYTHON) parse_expect.py --bank $(BUILD)/bank_default.txt --frames $< --out $@

# The carrier cases are cut the same way and parsed with every service on.
$(BUILD)/minimum_carrier.frames: minimum_frames.py $(CASES)/carrier.frames $(CASES)/carrier_edge.frames
	$(PYTHON) minimum_frames.py --out $@ $(CASES)/carrier.frames $(CASES)/carrier_edge.frames

$(BUILD)/minimum_carrier.expect: $(BUILD)/minimum_carrier.frames $(BANKS)
	$(PYTHON) -m ipd.expect --bank $(BUILD)/bank_carrier.txt --bank-index 0 --tap $(TAP) --frames $< --out $@

$(BUILD)/minimum_carrier.parse: $(BUILD)/minimum_carrier.frames $(BANKS) parse_expect.py
	$(PYTHON) parse_expect.py --bank $(BUILD)/bank_carrier.txt --frames $< --out $@

MINIMUM_RUN = $(BUILD)/engine/Vengine +frames=$(BUILD)/minimum$(1).frames +expect=$(BUILD)/minimum$(1).expect \
  +parse=$(BUILD)/minimum$(1).parse +bank=$(BUILD)/bank_$(or $(2),default).txt

throughput: $(BUILD)/engine/Vengine $(BUILD)/minimum.expect $(BUILD)/minimum.parse $(BUILD)/minimum_carrier.expect \
  $(BUILD)/minimum_carrier.parse
	$(MINIMUM_RUN) +mode=line +repeat=20 +seed=4 +fifo_limit=$(FIFO_LIMIT)
	$(MINIMUM_RUN) +mode=line +repeat=20 +seed=6 +overhead=10 +fifo_limit=$(FIFO_LIMIT)
	$(MINIMUM_RUN) +mode=line +repeat=20 +seed=7 +overhead=9 +fifo_limit=$(FIFO_LIMIT)
	$(MINIMUM_RUN) +mode=burst +seed=5
	$(call MINIMUM_RUN,_carrier,carrier) +mode=line +repeat=20 +seed=15 +overhead=9 +fifo_limit=$(FIFO_LIMIT)
	$(call MINIMUM_RUN,_carrier,carrier) +mode=burst +seed=16

# MIXED FRAMES
# 1518-byte and 64-byte frames with deep stacks at the line rate, P = 256.
$(BUILD)/mixed.frames: mixed_frames.py
	$(PYTHON) mixed_frames.py --out $@ --count 2000

$(BUILD)/mixed.expect: $(BUILD)/mixed.frames $(BANKS)
	$(PYTHON) -m ipd.expect --bank $(BUILD)/bank_p256.txt --bank-index 0 --tap $(TAP) --frames $< --out $@

$(BUILD)/mixed.parse: $(BUILD)/mixed.frames $(BANKS) parse_expect.py
	$(PYTHON) parse_expect.py --bank $(BUILD)/bank_p256.txt --frames $< --out $@

mixed: $(BUILD)/engine/Vengine $(BUILD)/mixed.expect $(BUILD)/mixed.parse
	$(BUILD)/engine/Vengine +frames=$(BUILD)/mixed.frames +expect=$(BUILD)/mixed.expect \
	  +parse=$(BUILD)/mixed.parse +bank=$(BUILD)/bank_p256.txt +mode=line +seed=9 +fifo_limit=$(FIFO_LIMIT)
	$(BUILD)/engine/Vengine +frames=$(BUILD)/mixed.frames +expect=$(BUILD)/mixed.expect \
	  +parse=$(BUILD)/mixed.parse +bank=$(BUILD)/bank_p256.txt +mode=line +seed=10 +overhead=9 +fifo_limit=$(FIFO_LIMIT)

# PLANTED FAULTS
# Each probe check is run with its own expectation put off on purpose and must fail with
# its own report.
PLANTED_LOG := $(BUILD)/planted.log
expect_failure_in = if $(2) > $(1) 2>&1; then echo "planted: not reported: $(3)"; exit 1; fi; \
	grep -q "$(4)" $(1) || { echo "planted: wrong report: $(3)"; exit 1; }
expect_failure = $(call expect_failure_in,$(PLANTED_LOG),$(1),$(2),$(3))
PLANTED_RUN = $(call ENGINE_RUN,short) +mode=stall +seed=2 +aborted_every=11 +plant=$(1)

planted: $(BUILD)/engine/Vengine $(BUILD)/short.expect $(BUILD)/short.parse $(BUILD)/short.rules.expect
	@$(call expect_failure,$(call PLANTED_RUN,probe_word),probe_word,PROBE MISMATCH taken word)
	@$(call expect_failure,$(call PLANTED_RUN,probe_cycle),probe_cycle,PROBE MISMATCH cycle count)
	@$(call expect_failure,$(call PLANTED_RUN,probe_error),probe_error,PROBE MISMATCH frame error)
	@$(call expect_failure,$(call PLANTED_RUN,probe_record),probe_record,PROBE MISMATCH record passed)
	@$(call expect_failure,$(call PLANTED_RUN,probe_drop),probe_drop,PROBE MISMATCH record dropped)
	@$(call expect_failure,$(call PLANTED_RUN,probe_count),probe_count,COUNT MISMATCH probe rule decisions)
	@$(call expect_failure,$(call RULES_RUN,short) +mode=burst +plant=probe_rule,probe_rule,PROBE MISMATCH hit rule)
	@echo "planted: every fault was reported"

# TIMING ALONE
# The engine with digest_core and rule_match inside, placed out of context at 66.7 MHz.
OOC := $(BUILD)/ooc

$(OOC)/engine.json: $(SOURCES)
	mkdir -p $(OOC)
	yosys -l $(OOC)/synth.log -q -p 'read_slang $(SOURCES); synth_ecp5 -nowidelut -top digest_engine -json $@; stat'

$(OOC)/engine_report.json: $(OOC)/engine.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $< --freq 66.7 --placer static \
	  --threads 2 --report $@ -l $(OOC)/pnr.log

ooc: $(OOC)/engine_report.json
	python3 ooc_summary.py $(OOC)/synth.log $(OOC)/engine_report.json
