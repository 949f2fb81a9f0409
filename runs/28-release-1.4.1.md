# Release 1.4.1

`make release` ran on a clean clone of commit `dafff06` into an empty build folder, with an empty HOME. It is the release run of release 1.4.1: the receiver mend for RX_ER before the SFD, the crossing bounds of the source step, the -min and -max port delays of the hand-off SDC, and lint without the lapsed waivers. All 35 stages passed in 15,066 s (4 h 11 min; the four seeds took 3 h 57 min side by side).

| Item | Result |
|---|---|
| Synthesis | 60,504 LUTs (72.3%), 40,858 FFs, 112 EBR, 2 PLLs (release 1.4: 60,468, 40,850, 112) |
| Short set | 57 of 57, `preamble_errors` among them |
| Long set | 77 of 77 |
| Functional coverage | short 179 of 182 bins, long 181 of 182, the empty ones listed holes |
| Testbench plants | 214 of 214 caught, the four receiver plants of `preamble_errors` among them |
| Line coverage | 98.3% (3,133 of 3,188 lines), toggle coverage of the subsystem 69.5% |
| Model | 117 of 117 plants caught |
| Planted faults | 62 caught, 14 listed and not run; every check passes on the tree without its fault |
| Hand-off | 14 of 14 checks, 27 of 27 planted breaks caught |
| Crossings | 1,958 routed paths on every seed, each within the bounds of the source step |

| Seed | clk_time (125) | clk_core (50) | clk_bridge (100) | clk_read (125) | Slowest tap | Hold | Router1 |
|---|---|---|---|---|---|---|---|
| 1 | 143.2 | 61.3 | 116.0 | 315.2 | 150.7 | +0.558 ns | 12,512 s |
| 11 | 143.1 | 60.3 | 126.6 | 269.8 | 157.0 | +0.421 ns | 7,609 s |
| 23 | 154.4 | 70.2 | 125.0 | 271.1 | 153.9 | +0.558 ns | 11,997 s |
| 37 | 151.3 | 59.6 | 122.4 | 336.4 | 156.4 | +0.558 ns | 9,789 s |

Every seed meets every clock, the hold bound, the interface budgets, the twelve-global clock check and the crossing check with the bounds of the source step. The rows whose bounds fell to 8 and 10 ns kept most of their margin, the worst being 2.013 ns (row 8, seed 11). The SDRAM write data reached the pads 0.897 to 1.401 ns after clk_time against 1.930 ns.

Out of context every unit is a third above its clock. The receiver, the one unit that changed, gives 173.6 MHz on rx_clk and 98.9 on clk_core (180.0 and 95.9 in release 1.4), and the other units give the figures of release 1.4.

The bitstream of seed 11 is 1,613,278 bytes with SHA-256 `b00491346040b7e547997a0dbad841a9f76a65c5fce5b5235836d82ffc6d2cfb` and USERCODE 65540 (0x00010004), from yosys 0.69+post, nextpnr-0.11.1 and ecppack 1.4-12-ge821bcb. The placement of seed 11 is `28-release-1.4.1-seed11-placement.png`.

Routing took 2.1 to 3.5 hours a seed on this machine, with the testbench and check groups beside it, against 61 to 84 minutes for release 1.4, and the whole run took 4 h 11 min. Synthesis took 641 s against about 5 minutes before, so the machine is slower, but the spread between seeds was not explained.

Not checked in this run: anything on a board, and a CI run of this commit.
