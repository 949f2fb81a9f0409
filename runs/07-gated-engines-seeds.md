# Four seeds after the engine clock gates

`make pnr-seeds` on commit `736ca18`: the engine clock gates with the shared rule register, the host shell with its read enables from flops, the SDRAM read buffer in flops and the five-phase training rule. The output cells of the bridge strobes were still the ODDRX1F cells of the previous release. Synthesis gave 56,513 LUTs, 38,801 FFs and 103 EBR. The four seeds ran side by side with one thread each and finished 33 to 43 minutes after synthesis.

| Seed | clk_core (50) | clk_time (125) | clk_bridge (100) | clk_read (125) | slowest TAP_RXC (125) | Budgets | Crossings as run | Crossings after the fix |
|---|---|---|---|---|---|---|---|---|
| 11, committed | 70.1 | 144.3 | 129.9 | 297.5 | 154.4 (tap 0) | pass | FAIL | pass |
| 1 | 68.8 | 141.1 | 117.0 | 334.3 | 144.9 (tap 2) | pass | FAIL | pass |
| 23 | 73.9 | **124.8** | 120.6 | 291.2 | 145.9 (tap 7) | pass | FAIL | pass |
| 37 | 70.6 | 158.5 | 124.3 | 353.4 | 148.9 (tap 6) | pass | FAIL | pass |

Two things failed.

- clk_time missed by 0.2 MHz on seed 23. Its worst path leaves the pre-trigger ring's EBR (4.263 ns from clock to output, the block has no output register) and crosses 3.750 ns of routing to the readback's sample register. The ring is 24 EBR spread over the device, and each output bit fed a register with several loads. The fix registers the ring output twice (commit `1fdbb60`), so the first register has one load and can sit beside its block.
- The crossing check failed on every seed with 17 paths matched to no row. Synthesis had named the readback FIFO's last read-data flop after the host port input it feeds (`host.u_port.trace_last`), since the skid stage that used to sit there is gone, and the drivers of the eight receive resets after the LED logic that shares them. The rows matched register names. Rows 13a and 20a now take any register of the reading unit that the FIFO's LUT RAM reaches, and row 6 any driver written in `tap_recovery.sv`. Run again on the same routed designs, the check passes on all four seeds with 1,675 paths.

```
  clk_time        8.013 ns (3.750 routing, 3 steps) trace.ring.memory.0.20 -> trace.readback.ring_data_TRELLIS_FF_Q_46
  clk_time        6.929 ns (4.694 routing, 27 steps) trace.write_fifo.rd_binary_TRELLIS_FF_Q -> trace.write_fifo.rd_binary_TRELLIS_FF_Q   (seed 11)
  clk_core       14.267 ns (12.072 routing, 23 steps) subsystem.g_tap[3].u_engine.parser.align_two_TRELLIS_FF_Q -> ...parser.segment_count_TRELLIS_FF_Q_2   (seed 11)
row 20a: 56 LUT RAM reads, worst 0.750 ns assumed write to read + 2.938 ns to host.u_trace_fifo.storage.rd_data_TRELLIS_FF_Q_20.DI = 3.688 ns
row 22a: entry 2.404 ns against 0.915 ns for its pointer (row 22)
```

Against the release run of `d171f7c` (`06-release-seeds.md`), the committed seed keeps clk_core at 70.1 MHz and gains 8.9 MHz on clk_bridge (121.0 to 129.9) from the host shell change. The gates cost no core frequency on any seed. The placement picture is that of seed 23, `07-gated-seed23-placement.png`.

Not run on these designs: the bitstream, and the out-of-context units.
