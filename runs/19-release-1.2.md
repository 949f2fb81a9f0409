# Release 1.2

`make release` on a clean clone of commit `9191291`, into an empty build folder, with an empty HOME. Every one of its 32 stages passed, and it ended with exit status 0 after 1 h 29 min 54 s (5,394 s). This is the run from which release 1.2 is claimed. Against the candidate run of commit `14788e1` (`18-release-1.2-candidate.md`), the commits between change no RTL, constraints or flow: they remove three release 1.1 rows from the testbench's plant table, include the design watch's DPI header only where it exists, give the three match-reset scenarios one helper for their closing checks, and add run records and README text.

Synthesis gave the same netlist as the candidate: 58,070 LUTs (69.4%), 38,990 FFs, 112 EBR, no multipliers and 2 PLLs. The four seeds therefore placed and routed to the same figures and the bitstream is byte for byte the candidate's; the placement picture of seed 11 (`19-release-seed11-placement.png`) is the same file as `18-release-seed11-placement.png`, compared with `cmp`.

## Every clock

| Seed | clk_core | clk_time | clk_bridge | clk_read | Slowest TAP_RXC | Hold | Router1 |
|---|---|---|---|---|---|---|---|
| 11 | 60.5 | 160.5 | 113.2 | 318.1 | 152.7 (tap 1) | +0.371 | 2,316 s |
| 1 | 65.5 | 150.5 | 121.0 | 368.3 | 155.5 (tap 2) | +0.371 | 1,907 s |
| 23 | 64.4 | 157.1 | 114.9 | 327.1 | 155.4 (tap 5) | +0.558 | 3,369 s |
| 37 | 63.2 | 152.5 | 115.8 | 314.3 | 150.9 (tap 4) | +0.558 | 4,351 s |

Figures are MHz after routing against 50, 125, 100, 125 and 125 MHz, and hold in ns. Every seed meets every clock and the hold bound, and passes the budget check of all three interfaces with the even-run row of the SDRAM reads (0.583 ns each side), the check of twelve global clocks, and the crossing check with stage counts (1,681 paths on every seed, 132 entries with an asynchronous end left to the interface budgets). The SDRAM write data reaches its pads 0.897 to 1.366 ns after clk_time on seed 11, against 1.930 ns.

The same netlist and seeds routed in 1,907 to 4,351 s here and in 2,411 to 5,624 s in the candidate run, with the same results, so the routing time of one netlist and seed varies between runs by a fifth or more. What else ran on the machine during the candidate run was not recorded, and why seeds 23 and 37 take about twice as long as seed 1 was not found.

## Bitstream

    commit    91912917d9f134537b4fb34a84b620044282ef0d
    seed      11, checks exit 0
    usercode  65538 (0x00010002)
    size      1577128 bytes
    sha256    3dcf9cc963c0f28be1cd9c7db0169f57d4a76402db48cde1dfac7ba88c0f344d
    yosys     Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr   "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    ecppack   Version 1.4-12-ge821bcb

## Growth and units out of context

| Unit | Release 1.0 | Release 1.1 | Release 1.2 | Growth | EBR 1.1 | EBR 1.2 |
|---|---|---|---|---|---|---|
| Header-stack parser, alone | 1,650 | 1,795 | 1,786 | +8.2% over 1.0 | 0 | 0 |
| Templates, gather and reorder buffer | 926 | 947 | 940 | +1.5% over 1.0 | 3 | 3 |
| Parser inside the engine, reported only | 1,654 | 1,796 | 1,820 | +10.0% over 1.0 | 0 | 0 |
| Rule table | | 1,486 | 1,488 | +0.1% | 0 | 0 |
| Rule match | | 492 | 492 | 0.0% | 0 | 0 |
| Engine, the sum of its modules | | 4,616 | 4,642 | +0.6% | 3 | 3 |
| Record merge and host port | | 2,827 | 2,824 | -0.1% | 10 | 10 |
| Record FIFO | | 174 | 232 | +33.3% | 9 | 18 |

The bound of a tenth applies to the first two rows. Every unit meets one third above its clock out of context: receiver 180.0 MHz on rx_clk (166.7) and 95.9 on clk_core (66.7); parser 103.9, gather 98.4, engine 99.9, digest core 108.2, merge 105.9 (66.7 each); trace capture 150.3 on clk_core and 175.9 on clk_time (166.7); SDRAM 183.1 on clk_time and 339.4 on clk_read (166.7); host shell 136.6, 145.1, 135.7 and 140.2 on clk_bridge (133.3) on seeds 11, 1, 23 and 37.

## Stages

| Stage | Result | Time |
|---|---|---|
| synth | pass | 238 s |
| preflight-planted, lint, pins | pass | 15 s |
| rates-check | pass | 26 s |
| model-test: 657 tests; model-plants: 31 planted model faults caught | pass | 143 s |
| units, gate-planted (13 of 13 caught) | pass | 805 s |
| fourstate | pass | 110 s |
| formal: register crossing to depth 52, seven planted copies caught | pass | 247 s |
| parser-proof: proved by abc pdr and k-induction, both planted parsers caught | pass | 164 s |
| faults: 19 caught, 0 missed, 0 not run, 4 listed; faults-baseline: 11 of 11 checks pass without a fault | pass | 1,008 s |
| pack, crossings, handoff (14 of 14), handoff-planted (15 of 15) | pass | 206 s |
| tb-short: 38 of 38 | pass | 202 s |
| tb-long: 53 of 53 | pass | 2,177 s |
| tb-functional: 138 of 139 bins in both sets, the speed-bridge drop listed as a hole | pass | 0 s |
| tb-overload: engine 3 in overload equal to the derivation on every timed stack | pass | 381 s |
| tb-plants: 127 of 127 | pass | 586 s |
| tb-parser-planted | pass | 38 s |
| tb-coverage: line coverage 98.1% (2,918 of 2,975 lines) against the bar of 90% | pass | 371 s |
| tb-netlist: 116 of 116 records matched on the synthesized netlist; the test fails against corrupted expected records | pass | 677 s |
| pnr-seeds: four seeds; bitstream | pass | 5,152 s |
| ooc, ooc-seeds UNIT=host, growth; placement-png | pass | 149 s |

After synthesis four groups ran side by side, as in the candidate run: the testbench stages with four scenarios at a time, the other checks, the four seeds with one thread each and then the bitstream, and the units out of context with the growth figures.

The long set gave the figures of the candidate run: `gap8_host_stall` delivered 22,194 records through an 80.1 µs host stall with none dropped, records waiting up to 83.0 µs; `gap8_readback` read back 132,288 trace words in 26.63 ms beside 13.705 million records a second (records 279.2 MB/s), with 389,992 records matched and none dropped. In overload engine 3 took 25.50, 27.00, 28.50, 33.00, 38.50, 48.00, 42.50, 48.50, 49.00, 97.00 and 162.00 cycles a frame on the walks of 64, 66, 71, 83, 98, 123 bytes, the VXLAN and tagged stacks, and 128, 256 and 516 bytes, and 40.00 on the GENEVE stack, each equal to `tools/rates.py`.

## Not run or not checked

- The 1,518-byte stack is not timed in overload: on the fast line it arrives every 407.2 cycles, and the engine takes 162.00, so it builds no backlog to time.
- Every other item of the README's known issues stands as it did after the candidate run.
