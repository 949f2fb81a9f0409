# Release 1.1

`make release` on a clean clone of commit `9578887`, into an empty build folder, with an empty HOME. It ended with exit status 2 after 2 h 1 min 46 s, 28 stages passed and one failed: the netlist smoke test, whose testbench had not been given the GENEVE banks (below). Synthesis gave 57,631 LUTs (68.9%), 39,079 FFs, 103 EBR, no multipliers and 2 PLLs, against 56,460 LUTs and 38,877 FFs in release 1.0. The three groups of the release target ran side by side after synthesis: the tests one after another, the four seeds with one thread each and then the bitstream, and the units out of context with the growth figures.

## First attempt

A release of commit `9086f83` was started from a clean clone and stopped by hand during its tests. Its synthesis, four seeds, bitstream, units out of context and growth figures passed and are exactly those below, because the two commits have the same RTL, constraints and synthesis and place-and-route flow. Its fault table held F14, whose check is the engine unit testbench. With F14 planted the engine takes no word, and the testbench then walked the whole waiting stream every cycle, so it would have run for hours, and `tools/faults.py` had no time-out. Commit `2d9c8fd` stops a stalled engine unit run after 100,000 cycles without progress (F14 is now caught in 9 s), and `ff87423` stops any fault check after 30 minutes. The release was then run again on `9578887`.

## Every clock

| Seed | clk_core | clk_time | clk_bridge | clk_read | Slowest TAP_RXC | Router1 |
|---|---|---|---|---|---|---|
| 11 | 68.5 | 141.9 | 119.0 | 343.6 | 152.2 (tap 0) | 2,375 s |
| 1 | 68.1 | 152.1 | 122.2 | 331.7 | 147.5 (tap 5) | 2,541 s |
| 23 | 65.5 | 143.9 | 124.7 | 315.1 | 149.6 (tap 4) | 2,306 s |
| 37 | 67.6 | 147.9 | 117.3 | 309.0 | 158.0 (tap 0) | 2,365 s |

Figures are MHz after routing against 50, 125, 100, 125 and 125 MHz. Every seed meets every clock and the hold bound (+0.558 ns), and passes the budget check of all three interfaces, the check of twelve global clocks, and the crossing check with stage counts (1,675 paths on every seed). The SDRAM write data reaches its pads 0.897 to 1.379 ns after clk_time at worst (seeds 11 and 23), against 1.930 ns. The worst clk_core path of seed 11 no longer starts in the parser:

    clk_core  14.595 ns (11.909 routing, 37 steps) subsystem.g_tap[2].u_engine.events_TRELLIS_FF_Q_3_DI_LUT4_D_1_Z_TRELLIS_FF_CE
              -> subsystem.g_tap[1].u_engine.record_TRELLIS_FF_Q_113

Routing took 38 to 42 minutes a seed, against an hour, and two hours on seed 37, in the first GENEVE run (`11-geneve-first-seeds.md`), where rule match still kept its own copy of the key.

## Growth and units out of context

| Unit | LUT before | LUT after | Growth | EBR before | EBR after | fmax out of context |
|---|---|---|---|---|---|---|
| Header-stack parser | 1,654 | 1,796 | +8.6% | 0 | 0 | 98.1 MHz |
| Templates, gather and reorder buffer | 926 | 947 | +2.3% | 3 | 3 | gather 98.4, engine 103.8 MHz |

The baseline is that of `09-growth-baseline.md`, measured with the same flow on release 1.0. The second row is `engine_gather` (448 LUT, 1 EBR) and the cells of `digest_engine` (499 LUT, 2 EBR), which now hold the hold register. Rule match is 492 LUT and 28 FF, against 494 LUT in release 1.0, because it no longer keeps a 320-bit copy of the key.

Every unit meets one third above its clock: receiver 169.5 MHz on rx_clk (166.7) and 96.5 on clk_core (66.7); parser 98.1, gather 98.4, engine 103.8, digest core 108.2, merge 101.2 (66.7 each); trace capture 147.5 on clk_core and 192.6 on clk_time (166.7); SDRAM 183.1 on clk_time and 339.4 on clk_read (166.7); host shell 139.3, 143.7, 138.9 and 142.9 on clk_bridge (133.3) on seeds 11, 1, 23 and 37.

## Bitstream

    commit    9578887c9b86ab62fb2597ace58f9766b4598510
    seed      11, checks exit 0
    usercode  65537 (0x00010001)
    size      1542696 bytes
    sha256    002565df62e05c015e6cc0441cdf6a4a93ba433d527f6873160eb4f00a5b678f
    yosys     Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr   "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    ecppack   Version 1.4-12-ge821bcb

