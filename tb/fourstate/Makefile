ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/fourstate
TB := $(abspath tb_fourstate.sv)

# SOURCES
# Same files and order as the image build.
PACKAGES   := $(ROOT)/rtl/pkg/ipd_pkg.sv $(filter-out $(ROOT)/rtl/pkg/ipd_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*/*_pkg.sv)))
UNIT_RTL   := $(sort $(wildcard $(addprefix $(ROOT)/rtl/,lib/*.sv digest/*.sv engine/*.sv tap/*.sv host/*.sv \
                trace/*.sv sdram/*.sv)))
TOP_RTL    := $(sort $(wildcard $(ROOT)/rtl/top/*.sv))
RTL        := $(PACKAGES) $(filter-out $(PACKAGES),$(UNIT_RTL) $(TOP_RTL))
HEADERS    := $(sort $(wildcard $(ROOT)/rtl/*/*.svh))
INCLUDES   := $(addprefix -I,$(sort $(dir $(RTL) $(HEADERS))))
SIM_MODELS := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))

RUN_US   := 200
SHORT_US := 30
PLANTS   := SD_CKE BR_OE_N LED BR_DATA TAP_PHY_RST_N

.PHONY: all run planted planted-cell

all: run planted planted-cell

# BUILD
# Icarus warns that it cannot limit the sensitivity of an always_comb to a constant
# part select. The process then wakes on the whole vector, which costs time only.
$(BUILD)/fourstate.vvp: $(RTL) $(HEADERS) $(SIM_MODELS) $(TB)
	@mkdir -p $(BUILD)
	@iverilog -g2012 -o $@ -s tb_fourstate $(INCLUDES) $(RTL) $(SIM_MODELS) $(TB) > $(BUILD)/build.log 2>&1 \
	  || { grep -v 'constant selects in always_' $(BUILD)/build.log; rm -f $@; \
	       echo "fourstate: Icarus did not build the image, see $(BUILD)/build.log"; exit 1; }
	@echo "fourstate: built, $$(grep -c 'constant selects in always_' $(BUILD)/build.log) sensitivity warnings"

# RUN
run: $(BUILD)/fourstate.vvp
	@timeout 600 vvp -n $< +run_us=$(RUN_US) > $(BUILD)/run.log 2>&1; status=$$?; \
	grep -v 'finish called' $(BUILD)/run.log; \
	test $$status -eq 0 || { echo "fourstate: simulator ended with status $$status"; exit 1; }; \
	grep -qx 'tb_fourstate: pass' $(BUILD)/run.log

# PLANTED FAULTS
# A short run must pass, and the same run must fail with the planted pin named.
# RESET_N never releases the board, which the edge counts must catch.
planted: $(BUILD)/fourstate.vvp
	@timeout 300 vvp -n $< +run_us=$(SHORT_US) > $(BUILD)/short.log 2>&1; \
	grep -qx 'tb_fourstate: pass' $(BUILD)/short.log \
	  || { cat $(BUILD)/short.log; echo "planted: the run without a plant does not pass"; exit 1; }
	@set -e; for pin in $(PLANTS); do \
	  timeout 300 vvp -n $< +run_us=$(SHORT_US) +plant=$$pin > $(BUILD)/planted_$$pin.log 2>&1 || true; \
	  if grep -qx 'tb_fourstate: pass' $(BUILD)/planted_$$pin.log; then echo "planted: $$pin not reported"; exit 1; fi; \
	  grep -q "^tb_fourstate: unknown $$pin at " $(BUILD)/planted_$$pin.log \
	    || { echo "planted: wrong report for $$pin"; exit 1; }; \
	  echo "planted: $$pin reported"; \
	done
	@timeout 300 vvp -n $< +run_us=$(SHORT_US) +plant=RESET_N > $(BUILD)/planted_RESET_N.log 2>&1 || true; \
	if grep -qx 'tb_fourstate: pass' $(BUILD)/planted_RESET_N.log; then echo "planted: RESET_N not reported"; exit 1; fi; \
	grep -q "checked edges board 0 core 0 bridge 0 time 0" $(BUILD)/planted_RESET_N.log \
	  || { echo "planted: wrong report for RESET_N"; exit 1; }; \
	echo "planted: RESET_N reported"
	@echo "planted: every fault was reported"

# PLANTED CELL
# WR_N is put back on a register that configuration and the link reset clear,
# as an ODDRX1F would be, by the same edit that the fault operator
# stuck_assignment makes. The run must report WR_N off its power-up level.
empty      :=
CELL_LINE  := $(empty)      wr_pin   <= 1'b1;
CELL_FAULT := $(empty)      wr_pin   <= '0;
CELL_RTL   := $(patsubst $(ROOT)/rtl/top/bridge_io.sv,$(BUILD)/planted_cell/bridge_io.sv,$(RTL))

$(BUILD)/planted_cell/bridge_io.sv: $(ROOT)/rtl/top/bridge_io.sv
	@mkdir -p $(dir $@)
	@test "$$(grep -cxF "$(CELL_LINE)" $<)" = 1 || { echo "planted-cell: the WR_N reset line is not in $< once"; exit 1; }
	@awk -v line="$(CELL_LINE)" -v fault="$(CELL_FAULT)" '$$0 == line { print fault; next } { print }' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "planted-cell: the plant did not change exactly one line"; exit 1; }

$(BUILD)/planted_cell/fourstate.vvp: $(CELL_RTL) $(HEADERS) $(SIM_MODELS) $(TB)
	@iverilog -g2012 -o $@ -s tb_fourstate $(INCLUDES) $(CELL_RTL) $(SIM_MODELS) $(TB) > $(BUILD)/planted_cell/build.log 2>&1 \
	  || { grep -v 'constant selects in always_' $(BUILD)/planted_cell/build.log; rm -f $@; \
	       echo "planted-cell: Icarus did not build the image, see $(BUILD)/planted_cell/build.log"; exit 1; }

planted-cell: $(BUILD)/planted_cell/fourstate.vvp
	@timeout 300 vvp -n $< +run_us=$(SHORT_US) > $(BUILD)/planted_cell/run.log 2>&1 || true; \
	if grep -qx 'tb_fourstate: pass' $(BUILD)/planted_cell/run.log; then echo "planted-cell: WR_N not reported"; exit 1; fi; \
	grep -q '^tb_fourstate: level BR_WR_N at ' $(BUILD)/planted_cell/run.log \
	  || { tail -5 $(BUILD)/planted_cell/run.log; echo "planted-cell: wrong report for WR_N"; exit 1; }; \
	grep '^tb_fourstate: level BR_WR_N at ' $(BUILD)/planted_cell/run.log | head -1; \
	echo "planted-cell: WR_N on a reset-low register reported"
