ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/digest
$(shell mkdir -p $(BUILD))
RTL := $(ROOT)/rtl
DIGEST ?= $(RTL)/digest
PACKAGE := $(RTL)/pkg/ipd_pkg.sv
SYNC := $(RTL)/lib/sync_bits.sv
HOLD := $(RTL)/lib/hold_crossing.sv
VERILATOR_FLAGS := --cc --exe --build -j 2 -Wall -Wno-UNUSEDPARAM --x-assign unique --x-initial unique
PYTHON := PYTHONPATH=$(ROOT)/model python3
comma := ,

UNITS := digest_core rule_match tap_counters record_merge record_builder timebase timebase_sample pps_capture

.PHONY: all test lint ooc planted mutants digest_core rule_match tap_counters record_merge timebase pps_capture \
        pps_capture_seeds pps_capture_cases four_state

all: lint test planted

test: digest_core rule_match tap_counters record_merge timebase pps_capture four_state

# LINT
# Every unit is linted, and the target fails at the end if any of them was not clean.
lint:
	@failed=""; for unit in $(UNITS); do \
	  if verilator --lint-only -Wall -Wno-UNUSEDPARAM $(PACKAGE) $(SYNC) $(HOLD) $(DIGEST)/$$unit.sv --top-module $$unit && \
	     yosys -q -p "read_slang $(PACKAGE) $(SYNC) $(HOLD) $(DIGEST)/$$unit.sv; hierarchy -top $$unit"; then \
	    echo "lint: $$unit clean"; \
	  else \
	    echo "lint: $$unit NOT CLEAN"; failed="$$failed $$unit"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "lint: not clean:$$failed"; exit 1; }

# DIGEST CORE
$(BUILD)/digest_core/Vdigest_core: $(DIGEST)/digest_core.sv tb_digest_core.cpp
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/digest_core --top-module digest_core \
	  $(DIGEST)/digest_core.sv tb_digest_core.cpp -o Vdigest_core

