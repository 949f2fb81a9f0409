#!/bin/bash
set -euo pipefail
unit=$1
top=$2
clocks=$3
out=${OOC_OUT:-build/ooc/$unit}
seed=${OOC_SEED:-$(cat flow/seed)}
rm -f $out/report.json $out/nextpnr.log $out/$top.json

yosys -q -l $out/yosys.log -p "read_slang -f $out/sources.f; hierarchy -top $top; synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -q -o $out/utilization.txt stat"
python3 flow/utilization.py $out/utilization.txt

IPD_OOC_CLOCKS="$clocks" nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $out/$top.json \
  --out-of-context --placer static --seed "$seed" --threads 1 \
  --pre-pack flow/ooc_clocks.py --report $out/report.json --detailed-timing-report \
  -q -l $out/nextpnr.log
