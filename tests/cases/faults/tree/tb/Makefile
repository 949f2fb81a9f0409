BUILD := $(abspath ..)/build
RTL := $(abspath ../rtl/strobe_counter.sv)
SIM := $(BUILD)/tb_strobe_counter.vvp

.PHONY: test trace settle silent

$(SIM): $(RTL) tb_strobe_counter.sv
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall --top-module strobe_counter $(RTL)
	iverilog -g2012 -o $@ -s tb_strobe_counter $(RTL) tb_strobe_counter.sv

test: $(SIM)
	@vvp -n $(SIM) > $(BUILD)/test.log; grep -v finish $(BUILD)/test.log
	@grep -q '^tb_strobe_counter: PASS' $(BUILD)/test.log

trace: $(SIM)
	vvp -n $(SIM) +trace > $(BUILD)/trace.log
	python3 check_trace.py $(BUILD)/trace.log

settle: $(SIM)
	@vvp -n $(SIM) +settle | grep -v finish

# Only the exit status of grep tells the result.
silent: $(SIM)
	@vvp -n $(SIM) > $(BUILD)/silent.log
	@grep -q '^tb_strobe_counter: PASS' $(BUILD)/silent.log
