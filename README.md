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
| `model/ipd/` | the bit-exact model, traffic generator, expected records, collision figures and the reference host alignment (Python, standard library only) |
| `rtl/pkg`, `rtl/lib` | shared formats; synchronizers, the async FIFO and the SRAM and clock-gate wrappers |
| `rtl/engine`, `rtl/digest`, `rtl/host` | the subsystem: engines, digest, merge, timebase, registers and the subsystem top; the host shell |
| `rtl/tap`, `rtl/top`, `rtl/sdram`, `rtl/trace` | the prototype shell: receivers and speed bridges, image top, SDRAM controller, trace capture |
| `sim/ecp5/` | simulation models of the ECP5 cells that the top level uses |
| `constraints/`, `flow/`, `tools/` | the pin plan and its generator, the subsystem SDC, the flow scripts and checks, the planted-fault tool |
| `rtl/ipd_subsystem.f` | the subsystem's file list for the ASIC integration |
| `tb/top/`, `tb/unit/`, `tb/netlist/`, `tb/fourstate/`, `tb/checks/` | the top-level testbench with its functional coverage; each unit's own testbench; the netlist smoke test; the four-state run of the image; assertions bound into the RTL |
| `tests/model/`, `tests/cases/`, `tests/faults/` | the model's tests, the generated cases, the planted-fault table |

## Build and test

The test command is `make ci`. `.ci/run` installs what it uses, runs `make preflight` and then calls it. The tools that the flow needs are listed below, and `make preflight` checks every one of them before anything runs.

| Target | What it does |
|---|---|
| `make ci` | the preflight check and its planted inputs, lint, pin plan and board table checks, the rate check, model tests, short top-level testbench, unit testbenches, synthesis, the crossing check of the netlist and its planted netlists, pack, planted faults and the ASIC hand-off checks |
| `make preflight` / `make preflight-planted` | every tool, Python module and make target of the release, and every CI stage against the release lists / the same check on four broken inputs, each of which must fail |
| `make lint` | Verilator and read_slang over all RTL, and Verilator over the subsystem's file list alone |
| `make rates-check` | the engine rate of every length from 64 to 1,518 bytes within line time at the standard gap, at an 8-byte gap with a 2-byte preamble and at an 8-byte gap with the SFD alone; the same check failing on the release 1.1 design; the rate table of the top-level testbench against the derivation, and its refusal of nine planted edits of that table (`tests/cases/rates/*.plant`) |
| `make model-test` / `make model-plants` | pytest for the bit-exact model / 117 planted faults in copies of the model and generator, each of which must fail its named tests |
| `make tb-short` / `make tb-long` | top-level testbench, short set / full-length runs; `make tb-coverage` for line and toggle coverage |
| `make tb-overload` | the engine's cycles a frame timed in overload against the derivation, behind a tap clock half as fast again, in a build whose clock monitor accepts that clock, with its planted checks |
| `make tb-functional` | the functional coverage bins of the last short and long runs |
| `make tb-plants` | the top-level testbench's own checks, each run once against a planted error in a model, an expectation or a copy of the RTL; `PLANTS="name ..."` runs the named ones alone |
| `make tb-parser-planted` | the top level with a planted parser whose VXLAN turn is not followed by a skip, which must stop on the parser alignment assertion |
| `make parser-proof` | the parser alignment rule proved on `engine_parser` with every input free (abc pdr and k-induction), a bounded check beside it, and all four planted parsers failing it with a counterexample |
| `make fourstate` | a 200 µs four-state run of the whole image in Icarus from time zero, with every output checked against its power-up level, and its failure on planted unknowns and on a strobe on a reset-low register |
| `make units` / `make unit-mutants` | every unit testbench, four unit groups at a time / the mutant tables of the digest, host shell, register, SDRAM and trace units, each planted copy of which its unit's testbench must report |
| `make formal` | the bounded check of the register crossing (sby, abc bmc3, depth 52), with its response bound, and its planted copies |
| `make crossings` | the crossing check on the synthesized netlist (rows, stage counts) and on planted netlists |
| `make handoff` / `make handoff-planted` | the subsystem file list and SDC checked on a generic synthesis and in OpenSTA / each check against a planted break |
| `make synth` / `make pack` | `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --pack-only` |
| `make tb-netlist` | the smoke scenario on the synthesized netlist, and its failure on corrupted expected records |
| `make netlist-data` | the netlist smoke test's expected records for every bank of `tb/banks.mk`, with the check of that list against `tb/banks.py`, without a netlist |
| `make pnr` / `make pnr-seeds` | full place and route on the committed seed / four seeds side by side |
| `make ooc-<unit>` | one unit timed alone, out of context (receiver, parser, gather, engine, digest, merge, pps, host, trace, sdram); `make ooc-seeds UNIT=<unit>` on all four seeds |
| `make growth` / `make growth-planted` | the header-stack parser (synthesized alone) and the templates, gather and reorder buffer unit against their release 1.2 sizes in `runs/20-growth-release-1.2.json`, failing above a tenth, with their growth over release 1.0 (`runs/16-growth-release-1.0.json`) printed beside it, reported only, and every unit against release 1.2 and against release 1.3 (`runs/23-growth-release-1.3.json`), reported only, the register unit, the tap counters and the PPS unit among them / the same bound against a planted baseline 12% below the measured parser, which must fail |
| `make bitstream` | the bitstream of the committed seed, with its size, SHA-256 and tool versions in `build/bitstream/record.txt` |
| `make faults` / `make faults-baseline` | the planted faults of `tests/faults/table.tsv`, four at a time (with `FAULT_SET=ci`, which CI sets, the nine rows of `FAULTS_CI` in the Makefile, F3 in the constraints among them), each of which must be caught by its check's own failure report, a build failure, crash, missing file or time-out counting as not run and failing the target / each check passing on the tree without its fault |
| `make faults-planted` | the fault tool on planted rows and stand-in checks, one for each outcome (caught, missed, not building, crashing, timed out, check missing, line gone, no verdict, listed); `make faults` runs it first |
| `make release` | every result from committed files, listed below, ending with a table of every stage |

Each unit folder under `tb/unit/` has its own `make` targets, listed in its Makefile.

