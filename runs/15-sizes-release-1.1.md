# Release 1.1 unit sizes, the baseline of the line-rate release

The line-rate release changes the rule table, rule match, the engine, the record merge and the host port. We measured each of them on the RTL of release 1.1 before any change, with the flow that will measure the result, so that its growth can be read against these figures. `runs/15-sizes-release-1.1.json` holds them. It is the `build/growth/growth.json` that `make growth NO_BASELINE=1` wrote (`flow/growth.sh` and `flow/growth.py`), copied unchanged. The figures are not targets. `make growth` reports the growth of every unit against this file and fails only if a unit cannot be measured, while the parser and the templates, gather and reorder buffer unit stay bound to a tenth over release 1.0 (`09-growth-baseline.md`).

The RTL is that of release 1.1, as in commit `a6e843f`, whose `rtl/` differs from the release run's `9578887` only by two comments of the engine. Tools were yosys 0.69+post with read_slang.

## How each unit is synthesized

`flow/growth.sh` runs four syntheses with `synth_ecp5 -nowidelut`, every one on the same file list of the whole RTL, and `flow/growth.py` counts each module's cells. A LUT is a LUT4, and a CCU2C or a TRELLIS_DPR16X4 counts as two, as in `flow/utilization.py`. A cell type outside that list fails the count.

| Run | Top | Kept as modules |
|---|---|---|
| engine | `digest_engine` | `engine_parser`, `engine_gather`, `digest_core`, `rule_match` |
| rule_table | `rule_table`, flattened | none |
| record_merge | `record_merge`, flattened | none |
| host_shell | `host_shell` | `host_port`, both `async_fifo` instances |

The engine run is the one of the release 1.0 baseline, unchanged, so the parser and gather rows are measured exactly as before. The rule table and the merge are instantiated without parameters, so each alone as the top has the parameters it has in `ipd_subsystem`. The merge (in `ipd_subsystem`, on clk_core) and the host port (in `host_shell`, on clk_bridge) share no module below `ipd_top`, and the record FIFO lies between them, so no optimization can cross from one to the other. Their joint figure is therefore the sum of the two. The record FIFO (`u_record_fifo` of `host_shell`) is given as a row of its own, because the line-rate release doubles it and neither the merge nor the host port holds it.

## Sizes

| Unit | Modules | LUT | FF | EBR |
|---|---|---|---|---|
| Header-stack parser | `engine_parser` | 1,796 | 846 | 0 |
| Templates, gather and reorder buffer | `engine_gather` and the cells of `digest_engine` | 947 | 1,148 | 3 |
| Rule table | `rule_table` | 1,486 | 1,390 | 0 |
| Rule match | `rule_match` | 492 | 28 | 0 |
| Engine | `digest_engine` with every module under it | 4,616 | 2,715 | 3 |
| Record merge | `record_merge` | 1,697 | 335 | 0 |
| Host port | `host_port` | 1,130 | 1,037 | 10 |
| Record merge and host port | the two rows above | 2,827 | 1,372 | 10 |
| Record FIFO | `async_fifo` of `u_record_fifo` | 174 | 142 | 9 |

The parser and gather rows equal those of the release run (`12-release-1.1.md`). Of the rule table's LUTs, 652 are the 326 TRELLIS_DPR16X4 that hold its two banks. The engine row is the sum of its kept modules. Flattened, as `make ooc-engine` synthesizes it, the same engine maps to 4,448 LUT and 2,694 FF, so the two figures must not be compared with each other.

For scale, the requirements' row for the record merge, timebase, host port and registers is 2,400 LUTs and 8 block RAMs, which the merge and host port alone already exceed without the record FIFO.

## Spread of the mapping

We synthesized the same RTL with `make growth NO_BASELINE=1` in three folders (this checkout, a copy at `build/spread/a` and one at `build/spread/second-checkout`). Every unit gave exactly the same LUT, FF and EBR figures in all three. The engine run with `TAP` set to 3 and to 7 also gave the same figures as with 0.

The parser spread of 1,788 to 1,796 LUTs seen earlier therefore comes from changes elsewhere in the RTL, not from the folder. To see how far the context moves these units, we also synthesized some of them differently:

| Unit | In the flow | Changed context | LUT |
|---|---|---|---|
| Parser | kept in the engine, 1,796 | alone as the top | 1,795 |
| Rule match | kept in the engine, 492 | alone as the top | 492 |
| Host port | kept in the host shell, 1,130 | alone as the top | 1,126 |
| Engine | sum of kept modules, 4,616 | flattened | 4,448 |

A kept module thus moves by up to 4 LUTs (0.4%) with its surroundings, and a growth of that size in the line-rate release is within the noise of the mapping. The EBR and FF counts did not move.

## Checks of the target

Each way that `make growth` can fail was run once on a bad input:

| Input | Result |
|---|---|
| `u_record_fifo` renamed in a copy of `host_shell.sv` | fail, no module matches the record FIFO |
| `record_merge.sv` removed from a copy of the tree | fail, yosys cannot elaborate, `make` stops in `flow/growth.sh` |
| statistics of the rule table with an unmapped `$_DFF_P_` cell added | fail, a cell that is not counted |
| statistics of the merge run removed | fail, the run gave no statistics |
| release 1.1 figures without the merge and host port row | fail, the unit is not in the baseline |
| release 1.0 figures with the parser at 1,600 LUTs | fail, parser +12.2% over the bound |
| the real release 1.1 tree and both baselines | pass |

## Not done

- No unit was placed or routed for this record. The out-of-context fmax of release 1.1 is that of the release run.
- The tap counters, registers and timebase are not measured, although they share rows of the requirements' table with rule match and the merge.
- The gather row holds the cells of `digest_engine` itself. If the line-rate release puts the hit entries beside the reorder slots in `digest_engine`, they will count against the bound of a tenth of that row (947 LUTs against a limit of 1,018) unless they sit in a module of their own.