$(BUILD)/digest_vectors.txt: digest_vectors.py $(wildcard $(ROOT)/model/ipd/*.py)
	mkdir -p $(BUILD)
	$(PYTHON) digest_vectors.py $@ --repeats 4

digest_core: $(BUILD)/digest_core/Vdigest_core $(BUILD)/digest_vectors.txt
	$(BUILD)/digest_core/Vdigest_core +vectors=$(BUILD)/digest_vectors.txt +seed=1
	$(BUILD)/digest_core/Vdigest_core +vectors=$(BUILD)/digest_vectors.txt +seed=2

# RULE MATCH
$(BUILD)/rule_match_%/Vrule_match: $(DIGEST)/rule_match.sv tb_rule_match.cpp
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/rule_match_$* --top-module rule_match -GTAP=$* -CFLAGS -DTAP=$* \
	  $(PACKAGE) $(DIGEST)/rule_match.sv tb_rule_match.cpp -o Vrule_match

rule_match: $(BUILD)/rule_match_0/Vrule_match $(BUILD)/rule_match_5/Vrule_match
	$(BUILD)/rule_match_0/Vrule_match +seed=1 +frames=20000
	$(BUILD)/rule_match_5/Vrule_match +seed=2 +frames=20000

# TAP COUNTERS
$(BUILD)/tap_counters/Vtap_counters: $(DIGEST)/tap_counters.sv tb_tap_counters.cpp
	verilator $(VERILATOR_FLAGS) --public-flat-rw --Mdir $(BUILD)/tap_counters --top-module tap_counters \
	  $(PACKAGE) $(DIGEST)/tap_counters.sv tb_tap_counters.cpp -o Vtap_counters

tap_counters: $(BUILD)/tap_counters/Vtap_counters
	$(BUILD)/tap_counters/Vtap_counters +seed=1 +cycles=2000000

# RECORD MERGE
$(BUILD)/record_merge/Vrecord_merge: $(DIGEST)/record_merge.sv tb_record_merge.cpp
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/record_merge --top-module record_merge \
	  $(PACKAGE) $(DIGEST)/record_merge.sv tb_record_merge.cpp -o Vrecord_merge

record_merge: $(BUILD)/record_merge/Vrecord_merge
	$(BUILD)/record_merge/Vrecord_merge +seed=1 +lag=3
	$(BUILD)/record_merge/Vrecord_merge +seed=2 +lag=0

# TIMEBASE
$(BUILD)/timebase/Vtb_timebase_top: $(DIGEST)/timebase.sv $(DIGEST)/timebase_sample.sv tb_timebase_top.sv tb_timebase.cpp
	verilator $(VERILATOR_FLAGS) --public-flat-rw --Mdir $(BUILD)/timebase --top-module tb_timebase_top \
	  $(SYNC) $(DIGEST)/timebase.sv $(DIGEST)/timebase_sample.sv tb_timebase_top.sv tb_timebase.cpp \
	  -o Vtb_timebase_top

timebase: $(BUILD)/timebase/Vtb_timebase_top
	$(BUILD)/timebase/Vtb_timebase_top +seed=1

# PPS CAPTURE
$(BUILD)/pps_capture/Vpps_capture: $(DIGEST)/pps_capture.sv $(HOLD) $(SYNC) $(PACKAGE) tb_pps_capture.cpp
	verilator $(VERILATOR_FLAGS) --public-flat-rw --Mdir $(BUILD)/pps_capture --top-module pps_capture \
	  $(PACKAGE) $(SYNC) $(HOLD) $(DIGEST)/pps_capture.sv tb_pps_capture.cpp -o Vpps_capture

pps_capture: pps_capture_seeds pps_capture_cases

pps_capture_seeds: $(BUILD)/pps_capture/Vpps_capture
	$(BUILD)/pps_capture/Vpps_capture +seed=1
	$(BUILD)/pps_capture/Vpps_capture +seed=2

# The limit changes as an edge arrives, alone, with no reset to blur them
pps_capture_cases: $(BUILD)/pps_capture/Vpps_capture
	$(BUILD)/pps_capture/Vpps_capture +seed=3 +cases +seconds=150

# PLANTED FAULTS
# Each testbench is run with a fault planted in its reference or its input, and must fail
# with the report that the fault calls for. The record merge is also run with a FIFO that
# counts writes a cycle later than the merge allows.
PLANTED_LOG := $(BUILD)/planted.log
PPS := $(BUILD)/pps_capture/Vpps_capture
expect_failure = if $(1) > $(PLANTED_LOG) 2>&1; then echo "planted: not reported: $(1)"; exit 1; fi; \
	grep -q "$(2)" $(PLANTED_LOG) || { echo "planted: wrong report: $(1)"; exit 1; }

planted: $(BUILD)/digest_core/Vdigest_core $(BUILD)/digest_vectors.txt $(BUILD)/rule_match_5/Vrule_match \
         $(BUILD)/tap_counters/Vtap_counters $(BUILD)/record_merge/Vrecord_merge $(BUILD)/timebase/Vtb_timebase_top \
         $(BUILD)/four_state $(BUILD)/pps_capture/Vpps_capture
	@$(call expect_failure,$(BUILD)/digest_core/Vdigest_core +vectors=$(BUILD)/digest_vectors.txt +plant=700,string 700)
	@$(call expect_failure,$(BUILD)/rule_match_5/Vrule_match +frames=20000 +plant,frame 10000)
	@$(call expect_failure,$(BUILD)/rule_match_5/Vrule_match +frames=20000 +plant=rule,hit rule)
	@$(call expect_failure,$(BUILD)/tap_counters/Vtap_counters +plant,read 00000176$(comma) expected 00000172)
	@$(call expect_failure,$(BUILD)/record_merge/Vrecord_merge +plant=drop,drop record tap count wrong)
	@$(call expect_failure,$(BUILD)/record_merge/Vrecord_merge +plant=wait,handshake neither stored nor dropped)
	@$(call expect_failure,$(BUILD)/record_merge/Vrecord_merge +lag=4,headroom was taken)
	@$(call expect_failure,$(BUILD)/timebase/Vtb_timebase_top +plant,time_now stepped)
	@$(call expect_failure,vvp -n $(BUILD)/four_state +plant=100,unknown output at cycle 100)
	@$(call expect_failure,$(PPS) +seed=1 +plant=latency,latency: capture)
	@$(call expect_failure,$(PPS) +seed=1 +plant=lost,lost: lost reads)
	@$(call expect_failure,$(PPS) +seed=1 +plant=age,counts: edges reads)
	@$(call expect_failure,$(PPS) +seed=1 +plant=strict,reads after a core reset: lost reads 0)
	@$(call expect_failure,$(PPS) +seed=1 +plant=free,record_free: record_write while record_free was low)
	@$(call expect_failure,$(PPS) +seed=1 +plant=gap,record_gap: count)
	@$(call expect_failure,$(PPS) +seed=1 +plant=repeat,record_repeat: count 101 came again)
	@$(call expect_failure,$(PPS) +seed=1 +plant=defaults,counts: .* reads)
	@$(call expect_failure,$(PPS) +seed=1 +plant=coverage,coverage: the)
	@$(call expect_failure,$(PPS) +seed=3 +cases +seconds=150 +plant=mix,counts: edges reads)
	@$(call expect_failure,$(PPS) +seed=3 +cases +seconds=150 +plant=undecided,stimulus: the edge)
	@$(call expect_failure,$(PPS) +seed=3 +cases +seconds=150 +plant=bound,record_fields: count)
	@$(call expect_failure,$(PPS) +seed=1 +plant=transfers,counts: the time side took .* sets of limits)
	@echo "planted: every fault was reported"

.SECONDARY:

# OUT-OF-CONTEXT TIMING
# Core-domain units are timed at 66.7 MHz and the timebase at 166.7 MHz.
OOC := $(BUILD)/ooc

$(OOC)/%.json: $(DIGEST)/%.sv
	mkdir -p $(OOC)
	yosys -q -l $(OOC)/$*_synth.log -p "read_slang $(PACKAGE) $(SYNC) $<; synth_ecp5 -nowidelut -top $* -json $@"

$(OOC)/timebase.log: $(OOC)/timebase.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 166.7 \
	  --threads 2 --json $< -l $@ > /dev/null 2>&1

$(OOC)/%.log: $(OOC)/%.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 66.7 \
	  --threads 2 --json $< -l $@ > /dev/null 2>&1

ooc: $(foreach unit,digest_core rule_match tap_counters record_merge timebase timebase_sample,$(OOC)/$(unit).log)
	python3 ooc_summary.py $^

# FOUR-STATE
FOUR_STATE_RTL := $(PACKAGE) $(SYNC) $(foreach unit,digest_core rule_match tap_counters timebase timebase_sample record_merge,$(DIGEST)/$(unit).sv)

$(BUILD)/four_state: $(FOUR_STATE_RTL) tb_four_state.sv
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s tb_four_state $(FOUR_STATE_RTL) tb_four_state.sv

four_state: $(BUILD)/four_state
	vvp -n $<

# RTL MUTANTS
mutants: $(BUILD)/digest_vectors.txt
	python3 mutants.py $(BUILD)
