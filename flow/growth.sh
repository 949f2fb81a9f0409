#!/bin/bash
set -euo pipefail
out=$1
rm -f $out/stat.txt

# digest_engine with the parser, gather, digest core and rule match kept as modules
yosys -q -l $out/yosys.log -p "read_slang --keep-hierarchy -f $out/sources.f; hierarchy -top digest_engine; \
  setattr -mod -set keep_hierarchy 1 engine_parser* engine_gather* digest_core* rule_match*; \
  synth_ecp5 -nowidelut -top digest_engine; tee -q -o $out/stat.txt stat"
