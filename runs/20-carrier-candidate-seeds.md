# Carrier services: first place and route

The first full place and route of the carrier-service RTL ran `make synth` and `make pnr-seeds` on commit `4406734`, which has the pseudowire, Ethernet-over-IP and MPLS-over-GRE steps of the parser, bank word 0x007, STATUS bit 6 and the two trace status fixes. The testbench, document and case commits after it change no RTL, constraint or flow input of place and route.

## Synthesis

| | Release 1.2 | This run |
|---|---|---|
| LUT | 58,070 (69.4%) | 58,518 (70.0%) |
| FF | 38,990 | 39,107 |
| EBR | 112 | 112 |

The parser synthesized alone grew from 1,786 to 1,847 LUTs (+3.4%, `make growth`), and the eight parsers account for most of the 448 LUTs of the image.

## Place and route

All four seeds met every clock, the hold bound, every interface budget, the global clock check and the crossing check (1,681 paths), with no region constraint.

| Seed | clk_core | clk_time | clk_bridge | clk_read | Slowest tap | Router1 |
|---|---|---|---|---|---|---|
| 11 | 65.3 | 152.0 | 120.3 | 273.9 | 157.8 | 2,634 s |
| 1 | 66.6 | 157.1 | 114.4 | 296.5 | 155.5 | 1,983 s |
| 23 | 64.5 | 158.0 | 128.3 | 351.1 | 156.9 | 2,035 s |
| 37 | 66.9 | 152.0 | 120.4 | 324.5 | 154.7 | 2,278 s |

Figures are MHz after routing against 50, 125, 100, 125 and 125 MHz. On seed 11 the hold bound is met by +0.558 ns:

    fastest launch 0.281 ns (IOLOGIC:MODE=IDDRX1F RXDATA0) + shortest routed net 0.600 ns
      - largest hold 0.323 ns (DP16KD ... WEB) = +0.558 ns  pass

Release 1.2 gave 60.5, 160.5, 113.2 and 318.1 MHz on seed 11. The core clock is faster here, which is seed-to-seed spread and not a property of the new steps. Routing took 33 to 44 minutes a seed, inside the range of release 1.2.

The units out of context (`make ooc`) all met one third above their clocks. The parser met 99.4 MHz and the engine 99.7 MHz against 66.7, and the trace capture 145.9 on clk_core and 187.9 on clk_time. Every unit was run again. The receiver, gather, digest, merge and host shell gave exactly the figures of release 1.2, because their logic is unchanged and the tools are deterministic for one netlist and seed.

The picture is `20-carrier-seed11-placement.png`. No bitstream was packed from this run, and the release run of the final commit repeats it.
