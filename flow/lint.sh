#!/bin/bash
set -uo pipefail
top=$1
includes=$2
sources=$3
models=$4
out=build/lint
mkdir -p $out
status=0

# VERILATOR
verilator --lint-only -Wall --timing --timescale 1ns/1ps -j 2 --top-module $top \
  $includes flow/verilator.vlt $sources $models > $out/verilator.log 2>&1
verilator_status=$?
cat $out/verilator.log
if [ $verilator_status -ne 0 ] || grep -q '^%Warning' $out/verilator.log; then
  echo "lint: verilator reports problems, see $out/verilator.log"
  status=1
fi

# SUBSYSTEM ALONE
verilator --lint-only -Wall --timing --timescale 1ns/1ps -j 2 --top-module ipd_subsystem \
  flow/verilator.vlt -f rtl/ipd_subsystem.f > $out/verilator_subsystem.log 2>&1
subsystem_status=$?
if [ $subsystem_status -ne 0 ] || grep -q '^%Warning' $out/verilator_subsystem.log; then
  echo "lint: verilator reports problems on ipd_subsystem alone, see $out/verilator_subsystem.log"
  status=1
fi

# YOSYS WITH SLANG
yosys -l $out/yosys.log -p "read_slang --top $top --empty-blackboxes $includes flow/ecp5_blackbox.sv $sources; hierarchy -top $top; check -assert" \
  > /dev/null 2>&1
yosys_status=$?
grep -E 'warning|error|Warning|ERROR|problems' $out/yosys.log
if [ $yosys_status -ne 0 ]; then
  echo "lint: yosys elaboration of $top failed, see $out/yosys.log"
  status=1
elif ! grep -q 'Build succeeded: 0 errors, 0 warnings' $out/yosys.log; then
  echo "lint: slang reports warnings, see $out/yosys.log"
  status=1
fi

# VENDOR CELLS
vendor='^\s*(EHXPLLL|DCCA|DCSC|IDDRX1F|IDDRX2F|ODDRX1F|ODDRX2F|DELAYG|DELAYF|BB|IB|OB|OBZ|DP16KD|PDPW16KD|MULT18X18D|TRELLIS_[A-Z0-9_]+)\b\s*(#|[A-Za-z_][A-Za-z0-9_]*\s*\()'
outside=$(grep -lE "$vendor" $sources | grep -v '^rtl/top/' | grep -v '_io\.sv$')
if [ -n "$outside" ]; then
  echo "lint: vendor cells instantiated outside rtl/top and the I/O cell modules: $outside"
  status=1
fi

[ $status -eq 0 ] && echo "lint: verilator and yosys clean on $top, vendor cells only in rtl/top and the I/O cell modules"
exit $status
