# First place and route with the PPS unit and sampling

Commit `39c9bd9` (the PPS unit, sampling and the merge of ten requesters, before the crossing rows of the PPS unit were merged) was synthesized and placed and routed on the four seeds with `make pnr-seeds` in a clean clone. Synthesis gave 60,350 LUTs, 40,850 FFs and 112 EBR, against 58,518, 39,107 and 112 in release 1.3.

| Seed | clk_time (125 MHz) | clk_core (50 MHz) | clk_bridge (100 MHz) | clk_read (125 MHz) | Hold |
|---|---|---|---|---|---|
| 1 | 118.64, FAIL | 58.46 | 114.21 | 353.86 | +0.558 ns |
| 11 | 111.57, FAIL | 65.97 | 113.42 | 319.59 | +0.371 ns |
| 23 | 114.31, FAIL | 57.00 | 118.91 | 356.89 | +0.371 ns |
| 37 | 117.47, FAIL | 66.82 | 115.34 | 344.47 | not reported |

The crossing check failed on every seed as well, because this commit did not yet have the rows of the PPS crossings. The 277 PPS paths were reported as matching no row.

## Cause

On every seed the worst clk_time path is the release of the power-on reset, from the release flop of the reset synchronizer through the LUT that drives rst_por_n to the asynchronous reset of the PPS pin's synchronizer:

```
Source resets.por.release_sync.stage_TRELLIS_FF_DI.Q
Net    resets.por.release_sync.stage_TRELLIS_FF_DI_Q (115,5) -> (47,21)      3.77 ns
Net    resets.por.release_sync.stage_TRELLIS_FF_DI_Q_LUT4_D_Z (47,21) -> (117,2)  3.88 ns
Sink   subsystem.u_pps.u_sync.stage_TRELLIS_FF_Q.LSR
0.86 ns logic, 7.65 ns routing (seed 37)
```

The first synchronizer flop sits at the PPS ball in the top right corner, because its input is the pin. The rst_por_n LUT sits near the middle of the device, among the timebase, SDRAM and trace flops that it also resets, so the net crosses most of the die twice.

## Fix

The pin's synchronizer in `pps_capture` has no reset (`sync_bits` gained a `RESET` parameter, 1 by default), so the power-on reset no longer reaches the corner. The filter behind it is reset and needs 16 equal samples, so whatever the chain holds at the end of the reset never makes an edge by itself. The PPS unit testbench starts its filter model from the two samples that the chain holds when the power-on reset ends, and passes. The release run of the next candidate routes the changed netlist.
