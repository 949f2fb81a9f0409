# nickeline-ipd

Pre-silicon prototype of an eight-tap invariant packet digest subsystem on an LFE5U-85F, speed grade 8, CABGA381. A packet gives the same digest on every tap that sees it: each engine parses the header stack, masks what routers rewrite, gathers the invariant bytes and emits a 20-byte record with CRC-32 and a 64-bit SipHash-2-4 of them.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | units, engine pipeline and clock gates, clocks and crossings, resets, power-up levels, ASIC boundary, tap recovery, banks, rates and buffers, timestamps, pins and banks, drops, collision figures, verification |
| `doc/interface.rst` | the digest definition, frame word stream, records, host link, commands, registers, bank layout, pins |
| `doc/timing_budget.rst` | the timing budget of each external interface, with every assumed figure marked |
| `doc/design_review.rst` | the review table, with the test or run that covers each finding |
| `doc/handoff.rst` | the ASIC hand-off: subsystem ports, clocks, resets, wrappers and their instances, crossings, SDC and its checks |
| `doc/board.rst` | the board hand-off: every pin with its ball, bank, standard, drive, slew, pull and termination, the power-up levels, and the budget figures the board must confirm |
| `runs/` | one record per run that decided something |

## Layout

| Folder | Contents |
|---|---|
| `model/ipd/` | the bit-exact model, traffic generator, expected records and collision figures (Python, standard library only) |
| `rtl/pkg`, `rtl/lib` | shared formats; synchronizers, the async FIFO and the SRAM and clock-gate wrappers |
| `rtl/engine`, `rtl/digest`, `rtl/host` | the subsystem: engines, digest, merge, timebase, registers and the subsystem top; the host shell |
| `rtl/tap`, `rtl/top`, `rtl/sdram`, `rtl/trace` | the prototype shell: receivers and speed bridges, image top, SDRAM controller, trace capture |
| `sim/ecp5/` | simulation models of the ECP5 cells that the top level uses |
| `constraints/`, `flow/`, `tools/` | the pin plan and its generator, the subsystem SDC, the flow scripts and checks, the planted-fault tool |
| `rtl/ipd_subsystem.f` | the subsystem's file list for the ASIC integration |
| `tb/top/`, `tb/unit/`, `tb/netlist/`, `tb/fourstate/`, `tb/checks/` | the top-level testbench with its functional coverage; each unit's own testbench; the netlist smoke test; the four-state run of the image; assertions bound into the RTL |
| `tests/model/`, `tests/cases/`, `tests/faults/` | the model's tests, the generated cases, the planted-fault table |

## Build and test

The test command is `make ci`. `.ci/run` installs what it uses and then calls it. Everything else needs yosys with read_slang, nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog, g++ and Python 3 with pytest.

| Target | What it does |
|---|---|
| `make ci` | lint, pin plan and board table checks, model tests, short top-level testbench, unit testbenches, the four-state run, synthesis, the crossing check of the netlist and its planted netlists, pack, planted faults, the register crossing's bounded check, the ASIC hand-off checks and their planted breaks |
| `make lint` | Verilator and read_slang over all RTL, and Verilator over the subsystem's file list alone |
| `make model-test` | pytest for the bit-exact model |
| `make tb-short` / `make tb-long` | top-level testbench, short set / full-length runs; `make -C tb tb-coverage` for line and toggle coverage |
| `make tb-functional` | the functional coverage bins of the last short and long runs |
| `make tb-plants` | the top-level testbench's own checks, each run once against a planted error in a model or an expectation |
| `make fourstate` | a 200 µs four-state run of the whole image in Icarus from time zero, with every output checked against its power-up level, and its failure on planted unknowns and on a strobe on a reset-low register |
| `make formal` | the bounded check of the register crossing (sby, abc bmc3, depth 52), with its response bound, and its planted copies |
| `make crossings` | the crossing check on the synthesized netlist (rows, stage counts) and on planted netlists |
| `make handoff` / `make handoff-planted` | the subsystem file list and SDC checked on a generic synthesis and in OpenSTA / each check against a planted break |
| `make synth` / `make pack` | `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --pack-only` |
| `make tb-netlist` | the smoke scenario on the synthesized netlist, and its failure on corrupted expected records |
| `make pnr` / `make pnr-seeds` | full place and route on the committed seed / four seeds side by side |
| `make ooc-<unit>` | one unit timed alone, out of context (receiver, parser, gather, engine, digest, merge, host, trace, sdram); `make ooc-seeds UNIT=<unit>` on all four seeds |
| `make bitstream` | the bitstream of the committed seed, with its size, SHA-256 and tool versions in `build/bitstream/record.txt` |
| `make faults` | the planted faults of `tests/faults/table.tsv`, each of which must be caught |
| `make release` | every result from committed files: the above, the long set and its coverage, the four seeds with every check, the bitstream, every unit out of context with the host shell on four seeds, and the placement picture |

