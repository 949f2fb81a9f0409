#!/bin/bash
set -uo pipefail
out=$1
seed=$2
threads=$3
netlist=$4

# a failed run must not leave the figures of an earlier one behind
rm -f $out/report.json $out/clock_routes.json $out/ipd_top.config $out/routed.json $out/nextpnr.log

IPD_CLOCK_ROUTES=$out/clock_routes.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json $netlist --lpf constraints/ipd.lpf \
  --placer heap --seed $seed --threads $threads \
  --report $out/report.json --detailed-timing-report \
  --pre-place flow/place_sdram_dq.py --pre-route flow/budget/lock_tap_clocks.py --post-route flow/post_route.py \
  --textcfg $out/ipd_top.config --write $out/routed.json \
  -q -l $out/nextpnr.log