The model is run from the repository root with `PYTHONPATH=model`. `python3 -m ipd.selftest` checks CRC-32 and SipHash-2-4 against their published values, `python3 -m ipd.gen --out tests/cases` rewrites the case suites from fixed seeds, `python3 -m ipd.stacks --out tests/cases/functional` rewrites the stacks suite, `python3 -m ipd.expect` writes the expected records of a frames file, and `python3 -m ipd.collision --strings 600000` makes the collision figures, with `--kept f` those of records kept by sampling. `ipd.align` is the reference alignment of timestamps to PPS seconds that host software follows. `python3 tools/rates.py` derives engine cycles against line time at every frame length.

### Where each check runs

CI runs the checks that fit in about twenty minutes. The release runs every CI stage again from an empty build folder, together with the long runs. `make preflight` compares the two lists and fails if a CI stage is missing from the release.

| Stage | CI | Release |
|---|---|---|
| `preflight-planted` (the preflight check on missing tools, a missing module, a dropped stage and an unknown target) | yes | yes |
| `lint`, `pins`, `rates-check`, `model-test`, `tb-short`, `units` (four unit groups at a time), `synth`, `crossings`, `pack`, `handoff` | yes | yes |
| `netlist-data` (the expected records of the netlist smoke test for every bank of `tb/banks.mk`, which the top-level testbench and the netlist smoke test share, checked against the banks that `tb/banks.py` writes) | yes | yes |
| `faults` (with `faults-planted`) | the nine rows of `FAULTS_CI`: F1, F3 (constraints), F10, F12, F13 and F20 to F23 | every row |
| `fourstate`, `formal`, `handoff-planted` | no, moved to the release to keep CI near twenty minutes | yes |
| `parser-proof` | no | yes |
| `model-plants` | no | yes |
| `unit-mutants` (the planted copies of the digest, host shell, register, SDRAM and trace units, five tables side by side, about ten minutes) | no | yes |
| `tb-long`, `tb-functional`, `tb-overload`, `tb-plants`, `tb-parser-planted`, `gate-planted`, `tb-netlist`, `tb-coverage` | no | yes |
| `faults-baseline` (every check of the planted-fault table passes on the tree without its fault) | no | yes |
| `pnr-seeds`, `bitstream` | no | yes |
| `ooc`, `ooc-seeds UNIT=host`, `growth`, `growth-planted` | no | yes |
| `placement-png` | no | yes |

The four-state testbench still builds in CI, because the check of planted fault F11 is a short four-state run.

`make release` first runs `make preflight`, which stops within seconds and names every missing tool, module or make target. It then runs synthesis, then four groups side by side (the testbench stages with four scenarios at a time, the other checks, the four seeds with the bitstream, the units out of context with the growth figures), each group one stage after another, and last the placement picture. Every stage runs in a make of its own, so a failed stage does not stop the stages after it. The release ends with a table of every stage with its result and time, and it fails if any stage failed or a group did not report every stage. The summaries are kept in `build/release/summary/`. The release must be run with the default `BUILD=build`, because the lint script and the netlist testbench write `build/` of the checkout directly. For a release into another folder, `build` is made a link to it.

### Tools and modules

The release needs the tools below on PATH. `tools/preflight.py` checks each of them, and also that yosys has `read_slang`, that nextpnr-ecp5 runs Python scripts, that g++ compiles C++17 and that the Trellis database is in `/usr/local/share/trellis/database`. The versions are those that `make preflight` reports on the machine that runs the flow. The Debian 13 packages were looked up only and not tried, and several are older than the flow needs.

| Tool | Used by | Version run | Debian 13 package |
|---|---|---|---|
| `make`, `bash`, coreutils, `awk`, `sed`, `grep`, `cmp`, `diff`, `timeout` | every target | GNU Make 4.4.1 | `make`, `bash`, `coreutils`, `gawk`, `sed`, `grep`, `diffutils` |
| `g++` | every Verilator build | 12.4.0 | `g++` |
| `git` | commit line of the bitstream record | 2.47.3 | `git` |
| `verilator`, `verilator_coverage` | lint, every Verilator testbench, line coverage | 5.046 | `verilator` (5.032) |
| `iverilog`, `vvp` | four-state runs, PLL phase test | 13.0 | `iverilog` (12.0) |
| `yosys` with `read_slang`, `yosys-abc`, `yosys-config` | lint, synthesis, out of context, hand-off, netlist cell models | 0.69+post | `yosys` (0.52, without `read_slang`, which comes from the yosys-slang plugin) |
| `sby`, `yosys-smtbmc`, `yices-smt2` | bounded check of the register crossing | SBY 0.68, Yices 2.7.0 | none |
| `nextpnr-ecp5` with Python | pack, place and route, out of context, budget check | 0.11.1 | `nextpnr-ecp5` (0.7) |
| `ecppack` and the Trellis database | bitstream, device data of the budget and crossing checks | 1.4-12-ge821bcb | `fpga-trellis`, `fpga-trellis-database` |
| `sta` (OpenSTA) | SDC check of the hand-off | 3.1.0 | `opensta` (a 2019 snapshot) |

Python 3.10 or later is needed. The only module from outside the standard library is pytest (pip `pytest`, Debian `python3-pytest`), for `make model-test`. The placement picture is written with the standard library alone, so Pillow is not needed.

## Release 1.0

Release 1.0 is commit `fcfc87a`, and the VERSION register (0x00010000) and the bitstream's USERCODE both read 1.0. It contains:

- the whole image of the requirements' table: eight RGMII taps at full width, eight engines behind their own clock gates, rule match, gather, CRC-32 and SipHash-2-4, the record merge, timebase and registers, the host port on the USB FIFO bridge, the trace capture with the SDRAM controller, PLLs and every pin in its I/O cell, with every output at its inactive level from the end of configuration,
- the bit-exact model with its suites, mutated copies on every tap giving equal digests in model and RTL, IPv4 options masked,
- the ASIC hand-off (`doc/handoff.rst`: file list, wrappers, SDC and their checks) and the board hand-off (`doc/board.rst`),
- the release run of that commit (`runs/08-release-1.0.md`) with the bitstream's size and SHA-256.

## Release 1.1

Release 1.1 adds GENEVE as a fourth tunnel type and fixes the engine rate at mid-size frames with long header walks, which release 1.0 missed (`runs/10-rate-vxlan-1.0.md`). It is the RTL, model, constraints and flow of commit `9578887`, whose release run is `runs/12-release-1.1.md`, and the VERSION register (0x00010001) and the bitstream's USERCODE (65537) both read 1.1. Later commits change no RTL logic, only two comments of the engine. They give the netlist testbench the GENEVE banks, whose absence failed that run's netlist smoke test, add two planted-fault rows and add the run records. The release contains:

