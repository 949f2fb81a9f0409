#!/bin/bash
set -euo pipefail
out=$1
rm -f $out/*.stat $out/*.log

# ENGINE
# digest_engine with the parser, gather, digest core and rule match kept as modules
yosys -q -l $out/engine.log -p "read_slang --keep-hierarchy --top digest_engine -f $out/sources.f; \
  hierarchy -top digest_engine; \
  setattr -mod -set keep_hierarchy 1 engine_parser* engine_gather* digest_core* rule_match*; \
  synth_ecp5 -nowidelut -top digest_engine; tee -q -o $out/engine.stat stat"

# PARSER, RULE TABLE, RECORD MERGE, REGISTER UNIT, TAP COUNTERS AND PPS UNIT
# each alone as the top, flattened
for top in engine_parser rule_table record_merge registers tap_counters pps_capture; do
  yosys -q -l $out/$top.log -p "read_slang --top $top -f $out/sources.f; hierarchy -top $top; \
    synth_ecp5 -nowidelut -top $top; tee -q -o $out/$top.stat stat"
done

# HOST SHELL
# host_port and both FIFOs kept as modules, so that the record FIFO is counted apart
yosys -q -l $out/host_shell.log -p "read_slang --keep-hierarchy --top host_shell -f $out/sources.f; \
  hierarchy -top host_shell; \
  setattr -mod -set keep_hierarchy 1 host_port* async_fifo*; \
  synth_ecp5 -nowidelut -top host_shell; tee -q -o $out/host_shell.stat stat"
