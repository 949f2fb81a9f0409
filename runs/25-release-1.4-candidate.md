# Release run of the release 1.4 candidate

`make release` ran on a clean clone of commit `17da276` into an empty build folder with an empty HOME, in 99 minutes. 31 of its 35 stages passed and 4 failed, so release 1.4 is not claimed from this run.

| Stage | Result | Cause |
|---|---|---|
| `faults` | FAIL in 7 s | the fault tool's own test of the project table still listed only the rows of release 1.3 as not run, and the six rows of this release that do not build, lost their lines or are equivalent made it fail, so no row was run |
| `tb-long` | FAIL, 75 of 76 | `two_adapters_sampled` counted 629 to 2,182 frames in SAMPLED_OUT per tap where the scoreboard allowed 0: the scenario allowed a frame to give no record through the NOT_SELECTED class, from before the scoreboard's sampling class was merged |
| `tb-functional` | FAIL | only because `two_adapters_sampled` failed, so nothing it reached was counted; 181 of 182 bins of the long set and 179 of the short set were hit, the empty ones listed holes |
| `tb-plants` | FAIL, 204 of 210 | five RTL plants of the PPS scenarios named lines of the PPS unit that its timing changes had rewritten, so their copies did not build, and the testbench did not know the plant name `limit-short` |

Fixes: `ebd15ba` lists the new rows in the fault tool's test, `d95f76f` lets the sampled two-adapter run sample frames out in the scoreboard's own class (it then passed alone, 151 s), and `df70aaf` makes the five plants follow the rewritten lines with the same faults and names `limit-short` (all six caught when run alone). The release run of `ebd15ba` was stopped once the second cause was found, and that of `d95f76f` once the third was, each within minutes of its start.

Every other stage passed. The figures below are those of this run.

| Item | Result |
|---|---|
| Synthesis | 60,468 LUTs (72.3%), 40,850 FFs, 112 EBR, 2 PLLs |
| Place and route | every clock, the hold bound, the interface budgets, the global clock check and the crossing check met on all four seeds |
| Crossings | 1,958 routed paths between clock domains on every seed, each matched to a row and within its bound |
| Bitstream | seed 11, 1,607,228 bytes, SHA-256 `d8d78363db8780c45ca77fea878aaa9482a524520fb9a2773a670e937d32ecc3`, USERCODE 65540 |
| Line coverage | 98.3%, toggle coverage of the subsystem 69.5% (39,260 of 56,462 points) |
| Netlist smoke | 116 of 116 records matched |
| Model plants | 117 of 117 caught |

| Seed | clk_time (125) | clk_core (50) | clk_bridge (100) | clk_read (125) | Hold | Router1 |
|---|---|---|---|---|---|---|
| 1 | 147.49 | 59.72 | 121.70 | 311.33 | +0.558 ns | 3,253 s |
| 11 | 133.26 | 62.40 | 121.01 | 303.77 | +0.558 ns | 4,434 s |
| 23 | 153.28 | 63.16 | 121.33 | 299.94 | +0.371 ns | 4,777 s |
| 37 | 147.54 | 64.83 | 120.76 | 357.53 | +0.558 ns | 3,770 s |

The synchronizer of the PPS pin without its reset (`runs/24-pps-candidate-seeds.md`) brought clk_time from 111.6 to 118.6 MHz back to 133.3 to 153.3 MHz. Routing took 54 to 80 minutes a seed, against 39 to 50 in release 1.3, with four other groups of the release running beside it.