- GENEVE in the model and the parser: recognised by the port and enable of bank word 0x006 after the VXLAN port, version 0, protocol types 0x6558, 0x0800 and 0x86DD, options skipped a view word a cycle, and the byte-256 limit, with GENEVE off in the default bank (interface note, "GENEVE in a deployment"),
- the GENEVE word held once per bank in the register unit and taken by each parser when its frame starts,
- the hold register between the parser and rule match, from which rule match compares, so the parser is released when its parse is done, and every frame length from 64 to 1,518 bytes meets line rate (specification, "Engine rate at every frame length"),
- the GENEVE suites, top-level scenarios and coverage bins, and the release preflight check and stage summary.

Growth against release 1.0, measured by `make growth` with the flow of `runs/09-growth-baseline.md`:

| Unit | LUT before | LUT after | Growth | EBR before | EBR after |
|---|---|---|---|---|---|
| Header-stack parser | 1,654 | 1,796 | +8.6% | 0 | 0 |
| Templates, gather and reorder buffer | 926 | 947 | +2.3% | 3 | 3 |

## Release 1.2

Release 1.2 keeps every tap at line rate down to an 8-byte inter-frame gap with the SFD alone, where release 1.1 lost minimum frames after a burst of about 1,400 (`runs/13-gap8-release-1.1.md`). It is the RTL, model, constraints and flow of commit `9191291`, whose release run, from a clean clone into an empty build folder, passed all 32 stages (`runs/19-release-1.2.md`). The VERSION register reads 0x00010002 and the bitstream's USERCODE 65538. It contains:

- the rule broadcast of the active bank alone while no swap is pending, both banks in turn while one is, with the bank chosen as entry 15 is read,
- rule match started at whichever entry is on the broadcast, with its hit kept in one of two entries in frame order, so the next match need not wait for the previous record,
- the record FIFO of 2,048 entries (18 EBR), at most 16 records messages in a row, and a swap refused until 8,192 core cycles after the previous swap cleared (review rows LR-1 to LR-3),
- the shared inner-type list and skip of the GRE and GENEVE steps of the parser, and the empty flag of the asynchronous FIFO registered (`runs/17-record-fifo-bridge-seeds.md`),
- the derivation of three spacings in `tools/rates.py` with its CI check, the proof of the parser alignment rule, the fault tool's own-verdict rule, the outer-stack GENEVE limits, and the swap, rotor, match-reset, host-stall and readback scenarios.

The release run of the candidate, commit `14788e1` (`runs/18-release-1.2-candidate.md`), failed two stages: the testbench plants, where a merge of two testbench branches had brought back three release 1.1 overload rows, and the netlist smoke test, whose build compiled the testbench's design watch without the checkers that give it its DPI header. Commits `73a2a58` and `6146ff5` mend them, and the release run of `9191291` passed both.

Growth, measured by `make growth` (`runs/16-growth-parser-alone.md`); the parser and gather rows are bound to a tenth over release 1.0, the others are reported against release 1.1 (`runs/15-sizes-release-1.1.md`):

| Unit | Release 1.0 | Release 1.1 | Release 1.2 | Growth | EBR 1.1 | EBR 1.2 |
|---|---|---|---|---|---|---|
| Header-stack parser, alone | 1,650 | 1,795 | 1,786 | +8.2% over 1.0 | 0 | 0 |
| Templates, gather and reorder buffer | 926 | 947 | 940 | +1.5% over 1.0 | 3 | 3 |
| Rule table | | 1,486 | 1,488 | +0.1% | 0 | 0 |
| Rule match | | 492 | 492 | 0.0% | 0 | 0 |
| Engine, the sum of its modules | | 4,616 | 4,642 | +0.6% | 3 | 3 |
| Record merge and host port | | 2,827 | 2,824 | -0.1% | 10 | 10 |
| Record FIFO | | 174 | 232 | +33.3% | 9 | 18 |

## Release 1.3

Release 1.3 decapsulates the three encapsulations that carrier networks use for their layer-2 and MPLS services, so that a packet digested at the customer edge and inside the provider network gives one digest: an Ethernet pseudowire over MPLS with a control word, Ethernet over IP (protocol 143, the SRv6 layer-2 service) and MPLS over GRE. Each is one tunnel level and is enabled by one bit of bank word 0x007, and a bank with that word at zero gives exactly the records of release 1.2 (interface note, "Parsing", "Carrier services" and "Tunnel kinds in a deployment"). It is the RTL, model, constraints and flow of commit `3098617`, whose release run, from a clean clone into an empty build folder, passed all 35 stages (`runs/22-release-1.3.md`). The VERSION register reads 0x00010003 and the bitstream's USERCODE 65539. It contains:

- the three steps in the model and the parser, each turn of the view followed by a skip and the alignment rule proved on the new parser, the parser's copy of word 0x007 taken at START with the GENEVE word, and the carrier suites, their edge cases and the review rows CS-1 to CS-4,
- STATUS bit 6, which shows that the swap spacing is running, TRACE_MEMORY read whole or as zero across a time reset, and a trace write in the two cycles after a core reset carried out in the third, so that a refused request writes no field,
- the planted checks of the swap and match scenarios that had not been seen to fail, the fault rows F24 to F57 drawn on the lines that this release changed, and CI cut to nine planted-fault rows with the unit groups four at a time,
- one bank list for the top-level testbench and the netlist smoke test, checked in CI, and the unit mutant tables in the release; the record merge testbench now checks that a timebase record due in a gap follows the drop record, and the interface note states when it cannot ("Timebase record", DROP_RESUME below 16).

The release run of the candidate, commit `890a86b` (`runs/21-release-1.3-candidate.md`), passed 32 of its 33 stages and failed the netlist smoke test, whose Makefile lacked the carrier banks. The banks were added, both testbenches now take them from one list, and the release run of `3098617` passed that stage.

Growth, measured by `make growth`; the parser and gather rows are bound to a tenth over release 1.2 (`runs/20-growth-release-1.2.json`, measured with the flow of `runs/16-growth-parser-alone.md` on the RTL of `9191291`), and their growth over release 1.0 is reported only. GENEVE's figure against release 1.0, +8.2% for the parser, stays the result of the tunnel-type bound of the requirements (release 1.2 above).

| Unit | Release 1.0 | Release 1.2 | Release 1.3 | Over 1.2, bound a tenth | Over 1.0, reported |
|---|---|---|---|---|---|
| Header-stack parser, alone | 1,650 | 1,786 | 1,847 | +3.4% | +11.9% |
| Templates, gather and reorder buffer | 926 | 940 | 942 | +0.2% | +1.7% |

