ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/sdram
$(shell mkdir -p $(BUILD))
RTL := $(ROOT)/rtl
MODELS := $(addprefix $(ROOT)/sim/ecp5/,EHXPLLL.v DCCA.v ODDRX1F.v IDDRX1F.v BB.v)
SOURCES := $(RTL)/lib/reset_sync.sv $(RTL)/lib/sync_bits.sv $(sort $(wildcard $(RTL)/sdram/*.sv)) \
	$(RTL)/top/ipd_clocks.sv
TESTBENCH := $(abspath sdram_harness.sv)
TB_CPP := $(abspath tb_sdram_interface.cpp sdram_model.cpp)
VERILATOR_FLAGS := --cc --exe --build --timing --timescale 1ns/1ps -j 2 -Wall -Wno-UNUSEDPARAM \
	--x-assign unique --x-initial unique --top-module sdram_harness $(ROOT)/flow/verilator.vlt \
	-CFLAGS "-O2 -std=c++17" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"
BINARY := $(BUILD)/obj/Vsdram_harness
FIXED_BINARY := $(BUILD)/fixed/Vsdram_harness

# Read delays across the budget: 2.7 to 4.5 ns of device delay and 0.6 to
# 1.5 ns of board flight both ways.
DELAYS := 3300 3950 4650 5350 6000

.PHONY: all test delays skew fixed planted pll mutants lint ooc

all: lint pll test planted fixed mutants

$(BINARY): $(SOURCES) $(MODELS) $(TESTBENCH) $(TB_CPP) sdram_model.h
	mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj -o Vsdram_harness $(SOURCES) $(MODELS) $(TESTBENCH) $(TB_CPP) \
	  > $(BUILD)/verilator.log 2>&1 || { tail -40 $(BUILD)/verilator.log; exit 1; }

# Training disabled: clk_read stays 0.5 ns behind clk_time.
$(FIXED_BINARY): $(SOURCES) $(MODELS) $(TESTBENCH) $(TB_CPP) sdram_model.h
	mkdir -p $(BUILD)/fixed
	verilator $(VERILATOR_FLAGS) -GFIXED_PHASE=1 -CFLAGS -DFIXED_PHASE_BUILD --Mdir $(BUILD)/fixed -o Vsdram_harness \
	  $(SOURCES) $(MODELS) $(TESTBENCH) $(TB_CPP) > $(BUILD)/verilator_fixed.log 2>&1 \
	  || { tail -40 $(BUILD)/verilator_fixed.log; exit 1; }

test: pll delays skew
	$(BINARY) +seed=2 +delay=4000 +drift=300
	$(BINARY) +seed=3 +delay=5700 +drift=-300

delays: $(BINARY)
	@status=0; for delay in $(DELAYS); do \
	  $(BINARY) +seed=$$delay +delay=$$delay > $(BUILD)/delay_$$delay.log 2>&1; code=$$?; \
	  grep -E '^(power-up|after time reset|tb_sdram_interface):' $(BUILD)/delay_$$delay.log; \
	  [ $$code -eq 0 ] || { echo "delay $$delay ps: FAIL, see $(BUILD)/delay_$$delay.log"; status=1; }; \
	done; exit $$status

# Skew across the bus, in ns. At 2.2 the eye still holds five phases and
# must pass with the drift allowance. At 2.9 it holds two or three, and at
# 3.8 none, and training must report the failure.
skew: $(BINARY)
	$(BINARY) +seed=4 +delay=4650 +skew=2.2 +drift=300 +words=20000 +resets=0
	$(BINARY) +seed=5 +delay=3950 +skew=2.2 +drift=-300 +words=20000 +resets=0
	$(BINARY) +seed=6 +delay=4650 +skew=2.9 +expect_failure=1
	$(BINARY) +seed=7 +delay=5350 +skew=3.8 +expect_failure=1

# The fixed phase must fail at one delay of the range at least, and every
# failure must be a read data error.
fixed: $(FIXED_BINARY)
	@failed=0; for delay in $(DELAYS); do \
	  $(FIXED_BINARY) +seed=$$delay +delay=$$delay +words=20000 +resets=0 > $(BUILD)/fixed_$$delay.log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ]; then echo "fixed phase, delay $$delay ps: pass"; \
	  elif grep -q 'read data wrong' $(BUILD)/fixed_$$delay.log; then \
	    echo "fixed phase, delay $$delay ps: fails with read data wrong"; failed=1; \
	  else echo "fixed phase, delay $$delay ps: fails for another reason, see $(BUILD)/fixed_$$delay.log"; exit 1; fi; \
	done; [ $$failed -eq 1 ] || { echo "fixed: the fixed phase passed at every delay"; exit 1; }

# Every check of the model and the testbench must fail on a bad input. Each
# run tightens one assumed figure past what the controller gives, or plants
# a fault, and must end in failure with the expected message.
SHORT := +words=20000 +resets=0
PLANTED := \
	"+trcd=25 $(SHORT)|within tRCD" \
	"+trp=25 $(SHORT)|within tRP" \
	"+trc=130 $(SHORT)|ACT within tRC" \
	"+tras=50 $(SHORT)|PRE within tRAS" \
	"+twr=17 $(SHORT)|PRE within tWR" \
	"+trrd=130 $(SHORT)|ACT within tRRD" \
	"+trfc=75 $(SHORT)|within tRFC" \
	"+tmrd=3 $(SHORT)|within tMRD" \
	"+cl=2 +tck_min=5 $(SHORT)|CAS latency" \
	"+tck_min=9 $(SHORT)|minimum for the CAS latency" \
	"+trefi=7.7 $(SHORT)|no refresh within tREFI" \
	"+window=1 +window_refreshes=150 $(SHORT)|fewer refreshes" \
	"+tras_max=5 $(SHORT)|tRAS max" \
	"+power_up=101 $(SHORT)|before the power-up wait" \
	"+power_up=101 $(SHORT)|controller took a request before the SDRAM was set up" \
	"+release=30 $(SHORT)|while the image still drives" \
	"+thz=14 $(SHORT)|while the SDRAM owns it" \
	"+corrupt=1000 $(SHORT)|read data wrong" \
	"+spread=2.5 $(SHORT)|training found no passing phase" \
	"+delay=4000 +drift=1300 $(SHORT)|read data wrong" \
	"+fifo=8 $(SHORT)|trace write FIFO overflow" \
	"+efficiency=0.99 $(SHORT)|efficiency below the floor" \
	"+expect_shift=1000 $(SHORT)|phase not centred" \
	"+expect_spread=0.9 $(SHORT)|passing phases differ" \
	"+expect_skew=0 $(SHORT)|passing phases differ" \
	"+skew=2.9 $(SHORT)|too few passing phases in a row" \
	"+skew=2.2 +expect_failure=1 $(SHORT)|training passed with a skew beyond the window"
planted: $(BINARY)
	@bash ../run_planted.sh $(BINARY) $(BUILD)/planted.log $(PLANTED)

# PLL MODEL
# Icarus runs the phase steps in four-state logic, and each planted fault
# must be reported: three protocol errors by the model and one off-by-one
# expectation by the testbench.
PLL_PLANTED := "short_step|PHASESTEP high for" "late_select|PHASESEL or PHASEDIR changed" \
	"short_load|PHASELOADREG high for" "one_step_off|behind clk_time, expected"

pll:
	@mkdir -p $(BUILD)/pll
	iverilog -g2012 -o $(BUILD)/pll/tb_pll_phase $(abspath tb_pll_phase.sv) $(RTL)/top/ipd_clocks.sv \
	  $(ROOT)/sim/ecp5/EHXPLLL.v $(ROOT)/sim/ecp5/DCCA.v
	@vvp -n $(BUILD)/pll/tb_pll_phase > $(BUILD)/pll/run.log 2>&1; cat $(BUILD)/pll/run.log | grep -v finish
	@grep -q 'tb_pll_phase: PASS' $(BUILD)/pll/run.log && ! grep -q ERROR $(BUILD)/pll/run.log
	@status=0; for entry in $(PLL_PLANTED); do \
	  plant=$${entry%%|*}; expected=$${entry#*|}; \
	  vvp -n $(BUILD)/pll/tb_pll_phase +plant=$$plant > $(BUILD)/pll/$$plant.log 2>&1; \
	  if grep -q "$$expected" $(BUILD)/pll/$$plant.log; then echo "caught: $$plant ($$expected)"; \
	  else echo "MISSED: $$plant without '$$expected'"; status=1; fi; \
	done; exit $$status

# LINT
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --timing --timescale 1ns/1ps --top-module sdram_interface \
	  $(ROOT)/flow/verilator.vlt $(SOURCES) $(MODELS)
	yosys -q -l $(BUILD)/lint_yosys.log -p "read_slang --top sdram_interface --empty-blackboxes \
	  $(ROOT)/flow/ecp5_blackbox.sv $(filter-out %ipd_clocks.sv,$(SOURCES)); hierarchy -top sdram_interface; check -assert"
	@grep -q 'Build succeeded: 0 errors, 0 warnings' $(BUILD)/lint_yosys.log || { echo "lint: slang reports warnings"; exit 1; }

# OUT OF CONTEXT, the project target at one third above both clocks
ooc:
	$(MAKE) -C $(ROOT) ooc-sdram

# Each mutant is a copy of one SDRAM source with one planted bug, which the
# testbench must report.
mutants:
	python3 $(ROOT)/tb/unit/mutants.py --table mutants.tsv --root $(ROOT) --build $(BUILD)/mutants --top sdram_harness \
	  --sources $(SOURCES) $(MODELS) $(TESTBENCH) --testbench $(TB_CPP) \
	  --flags '--timing --timescale 1ns/1ps $(ROOT)/flow/verilator.vlt -CFLAGS "-O2 -std=c++17"'
