# The parser's growth measured alone

`make growth` measured the header-stack parser as the `engine_parser` module kept inside a synthesis of `digest_engine`. On the release 1.2 RTL that figure rose to 1,820 LUTs, 10.0% over the 1,654 of release 1.0 and above the bound of a tenth (1,819.4), although the parser's own RTL shrank: the GRE and GENEVE steps now share their inner-type list and their skip to the inner header.

## Cause

The same parser RTL maps to different LUT counts inside the engine when other modules of the engine change. The release 1.1 parser, unchanged, gives 1,849 LUTs inside the release 1.2 engine against 1,796 inside its own. Synthesized alone as the top, with the same command as the rule table and the record merge, the parser gives these figures:

| RTL | Parser alone | Parser kept inside the engine |
|---|---|---|
| release 1.0 (`fcfc87a`) | 1,650 | 1,654 |
| release 1.1 (`a6e843f`) | 1,795 | 1,796 |
| release 1.2 | 1,786 | 1,820 |

Alone, the parser grows 8.2% over release 1.0, and release 1.2 is 9 LUTs smaller than release 1.1. The change of 1,796 to 1,820 inside the engine is therefore the mapping of the engine's other modules around the kept parser, not the parser.

## Fix

`flow/growth.sh` now synthesizes `engine_parser` alone as the top, and the bound of a tenth applies to that figure. The figure inside the engine is still printed as `parser_in_engine` and is reported only. The bound itself and the gather unit's measure are unchanged.

The new baselines `runs/16-growth-release-1.0.json` and `runs/16-growth-release-1.1.json` are the `build/growth/growth.json` that `make growth NO_BASELINE=1` wrote with this flow on the RTL of `fcfc87a` and `a6e843f`, copied unchanged. Their gather rows equal those of `09-growth-baseline.md` and `15-sizes-release-1.1.md`. The bound was seen to fail once on a copy of the release 1.0 baseline with the parser at 1,600 LUTs (+11.6%, OVER).

| Unit | Release 1.0 | Release 1.2 | Growth | Bound |
|---|---|---|---|---|
| Parser, alone | 1,650 | 1,786 | +8.2% | a tenth, ok |
| Templates, gather and reorder buffer | 926 | 940 | +1.5% | a tenth, ok |
| Parser, inside the engine | 1,654 | 1,820 | +10.0% | reported only |
