# Release 1.2 candidate

`make release` on a clean clone of commit `14788e1`, into an empty build folder, with an empty HOME. It ended with exit status 2 after 1 h 52 min 33 s, with 30 stages passed and two failed: the testbench plants, where three rows that a merge had brought back were reported missed, and the netlist smoke test, which did not build (below). Synthesis gave 58,070 LUTs (69.4%), 38,990 FFs, 112 EBR, no multipliers and 2 PLLs, against 57,631 LUTs, 39,079 FFs and 103 EBR in release 1.1. The nine EBR more are the record FIFO of 2,048 entries. After synthesis four groups ran side by side: the testbench stages with four scenarios at a time, the other checks, the four seeds with one thread each and then the bitstream, and the units out of context with the growth figures.

## The failed stage

`make tb-plants` reported 127 of 130 planted faults caught:

    MISSED rate-overload in rate_bursts: exit code 0, no ERROR line matching 'walk_64: 3[0-9.]+ cycles a frame in overload, derived'
    MISSED rate-overload-backlog in rate_geneve: exit code 0, no ERROR line matching 'tap 3, geneve_v4_tcp: [0-9.]+ cycles a frame in overload, derived'
    MISSED rate-backlog-short in rate_geneve: exit code 0, no ERROR line matching 'geneve_v4_tcp: [0-9]+ records in the overload capture'

No legal spacing outruns an engine of release 1.2, so the engine is now timed in overload only in the build of `make tb-overload`, and these three plants moved with their checks to its own table, where the same release run caught all four of its plants. The two testbench branches had both changed the end of `tb/top/plants.txt`, and the merge kept the old rows in the main table, whose scenarios no longer time the engine. Commit `73a2a58` removes them. `make tb-plants` on that commit, in the working checkout and not in a clean clone, then caught 127 of 127. No other file of the merge kept a row that one branch had deleted, checked line by line against release 1.1 for the plant table and the functional coverage script.

## The netlist smoke test

The netlist build compiles every file of `tb/top`, among them the design watch that the checkers of `tb/checks` report to through DPI. The synthesized netlist carries no checkers, so Verilator wrote no DPI header, and the build stopped:

    tb/top/watch.cpp:3:10: fatal error: Vipd_top__Dpi.h: No such file or directory

Commit `6146ff5` includes the header only where it exists. `make tb-netlist` on that commit, in the working checkout, matched 116 of 116 records on the synthesized netlist and failed against corrupted expected records, as it must.

## Every clock

| Seed | clk_core | clk_time | clk_bridge | clk_read | Slowest TAP_RXC | Router1 |
|---|---|---|---|---|---|---|
| 11 | 60.5 | 160.5 | 113.2 | 318.1 | 152.7 (tap 1) | 2,893 s |
| 1 | 65.5 | 150.5 | 121.0 | 368.3 | 155.5 (tap 2) | 2,411 s |
| 23 | 64.4 | 157.1 | 114.9 | 327.1 | 155.4 (tap 5) | 4,140 s |
| 37 | 63.2 | 152.5 | 115.8 | 314.3 | 150.9 (tap 4) | 5,624 s |

Figures are MHz after routing against 50, 125, 100, 125 and 125 MHz. Every seed meets every clock and the hold bound (+0.371 ns on seeds 11 and 1, +0.558 ns on seeds 23 and 37), and passes the budget check of all three interfaces with the even-run row of the SDRAM reads, the check of twelve global clocks, and the crossing check with stage counts (1,681 paths on every seed). The SDRAM write data reaches its pads 0.897 to 1.366 ns after clk_time on seed 11, against 1.930 ns. The worst clk_core path of seed 11 runs between two engines through the record path:

    clk_core  16.519 ns (13.992 routing, 35 steps) subsystem.g_tap[3].u_engine.events_TRELLIS_FF_Q_3_DI_LUT4_D_Z_TRELLIS_FF_CE
              -> subsystem.g_tap[2].u_engine.record_TRELLIS_FF_Q_125

Routing took longer than in release 1.1 (2,306 to 2,541 s a seed there), up to 94 minutes on seed 37, so the four seeds took 1 h 47 min side by side. The placement picture of seed 11 is `18-release-seed11-placement.png`.

## Growth and units out of context

