# The 2,048-entry record FIFO on clk_bridge

The first place and route of the release 1.2 RTL (commit `648a54c`, with the rotor, the match at any entry, the hit entries, the 2,048-entry record FIFO and 16 records messages in a row) ran seeds 11 and 1 side by side. Seed 1 met every clock and check, with clk_bridge at 125.0 MHz. Seed 11 missed clk_bridge:

    ERROR: Max frequency for clock 'clk_bridge': 92.00 MHz (FAIL at 100.00 MHz)
    clk_bridge     10.869 ns (8.162 routing, 39 steps) host.u_record_fifo.rd_binary_TRELLIS_FF_Q_4
                   -> host.u_record_fifo.rd_binary_TRELLIS_FF_Q_2

## Cause

The path runs inside the read side of the record FIFO. The read pointer went through four levels of the empty compare at (12,4) to (12,7), then 1.70 ns of routing to the fetch LUT at (42,11), then 1.66 ns back to the pointer's carry chain at (14,3). The fetch is the read enable of the storage, which now spans 18 blocks instead of 9, so the placer put it among the blocks, far from the pointer. In release 1.1 the same path met 119.0 MHz on seed 11. Out of context the host shell still met 139.4 MHz on clk_bridge on seed 11, because the blocks lie close together there.

## Fix

Commit `8bc3691` registers the empty flag of `async_fifo`. The compare is taken from registers for each way the read pointer can move (held, one step, or loaded from its Gray copy), and a read only selects the result, so the pointer compare is no longer in line with the fetch. A checker bound into every FIFO of the top-level testbench and of the FIFO unit runs asserts that the flag equals the compare of the pointers a cycle late. It stopped the FIFO unit run on a planted flag that missed the read's step. The tap, host and trace unit testbenches and the short top-level set passed after the change.

## After the fix

The same four seeds on commit `8bc3691`, which has the RTL of the release candidate, with `make pnr-seeds`. Seed 37 was stopped while routing to free a core for the release run, so only three seeds are given here. The release run has all four.

| Seed | clk_core | clk_time | clk_bridge | clk_read | Checks |
|---|---|---|---|---|---|
| 11 | 60.5 | 160.5 | 113.2 | 318.1 | pass |
| 1 | 65.5 | 150.5 | 121.0 | 368.3 | pass |
| 23 | 64.4 | 157.1 | 114.9 | 327.1 | pass |

Figures are MHz after routing against 50, 125, 100 and 125 MHz. Routing of seed 11 took 2,938 s, against 2,375 s in release 1.1. Seed 11 after the fix gave exactly the design and figures of the release run of `14788e1`, which has the same RTL, constraints and flow, so its picture is `18-release-seed11-placement.png`. The routed design of the failing seed 11 run was removed before the fixed run, so no picture of it is kept. The host shell out of context on the fixed RTL met 136.6, 145.1, 135.7 and 140.2 MHz on clk_bridge (133.3) on seeds 11, 1, 23 and 37.
