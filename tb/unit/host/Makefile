ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/host
$(shell mkdir -p $(BUILD))
HERE  := $(ROOT)/tb/unit/host

VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
TIMEOUT   := timeout 1800
SEEDS     ?= 1 2 3

PKG    := $(ROOT)/rtl/pkg/ipd_pkg.sv
LIB    := $(addprefix $(ROOT)/rtl/lib/,sync_bits.sv hold_crossing.sv reset_sync.sv ipd_clock_gate.sv ipd_sram_sdp.sv ipd_sram_sdp_2clk.sv async_fifo.sv)
HOST   := $(ROOT)/rtl/host
SIM_IO := $(addprefix $(ROOT)/sim/ecp5/,BB.v DELAYG.v IDDRX1F.v ODDRX1F.v)
DIGEST := $(wildcard $(ROOT)/rtl/digest/*.sv)
ENGINE ?= $(wildcard $(ROOT)/rtl/engine/*.sv)

SOURCES_crossing  := $(LIB) $(HOST)/register_crossing.sv
SOURCES_shell     := $(PKG) $(LIB) $(HOST)/register_crossing.sv $(HOST)/word_queue.sv $(HOST)/host_port.sv \
                     $(HOST)/host_shell.sv $(ROOT)/rtl/top/bridge_io.sv $(SIM_IO)
SOURCES_registers := $(PKG) $(LIB) $(HOST)/registers.sv $(HOST)/rule_table.sv
SOURCES_subsystem := $(PKG) $(LIB) $(ROOT)/rtl/lib/ipd_clock_gate.sv $(DIGEST) $(ENGINE) $(HOST)/registers.sv \
                     $(HOST)/rule_table.sv $(HOST)/ipd_subsystem.sv

TOP_crossing  := tb_register_crossing
TOP_shell     := tb_host_shell
TOP_registers := tb_registers
TOP_subsystem := tb_ipd_subsystem

# crossing runs at three clock ratios, the shell at two
RUNS_crossing  := +core_period=19.37 +core_period=7.3 +core_period=61.1
RUNS_shell     := +core_period=19.37 +core_period=7.7
RUNS_registers := +run
RUNS_subsystem := +run

UNITS := crossing shell registers subsystem

.PHONY: all formal formal-planted $(UNITS)
all: $(UNITS)

# bounded check of the register crossing with free clocks and resets, depth 52: about
# 10 minutes with yices, or about 3 minutes for the same depth with abc bmc3 (TASKS=quick_bmc),
# then the planted copies in under a minute
TASKS ?= cover prove_bmc
formal:
	@mkdir -p $(BUILD)/formal
	@for task in $(TASKS); do \
	  (cd $(HERE)/formal && $(TIMEOUT) sby -f -d $(BUILD)/formal/$$task register_crossing.sby $$task) > $(BUILD)/formal/$$task.log 2>&1; \
	  status=$$?; grep -E 'summary|DONE|failed' $(BUILD)/formal/$$task.log | tail -n 8; \
	  test $$status -eq 0 && grep -q 'DONE (PASS' $(BUILD)/formal/$$task.log || exit 1; \
	done
	@$(MAKE) --no-print-directory formal-planted

# Planted copies of the crossing, each of which must fail its named assertion.
formal-planted:
	@mkdir -p $(BUILD)/formal
	python3 $(HERE)/formal/planted.py --root $(ROOT) --build $(BUILD)/formal/planted --timeout 1800

$(UNITS): %:
	@test -n "$(strip $(ENGINE))" -o "$*" != subsystem || { echo "$*: no digest_engine source"; exit 1; }
	@mkdir -p $(BUILD)/$*
	$(VERILATOR) --top-module $(TOP_$*) -Mdir $(BUILD)/$* $(SOURCES_$*) $(HERE)/$(TOP_$*).sv > $(BUILD)/$*/build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/build.log; exit 1; }
	@for run in $(RUNS_$*); do \
	  for seed in $(SEEDS); do \
	    echo "$(TOP_$*) $$run seed $$seed"; \
	    $(TIMEOUT) $(BUILD)/$*/V$(TOP_$*) $$run +verilator+seed+$$seed > $(BUILD)/$*/run.log 2>&1; status=$$?; \
	    grep -m 10 'ERROR' $(BUILD)/$*/run.log; \
	    grep -v -e '^-' -e 'ERROR' $(BUILD)/$*/run.log | tail -n 6; \
	    grep -q '^$(TOP_$*): 1 passed, 0 failed' $(BUILD)/$*/run.log && test $$status -eq 0 || exit 1; \
	  done; \
	done

# PLANTED FAULTS IN THE HOST SHELL
# Each mutant is a copy of one source with a planted bug, and each planted run
# gives the shell testbench an input it must reject.
PLANTED_shell := \
	"+full_drain=0.55|records below the full rate" \
	"+full_drain=0.55|record FIFO more than half full" \
	"+full_trace=1|read responses or trace starved" \
	"+reset_grace=1|while the bridge domain is in reset"

.PHONY: planted-shell mutants-shell mutants-registers
planted-shell: shell
	@bash $(ROOT)/tb/unit/run_planted.sh $(BUILD)/shell/V$(TOP_shell) $(BUILD)/shell/planted.log $(PLANTED_shell)

mutants-shell:
	python3 $(ROOT)/tb/unit/mutants.py --table $(HERE)/mutants.tsv --root $(ROOT) --build $(BUILD)/mutants --top $(TOP_shell) \
	  --sources $(SOURCES_shell) $(HERE)/$(TOP_shell).sv

mutants-registers:
	python3 $(ROOT)/tb/unit/mutants.py --table $(HERE)/mutants_registers.tsv --root $(ROOT) --build $(BUILD)/mutants-registers \
	  --top $(TOP_registers) --sources $(SOURCES_registers) $(HERE)/$(TOP_registers).sv