| Unit | Release 1.0 | Release 1.1 | This run | EBR 1.1 | EBR now |
|---|---|---|---|---|---|
| Header-stack parser, alone | 1,650 | 1,795 | 1,786 (+8.2% over 1.0) | 0 | 0 |
| Templates, gather and reorder buffer | 926 | 947 | 940 (+1.5% over 1.0) | 3 | 3 |
| Parser inside the engine, reported only | 1,654 | 1,796 | 1,820 | 0 | 0 |
| Rule table | | 1,486 | 1,488 | 0 | 0 |
| Rule match | | 492 | 492 | 0 | 0 |
| Engine, the sum of its modules | | 4,616 | 4,642 | 3 | 3 |
| Record merge and host port | | 2,827 | 2,824 | 10 | 10 |
| Record FIFO | | 174 | 232 | 9 | 18 |

The bound of a tenth applies to the first two rows (`16-growth-parser-alone.md`). Every unit meets one third above its clock out of context: receiver 180.0 MHz on rx_clk (166.7) and 95.9 on clk_core (66.7); parser 103.9, gather 98.4, engine 99.9, digest core 108.2, merge 105.9 (66.7 each); trace capture 150.3 on clk_core and 175.9 on clk_time (166.7); SDRAM 183.1 on clk_time and 339.4 on clk_read (166.7); host shell 136.6, 145.1, 135.7 and 140.2 on clk_bridge (133.3) on seeds 11, 1, 23 and 37.

## Bitstream

    commit    14788e1fe8372f44ffc5791eb4c5c44b266d2b2e
    seed      11, checks exit 0
    usercode  65538 (0x00010002)
    size      1577128 bytes
    sha256    3dcf9cc963c0f28be1cd9c7db0169f57d4a76402db48cde1dfac7ba88c0f344d
    yosys     Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr   "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    ecppack   Version 1.4-12-ge821bcb

## Tests

| Stage | Result | Time |
|---|---|---|
| preflight-planted, lint, pins | pass | 17 s |
| rates-check: every length within line time in the three spacings, design 1.1 failing it, 17 of 17 testbench rows, seven planted tables refused | pass | 26 s |
| model-test: 657 tests; model-plants: 31 planted model faults | pass | 136 s |
| units, gate-planted | pass | 816 s |
| fourstate | pass | 97 s |
| formal: register crossing to depth 52 and its planted copies | pass | 245 s |
| parser-proof: proved by abc pdr and k-induction, 80 of 80 bounded steps, both planted parsers caught by pdr and the bounded check | pass | 173 s |
| faults: 19 caught, 0 missed, 0 not run, 4 listed; faults-baseline: 11 of 11 checks pass without a fault | pass | 1,303 s |
| pack, crossings, handoff (14 of 14), handoff-planted (15 of 15) | pass | 294 s |
| tb-short: 38 of 38 | pass | 198 s |
| tb-long: 53 of 53 | pass | 2,402 s |
| tb-functional: 138 of 139 bins in both sets, the speed-bridge drop listed as a hole | pass | 0 s |
| tb-overload: the engine in overload equal to the derivation on every timed stack, 4 of 4 plants | pass | 503 s |
| tb-plants: 127 of 130 | FAIL | 778 s |
| tb-parser-planted | pass | 39 s |
| tb-coverage: line coverage 98.1% (2,918 of 2,975 lines) against the bar of 90%; toggle coverage of the subsystem 70.7% (34,728 of 49,130 points), which has no bar | pass | 381 s |
| tb-netlist: the build stopped on the missing DPI header | FAIL | 576 s |
| pnr-seeds: four seeds; bitstream | pass | 6,494 s |
| ooc, ooc-seeds UNIT=host, growth; placement-png | pass | 150 s |

The long set held the new scenarios: `gap8_runs` at 64, 66, 68, 69, 70, 71, 98 and 100 bytes with 2-byte preambles and with the SFD alone, no frame lost; `gap8_host_stall`, 22,194 records through an 80 µs host stall with none dropped; `gap8_readback`, 132,288 trace words read back in 26.6 ms beside 13.705 million records a second (records 279.2 MB/s), none dropped; and `gap8_swaps`, swaps as fast as the host can under 8-byte gaps with every record carrying its own bank's decision. In overload the engine took 25.50, 27.00, 28.50, 33.00, 38.50, 48.00, 42.50, 48.50, 49.00, 97.00 and 162.00 cycles a frame on the walks of 64, 66, 71, 83, 98, 123 bytes, the VXLAN and tagged stacks, and 128, 256 and 516 bytes, each equal to `tools/rates.py`.

## Not run or not checked

- No release run from a clean clone has passed every stage, so release 1.2 is not claimed. The two fixes were run again only in the working checkout.
- The 1,518-byte stack is not timed in overload.
