#!/bin/bash
set -uo pipefail
out=$1
mkdir -p $out
rm -f $out/*.json $out/*.log $out/*.txt

rows=tests/cases/crossings/two_clock.json
sources="rtl/lib/sync_bits.sv rtl/lib/reset_sync.sv rtl/lib/ipd_sram_sdp_2clk.sv rtl/lib/hold_crossing.sv \
  tests/cases/crossings/two_clock.sv"
misses=0

# expect NAME pass|TEXT COMMAND...: the command must pass, or fail and print TEXT
expect() {
  local name=$1 wanted=$2
  shift 2
  "$@" > $out/$name.txt 2>&1
  local status=$?
  if [ "$wanted" = pass ]; then
    if [ $status -eq 0 ]; then echo "crossings_test: $name passes, as it must"; return; fi
    echo "crossings_test: MISS, $name fails (status $status), see $out/$name.txt"
  else
    if [ $status -eq 1 ] && grep -qF -- "$wanted" $out/$name.txt; then
      echo "crossings_test: $name fails, as it must: $(grep -F -m1 -- "$wanted" $out/$name.txt)"
      return
    fi
    echo "crossings_test: MISS, $name gives status $status without \"$wanted\", see $out/$name.txt"
  fi
  misses=$((misses + 1))
}

# SYNTHESIS
for variant in good PLANT_ONE_FLOP PLANT_RING_PATH PLANT_UNHELD; do
  define=""
  [ $variant = good ] || define="-D $variant"
  yosys -q -l $out/$variant.yosys.log \
    -p "read_slang $define $sources --top two_clock; synth_ecp5 -nowidelut -top two_clock -json $out/$variant.json" \
    || { echo "crossings_test: synthesis of $variant failed, see $out/$variant.yosys.log"; exit 1; }
done
python3 flow/crossings_plant.py tap $out/good.json $out/tap.json || exit 1
python3 flow/crossings_plant.py logic $out/good.json $out/logic.json || exit 1
python3 flow/crossings_plant.py bypass $out/good.json $out/bypass.json || exit 1

# NETLIST CHECK
expect netlist_good pass python3 flow/crossings_netlist.py $out/good.json --rows $rows
expect netlist_one_flop "heads a chain of 1 flop, the row states 2" \
  python3 flow/crossings_netlist.py $out/PLANT_ONE_FLOP.json --rows $rows
expect netlist_tap "also drives planted_lut.A" python3 flow/crossings_netlist.py $out/tap.json --rows $rows
expect netlist_logic "logic sits between stage 1" python3 flow/crossings_netlist.py $out/logic.json --rows $rows
expect netlist_ring_path "on the clk_b port sees clk_a" \
  python3 flow/crossings_netlist.py $out/PLANT_RING_PATH.json --rows $rows
expect netlist_unheld "match no row of the table" \
  python3 flow/crossings_netlist.py $out/PLANT_UNHELD.json --rows $rows
expect netlist_bypass "without its synchronizer" python3 flow/crossings_netlist.py $out/bypass.json --rows $rows
expect netlist_missing "cannot read the netlist" python3 flow/crossings_netlist.py $out/none.json --rows $rows

# PLACE AND ROUTE
for variant in good PLANT_ONE_FLOP PLANT_UNHELD bypass; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $out/$variant.json --seed 1 --threads 1 \
    --report $out/$variant.report.json --detailed-timing-report --write $out/$variant.routed.json \
    -q -l $out/$variant.nextpnr.log \
    || { echo "crossings_test: nextpnr failed on $variant, see $out/$variant.nextpnr.log"; exit 1; }
done
python3 flow/crossings_plant.py empty_row $rows $out/empty_row.json || exit 1
python3 flow/crossings_plant.py fast_lutram $rows $out/fast_lutram.json || exit 1
python3 flow/crossings_plant.py fast_source $rows $out/fast_source.json || exit 1

# ROUTED CHECK
expect routed_good pass \
  python3 flow/crossings.py $out/good.report.json --netlist $out/good.routed.json --rows $rows
expect routed_one_flop "heads a chain of 1 flop, the row states 2" \
  python3 flow/crossings.py $out/PLANT_ONE_FLOP.report.json --netlist $out/PLANT_ONE_FLOP.routed.json --rows $rows
expect routed_unheld "match no row of the table" \
  python3 flow/crossings.py $out/PLANT_UNHELD.report.json --netlist $out/PLANT_UNHELD.routed.json --rows $rows
expect routed_bypass "without its synchronizer" \
  python3 flow/crossings.py $out/bypass.report.json --netlist $out/bypass.routed.json --rows $rows
expect routed_no_figure "so the row has no figure" \
  python3 flow/crossings.py $out/good.report.json --netlist $out/good.routed.json --rows $out/empty_row.json
expect routed_fast_lutram "is below the" \
  python3 flow/crossings.py $out/good.report.json --netlist $out/good.routed.json --rows $out/fast_lutram.json
expect routed_fast_source "which is longer than the source step" \
  python3 flow/crossings.py $out/good.report.json --netlist $out/good.routed.json --rows $out/fast_source.json
expect netlist_fast_source "which is longer than the source step" \
  python3 flow/crossings_netlist.py $out/good.json --rows $out/fast_source.json
expect routed_no_netlist "cannot read the netlist" \
  python3 flow/crossings.py $out/good.report.json --netlist $out/none.json --rows $rows

if [ $misses -ne 0 ]; then
  echo "crossings_test: FAIL, $misses misses"
  exit 1
fi
echo "crossings_test: pass"
