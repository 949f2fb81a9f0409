ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/netlist
JSON ?= $(ROOT)/build/synth/ipd_top.json
PYTHON ?= python3
JOBS ?= 2
SEED ?= 1
TIMEOUT ?= 3600

.PHONY: all netlist build data smoke smoke-negative clean FORCE
.DELETE_ON_ERROR:

all: smoke

# NETLIST
# The JSON comes from make synth. splitnets breaks the multi-bit wires of the netlist
# into single bits, so that Verilator does not see false loops through a shared vector.
NETLIST := $(BUILD)/ipd_top_netlist.v
SOURCE_RECORD := $(BUILD)/netlist_source

# rewritten only when JSON names another file, so that a change of JSON rebuilds
$(SOURCE_RECORD): FORCE
	mkdir -p $(BUILD)
	echo '$(JSON)' | cmp -s - $@ || echo '$(JSON)' > $@

$(JSON):
	@echo "ERROR no synthesized netlist at $(JSON), run make synth"; exit 1

$(NETLIST): $(JSON) $(SOURCE_RECORD) $(ROOT)/tb/netlist/Makefile
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/netlist.log \
	  -p 'read_json $(JSON); delete t:$$scopeinfo; splitnets; write_verilog -noattr $@'

netlist: $(NETLIST)

# CELL MODELS
# yosys ships LUT4, TRELLIS_FF, TRELLIS_DPR16X4 and CCU2C with behaviour, but DP16KD only
# as a black box, and DCCA, DELAYG, IDDRX1F, ODDRX1F and EHXPLLL only in cells_bb.v. Its TRELLIS_IO
# compares T with 1'bz, which Verilator rejects as a tristate input, so that module is
# taken out of the library and replaced by our own.
CELLS := $(shell yosys-config --datdir)/ecp5
CELL_LIBRARY := $(BUILD)/ecp5_cells.v
MODELS := $(CELL_LIBRARY) $(CELLS)/ccu2c_sim.vh $(ROOT)/tb/netlist/DP16KD.v $(ROOT)/tb/netlist/TRELLIS_IO.v \
	$(addprefix $(ROOT)/sim/ecp5/,DCCA.v DELAYG.v EHXPLLL.v IDDRX1F.v ODDRX1F.v)

$(CELL_LIBRARY): $(CELLS)/common_sim.vh
	mkdir -p $(BUILD)
	grep -q '^module TRELLIS_IO(' $< || { echo "ERROR $< has no TRELLIS_IO module to replace"; exit 1; }
	sed -e '/^(\* keep \*)$$/d' -e '/^module TRELLIS_IO(/,/^endmodule/d' $< > $@
	! grep -q 'TRELLIS_IO' $@ || { echo "ERROR TRELLIS_IO is still in $@"; exit 1; }

