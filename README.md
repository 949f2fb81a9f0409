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

## Release 1.0

Release 1.0 is commit `fcfc87a`, and the VERSION register (0x00010000) and the bitstream's USERCODE both read 1.0. It contains:

- the whole image of the requirements' table: eight RGMII taps at full width, eight engines behind their own clock gates, rule match, gather, CRC-32 and SipHash-2-4, the record merge, timebase and registers, the host port on the USB FIFO bridge, the trace capture with the SDRAM controller, PLLs and every pin in its I/O cell, with every output at its inactive level from the end of configuration,
- the bit-exact model with its suites, mutated copies on every tap giving equal digests in model and RTL, IPv4 options masked,
- the ASIC hand-off (`doc/handoff.rst`: file list, wrappers, SDC and their checks) and the board hand-off (`doc/board.rst`),
- the release run of that commit (`runs/08-release-1.0.md`) with the bitstream's size and SHA-256.

## Release 1.1, in progress

Release 1.1 adds GENEVE as a fourth tunnel type and fixes the engine rate at mid-size frames with long header walks. What is in the repository so far:

- `make growth` measures the header-stack parser and the templates, gather and reorder buffer unit, and judges them against the release 1.0 figures of `runs/09-growth-baseline.md` (parser 1,654 LUTs and no EBR, gather unit 926 LUTs and 3 EBR), which were measured before any RTL change and are not measured again.
- The long-set scenario `rate_vxlan` sends 128-byte VXLAN frames with inner IPv6 and TCP at line rate on all eight taps. On the RTL of release 1.0 every tap loses 243 of 4,000 frames from frame 762, at 63.98 engine cycles a frame against 59.2 on the line (`runs/10-rate-vxlan-1.0.md`). The RTL of this commit is still that of release 1.0, so the scenario fails in `make tb-long`.
- `tools/rates.py` derives engine cycles against line time at every frame length from 64 to 1,518 bytes, through the parser, rule match, gather and the two reorder buffer slots. With the release 1.0 rule (`--design 1.0`) it misses at 78 lengths from 118 to 273 bytes, and with the parse result held for rule match it meets every length, the smallest margin being 1.6 cycles at 64 bytes.

Everything else of the release, GENEVE in the model and the RTL above all, is not in this commit (known issues).

## Status

Every figure below comes from the release run of commit `fcfc87a` (`runs/08-release-1.0.md`), from a clean clone into an empty build folder. Later commits change comments, documents, the run records and the planted-fault table only, except where the CI row says otherwise.

