# Release 1.3 candidate: release run

`make release` ran on a clean clone of commit `890a86b` into an empty build folder, with an empty HOME, in 5,296 s. Of its 33 stages, 32 passed and one failed: the netlist smoke test. Release 1.3 is therefore not claimed from this run.

## The failed stage

The netlist testbench checks that `tb/banks.py` writes exactly the banks its own Makefile lists, before it builds anything that uses them:

    ERROR build/netlist/data/banks.txt does not list the banks of BANKS in tb/netlist/Makefile

The carrier scenarios added five banks (`carrier`, `carrier_off`, `carrier_off_pw`, `carrier_off_eoip`, `carrier_off_mog`) to the list of `tb/Makefile` and to `tb/banks.py`, but not to `tb/netlist/Makefile`, which no stage of CI builds. The smoke scenario itself was never run. The fix adds the five banks to `tb/netlist/Makefile`; the RTL, constraints and flow are unchanged, so the next release run repeats every other figure below.

## Results of the passing stages

| Stage | Result |
|---|---|
| Synthesis | 58,518 LUTs (70.0%), 39,107 FFs, 112 EBR (release 1.2: 58,070, 38,990, 112) |
| Short and long sets | 43 of 43 and 59 of 59 scenarios pass, `carrier`, `carrier_swap`, `carrier_review` and `gap8_longest` among them |
| Functional coverage | 158 of 159 bins in each set; the speed-bridge drop is the listed hole |
| Line coverage | 98.2% against the bar of 90%; toggle coverage of the subsystem 70.8% (no bar) |
| Testbench plants | 150 of 150 caught; `tb-parser-planted` and the four overload plants caught |
| Model | 69 of 69 planted model faults caught |
| Planted faults | 49 caught, 0 missed, 8 listed (F4, F5, F6, F18, F27, F30, F50, F52); every check passes without its fault |
| Parser proof, formal, four-state, hand-off | pass; 15 of 15 hand-off breaks caught |
| Growth | parser alone 1,847 LUTs (+3.4% over release 1.2, +11.9% over 1.0 reported only), gather 942 (+0.2%), engine 4,703 (+1.3%), every other unit unchanged; the planted baseline fails the bound |
| Units out of context | every unit one third above its clock; host shell on clk_bridge 136.6, 145.1, 135.7 and 140.2 MHz on seeds 11, 1, 23 and 37 |

## Place and route

The four seeds gave exactly the figures of `runs/20-carrier-candidate-seeds.md`, which had the same netlist. Every seed met every clock, the hold bound, every interface budget, the global clock check and the crossing check.

| Seed | clk_core | clk_time | clk_bridge | clk_read | Hold | Router1 |
|---|---|---|---|---|---|---|
| 11 | 65.3 | 152.0 | 120.3 | 273.9 | +0.558 ns | 3,379 s |
| 1 | 66.6 | 157.1 | 114.4 | 296.5 | +0.558 ns | 2,715 s |
| 23 | 64.5 | 158.0 | 128.3 | 351.1 | +0.371 ns | 2,764 s |
| 37 | 66.9 | 152.0 | 120.4 | 324.5 | +0.558 ns | 2,900 s |

Routing took 45 to 56 minutes a seed here, against 33 to 44 minutes in the candidate run, with other stages beside it. The bitstream of seed 11 is 1,581,554 bytes, SHA-256 `60c6ce4edcf6ba4fc445b600c27fb45432a6f0205d3284fa3bb11a8da45cdf6e`, USERCODE 65539, built with yosys 0.69+post, nextpnr-0.11.1 and ecppack 1.4-12-ge821bcb. The picture is `21-release-1.3-seed11-placement.png`.