Each unit folder under `tb/unit/` has its own `make` targets, listed in its Makefile.

The model is run from the repository root with `PYTHONPATH=model`. `python3 -m ipd.selftest` checks CRC-32 and SipHash-2-4 against their published values, `python3 -m ipd.gen --out tests/cases` rewrites the case suites from fixed seeds, `python3 -m ipd.stacks --out tests/cases/functional` rewrites the stacks suite, `python3 -m ipd.expect` writes the expected records of a frames file, and `python3 -m ipd.collision --strings 600000` makes the collision figures.

## Status

Figures below come from commit `d171f7c`, whose RTL, constraints and flow are those of every later commit, unless a row says otherwise.

| Item | State | Evidence |
|---|---|---|
| Digest definition and model | met: 311 model tests pass; every mutated copy in the four suites gives an equal digest | `make model-test` |
| Whole image | every unit of the requirements' table is in the image: eight taps at full width, engines with probe buses, merge, timebase, registers, host port with the bridge in I/O cells, trace capture, SDRAM controller with a trained read clock, PLLs and all 160 pins | `rtl/top/ipd_top.sv` |
| Short top-level set | 17 of 17 scenarios pass, the mutated-copy proof, trace capture on every engine, read training over the delay range and per-domain resets in mid-capture and mid-readback included | `make tb-short` |
| Full-length runs | 20 of 20 pass: eight taps of minimum frames give 11.9 million records a second (241.1 MB/s upstream); with trace readback running, records 241.8 MB/s and trace 58.4 MB/s share the assumed 300 MB/s link with no record dropped; a full 32 MiB capture (112.0 ms, 14,473 refreshes during it) at full traffic reads back whole, every sample checked | `make tb-long` |
| Testbench checks | each of 44 checks of the top-level testbench fails on its planted error | `make tb-plants` |
| Line coverage | 98.0% of the RTL's lines against the release bar of 90% | `make -C tb tb-coverage` |
| Netlist smoke test | passes on the synthesized netlist, 116 of 116 records matched, and fails against corrupted expected records | `make tb-netlist` |
| Four-state run | 200 µs of the whole image in Icarus, no unknown on any control output after reset in any domain; each of five planted unknowns is reported | `make fourstate` |
| Unit testbenches | all pass (digest, engine, tap, host, SDRAM, trace) | `make units` |
| Register crossing | bounded check, not a proof: no assertion fails to depth 52 (abc bmc3, about 3 minutes; 6 minutes with yices), and the planted copy fails at step 34 | `make formal` |
| Planted faults | 7 of 7 run rows caught (F1 to F3, F7 to F10, one in the pin constraints and one caught by the bridge budget check); F4 is listed as equivalent and F5 and F6 as not building, with their reasons | `make faults`, `tests/faults/table.tsv` |
| CI | nine stages pass from a clean clone of commit `5ac7814` with an empty HOME in 12 min 22 s | `.ci/run` |
| Synthesis | 55,098 LUTs (65.9%), 38,070 FFs, 103 EBR, no multipliers, 2 PLLs | `make synth` |
| Every clock met | all four seeds meet every clock, with every interface budget (taps, bridge, SDRAM), the hold bound, the global clock check (twelve globals) and the crossing check passing; committed seed 11: core 70.1 MHz against 50, time 148.3 against 125, bridge 121.0 against 100, read clock 463.0 against 125, slowest tap 148.5 against 125 | `runs/06-release-seeds.md` |
| Units alone, out of context | every unit meets one third above its clock on the committed seed except the host shell: receiver 172.0 MHz on rx_clk (166.7) and 101.7 on clk_core (66.7); parser 109.2, gather 101.8, whole engine 103.8, digest core 107.3, merge 101.2 (66.7 each); trace capture 150.2 on clk_core and 193.2 on clk_time (166.7); SDRAM 172.5 on clk_time and 473.3 on clk_read (166.7); host shell 130.2 on clk_bridge against 133.3 on seed 11, and 141.0 to 143.1 on seeds 1, 23 and 37 | `make ooc` |
| Clock crossings | 1,536 routed paths between clock domains, each matched to a row of the crossing table and within its bound | `flow/crossings.py`, `runs/06-release-seeds.md` |
| Interface budgets | taps 0.370 ns setup and 0.382 ns hold at worst; bridge inputs in IDDRX1F cells behind DELAYG 33, 0.069 ns setup and 0.052 ns hold on assumed figures; SDRAM write data at the pads 0.897 to 1.379 ns against 1.930; SDRAM reads by training | `flow/budget/budget.py --check`, `doc/timing_budget.rst` |