| Item | State | Evidence |
|---|---|---|
| Digest definition and model | met: 326 model tests pass; every mutated copy in the suites gives an equal digest, IPv4 options rewritten per hop included | `make model-test` |
| Whole image | every unit of the requirements' table is in the image: eight taps at full width, eight engines each behind its own clock gate, merge, timebase, registers, host port with the bridge in I/O cells, trace capture, SDRAM controller with a trained read clock, PLLs and all 160 pins, every output inactive from the end of configuration | `rtl/top/ipd_top.sv` |
| Short top-level set | 29 of 29 scenarios pass: the mutated-copy proof, per-domain resets, trace capture on every engine, read training with skewed and drifting bits, the engine gates, and bursts with 8-byte gaps | `make tb-short` |
| Full-length runs | 34 of 34 pass: 11.902 million records a second (241.1 MB/s upstream); with trace readback, records 241.8 MB/s and trace 58.4 MB/s with no record dropped; a full capture of 112.0 ms (14,473 refreshes) read back whole; the first loss of a burst of minimum frames with 8-byte gaps at frame 1,407 to 1,422 | `make tb-long` |
| Functional coverage | the short and the long set each reach 113 of 115 bins of header stack, tunnel, flag, drop cause and reset state; the two holes are listed with their reason | `make tb-functional` |
| Line coverage | 98.1% of the RTL's lines (2,868 of 2,923) against the release bar of 90%; toggle coverage of the subsystem 71.0% (34,241 of 48,236 points), which has no bar | `make -C tb tb-coverage` |
| Testbench checks | each of 67 checks of the top-level testbench fails on its planted error | `make tb-plants` |
| Netlist smoke test | 116 of 116 records matched on the synthesized netlist; fails against corrupted expected records | `make tb-netlist` |
| Four-state run | from time zero with BR_CLK and CLK_25M still: every output at its power-up level, no unknown on any control output after reset; six planted unknowns and a strobe on a reset-low register are reported | `make fourstate` |
| Unit testbenches | all pass (digest, engine with the parser alignment assertion, tap, host, SDRAM, trace, gate) | `make units` |
| Register crossing | bounded check, not a proof: no assertion fails to depth 52 (abc bmc3), the response bound included, and the planted copies fail their assertions | `make formal` |
| Planted faults | 7 of 7 run rows caught in the release run; F11 (a strobe on a reset-low register), added after it, is caught by the four-state run; F4 is listed as equivalent and F5 and F6 as not building | `make faults`, `tests/faults/table.tsv` |
| ASIC hand-off | 14 of 14 checks pass on the subsystem's file list and SDC; 15 of 15 planted breaks caught | `make handoff`, `make handoff-planted`, `doc/handoff.rst` |
| Board hand-off | 160 pins with ball, bank, standard, drive, slew, pull and termination; the table equals what the pin plan writes | `make pins`, `doc/board.rst` |
| Synthesis | 56,460 LUTs (67.5%), 38,877 FFs, 103 EBR, no multipliers, 2 PLLs | `make synth` |
| Every clock met | all four seeds meet every clock and the hold bound, with every interface budget, the twelve-global clock check and the crossing check passing; committed seed 11: core 66.9 MHz against 50, time 141.8 against 125, bridge 120.8 against 100, read clock 325.5 against 125, slowest tap 161.0 against 125 | `make pnr-seeds`, `runs/08-release-1.0.md` |
| Clock crossings | 1,675 routed paths on every seed, each matched to a row of the crossing table and within its bound; every synchronizer counted at two flops in the netlist and on every seed; rows 13a, 20a and 22a with routed figures | `make crossings`, `flow/crossings.py` |
| Interface budgets | taps 0.370 ns setup and 0.382 ns hold at worst; bridge inputs 0.069 ns setup and 0.052 ns hold, outputs 2.147 and 1.626 ns, on assumed figures; SDRAM write data at the pads 0.897 to 1.517 ns against 1.930; SDRAM reads by training | `flow/budget/budget.py --check`, `doc/timing_budget.rst` |
| Units alone, out of context | every unit meets one third above its clock: receiver 169.5 MHz on rx_clk (166.7) and 96.5 on clk_core (66.7); parser 102.6, gather 98.4, engine 100.3, digest core 108.2, merge 101.2 (66.7 each); trace capture 147.5 on clk_core and 192.6 on clk_time; SDRAM 183.1 on clk_time and 339.4 on clk_read (166.7); host shell 139.3, 143.7, 138.9 and 142.9 on clk_bridge (133.3) on seeds 11, 1, 23 and 37, with its other clocks met | `make ooc`, `make ooc-seeds UNIT=host` |
| Bitstream | packs from seed 11: 1,534,206 bytes, SHA-256 `af8b5a020d79f1b0debd44c5945567c78014ffd921fdaf5995ce5f21d8c64ced`, USERCODE 0x00010000, with yosys 0.69+post, nextpnr-0.11.1 and ecppack 1.4-12-ge821bcb | `make bitstream` |
| Floorplan | none: every clock keeps its margin on four seeds without a region constraint | `runs/08-release-seed11-placement.png` |
| CI | thirteen stages pass from a clean clone of commit `b6fbe27` with an empty HOME in 19 min 1 s, close to the twenty minutes that CI aims at | `.ci/run` |

## Known issues

- Release 1.1 is not done. GENEVE is in neither the model nor the RTL of this commit, the parse result is not yet held for rule match, VERSION and the USERCODE still read 1.0, and the top-level GENEVE scenarios, the new functional coverage bins, the release preflight check, the planted-parser make target and the new planted-fault rows are not written. Work towards them was made outside this commit and is not landed, because it had not passed its tests. A first version of the GENEVE parser measured 1,864 LUTs in `make growth`, 12.7% above the release 1.0 parser against a bound of 10%, so it must be redesigned before it lands.
- `rate_vxlan` fails on this commit's RTL, losing 243 frames a tap (`runs/10-rate-vxlan-1.0.md`). Sustained 128-byte VXLAN frames with inner IPv6 and TCP, and other stacks whose walk reaches 26 steps at lengths of 118 to 273 bytes, miss line rate until the rate fix lands.
- `rate_geneve` cannot run on this commit, because the testbench has no GENEVE bank until GENEVE lands, so it stops at once and its planted fault `rate-no-flush` is missed.

