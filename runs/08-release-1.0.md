# Release 1.0

`make release` on a clean clone of commit `fcfc87a`, into an empty build folder, ended with exit status 0 after 60 min 28 s. Every stage below comes from that one run. Synthesis gave 56,460 LUTs (67.5%), 38,877 FFs, 103 EBR, no multipliers and 2 PLLs. The three groups of the release target ran side by side: the four seeds with one thread each and then the bitstream, the nine units out of context with the host shell on four seeds, and the tests one after another.

## Runs before it

- A four-seed run of the RTL with the new output registers (working tree of `1fdbb60` with the output-cell change, not committed as such) met every clock on every seed, seed 23's clk_time at 134.4 MHz after the ring fix of `07-gated-engines-seeds.md`. The routed bridge budget failed on every seed: SIWU_N is never asserted, so synthesis removed its output register and nextpnr tied the pad high, and the check wanted an output register. `70ef516` lets the check accept a pin tied at its power-up level. On the same routed designs it then passed.
- The first release run, on `defa095`, passed the short and long sets (29 and 34 scenarios) and the 67 planted testbench checks, and then went wrong in two ways, both in the Makefile. The release groups ran with `-j3`, and the sub-make of each group took the job server, so the functional report ran before the long set had written its logs, and the bitstream target started a second run of seed 11 into the folder of the first. ecppack also refused the USERCODE in hexadecimal. The run was stopped. `31f81e6` and `fcfc87a` run each group's goals in order and give the USERCODE in decimal, and the release was run again from a new clone.

## Seeds

| Seed | clk_core (50) | clk_time (125) | clk_bridge (100) | clk_read (125) | slowest TAP_RXC (125) | Budgets | Clocks | Crossings |
|---|---|---|---|---|---|---|---|---|
| 11, committed | 66.9 | 141.8 | 120.8 | 325.5 | 161.0 (tap 5) | pass | pass | pass |
| 1 | 70.2 | 143.6 | 116.2 | 330.3 | 155.0 (tap 3) | pass | pass | pass |
| 23 | 73.3 | 134.4 | 124.1 | 318.1 | 154.2 (tap 0) | pass | pass | pass |
| 37 | 70.4 | 145.8 | 126.6 | 304.1 | 148.5 (tap 2) | pass | pass | pass |

Figures are MHz after routing. Every seed meets every clock and the hold bound (+0.371 ns at worst), and passes the budget check of all three interfaces, the check of twelve global clocks, and the crossing check with stage counts: 1,675 paths, every row with its routed figure and every synchronizer chain of two flops.

```
clk_core       14.940 ns (12.254 routing, 37 steps) subsystem.g_tap[2].u_engine.events_..._TRELLIS_FF_CE -> subsystem.g_tap[1].u_engine.record_TRELLIS_FF_Q_120
clk_bridge      8.280 ns (5.905 routing, 25 steps) host.u_port.send_slot_TRELLIS_FF_Q -> host.u_port.stage_reading_..._TRELLIS_FF_Q_3
clk_time        7.054 ns (4.660 routing, 27 steps) trace.write_fifo.rd_binary_TRELLIS_FF_Q -> trace.write_fifo.read_next_..._TRELLIS_FF_Q
input setup 0.069 ns, input hold 0.052 ns, output setup 2.147 ns, output hold 1.626 ns   (bridge, assumed figures)
sdram: DQ write data arrives at 32 pads 0.897 to 1.517 ns after clk_time, the budget closes up to 1.930 ns
taps: worst setup 0.370 ns, hold 0.382 ns (GR_PCLK taps 2, 3, 6, 7)
row 13a: entry 4.064 ns against 1.402 ns for its pointer (row 13)
row 20a: entry 3.298 ns against 1.411 ns for its pointer (row 20)
row 22a: entry 2.456 ns against 0.974 ns for its pointer (row 22)
row 15: no routed path joins clk_core and clk_time, checked on 24 EBR
```

The placement of seed 11 is `08-release-seed11-placement.png`.

## Bitstream

```
commit    fcfc87a0573bdbba2f54b695c08c7214cb6f7752
seed      11, checks exit 0
usercode  65536 (0x00010000)
size      1534206 bytes
sha256    af8b5a020d79f1b0debd44c5945567c78014ffd921fdaf5995ce5f21d8c64ced
yosys     Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
nextpnr   "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
ecppack   Version 1.4-12-ge821bcb
```

## Out of context

| Unit | Clock (target) | fmax |
|---|---|---|
| receiver | rx_clk (166.7), clk_core (66.7) | 169.5, 96.5 |
| parser | clk (66.7) | 102.6 |
| gather | clk (66.7) | 98.4 |
| engine | clk (66.7) | 100.3 |
| digest core | clk (66.7) | 108.2 |
| merge | clk (66.7) | 101.2 |
| trace capture | clk_core (66.7), clk_time (166.7) | 147.5, 192.6 |
| SDRAM interface | clk_time (166.7), clk_read (166.7) | 183.1, 339.4 |
| host shell, seed 11 | clk_bridge (133.3), clk_core (66.7), clk_time (166.7) | 139.3, 190.3, 222.6 |
| host shell, seeds 1, 23, 37 | clk_bridge (133.3) | 143.7, 138.9, 142.9 |

Every unit meets one third above its clock. The receiver's margin on rx_clk is the thinnest, 0.100 ns.

## Tests

| Stage | Result |
|---|---|
| Lint, pins and board table, model tests | pass; 326 model tests |
| Short set | 29 of 29 |
| Long set | 34 of 34 in 1,213 s: 11.902 million records a second (241.1 MB/s upstream); with trace readback, records 241.8 MB/s and trace 58.4 MB/s; a full capture of 112.0 ms with 14,473 refreshes read back whole; bursts of 8-byte gaps lose their first frame at 1,407 to 1,422 |
| Functional coverage | short and long each 113 of 115 bins; the two holes listed |
| Line coverage | 98.1% (2,868 of 2,923); toggle coverage of the subsystem 71.0% (34,241 of 48,236), no bar |
| Testbench plants | 67 of 67 caught |
| Four-state run | pass from time zero, every output at its power-up level; six planted unknowns and the strobe on a reset-low register reported |
| Unit testbenches | all pass, the gate testbench and its structural check included |
| Planted faults | 7 of 7 run rows caught; F4 equivalent, F5 and F6 not building |
| Register crossing | bounded check to depth 52 passes with the response bound; cover 5 of 5; planted copies fail their assertions |
| Netlist smoke test | 116 of 116 records matched, and fails against corrupted records |
| Crossing check of the netlist | pass, 1,675 paths; eleven planted netlists fail as they must |
| ASIC hand-off | 14 of 14 checks pass; 15 of 15 planted breaks caught |

Not run in this release: the bitstream on a board, timing of the I/O cells against real devices beyond the budgets, whose device and class figures are assumed where marked, and any seed other than these four.