## Known issues

- The host shell meets 133.3 MHz on clk_bridge out of context on three of four seeds, and 130.2 MHz on the committed seed. Its worst path there runs from the host port's record copy decision into the record FIFO's read pointer, as the trace FIFO's did before it was staged. In the full image the bridge clock closes at 119.7 to 121.0 MHz. The next fix is a read enable from a flop, as for the trace FIFO.
- The bridge input budget closes by 0.069 ns setup and 0.052 ns hold on assumed figures, with a 33-step DELAYG. A phase-set output of the bridge PLL was computed and gives less margin. A board measurement of the clock tree against the PLL feedback, the DELAYG step and the bridge's output window must confirm it (timing budget note, "USB FIFO bridge").
- The device figures of the budgets that the family data sheet gives (clock tree, DELAYG step, PLL phase and jitter) were not found, so those terms are assumed and marked as such.
- An ECP5 I/O cell has one clock, so the SD_DQ cells capture on clk_read and the SDRAM write data leaves fabric flops on clk_time. Its budget closes only because a pre-place script binds each flop beside its pin (0.58 ns setup on the routed seeds).
- The read training takes PHASELOADREG to return CLKOS2 to its static phase, as the simulation model does. Training passes whatever it does, but the phase in TRACE_MEMORY is measured from clk_time only if that holds.
- The whole image is 55,098 LUTs against the 53,900 of the estimates, and 103 EBR against 122. Several units exceed their rows: rule match and tap counters about 1,236 LUTs a tap against 600 (last measured before the trace and SDRAM units went in), the receiver 980 against 700 alone, and merge, timebase, host port and registers together well above 2,400 LUTs and 8 EBR, because the rule table lands in LUT RAM (about 1,490 LUTs; in EBR it needs 21 blocks, and the static placer stalled on it when timed alone). The trace capture (2,090 LUTs, 24 EBR) and the SDRAM interface (679 LUTs) are within theirs.
- Rule match takes one start per 32-cycle rotation of the rule table, so an engine sustains a minimum frame every 32.3 cycles against 33.6 on the line, a 4% margin.
- The parser's bound checks are taken one cycle early from an extra read stage. This relies on every step that changes the view alignment being followed by a skip, which nothing checks, so a new header type that breaks the rule would break the parse.
- A link that drops RX_DV cleanly on a byte boundary without RX_ER is counted as an FCS error, not as aborted, because it cannot be told from a frame end.
- A core reset holds every tap until its clock monitor has seen one good window, so frames on the wire for 82 to 190 µs after it are not received.
- After configuration, WR_N, RD_N and OE_N leave their ODDRX1F cells low until the first BR_CLK edge, because those cells have no set. A bridge that is not held in reset over that window could see a stray transfer.
- The trace write FIFO cannot be made to overflow through the interface, so the top-level OVERFLOW test uses a time reset, which loses the SDRAM contents. That the post-trigger samples stored before an overflow stay valid is tested in the trace unit testbench only.
- The SDRAM models give every DQ bit the same data window and no drift after training in the top-level model, so bit-to-bit skew is not exercised. The four-state run has no SDRAM or bridge traffic.
- In the top-level probe checks, late rule decisions, records and frame errors are required only of frames that end well before the capture ends, and the lowest hit rule is predicted from the rules of tap 0.
- The register crossing's bounded check has no metastability model, so a synchronizer cut to one flop passes it, and it does not show that every request is answered. No check counts synchronizer stages; the routed crossing check looks only at the first flop.
- nextpnr does not time LUT RAM from its write clock, so the entry data of the readback FIFO and the SDRAM read buffer (crossing rows 20a and 22a) have no routed figure; their write pointers bound them.
- A trace request held in the two cycles after a core reset and refused later has already written its TRACE_CONTROL fields, and when the SDRAM status drops, TRACE_MEMORY bits 18:2 may change a cycle before bits 1:0 clear.
- The host shell testbench's records-first check reads the port's own `records_waiting`, so it would not see that flag computed wrongly. Two rows of its mutant table plant the same change.
- IPv4 options and IPv6 routing headers that routers rewrite in flight are not masked by the default templates, so such packets do not give equal digests across hops.
- At 64 bits the hash gives an expected 49.7 colliding pairs in one hour at the full rate of 11.9 million records a second, so host software should compare the CRC, length and time as well.