- The bridge input budget closes by 0.069 ns setup and 0.052 ns hold on assumed figures, with a 33-step DELAYG. A phase-set output of the bridge PLL was computed and gives less margin. A board measurement of the clock tree against the PLL feedback, the DELAYG step and the bridge's output window must confirm it (timing budget note, "USB FIFO bridge").
- The device figures of the budgets that the family data sheet gives (clock tree, DELAYG step, PLL phase and jitter, the pin state during configuration, the output register's clock to output) were not found, so those terms are assumed and marked as such.
- An ECP5 I/O cell has one clock, so the SD_DQ cells capture on clk_read and the SDRAM write data leaves fabric flops on clk_time. Its budget closes only because a pre-place script binds each flop beside its pin.
- The read training takes PHASELOADREG to return CLKOS2 to its static phase, as the simulation model does. Training passes whatever it does, but the phase in TRACE_MEMORY is measured from clk_time only if that holds.
- Training can place its phase only on the 250 ps grid, so for an even run of passing phases it lies up to a full step from the middle of the eye, and the read slack at the skew bound is then 0.583 ns each side. The SDRAM read table of the timing budget shows an odd run (0.708 ns), and `flow/budget/budget.py` has no row for the even case. The 0.3 ns drift after training and the 1.278 ns skew bound rest on assumed figures.
- The whole image is 56,460 LUTs against the 53,900 of the estimates, and 103 EBR against 122. Several units exceed their rows: rule match and tap counters about 1,236 LUTs a tap against 600 (last measured before the trace and SDRAM units went in), the receiver 980 against 700 alone, and merge, timebase, host port and registers together well above 2,400 LUTs and 8 EBR, because the rule table lands in LUT RAM (about 1,490 LUTs; in EBR it needs 21 blocks). The engine gates and the intake filters added about 1,400 LUTs, of which about 800 follow the DISABLED counters and the filters in the flattened subsystem, a share that was not explained.
- Rule match takes one start per 32-cycle rotation of the rule table, so an engine sustains a minimum frame every 32.0 cycles against 33.6 on the line with 12-byte gaps, a 4.8% margin. With 8-byte gaps and a 2-byte preamble a burst of more than 1,400 frames loses frames in the speed bridge, counted in BRIDGE_DROPS of that tap. With the SFD alone the limit is 1,206 to 1,218 frames, derived and not measured (specification, "Short gaps and preambles").
- Under 8-byte gaps on all eight taps the engines can give 253 MB/s of records. With a trace readback running beside them, records keep only 249 MB/s of the assumed 300 MB/s link, so the record FIFO can fill and drop records, counted and announced. This is derived and was not run.
- The parser's bound checks are taken one cycle early from an extra read stage, which relies on every step that turns the view alignment being followed by a skip. An assertion bound into every parser checks this in the unit and top-level testbenches on the frames they send, but the rule is not proved. The top-level run with a planted parser was made by hand and has no make target.
- A link that drops RX_DV cleanly on a byte boundary without RX_ER is counted as an FCS error, not as aborted, because it cannot be told from a frame end.
- A core reset holds every tap until its clock monitor has seen one good window, so frames on the wire for 82 to 190 µs after it are not received.
- BR_RESET_N and TAP_PHY_RST_N follow RESET_N only, so the bridge and the PHYs leave reset while the image still waits for its PLLs. SD_CLK is still until the time domain leaves reset, so the SDRAM sees no clock while CKE is low before its power-up wait, which then runs with the clock.
- The trace write FIFO cannot be made to overflow through the interface, so the top-level OVERFLOW test uses a time reset, which loses the SDRAM contents. That the post-trigger samples stored before an overflow stay valid is tested in the trace unit testbench only.
- The four-state run has no SDRAM or bridge traffic.
- In the top-level probe checks, late rule decisions, records and frame errors are required only of frames that end well before the capture ends.
- The register crossing's bounded check has no metastability model, and its response bound is checked only within 52 steps, 26 edges of each clock. The stage count of its synchronizers is checked by the crossing check, not by the bounded check.
- The crossing figures of rows 13a and 20a rest on an assumed LUT RAM write-to-read delay of 0.75 ns, checked against the 0.717 ns of the Trellis timing data. The first-to-second stage delay of each synchronizer is reported, but the specification gives it no bound.
- A trace request held in the two cycles after a core reset and refused later has already written its TRACE_CONTROL fields, and when the SDRAM status drops, TRACE_MEMORY bits 18:2 may change a cycle before bits 1:0 clear.
- The host shell testbench counts a record as waiting only once it has been in the record FIFO for two core and six bridge periods (98.7 ns, against 69.4 ns measured), so a waiting flag late by less than that is not seen. The instant of each decision is still taken from the port's composer.
- The gating tests do not reach the wake term of a word waiting at a closed gate or test_enable at the top level, and the gate unit testbench compares digests between taps, not with the model. Its planted copies take about six minutes and are not in CI.
- Functional coverage has two holes, a tap reset in mid-capture and in mid-readback, because the trace reset scenario takes the core, time and bridge domains only. The header-stack bins come from the model's own parser, so a mistake that the model and the RTL share would not show, and the suite `tests/cases/short.frames` is not sent by any scenario.
- The ASIC hand-off checks read no liberty, so no path of the SDC is timed. The clock gating check figures of the SDC are assumed, and two combinational paths from port to port (the register request into the trace register address, and test_enable into tap_ready) are listed in the hand-off note but not checked by a script.
- IPv6 routing headers are not masked by the default templates, because the destination address changes at each segment endpoint, and no fixed mask covers that. Such packets do not give equal digests on both sides of a segment endpoint.
- At 64 bits the hash gives an expected 49.7 colliding pairs in one hour at the full rate of 11.9 million records a second, so host software should compare the CRC, length and time as well.
- The register access task of the unit testbenches is written three times, in the subsystem, registers and gate testbenches, each bound to its own clock and signals.
- CI takes 19 minutes from a clean clone on this machine, close to its twenty-minute aim. The four-state run, the hand-off checks and their planted breaks added about four minutes.
