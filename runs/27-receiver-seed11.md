# Receiver mend, seed 11 ahead of the release run

`make pnr-seeds` ran on the synthesized netlist of commit `2b9b44d`, the receiver mend for RX_ER before the SFD, in the working build folder, so that the tightened crossing bounds could be judged on a routed design before the release run reached its own seeds. The release run of `dafff06` started 70 minutes later on the same netlist, seeds and constraints, and the machine then ran eight routers and the testbench groups at once (load average about 17 on 15 cores). Seed 11 finished. Seeds 1, 23 and 37 were stopped after 2 h 42 min, while still routing, to give their cores to the release run, whose seeds are the same runs.

Synthesis gives 60,504 LUTs, 40,858 FFs and 112 EBR against 60,468, 40,850 and 112 for release 1.4. The eight new flops are the preamble error mark of each receiver.

Seed 11 passed every check of `pnr-run`: timing, hold, the interface budgets, the clock check and the crossing check with the new bounds.

| Clock | Release 1.4 (`df70aaf`) | This run (`2b9b44d`) |
|---|---|---|
| clk_core (50) | 62.40 | 60.25 |
| clk_time (125) | 133.26 | 143.06 |
| clk_bridge (100) | 121.01 | 126.65 |
| clk_read (125) | 303.77 | 269.83 |
| slowest tap (125) | 143.20 | 157.04 |
| hold | +0.558 ns | +0.421 ns |
| Router1 | 4,564 s | 7,393 s |

The rows whose bounds fell to 8 ns, and row 8, which fell to 10 ns, kept most of their margin:

```
1    frame words, write pointer      rx_clk[n]   clk_core       96    1.587      8.0 96 x 2          1.697  pass
5    RXC cycle count                 rx_clk[n]   clk_core      128    1.324      8.0 128 x 2         1.533  pass
6a   receive byte count              rx_clk[n]   clk_core      112    1.447      8.0 112 x 2         1.627  pass
8    record FIFO read pointer        clk_bridge  clk_core       12    2.013     10.0 12 x 2          1.414  pass
14   write FIFO read pointer         clk_time    clk_core        6    1.177      8.0 6 x 2           1.004  pass
20   readback words, write pointer   clk_time    clk_bridge      5    1.329      8.0 5 x 2           1.413  pass
1958 paths between clock domains, 133 entries with an asynchronous end (pins, PLL lock) left to the interface budgets
crossings: pass
```

The router took 62% longer than in the release 1.4 run, which had four routers beside the other groups, not eight. Nothing else in the report points to a harder design: the netlist grew by 36 LUTs and the placement by the same seed gives the same picture as the release run's (`28-release-1.4.1-seed11-placement.png`, the same bytes from either run).

Not checked in this run: seeds 1, 23 and 37 (stopped), the bitstream, and everything outside place and route.