# VERILATOR
TB_SOURCES := $(wildcard $(ROOT)/tb/top/*.cpp)
TB_HEADERS := $(wildcard $(ROOT)/tb/top/*.h)
OBJ := $(BUILD)/obj
BINARY := $(OBJ)/Vipd_top

# NO_INCLUDES stops common_sim.vh from including the Diamond flip-flop and I/O wrappers,
# which the netlist does not use. The netlist leaves unused cell pins open and the yosys
# cells carry specify blocks, which would give some 40,000 warnings.
VERILATOR_FLAGS := --cc --exe --build --timing --pins-inout-enables --top-module ipd_top \
	--timescale 1ns/1ps +define+NO_INCLUDES -Wno-fatal -Wno-PINMISSING -Wno-SPECIFYIGN \
	--x-assign unique --x-initial unique \
	-j $(JOBS) --build-jobs $(JOBS) -CFLAGS "-O1 -std=c++17" \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

$(BINARY): $(NETLIST) $(MODELS) $(TB_SOURCES) $(TB_HEADERS) $(ROOT)/tb/netlist/Makefile
	mkdir -p $(OBJ)
	verilator $(VERILATOR_FLAGS) --Mdir $(OBJ) -o Vipd_top $(MODELS) $(NETLIST) $(TB_SOURCES) \
	  > $(BUILD)/verilator.log 2>&1 || { tail -40 $(BUILD)/verilator.log; exit 1; }
	grep -c '%Warning' $(BUILD)/verilator.log | sed 's/^/verilator warnings: /' || true

build: $(BINARY)

# TRAFFIC, BANKS AND EXPECTED RECORDS
# The smoke scenario sends tb_min on every tap. The testbench loads the expected records
# of a suite for every bank content that tb/banks.py writes.
DATA := $(BUILD)/data
include $(ROOT)/tb/banks.mk
MODEL_SOURCES := $(wildcard $(ROOT)/model/ipd/*.py)
EXPECT_FILES := $(foreach bank,$(BANKS),$(DATA)/tb_min.$(bank).expect)

$(DATA)/banks.stamp: $(ROOT)/tb/banks.py $(ROOT)/tb/banks.mk $(MODEL_SOURCES)
	mkdir -p $(DATA)
	$(PYTHON) $(ROOT)/tb/banks.py --model $(ROOT)/model --out $(DATA)
	test "$$(cat $(DATA)/banks.txt)" = "$$(printf '%s\n' $(BANKS))" || \
		{ echo "ERROR $(DATA)/banks.txt does not list the banks of tb/banks.mk"; exit 1; }
	touch $@

$(DATA)/tb_min.frames: $(ROOT)/tb/traffic.py
	mkdir -p $(DATA)
	$(PYTHON) $(ROOT)/tb/traffic.py --out $(DATA)

$(DATA)/tb_min.%.expect: $(DATA)/banks.stamp $(DATA)/tb_min.frames $(MODEL_SOURCES)
	cd $(ROOT) && PYTHONPATH=model $(PYTHON) -m ipd.expect --bank $(DATA)/$*.bank --bank-index 0 \
	  --frames $(DATA)/tb_min.frames --out $@

data: $(EXPECT_FILES)

# SMOKE RUN
# run.py passes the scenario only on its PASS line and a zero exit code. The record count
# is checked as well, because a run in which no record was compared proves nothing.
LOGS := $(BUILD)/logs

smoke: $(BINARY) $(EXPECT_FILES)
	rm -rf $(LOGS)
	$(PYTHON) $(ROOT)/tb/run.py --binary $(BINARY) --scenario smoke --jobs 1 --timeout $(TIMEOUT) --log $(LOGS) -- \
	  --data $(DATA) --cases $(ROOT)/tests/cases --seed $(SEED)
	@counts=$$(sed -n 's/.*records: \([0-9]*\) digest, .*; \([0-9]*\) matched;.*/\1 \2/p' $(LOGS)/smoke.log); \
	set -- $$counts; \
	if [ $$# -ne 2 ] || [ $$2 -eq 0 ] || [ $$1 -ne $$2 ]; then \
	  echo "FAIL netlist smoke: digest and matched record counts '$$counts' (log $(LOGS)/smoke.log)"; exit 1; \
	fi; \
	echo "netlist smoke: $$2 of $$1 digest records matched the model"

# CHECK OF THE CHECK
# The same run against expected records with the CRC of every second frame set to zero
# must fail, both in the timestamp calibration and in the record comparison.
NEGATIVE := $(BUILD)/negative

smoke-negative: $(BINARY) $(EXPECT_FILES)
	rm -rf $(NEGATIVE) && mkdir -p $(NEGATIVE)/data
	cp $(DATA)/*.bank $(DATA)/banks.txt $(DATA)/tb_min.* $(NEGATIVE)/data/
	sed -i -E '0~2s/^(E [^ ]+ [^ ]+ [^ ]+ )[0-9a-f]{8} /\100000000 /' $(NEGATIVE)/data/tb_min.default.expect
	test $$(grep -c '^E [^ ]* [^ ]* [^ ]* 00000000 ' $(NEGATIVE)/data/tb_min.default.expect) -ge 128
	if $(PYTHON) $(ROOT)/tb/run.py --binary $(BINARY) --scenario smoke --jobs 1 --timeout $(TIMEOUT) \
	  --log $(NEGATIVE)/logs -- --data $(NEGATIVE)/data --cases $(ROOT)/tests/cases --seed $(SEED); then \
	  echo "FAIL the netlist smoke passed against corrupted expected records"; exit 1; fi
	grep -q '^ERROR.*record crc' $(NEGATIVE)/logs/smoke.log
	@echo "netlist smoke fails against corrupted expected records, as it must"

clean:
	rm -rf $(BUILD)/obj $(BUILD)/logs $(BUILD)/data $(NEGATIVE) $(NETLIST) $(CELL_LIBRARY)