The first attempt gave the same SHA-256.

## Tests

Every stage of the three groups is in the summary that the release printed at its end, with its time. All but one passed:

| Stage | Result | Time |
|---|---|---|
| preflight-planted, lint, pins, model-test | pass | 23 s |
| model-plants: 29 planted model faults | pass | 92 s |
| tb-short: 34 of 34 | pass | 256 s |
| tb-long: 45 of 45 | pass | 2,260 s |
| tb-functional: 131 of 131 bins in the short and in the long set | pass | 0 s |
| tb-plants: 98 of 98 planted testbench faults caught | pass | 1,076 s |
| tb-parser-planted: the alignment assertion stops mutations on the planted parser | pass | 53 s |
| fourstate, units, gate-planted | pass | 929 s |
| faults: F1 to F17, 14 caught, 0 missed, 3 listed; faults-baseline: 9 of 9 checks pass without a fault | pass | 579 s |
| formal: bounded check to depth 52 and its planted copies | pass | 246 s |
| tb-netlist | FAIL | 771 s |
| pack, crossings, handoff (14 of 14), handoff-planted (15 of 15) | pass | 191 s |
| tb-coverage: line coverage 98.1% (2,912 of 2,967 lines) against the bar of 90%; toggle coverage of the subsystem 70.7% (34,693 of 49,088 points), which has no bar | pass | 567 s |
| placement-png | pass | 3 s |

The netlist smoke test failed before it sent a frame:

    ERROR  436.714 us  cannot open .../build/netlist/data/tb_min.geneve.expect

The top-level testbench now loads the expected records of every bank that `tb/banks.py` writes, GENEVE ones included, and the netlist testbench still wrote them for the four banks of release 1.0. Its run against corrupted records then stopped on a missing `banks.txt` instead of a wrong record, so that check failed too.

Commit `c471548` lists the six banks in `tb/netlist/Makefile`, checks them against `banks.txt` as `tb/Makefile` does, and copies `banks.txt` for the corrupted run. The same checkout was moved to `c471548`, which changes no RTL or flow, and `make tb-netlist` was run alone with the build folder of the release, whose synthesis was up to date:

    netlist smoke: 116 of 116 digest records matched the model
    netlist smoke fails against corrupted expected records, as it must
    tb-netlist exit 0 after 368 s

No new release run from a clean clone was made after the fix.

The rate figures of the specification ("Engine rate at every frame length") are those of this run's long set: every stack on all eight taps at line rate without a lost frame, the first loss of 64-byte frames with 8-byte gaps at frame 1,414 to 1,416, and the engine's cycles a frame in overload within 0.01 of the derivation on every stack but the 1,518-byte one, which is not timed.

## Planted faults drawn after the run

F18 and F19 were drawn after this run (commits `6a27836` and `0ac542c`), so the release ran F1 to F17. F15 to F19 were each run alone from a clean copy of the tree with the check of their row, and again with the check replaced by the unit testbenches named below:

| Row | Line and fault | Short top-level set | Unit testbenches |
|---|---|---|---|
| F15 | hold register reset to 1 | caught | caught by the engine unit testbench in 12 s |
| F16 | bank busy term of the hold register, `&&` to `\|\|` | caught | caught by the engine unit testbench, only by its 200-million-cycle time-out after about 10 minutes, because the bank stays busy and the run never ends |
| F17 | idle condition, first `&&` to `\|\|` | caught | missed by the engine unit testbench, caught by the gate unit testbench |
| F18 | BANK_GENEVE widened to 11 bits, value kept | passes | `make units` stops on Verilator's WIDTHEXPAND warning; listed as equivalent |
| F19 | VERSION_VALUE less one, reading 1.0 | caught in 138 s | `make units` passes |

F19 is the row that only the top-level set catches: the register unit testbench takes VERSION from the same package, and the top level compares VERSION with the interface note's 0x00010001.

## Placement

`12-release-seed11-placement.png` is the placement of seed 11, written by `make placement-png` with the standard library alone. The engines (blue) fill the middle of the die, the receivers sit at the left and right edges beside their taps, and the trace capture and SDRAM controller sit at the upper right beside the SDRAM pins, as in release 1.0.

## Not run

The bitstream on a board, timing of the I/O cells against real devices beyond the budgets, whose device and class figures are assumed where marked, and any seed other than these four.
