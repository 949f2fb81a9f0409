# Release 1.4

`make release` ran on a clean clone of commit `df70aaf` into an empty build folder, with an empty HOME, and all 35 stages passed in 6,219 s (104 minutes; the four seeds took 98 minutes side by side). It is the release run of release 1.4. The RTL, constraints and flow are those of the candidate `17da276` (`25-release-1.4-candidate.md`); the commits between them change the fault tool's test, the sampled two-adapter scenario and five top-level RTL plants, and their synthesis gives the same netlist, so the four seeds give the same figures as in the candidate run.

| Item | Result |
|---|---|
| Synthesis | 60,468 LUTs (72.3%), 40,850 FFs, 112 EBR, 2 PLLs (release 1.3: 58,518, 39,107, 112) |
| Short set | 56 of 56 |
| Long set | 76 of 76, `two_adapters`, `two_adapters_sampled`, `sampling_fraction` and `gap8_swaps_limit` among them |
| Functional coverage | short 179 of 182 bins, long 181 of 182, the empty ones listed holes |
| Testbench plants | 210 of 210 caught |
| Line coverage | 98.3% (3,129 of 3,184 lines), toggle coverage of the subsystem 69.5% |
| Netlist smoke | 116 of 116 records matched, and the test fails against corrupted expected records |
| Model | 1,183 tests pass, 117 of 117 plants caught |
| Unit mutants | digest 33 of 33, host shell 28 (1 listed), registers 16, SDRAM 35, trace 27 |
| Planted faults | 62 caught, 14 listed and not run; every check passes on the tree without its fault |
| Hand-off | 14 of 14 checks, 19 of 19 planted breaks caught |
| Crossings | 1,958 routed paths between clock domains on every seed, each matched to a row and within its bound |

| Seed | clk_time (125) | clk_core (50) | clk_bridge (100) | clk_read (125) | Hold | Router1 |
|---|---|---|---|---|---|---|
| 1 | 147.49 | 59.72 | 121.70 | 311.33 | +0.558 ns | 3,658 s |
| 11 | 133.26 | 62.40 | 121.01 | 303.77 | +0.558 ns | 4,564 s |
| 23 | 153.28 | 63.16 | 121.33 | 299.94 | +0.371 ns | 5,029 s |
| 37 | 147.54 | 64.83 | 120.76 | 357.53 | +0.558 ns | 4,178 s |

Every seed meets every clock, the hold bound, the interface budgets (taps 0.370 ns setup and 0.382 ns hold at worst, bridge inputs 0.069 and 0.052 ns on assumed figures, SDRAM write data at the pads 0.897 to 1.379 ns against 1.930 ns), the twelve-global clock check and the crossing check.

Out of context, every unit is a third above its clock: receiver 180.0 MHz on rx_clk and 95.9 on clk_core, parser 99.4, gather 98.4, engine 100.7, digest core 108.2, merge 101.7, PPS unit 208.8 on clk_time and 252.3 on clk_core, trace capture 156.4 and 191.1, SDRAM 183.1 and 339.4, and the host shell 136.6, 145.1, 135.7 and 140.2 MHz on clk_bridge on seeds 11, 1, 23 and 37.

The bitstream of seed 11 is 1,607,228 bytes with SHA-256 `d8d78363db8780c45ca77fea878aaa9482a524520fb9a2773a670e937d32ecc3` and USERCODE 65540 (0x00010004), from yosys 0.69+post, nextpnr-0.11.1 and ecppack 1.4-12-ge821bcb, the same as in the candidate run. The placement of seed 11 is `26-release-1.4-seed11-placement.png`.

Not checked in this run: anything on a board, the two-adapter scenario on another seed, and the PPS latency with a delay from the ball to the first flop.
