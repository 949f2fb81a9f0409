ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/tap
$(shell mkdir -p $(BUILD))
RTL     := $(ROOT)/rtl
PACKAGE := $(RTL)/pkg/ipd_pkg.sv
LIB     := $(sort $(wildcard $(RTL)/lib/*.sv))
TAP     := $(sort $(wildcard $(RTL)/tap/*.sv))
SIM     := verilator --binary --timing --timescale 1ns/1ps -j 2 -O2 -Wno-ZERODLY
DEVICE  := --85k --package CABGA381 --speed 8

.PHONY: all test lint sram-map fifo shell four ooc planted negative

all: lint sram-map test ooc planted negative

test: fifo shell four

# LINT
lint:
	@set -e; for unit in sync_bits reset_sync ipd_clock_gate ipd_sram_sdp ipd_sram_sdp_2clk async_fifo; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM $(PACKAGE) $(LIB) --top-module $$unit; \
	  yosys -q -p "read_slang $(PACKAGE) $(LIB) --top $$unit; hierarchy -top $$unit"; \
	  echo "lint: $$unit clean"; \
	done
	@set -e; for unit in rgmii_receiver speed_bridge clock_monitor tap_recovery frame_guard tap_shell; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM $(PACKAGE) $(LIB) $(TAP) --top-module $$unit; \
	  yosys -q -p "read_slang $(PACKAGE) $(LIB) $(TAP) --top $$unit; hierarchy -top $$unit"; \
	  echo "lint: $$unit clean"; \
	done

# MEMORY MAPPING
sram-map:
	./sram_map.sh $(BUILD)/sram sram_map_512x36:1 sram_map_2048x36:4 sram_map_2048x160:18

# ASYNC FIFO
# depth, write period, read period, seed
FIFO_RUNS := 4-8.0-20.0-1 4-20.0-10.0-7 11-8.0-20.0-3 11-10.0-10.3-5

fifo: $(addprefix fifo-,$(FIFO_RUNS))

fifo-%:
	@mkdir -p $(BUILD)/fifo
	@set -- $(subst -, ,$*); \
	$(SIM) --top-module async_fifo_tb -GDEPTH_LOG2=$$1 -GWR_PERIOD=$$2 -GRD_PERIOD=$$3 -GSEED=$$4 \
	  $(LIB) async_fifo_tb.sv -Mdir $(BUILD)/fifo/$* > $(BUILD)/fifo/$*.build.log 2>&1 \
	  || { echo "fifo $*: build failed, see $(BUILD)/fifo/$*.build.log"; exit 1; }
	@timeout 600 $(BUILD)/fifo/$*/Vasync_fifo_tb > $(BUILD)/fifo/$*.log 2>&1; \
	grep -v '^-' $(BUILD)/fifo/$*.log; grep -q '^PASS async_fifo_tb' $(BUILD)/fifo/$*.log

# TAP SHELL
SHELL_SEEDS := 1 2

shell: $(addprefix shell-,$(SHELL_SEEDS))

shell-%:
	@mkdir -p $(BUILD)/shell
	@$(SIM) -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND --top-module tap_shell_tb -GSEED=$* -Gverbose=0 \
	  $(PACKAGE) $(LIB) $(TAP) tap_shell_tb.sv -Mdir $(BUILD)/shell/$* > $(BUILD)/shell/$*.build.log 2>&1 \
	  || { echo "shell $*: build failed, see $(BUILD)/shell/$*.build.log"; exit 1; }
	@timeout 900 $(BUILD)/shell/$*/Vtap_shell_tb > $(BUILD)/shell/$*.log 2>&1; \
	grep -v '^-' $(BUILD)/shell/$*.log; grep -q '^PASS tap_shell_tb' $(BUILD)/shell/$*.log

# FOUR-STATE RUN
four:
	@mkdir -p $(BUILD)/four
	@iverilog -g2012 -o $(BUILD)/four/four.vvp -s tap_four_state_tb $(PACKAGE) $(LIB) $(TAP) \
	  tap_four_state_tb.sv > $(BUILD)/four/build.log 2>&1 \
	  || { echo "four: build failed, see $(BUILD)/four/build.log"; exit 1; }
	@timeout 600 vvp -n $(BUILD)/four/four.vvp > $(BUILD)/four/run.log 2>&1; \
	grep -v 'finish called' $(BUILD)/four/run.log; grep -q '^PASS tap_four_state_tb' $(BUILD)/four/run.log

# OUT OF CONTEXT
ooc:
	@mkdir -p $(BUILD)/ooc
	@printf 'ctx.addClock("rx_clk", 166.7)\nctx.addClock("clk_core", 66.7)\n' > $(BUILD)/ooc/clocks.py
	yosys -q -l $(BUILD)/ooc/yosys.log -p "read_slang $(PACKAGE) $(LIB) $(TAP) --top tap_shell; \
	  synth_ecp5 -top tap_shell -json $(BUILD)/ooc/tap_shell.json"
	nextpnr-ecp5 $(DEVICE) --out-of-context --placer static --threads 2 --json $(BUILD)/ooc/tap_shell.json \
	  --pre-pack $(BUILD)/ooc/clocks.py --report $(BUILD)/ooc/report.json > $(BUILD)/ooc/nextpnr.log 2>&1; \
	python3 ooc_check.py $(BUILD)/ooc/report.json rx_clk=166.7 clk_core=66.7

# PLANTED BUGS
# Each line of planted.txt changes a copy of the RTL, and its bench must fail.
planted:
	@status=0; while IFS='	' read -r name bench edit; do \
	  ./planted.sh $(BUILD) "$$bench" "$$name" "$$edit" || status=1; \
	done < planted.txt; exit $$status

# The checkers above must also fail on bad input.
negative:
	@! ./sram_map.sh $(BUILD)/sram sram_map_16x36:1 > /dev/null && echo "negative: sram map fails on LUT RAM"
	@! python3 ooc_check.py $(BUILD)/ooc/report.json rx_clk=400 > /dev/null && echo "negative: ooc check fails on a missed clock"
	@! python3 ooc_check.py $(BUILD)/ooc/missing.json rx_clk=1 > /dev/null && echo "negative: ooc check fails on a missing report"