The parser's figure moves by about 30 LUTs between netlists that differ only in an unused port, so the two figures carry that spread.

## Release 1.4

Release 1.4 lets operations teams compare the records of many adapters. A PPS input captures the edges of a time source against the timebase and sends them as PPS records, host software maps every timestamp onto the seconds of the source with the reference alignment of the model, and a sampling decision taken from the keyed hash keeps the same packets on every adapter and tap (interface note, "PPS input", "Sampling" and "Settings of a deployment"; specification, "Time alignment"). A bank with word 0x008 at zero and no exemption bit gives exactly the records of release 1.3. It is the RTL, model, constraints and flow of commit `df70aaf`, whose release run, from a clean clone into an empty build folder, passed all 35 stages (`runs/26-release-1.4.md`). The VERSION register reads 0x00010004 and the bitstream's USERCODE 65540. It contains:

- the PPS pin (ball A19, bank 1), its synchronizer and 16-tick filter on clk_time under the power-on reset, acceptance within PPS_WINDOW of PPS_PERIOD after the last accepted edge and after PPS_TIMEOUT without one, the PPS-lost bit (STATUS bit 7), the accepted and refused counts from power-up, the PPS record (type 3) with the capture, the ticks since the previous accepted edge and the edge count, and the registers 0x0012 to 0x0018; the limits cross as held data with a handshake, the record likewise into its own slot of the merge, and the counts as Gray codes (crossing rows 24 to 26, review rows NT-2 to NT-5),
- the reference alignment `ipd.align`: seconds between edges as the rounded quotient by the nominal ticks a second, interpolation over that many seconds and held-over times in longer gaps (NT-1), and the 50 ns bound between two adapters derived in the specification ("Time alignment": 24 ns of taps, 8 ns of capture, 1 ns of pin spread, 5 ns of drift and 12 ns for the board),
- bank word 0x008, the threshold T, and bit 30 of a rule's control word, which exempts the frames that hit the rule; a selected frame gives a record only if bits 63:32 of its hash are at least T or it is exempt, and is otherwise counted in SAMPLED_OUT (tap counter 13); the collision figures of kept records,
- the merge of ten requesters, which restarts at the timebase record after a drop record, so a due timebase or PPS record is the second or third entry after it for every DROP_RESUME from 4 to 2,048 (the limit of release 1.3 below 16 is gone, and the floor of DROP_RESUME is now 4); the worst wait of a tap, 10 cycles, counted from the RTL, and the swap spacing derived again from it,
- the top-level scenarios of every PPS case, the two-adapter scenario with and without sampling, the mutated-copy proof with sampling on, the kept fraction against a binomial bound for three thresholds, a swap of T under 8-byte-gap traffic, and `gap8_swaps_limit`, frames at the 16,383-byte limit on one tap with minimum frames at an 8-byte gap with the SFD alone on the other seven and swaps as fast as the spacing allows,
- one walk loop and plant edits in place of the copied tables in `tools/rates.py` and the rate check, and the fault rows F58 to F76 drawn on the lines that this release changed.

The release run of the candidate, commit `17da276` (`runs/25-release-1.4-candidate.md`), passed 31 of its 35 stages. It failed the planted faults, whose tool's own test still listed only the rows of release 1.3 as not run, the long set and with it functional coverage, where the sampled two-adapter run counted its sampled-out frames against the wrong class of the scoreboard, and the testbench plants, where five plants of the PPS scenarios named lines that the PPS unit's timing changes had rewritten. Commits `ebd15ba`, `d95f76f` and `df70aaf` mend them, and change no RTL. An earlier place and route of the PPS image missed clk_time on all four seeds, because the power-on reset reached the PPS pin's synchronizer in the device corner (`runs/24-pps-candidate-seeds.md`); that synchronizer now has no reset.

Sizes against release 1.3, measured by `make growth` (`runs/23-growth-release-1.3.json`); the parser and gather rows stay bound to a tenth over release 1.2. The image is 60,468 LUTs, 40,850 FFs and 112 EBR, against 58,518, 39,107 and 112.

