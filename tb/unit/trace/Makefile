ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/trace/trace
$(shell mkdir -p $(BUILD))
RTL := $(ROOT)/rtl
SDRAM_TB := $(ROOT)/tb/unit/sdram
LIBRARY := $(RTL)/lib/sync_bits.sv $(RTL)/lib/ipd_sram_sdp_2clk.sv $(RTL)/lib/async_fifo.sv $(RTL)/lib/hold_crossing.sv
TRACE_RTL := $(sort $(wildcard $(RTL)/trace/*.sv))
UNIT_RTL := $(LIBRARY) $(TRACE_RTL)
VERILATOR_FLAGS := --cc --exe --build -j 2 -Wall -Wno-UNUSEDPARAM -O2 --x-assign unique --x-initial unique \
	-CFLAGS "-O2 -std=c++17 -I$(SDRAM_TB)"
BINARY := $(BUILD)/obj/Vtrace_harness

.PHONY: all test planted mutants lint ooc

all: lint test planted mutants

$(BINARY): $(UNIT_RTL) $(RTL)/sdram/sdram_controller.sv trace_harness.sv tb_trace_capture.cpp \
           $(SDRAM_TB)/sdram_model.cpp $(SDRAM_TB)/sdram_model.h
	mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj --top-module trace_harness \
	  $(UNIT_RTL) $(RTL)/sdram/sdram_controller.sv trace_harness.sv \
	  tb_trace_capture.cpp $(SDRAM_TB)/sdram_model.cpp -o Vtrace_harness

test: $(BINARY)
	$(BINARY) +seed=1

# Each run plants one fault in the stimulus or the memory and must end in
# failure with the expected message.
PLANTED := \
	"+only=full +plant=memory|readback word" \
	"+only=full +plant=glitch|readback word" \
	"+only=full +plant=depth|post count of the full capture" \
	"+only=full +plant=throttle|full capture: status" \
	"+only=full +plant=timeout|timed out" \
	"+only=overflow +plant=unthrottled|throttled capture: status" \
	"+only=refuse +plant=no_conflict|readback during a capture"

planted: $(BINARY)
	@bash ../run_planted.sh $(BINARY) $(BUILD)/planted.log $(PLANTED)

# LINT
lint:
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module trace_capture $(UNIT_RTL)
	yosys -q -l $(BUILD)/lint_yosys.log -p "read_slang --top trace_capture $(UNIT_RTL); hierarchy -top trace_capture; check -assert"
	@grep -q 'Build succeeded: 0 errors, 0 warnings' $(BUILD)/lint_yosys.log || { echo "lint: slang reports warnings"; exit 1; }

# OUT OF CONTEXT at one third above clk_core and clk_time
ooc:
	@mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/yosys.log -p "read_slang --top trace_capture $(UNIT_RTL); hierarchy -top trace_capture; \
	  synth_ecp5 -nowidelut -top trace_capture -json $(BUILD)/ooc/trace_capture.json; tee -q -o $(BUILD)/ooc/utilization.txt stat"
	python3 $(ROOT)/flow/utilization.py $(BUILD)/ooc/utilization.txt
	IPD_OOC_CLOCKS="clk_core=66.7 clk_time=166.7" nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
	  --json $(BUILD)/ooc/trace_capture.json \
	  --out-of-context --placer static --seed "$$(cat $(ROOT)/flow/seed)" --threads 2 \
	  --pre-pack $(ROOT)/flow/ooc_clocks.py --report $(BUILD)/ooc/report.json --detailed-timing-report \
	  -q -l $(BUILD)/ooc/nextpnr.log
	python3 $(ROOT)/flow/timing_report.py $(BUILD)/ooc/report.json --log $(BUILD)/ooc/nextpnr.log \
	  --targets clk_core=66.7 clk_time=166.7

# Each mutant is a copy of one trace file with one planted bug, which the
# testbench must report.
mutants:
	python3 $(ROOT)/tb/unit/mutants.py --table mutants.tsv --root $(ROOT) --build $(BUILD)/mutants --top trace_harness \
	  --sources $(UNIT_RTL) $(RTL)/sdram/sdram_controller.sv $(abspath trace_harness.sv) \
	  --testbench $(abspath tb_trace_capture.cpp) $(SDRAM_TB)/sdram_model.cpp --flags '-CFLAGS "-O2 -std=c++17 -I$(SDRAM_TB)"'
