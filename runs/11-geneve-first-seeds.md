# First four-seed run with GENEVE and the hold register

`make pnr-seeds` on the working tree that became commit `adaae25`, before one change: in this run rule match still kept its own copy of the key, loaded from the hold register when the match started. The tree had the GENEVE parser, the GENEVE word in the register unit and the hold register of the rate fix. The four seeds ran side by side with one thread each, while testbench runs used other cores of the machine.

Synthesis gave 57,630 LUTs (68.9%), 41,503 FFs and 103 EBR, against 56,460 LUTs and 38,877 FFs in release 1.0. Of the 2,626 new FFs, 2,568 are the eight hold registers (320 key bits and a bank bit each).

| Seed | clk_core | clk_time | clk_bridge | clk_read | Slowest TAP_RXC | Checks | Router1 |
|---|---|---|---|---|---|---|---|
| 11 | 65.6 | 156.8 | 118.6 | 330.4 | 158.0 (tap 5) | pass | 3,573 s |
| 1 | 61.7 | 150.9 | 125.9 | 313.3 | 149.7 (tap 7) | pass | 3,671 s |
| 23 | 65.0 | 142.0 | 114.6 | 344.8 | 156.7 (tap 3) | pass | 3,585 s |
| 37 | 64.5 | 154.8 | 117.9 | 349.0 | 155.5 (tap 1) | pass | 7,086 s |

Figures are MHz after routing against 50, 125, 100, 125 and 125 MHz. Every seed met every clock and the hold bound (+0.558 ns), and passed the interface budgets, the twelve-global clock check and the crossing check (1,675 paths). The worst clk_core path now starts in the parser:

    clk_core  15.250 ns (12.875 routing, 25 steps) subsystem.g_tap[2].u_engine.parser.align_two_TRELLIS_FF_Q
              -> subsystem.g_tap[2].u_engine.parser.ports_TRELLIS_FF_Q_21

The run met its targets, but routing took much longer than in release 1.0, where the router finished in about 25 minutes on each seed. Here it took an hour on three seeds, and seed 37 still had about 20,000 overused wires after 90 minutes before it converged at 118 minutes. The hold register made the key travel parser, hold register, rule match register, each 320 bits wide in every engine. The rule match register held only a copy of what the hold register already held while the match ran.

Fix: rule match now compares straight from the hold register, and the key stays there until the match is done. `tools/rates.py` steps the next key in at the done cycle instead of the start and gives exactly the same engine figure at every length from 64 to 1,518 bytes, at the standard and at the short gap, because a match cannot start before the previous one is done anyway. Each engine then has 18 more flip-flops than in release 1.0 instead of 338. The release run of the next record measures the effect on routing.

The placement picture of seed 11 is `11-geneve-first-seed11-placement.png`. Not run on this tree: the bitstream, the units out of context and the placement of the corrected RTL.