| Unit | LUT 1.3 | LUT 1.4 | FF 1.3 | FF 1.4 | EBR |
|---|---|---|---|---|---|
| Header-stack parser, alone | 1,847 | 1,847 | 854 | 854 | 0 |
| Templates, gather and reorder buffer (the sampling compare among the engine's own cells) | 942 | 1,013 (+7.8% over 1.2) | 1,146 | 1,149 | 3 |
| Rule match | 492 | 488 | 28 | 30 | 0 |
| Engine, the sum of its modules | 4,703 | 4,754 | 2,721 | 2,726 | 3 |
| Record merge | 1,690 | 1,714 | 335 | 450 | 0 |
| Register unit, alone | 782 | 1,154 | 615 | 792 | 4 |
| Tap counters, one tap | 777 | 843 | 480 | 512 | 0 |
| PPS unit, new | | 728 | | 1,106 | 0 |

## Release 1.4.1

Release 1.4.1 is release 1.4 with one receiver fault mended, laid out again, and with the hand-off constraints and checks that release 1.4 stated too weakly restored. It adds no feature, and the VERSION register and USERCODE still read those of release 1.4. It is the RTL, model, constraints and flow of commit `dafff06`, whose release run, from a clean clone into an empty build folder, passed all 35 stages (`runs/28-release-1.4.1.md`). It contains:

- the receiver's rule for RX_ER before the SFD: such a byte is taken as a preamble byte, or as the SFD if it reads 0xD5, and the frame behind it is closed as aborted, so it is counted in FRAMES, BYTES and ABORTED and gives no record. Release 1.4 skipped such a burst to the end of RX_DV with no END, so the frame was lost without a count (specification, "Short gaps and preambles"). The short-set scenario `preamble_errors`, a case of the tap unit testbench and six plants check it, and both checks fail on the receiver of release 1.4,
- the Gray bound of the crossing table as the smaller of the destination period and the shortest time between two changes of the source code: rows 1, 5, 6a, 14 and 20 fall to 8 ns and row 8 to 10 ns, the table gives clock periods and source steps, and the crossing check refuses a bound above either (specification, "Clock crossings"),
- -min and -max delays on every clocked port of the hand-off SDC and a hold-only false path on pps, with the -min figures derived in the hand-off note ("Constraints") and the sdc check failing a port that lacks either,
- lint without the three waivers whose reasons had lapsed (the time logic reset, a removed file and a removed signal),
- corrections to the documents: the downstream command rate of the host link and the bank-load time, the free entries at the first record drop, where each tunnel kind checks its level, the counting of a link drop with the clock running and of an END with several error bits, DROP_RESUME from 4, the answer timing of the register port and of the trace register port, the rec_free bound, and records dropped while a bridge reset holds the record FIFO.

No ECO or metal-change script or patch exists in the tree, because every layout is made again from the RTL.

## Status

Release 1.4.1 is claimed. The figures below come from its release run, of commit `dafff06` from a clean clone into an empty build folder, in which all 35 stages passed (`runs/28-release-1.4.1.md`), except where a row names another run. Later commits change this file, the run records and one sentence of the interface note ("Parse details", the GRE check order) only.

| Item | State | Evidence |
|---|---|---|
| Digest definition and model | met: 1,183 model tests pass; every mutated copy in the suites gives an equal digest; a bank with word 0x008 at zero and no exemption bit gives the records of the release 1.3 model on every suite and tap; the sampling decision at T = 0, at the largest T, at a middle T and with the exemption bit, and the kept fraction within a binomial bound for three T; the alignment with a missed pulse, a refused pulse, a gap of several seconds and two simulated adapters; 117 of 117 planted model faults caught | `make model-test`, `make model-plants` |
| Whole image | every unit of the requirements' table is in the image, with the PPS unit beside the timebase and all 161 pins, every output inactive from the end of configuration | `rtl/top/ipd_top.sv` |
| Engine rate | met: every length from 64 to 1,518 bytes within line time at the standard gap (smallest margin 6.30 cycles), at an 8-byte gap with a 2-byte preamble (2.30) and with the SFD alone (1.90); the swap spacing from the merge's worst wait of 10 cycles keeps the average margins at 6.00, 2.00 and 1.60 cycles and 0.14 at the 16,383-byte limit | `python3 tools/rates.py`, `make rates-check`, specification "Swap spacing" |
| Short top-level set | 57 of 57 pass, among them `preamble_errors` (RX_ER on each byte of an 8-byte preamble, on both bytes of a 2-byte one and on the SFD alone, between good frames on every tap, each errored frame counted in FRAMES, BYTES and ABORTED with no record) and eleven PPS scenarios (every case of the plan, NT-2 to NT-5), `sampling` (the mutated-copy proof with sampling on: the copies of a packet on the eight taps all give a record or none, the exemption bit, T = 0xFFFFFFFF) and `sampling_swap` (T swapped under 8-byte-gap traffic on every tap, each frame with the T of the bank it took at START) | `make tb-short` |
| Full-length runs | 77 of 77 pass, among them `two_adapters` (two images, one PPS source at 1 ms, oscillators at +30 to +50 and -30 to -50 ppm drifting in opposite directions at the scaled rate, one pulse removed at one adapter: 16,612 pairs within 38 ns, the largest 12.73 ns, the gap held over at that adapter alone), `two_adapters_sampled` (the same 10,796 digests kept at both), `sampling_fraction` (kept fractions 0.7564, 0.4984 and 0.2519 for T of 2^30, 2^31 and 3 x 2^30, within 4.5 standard deviations) and `gap8_swaps_limit` (frames at the length limit on one tap, minimum frames at an 8-byte gap with the SFD alone on seven, swaps as fast as the spacing allows, no frame lost) | `make tb-long` |
| Engine in overload | the engine's cycles a frame equal the derivation behind a faster tap clock; 4 of 4 plants caught | `make tb-overload` |
| Functional coverage | the short set 179 of 182 bins and the long set 181 of 182, each sampling and PPS case among them; the speed-bridge drop is a listed hole in both, and the two-adapter bins in the short set | `make tb-functional` |
| Line coverage | 98.3% of the RTL's lines (3,133 of 3,188) against the bar of 90%; toggle coverage of the subsystem 69.5% (39,260 of 56,462 points), which has no bar | `make tb-coverage` |
| Testbench checks | 214 of 214 planted faults caught, among them four receiver plants caught by `preamble_errors` (RX_ER on 0x55 skipped, RX_ER on the SFD skipped, the aborted mark lost, the mark never cleared), the sampling, PPS and two-adapter checks and `limit-short` | `make tb-plants` |
| Netlist smoke test | 116 of 116 records matched on the synthesized netlist, and the test fails against corrupted expected records | `make tb-netlist` |
| Parser alignment rule | proved on the unchanged parser; all four planted parsers fail | `make parser-proof` |
| Four-state run | every output at its power-up level, no unknown on any control output after reset | `make fourstate` |
| Unit testbenches | all pass; the tap shell with RX_ER on every preamble byte and on the SFD, each frame closed by an aborted END of its length; the PPS unit against its reference model over 1,500 source seconds on each of two seeds (filter, window ends, timeout, gaps in the count, core resets, limit changes as edges arrive, the limit sets taken against the writes); the merge with the PPS slot, the order after a drop record and its worst wait of 10 cycles; the mutant tables catch 33 of 33 digest, 28 host shell (one listed), 16 register, 35 SDRAM and 27 trace copies | `make units`, `make unit-mutants`, `make gate-planted` |
| Register crossing | bounded check, not a proof, as in release 1.3 | `make formal` |
| Planted faults | every run row caught; F58 to F76 drawn on the lines that this release changed, eleven of them in the PPS unit and its crossing and three on the sampling decision; F56, F65, F69, F70, F71 and F74 listed with their reasons beside the rows of earlier releases | `make faults`, `make faults-baseline`, `tests/faults/table.tsv` |
| ASIC hand-off | 14 of 14 checks pass, every clocked port with -min and -max delays on its own clock and pps with its 2 ns maximum delay and a hold-only false path among them; 27 of 27 planted breaks caught, eight of them on the port delays and the pps exceptions (hand-off note, "Results") | `make handoff`, `make handoff-planted`, `doc/handoff.rst` |
| Board hand-off | 161 pins, PPS on ball A19 in bank 1 with a board pull-down; the PPS and oscillator terms of the alignment bound | `make pins`, `doc/board.rst` |
| Synthesis | 60,504 LUTs (72.3%), 40,858 FFs, 112 EBR, no multipliers, 2 PLLs; the eight new flops are the preamble error mark of each receiver | `make synth` |
| Growth | parser alone 1,847 LUTs, +3.4% over release 1.2; templates, gather and reorder buffer 1,013, +7.8%; every unit against release 1.3 above | `make growth`, `make growth-planted` |
| Every clock met | all four seeds meet every clock and the hold bound (+0.421 ns at worst, seed 11), with every interface budget, the twelve-global clock check and the crossing check; committed seed 11: core 60.25 MHz against 50, time 143.06 against 125, bridge 126.65 against 100, read clock 269.83 against 125, slowest tap 157.04 against 125; clk_time 143.1 to 154.4, clk_core 59.6 to 70.2 and clk_bridge 116.0 to 126.6 MHz over the four seeds | `make pnr-seeds`, `runs/28-release-1.4.1.md` |
| Clock crossings | 1,958 routed paths on every seed, each matched to a row of the crossing table and within its bound, the smaller of the destination period and the source step; the rows bounded at 8 and 10 ns reach 2.013 ns at worst | `make crossings`, `flow/crossings.py` |
| Interface budgets | the budget check passes on every seed, the bridge inputs on assumed figures; SDRAM write data at the pads 0.897 to 1.401 ns against 1.930 | `flow/budget/budget.py --check`, `doc/timing_budget.rst` |
| Units alone, out of context | every unit meets one third above its clock: receiver 173.6 on rx_clk (166.7) and 98.9 on clk_core; parser 99.4, gather 98.4, engine 100.7, digest core 108.2, merge 101.7 (66.7 each); PPS unit 208.8 on clk_time (166.7) and 252.3 on clk_core; trace capture 156.4 and 191.1; SDRAM 183.1 and 339.4; host shell 136.6, 145.1, 135.7 and 140.2 on clk_bridge (133.3) on seeds 11, 1, 23 and 37 | `make ooc`, `make ooc-seeds UNIT=host` |
| Bitstream | packs from seed 11 of commit `dafff06`: 1,613,278 bytes, SHA-256 `b00491346040b7e547997a0dbad841a9f76a65c5fce5b5235836d82ffc6d2cfb`, USERCODE 0x00010004, with yosys 0.69+post, nextpnr-0.11.1 and ecppack 1.4-12-ge821bcb | `make bitstream` |
| CI | all thirteen stages pass from a clean clone of `5130555` with an empty HOME, with no other run on the machine, in 35 min 51 s (synthesis 642 s, short set 566 s, unit testbenches 404 s). Release 1.4: thirteen stages from a clean clone of `aa55f17` in 17 min 6 s | `.ci/run` |
| Floorplan | none: every clock keeps its margin without a region constraint | `runs/28-release-1.4.1-seed11-placement.png` |

## Known issues

- The bridge input budget closes by 0.069 ns setup and 0.052 ns hold on assumed figures, with a 33-step DELAYG. A phase-set output of the bridge PLL was computed and gives less margin. A board measurement of the clock tree against the PLL feedback, the DELAYG step and the bridge's output window must confirm it (timing budget note, "USB FIFO bridge").
- The device figures of the budgets that the family data sheet gives (clock tree, DELAYG step, PLL phase and jitter, the pin state during configuration, the output register's clock to output) were not found, so those terms are assumed and marked as such.
- An ECP5 I/O cell has one clock, so the SD_DQ cells capture on clk_read and the SDRAM write data leaves fabric flops on clk_time. Its budget closes only because a pre-place script binds each flop beside its pin.
- The read training takes PHASELOADREG to return CLKOS2 to its static phase, as the simulation model does. Training passes whatever it does, but the phase in TRACE_MEMORY is measured from clk_time only if that holds.
- Training can place its phase only on the 250 ps grid, so for an even run of passing phases it lies up to a full step from the middle of the eye, and the read slack at the skew bound is then 0.583 ns each side, against 0.708 ns for an odd run. `flow/budget/budget.py --check` applies the worse of the two. The 0.3 ns drift after training and the 1.278 ns skew bound rest on assumed figures, and the check does not test the slack of the SDRAM command and address budget, which it prints.
- The whole image is 60,468 LUTs against the 53,900 of the estimates, and 112 EBR against 122 (58,518 LUTs in release 1.3, 58,070 in release 1.2, 57,631 in release 1.1 and 56,460 in release 1.0). Several units exceed their rows: rule match and tap counters about 1,236 LUTs a tap against 600 (last measured before the trace and SDRAM units went in), the receiver 980 against 700 alone, and merge, timebase, PPS unit, host port and registers together well above 2,400 LUTs and 8 EBR (the register unit alone 1,154 LUTs and the PPS unit 728), because the rule table lands in LUT RAM (about 1,490 LUTs; in EBR it needs 21 blocks). The engine gates and the intake filters added about 1,400 LUTs, of which about 800 follow the DISABLED counters and the filters in the flattened subsystem, a share that was not explained.
- No legal spacing outruns an engine of release 1.2, so the speed-bridge drop bin of functional coverage is a listed hole in both sets, and tap isolation under speed-bridge drops is tested only in the overload build of `make tb-overload`. That build widens the tap clock monitor's tolerance and runs one tap's clock half as fast again, which is outside the specification, and it times engine 3 only, on seed 1. The 1,518-byte stack is not timed in it. The burst plants that checked the release 1.1 loss figures went with those figures, and several of the new rate plants (`burst-engine`, `rate-engine-1.1`, `readback-short`, `stall-long`) change an expected value or the stimulus, not the design.
- Beside a trace readback, records messages carry only the records staged when a trace message waits, so at the shortest gap about 10.8 records go into a message, and a readback under full record load takes about 2.3 s (0.70 s at the standard gap, against 0.59 s in release 1.1). A register read can then wait up to 35.4 µs (9.5 µs in release 1.1), and long register reads queued back to back under full record load can still fill the record FIFO, counted and announced. `gap8_readback` keeps its register reads to a window around its host stall, because reads all through the readback take trace messages' turns and hid release 1.1's record drops. These figures are derived, except the readback of `gap8_readback` (132,288 trace words under 8-byte-gap traffic, records at 279.2 MB/s, none dropped).
- A core reset holds every tap until its clock monitor has seen one good window, so frames on the wire for 82 to 190 µs after it are not received.
- BR_RESET_N and TAP_PHY_RST_N follow RESET_N only, so the bridge and the PHYs leave reset while the image still waits for its PLLs. SD_CLK is still until the time domain leaves reset, so the SDRAM sees no clock while CKE is low before its power-up wait, which then runs with the clock.
- The trace write FIFO cannot be made to overflow through the interface, so the top-level OVERFLOW test uses a time reset, which loses the SDRAM contents. That the post-trigger samples stored before an overflow stay valid is tested in the trace unit testbench only.
- The four-state run has no SDRAM or bridge traffic.
- In the top-level probe checks, late rule decisions, records and frame errors are required only of frames that end well before the capture ends.
- The register crossing's bounded check has no metastability model, and its response bound is checked only within 52 steps, 26 edges of each clock. The stage count of its synchronizers is checked by the crossing check, not by the bounded check.
- The crossing figures of rows 13a and 20a rest on an assumed LUT RAM write-to-read delay of 0.75 ns, checked against the 0.717 ns of the Trellis timing data. The first-to-second stage delay of each synchronizer is reported, but the specification gives it no bound.
- TRACE_MEMORY reads zero in bits 18:2 until bit 0 or bit 1 has been set for a cycle, so the phase no longer shows while training steps through it. A trace write in the two cycles after a core reset is carried out in the third, which holds only because the register unit sends at most one access in three cycles; a testbench that drives the trace unit directly faster than that would lose a write.
- The host shell testbench counts a record as waiting only once it has been in the record FIFO for two core and six bridge periods (98.7 ns, against 69.4 ns measured), so a waiting flag late by less than that is not seen. The instant of each decision is still taken from the port's composer.
- The gating tests do not reach the wake term of a word waiting at a closed gate or test_enable at the top level, and the gate unit testbench compares digests between taps, not with the model. Its planted copies take about six minutes and are not in CI.
- The header-stack bins of functional coverage come from the model's own parser, so a mistake that the model and the RTL share would not show. A bin that `tb/functional_holes.txt` lists but a run hits is only noted, not failed.
- The ASIC hand-off checks read no liberty, so no path of the SDC is timed. The clock gating check figures and the -min port delays of the SDC are assumed, and two combinational paths from port to port (the register request into the trace register address, and test_enable into tap_ready) are listed in the hand-off note but not checked by a script.
- IPv6 routing headers are not masked by the default templates, because the destination address changes at each segment endpoint, and no fixed mask covers that. Such packets do not give equal digests on both sides of a segment endpoint.
- At 64 bits the hash gives an expected 49.7 colliding pairs in one hour at the full rate of 11.9 million records a second, so host software should compare the CRC, length and time as well. With sampling, each pair of kept records is 1/f times as likely to collide, for a kept fraction f, while the pairs an hour fall to f times 49.7 (specification, "Collision figures").
- The top-level plants of the GENEVE and tap-reset checks change what is sent, and the planted copies of the RTL are built by `make tb-plants`. Every check of the swap and match scenarios has now been seen to fail on a plant, but the speed-bridge drop plants throttle the engine far below line rate (one frame at a time, or a word every other cycle), because the scenarios send too little traffic to fill the 2,048-word FIFO otherwise, and only the refusal-class and gate plants fail their own check alone. The refusal classes are checked only in the fixed three-request sequence of `swap_return`, and `gap8_swaps` compares only the counts. The rotor checker judges a block only while the swap state and active bank have held for 6 cycles, so the exact cycle of the bank decision is checked only by the register unit testbench, and the limit of 10% on the time the rotor alternates in `gap8_swaps` rounds the specification's derived 9.4%.
- Of the planted-fault rows drawn on the changed lines of release 1.1, F15, F16 and F17, whose checks are the short top-level set, are also caught by the engine or gate unit testbenches. F19 sets VERSION one less and is caught by the short top-level set and by none of the unit testbenches; its row follows the version line to 1.2.
- The release must run with `BUILD=build`, because the lint script and the netlist testbench write `build/` of the checkout directly. `make preflight` refuses another folder.
- The register access task of the unit testbenches is written three times, in the subsystem, registers and gate testbenches, each bound to its own clock and signals.
- The parser alignment rule is proved by `make parser-proof` on the RTL as yosys reads it with `read_slang`, while every simulation uses Verilator, so a difference between the two readers would not be seen. The reset is modelled as synchronous, so a reset pulse between two clock edges is not covered, and the k-induction task needs three lemmas that name signals inside the bound checker. Only the two rules are proved: the early flags and the parser's outputs still rest on the testbenches.
- A planted fault counts as caught only on its check's own failure report, but where a check sends a run's output to a log of its own (the parser suites), a signal leaves only an exit status, so a suite that reported mismatches and then crashed would still count as caught. The stall limits of the engine and register testbenches count as failures of their own. F5 and F18 keep the status that the old literal operator gave them: with the value-only operator F5 is caught by the trace testbench and F18 by the short top-level set, run alone.
- Of the rows drawn on the lines that release 1.2 changed, F20 (the rotor's bank decision moved to entry 14) first hung the register unit testbench in a wait for a rule index until its time-out, and F23 (the swap's settle wait cut to nothing) passed it. The testbench now bounds its waits and raises an old-bank busy flag three cycles after a swap; both rows are caught.
- `make growth` bounds the parser synthesized alone at a tenth over release 1.2 (1,847 against 1,786 LUTs, +3.4%). Over release 1.0 it is now +11.9%, which is reported only, because the tenth of the requirements belongs to GENEVE and was met at +8.2% (review row CS-2). The parser's LUT count moves by about 30 between netlists that differ only in an unused port, and inside the engine it maps differently again (`runs/16-growth-parser-alone.md`).
- The rate derivation of release 1.2 counted neither the failing step that ends a walk nor the skips that follow GENEVE options up to the inner EtherType, so its stated margins (3.00 cycles at 66 bytes with the SFD alone) were high. The corrected derivation gives 1.90 cycles at 67 and 77 bytes, and the RTL parser takes exactly the corrected walk on every enumerated longest stack. The `walk_<length>` stacks of `gap8_runs` are not the longest walks of their lengths, and `gap8_longest` sends the longest. The swap spacing keeps 0.14 cycles of margin at the 16,383-byte length limit, against 0.94 on the old count, with the merge's worst wait of 10 cycles counted from its RTL (release 1.3's text gave 7 cycles, where its nine requesters gave 8). `gap8_swaps_limit` runs that case and loses no frame, but a run cannot show a margin of 0.14 cycles, only that no frame is lost in it.
- Routing takes much longer than before. In release 1.4 a seed took 61 to 84 minutes beside the other groups of the release (Router1 3,658 to 5,029 s). In the release run of release 1.4.1 the four seeds took Router1 7,609 to 12,512 s and 3 h 57 min side by side, and the release 4 h 11 min. Synthesis took 641 s, against about 5 minutes before, so the machine of this run is slower, but why seeds 1 and 23 took so much longer than seed 11 was not found. Every seed meets its clocks.
- CI misses the aim of about twenty minutes: 35 min 51 s from a clean clone of `5130555` with an empty HOME and no other run, against 17 min 6 s for `aa55f17` in release 1.4 (14 to 19 minutes in release 1.3), on a machine whose synthesis took 642 s against about 5 minutes then. The stages run one after another, and synthesis (642 s, one core), the short top-level set (566 s) and the unit testbenches (404 s) take most of it; running synthesis beside the simulations was not tried. The other planted-fault rows, the unit mutant tables and the netlist smoke run itself run in the release only; CI checks the smoke test's bank list and expected records.
- The release 1.2 parser set the VLAN or MPLS class bit of the rule key for a tag or label that was cut, where the model does not. The carrier-service parser counts a tag or label only once it is accepted, and matches the model, but no committed case cuts an inner tag behind VXLAN, so that change is checked only through the pseudowire and protocol 143 cases.
- A pseudowire directly over MPLS on Ethernet cannot be cut in a frame of 64 bytes or more, so its cut cases are tested only at the second level, and at the top level such a frame is a runt. Inner headers that follow an odd number of Ethernet headers end at 254 or 258, never at 256, so those limits are tested at 254 and 258.
- The 14-byte check of protocol 143 and the inner Ethernet check of GRE type 0x6558 change no record, because an outer IP header is always accepted there and the inner EtherType step sets the same flags, so planted fault F30 is listed as equivalent. F52 (a stop recorded at an accepted control word) is equivalent too.
- A pseudowire in a pseudowire cut right after its second bottom label gives an empty not-IP string, the one digested frame with an empty string; the engine unit testbench runs it (`tests/cases/engine/carrier_empty.frames`).
- The not-IP start offsets and ARP pairs of `carrier_review` are a table in `tb/top/carrier.cpp` written from the interface note, and must follow any change to the model's cases. The CS-3 coverage bin is found by a heuristic that can fire on a random address and misses the tagged case. `carrier_swap` has about 40 frames a run in flight at a swap.
- The time alignment bound rests on assumed figures: an oscillator drift of 0.02 ppm/s, a spread of 1 ns between devices from the PPS ball to the first synchronizer flop, and the board's 12 ns for the PPS distribution. The two-adapter scenario checks our 38 ns with both PPS pins driven at the same instant, on seed 1 alone, with a 1 ms period and the drift scaled to match, and saw at most 12.73 ns. No board was measured.
- The PPS latency constants (PPS_LATENCY 16.5 and TAP_LATENCY -1.5 ticks) are derived from the RTL and measured in simulation with no delay from the ball to the first flop (`pps_latency`: capture less timestamp 18 ticks in 119 of 120 samples and 17 in one). The 17-tick end of the capture latency is reached only through the unit testbench's model of a first flop that resolves late. Capture bits 47:32 are always zero in the short runs, so PPS_CAPTURE_HI is checked only as zero there, and the counts are not run to their wrap at 2^32.
- The PPS pin's synchronizer has no reset, because the power-on reset reached it in the device corner too late for clk_time (`runs/24-pps-candidate-seeds.md`). If the pin is already high when the power-on reset ends, the filter sees it two ticks earlier than a reset chain would, and the first edge is taken as the first after a loss.
- Until the register unit first sends the limits after the core reset ends, the time side has none, reads PPS lost and takes every edge as the first after a loss. In the image the core reset ends within microseconds of the power-on reset, so only a core held in reset for a long time would show this.
- A core reset with a PPS record in its handshake cannot make the merge take that record twice with this RTL, because the time side sees the acknowledgement within a tick of the take. The case where a record is taken again after the reset is therefore checked only by a planted expectation, and at the top level the waiting record was always lost, never taken again.
- A limit change cannot be torn in a simulation without skew between the bits, so the review's example (NT-4) fails only through a planted expectation; the copy of the RTL that mixes the old window with the new timeout is caught instead. The 12-core-cycle bound of a limit write is checked in the unit testbench and not at the top level.
- A sampled-out frame still waits for its engine's record register, as a kept frame does, so that the threshold compare stays off the record step and the paths from the merge's grant. Sampling therefore does not relieve the merge or the host link inside an engine, only after it. The decision costs about 83 LUTs an engine.
- The sampling scenarios derive their expected records from the T = 0 records of the model and the hash, because the sampling banks are not in the bank list that the model writes expected records for, and the testbench reads an expect line whose selected field is 2 (sampled out) as unparsed. Their exemption oracle is tied to the rule table of `tb/top/sampling.cpp`. No frame had bits 63:32 all ones, so T = 0xFFFFFFFF is tested only on its exempt side, and a swap of the exemption bits under traffic, T = 0 with exemption bits and resets during sampling are not tested. The binomial check of the short run covers 398 strings and is loose; the long-set `sampling_fraction` covers 7,998.
- Fault rows F69 and F71 lost their lines when the time side's power-up limits were removed, F56 lost its constant when STATUS bit 7 became the PPS-lost bit, F65 and F74 do not build, and F70 is equivalent; F75 and F76 were drawn in place of F70 and F74. F61 (the limits sent again whenever the crossing is free) passed the PPS unit testbench when first run, and the testbench now counts the limit sets that the time side takes, which catches it.
- The merge testbench drives the PPS slot from a model of the crossing, at periods far below the register floor, so that the slot is full at drop records.
- The PPS pin has no row in the crossing check, because no design clock launches it; its two-flop synchronizer is counted by the hand-off synchronizer check alone, and the SDC bounds the pin to its first flop by an assumed 2 ns and cuts only its hold check.
- A burst whose preamble holds a byte without RX_ER that is neither 0x55 nor 0xD5 is not a frame, and the receiver ignores it to the end of RX_DV, so such a burst is counted nowhere. A frame whose SFD itself was corrupted without RX_ER is lost in the same way.
- Release 1.4.1 keeps the VERSION register (0x00010004) and the USERCODE (65540) of release 1.4, because it adds no feature, so only the SHA-256 of the bitstream tells the two apart.
- The hand-off sdc check treats `-add_delay` as a plain port delay and does not tell rise from fall. That the hold-only false path on pps leaves its maximum delay in force was shown in OpenSTA on a small copy of the hierarchy with a made-up liberty, outside the repository; no committed check times those exceptions (hand-off note, "Limits").
