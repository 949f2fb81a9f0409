ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/gate
$(shell mkdir -p $(BUILD))
HERE  := $(ROOT)/tb/unit/gate
RTL   := $(ROOT)/rtl

PKG       := $(RTL)/pkg/ipd_pkg.sv
LIB       := $(addprefix $(RTL)/lib/,sync_bits.sv hold_crossing.sv reset_sync.sv ipd_clock_gate.sv ipd_sram_sdp.sv)
DIGEST    := $(addprefix $(RTL)/digest/,digest_core.sv rule_match.sv record_builder.sv tap_counters.sv \
               record_merge.sv timebase.sv timebase_sample.sv pps_capture.sv)
ENGINE    := $(addprefix $(RTL)/engine/,engine_parser.sv engine_gather.sv digest_engine.sv)
SUBSYSTEM := $(PKG) $(LIB) $(DIGEST) $(ENGINE) $(addprefix $(RTL)/host/,registers.sv rule_table.sv ipd_subsystem.sv)
HELD      := $(PKG) $(RTL)/lib/ipd_clock_gate.sv $(RTL)/lib/ipd_sram_sdp.sv \
               $(addprefix $(RTL)/digest/,digest_core.sv rule_match.sv record_builder.sv) $(ENGINE)

VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style
TIMEOUT   := timeout 1800

.PHONY: all test hold planted

all: test hold planted

# SUBSYSTEM TESTBENCH
# The hit entry and gate rules of every engine are bound in, and --assert runs them.
CHECKS := $(ROOT)/tb/checks/hit_entries.sv

$(BUILD)/obj/Vtb_gate: $(SUBSYSTEM) $(CHECKS) $(HERE)/tb_gate.sv
	@mkdir -p $(BUILD)/obj
	$(VERILATOR) --assert --top-module tb_gate -Mdir $(BUILD)/obj $(SUBSYSTEM) $(CHECKS) $(HERE)/tb_gate.sv \
	  > $(BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/build.log; exit 1; }

test: $(BUILD)/obj/Vtb_gate
	@$(TIMEOUT) $(BUILD)/obj/Vtb_gate > $(BUILD)/run.log 2>&1; status=$$?; \
	  grep -m 20 'ERROR' $(BUILD)/run.log; grep '^tb_gate' $(BUILD)/run.log; \
	  test $$status -eq 0 && grep -q '^tb_gate: PASS' $(BUILD)/run.log

# HELD GATE
# With the gate held closed and the reset held off, every flop and memory write of the
# engine must fall away as never enabled, except the probe cycle count.
hold:
	python3 $(HERE)/held_check.py --build $(BUILD)/hold --sources $(HELD) $(HERE)/engine_held.sv

# PLANTED FAULTS
# Each row of mutants.tsv is a copy of one source with a planted fault that the
# testbench must report. The held check is run on a copy with one enable removed.
planted: $(BUILD)/obj/Vtb_gate
	python3 $(ROOT)/tb/unit/mutants.py --table $(HERE)/mutants.tsv --root $(ROOT) --build $(BUILD)/mutants \
	  --top tb_gate --flags "--timescale 1ns/1ps" --sources $(SUBSYSTEM) $(HERE)/tb_gate.sv
	@mkdir -p $(BUILD)/hold-planted
	sed 's/\.wr_en      (clock_enable \&\& template_write)/.wr_en      (template_write)/' \
	  $(RTL)/engine/engine_gather.sv > $(BUILD)/hold-planted/engine_gather.sv
	! cmp -s $(BUILD)/hold-planted/engine_gather.sv $(RTL)/engine/engine_gather.sv
	@if python3 $(HERE)/held_check.py --build $(BUILD)/hold-planted \
	    --sources $(filter-out %/engine_gather.sv,$(HELD)) $(BUILD)/hold-planted/engine_gather.sv \
	    $(HERE)/engine_held.sv > $(BUILD)/hold-planted/check.log 2>&1; then \
	  cat $(BUILD)/hold-planted/check.log; echo "MISSED held check: a template write without the enable passed"; exit 1; \
	else \
	  grep 'write' $(BUILD)/hold-planted/check.log; echo "caught held check: a template write without the enable"; \
	fi
