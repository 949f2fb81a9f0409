# Release 1.3: release run

`make release` ran on a clean clone of commit `3098617` into an empty build folder, with an empty HOME, in 5,095 s. All 35 stages passed. This is the run from which release 1.3 is claimed.

The run before it, of commit `6aa2284`, was stopped after about 40 minutes, when the commit below went in, so that the claim would rest on a run of the final tests and flow. Synthesis, the out-of-context group and the short set (43 of 43) had passed in it; its other stages had not reported.

## What changed since the candidate run

The candidate run of `890a86b` (`21-release-1.3-candidate.md`) failed the netlist smoke test on its bank list. Since then:

- the netlist smoke test has the carrier banks, and both testbenches take the bank list from `tb/banks.mk`, which CI checks in the new stage `netlist-data`,
- the GENEVE and carrier scenarios share their digest helpers and mutation-group check (`tb/top/copies.cpp`),
- the release gained `unit-mutants`: the mutant tables of the digest, host shell, register, SDRAM and trace units. Three rows of the digest table no longer matched their source, and one, a timebase record lost at a drop record, passed the record merge testbench until that testbench was mended (interface note, "Timebase record").

No RTL, constraint or flow setting changed, so synthesis and the four seeds gave the netlist and the figures of the candidate run.

## Stages

| Stage | Result |
|---|---|
| Synthesis | 58,518 LUTs (70.0%), 39,107 FFs, 112 EBR, 2 PLLs (release 1.2: 58,070, 38,990, 112) |
| Short and long sets | 43 of 43 and 59 of 59 scenarios pass |
| Functional coverage | 158 of 159 bins in each set; the speed-bridge drop is the listed hole |
| Line coverage | 98.2% (2,978 of 3,033 lines) against the bar of 90%; toggle coverage of the subsystem 70.8% (34,895 of 49,290 points, no bar) |
| Testbench plants | 150 of 150 caught; the four overload plants and the planted parser caught |
| Netlist smoke test | 116 of 116 records matched on the synthesized netlist; fails against corrupted expected records |
| Model | 1,040 tests pass; 69 of 69 planted model faults caught |
| Unit testbenches | all pass; unit mutants: digest 14 of 14, host shell 28 caught and 1 listed, register unit 6, SDRAM 35, trace 27; gate unit 13 planted copies caught |
| Planted faults | 49 caught, 0 missed, 8 listed (F4, F5, F6, F18, F27, F30, F50, F52); every check passes without its fault |
| Parser proof, register crossing, four-state | pass |
| Hand-off | 14 of 14 checks pass; 15 of 15 planted breaks caught |
| Crossings | 1,681 paths between clock domains, each within its row's bound |
| Growth | parser alone 1,847 LUTs (+3.4% over release 1.2, +11.9% over 1.0 reported only); gather 942 (+0.2%); the planted baseline fails the bound |
| Units out of context | receiver 180.0 MHz on rx_clk and 95.9 on clk_core; parser 99.4, gather 98.4, engine 99.7, digest core 108.2, merge 105.9 (66.7 each); trace 145.9 on clk_core and 187.9 on clk_time; SDRAM 183.1 on clk_time and 339.4 on clk_read; host shell on clk_bridge 136.6, 145.1, 135.7 and 140.2 MHz on seeds 11, 1, 23 and 37 (133.3) |

## Place and route

Every seed met every clock, the hold bound, every interface budget, the global clock check and the crossing check.

| Seed | clk_core | clk_time | clk_bridge | clk_read | Slowest tap | Hold | Router1 |
|---|---|---|---|---|---|---|---|
| 11 | 65.3 | 152.0 | 120.3 | 273.9 | 157.8 | +0.558 ns | 2,967 s |
| 1 | 66.6 | 157.1 | 114.4 | 296.5 | 155.5 | +0.558 ns | 2,347 s |
| 23 | 64.5 | 158.0 | 128.3 | 351.1 | 156.9 | +0.371 ns | 2,381 s |
| 37 | 66.9 | 152.0 | 120.4 | 324.5 | 154.7 | +0.558 ns | 2,578 s |

Targets: clk_core 50, clk_time 125, clk_bridge 100, clk_read 125, each tap 125 MHz. The taps keep 0.370 ns setup and 0.382 ns hold at worst, the bridge inputs 0.069 ns and 0.052 ns on assumed figures, and the SDRAM write data reaches its pads 0.897 to 1.571 ns after clk_time against 1.930 ns. Global clocks: 12 of 56.

The bitstream of seed 11 is 1,581,554 bytes, SHA-256 `60c6ce4edcf6ba4fc445b600c27fb45432a6f0205d3284fa3bb11a8da45cdf6e`, USERCODE 65539 (0x00010003), built with yosys 0.69+post, nextpnr-0.11.1 and ecppack 1.4-12-ge821bcb. It is the bitstream of the candidate run, as the netlist is the same. The picture is `22-release-1.3-seed11-placement.png`.

## Sizes of the changed units against release 1.2

From the out-of-context stage of this run and of the release 1.2 run (`19-release-1.2.md`), each unit synthesized alone:

| Unit | LUT 1.2 | LUT 1.3 | FF 1.2 | FF 1.3 | EBR |
|---|---|---|---|---|---|
| Header-stack parser | 1,786 | 1,847 | 847 | 854 | 0 |
| Engine | 4,494 | 4,536 | 2,693 | 2,700 | 3 |
| Trace capture | 2,113 | 2,178 | 2,036 | 2,091 | 24 |
| Receiver, digest core, gather, merge, SDRAM, host shell | unchanged | | | | |

The register unit is not synthesized alone by any stage, so its growth (word 0x007, STATUS bit 6) is counted only in the image total: +448 LUTs and +117 FFs over release 1.2 for the whole image.
