# Digest units

Each engine holds one `digest_core`, one `rule_match` and one `tap_counters`. The subsystem holds one `record_merge`, one `timebase` and the time side of `pps_capture` in the time domain, and one `timebase_sample` and the core side of `pps_capture` in the core domain. `record_builder` packs a digest record and is free for the engine to use. Everything else runs on the core clock.

## Digest core

The core computes CRC-32 and SipHash-2-4 of one string as it arrives, four bytes a cycle. Words are byte-reversed into little-endian order and paired into 64-bit blocks, and a single block register sits between the input and the round logic.

One SipRound is done per cycle, so the two compression rounds of a block take the two cycles in which the next block arrives. The block is folded into v3 at the input of its first round. It is folded into v0 at the input of the following round, which is either the first round of the next block or the first finalization round, where 0xff also enters v2. This keeps one XOR level in front of the adders and nothing but the key load behind them.

The last word closes the final block with the length byte (length mod 256). When the length is a multiple of eight, the last word completes an ordinary block and a block holding only the length follows, which costs two more rounds.

| Event | Cycle |
|---|---|
| `start` with the key | S |
| first word accepted, at the earliest | S + 1 |
| last word accepted, without stalls | S + W (W words) |
| `done`, with `crc` and `hash` | S + W + 8, or S + W + 10 for a multiple of eight bytes |

`crc` and `hash` hold from `done` until the next `done`. A start can be given in any cycle after the last word of the previous string has been accepted. The key is kept and `data_ready` stays low until the rounds of the previous string are finished. Only the last word is read with `data_bytes`. Every other word counts as four bytes, values 5 to 7 count as four, and unused lanes are ignored.

The SipRound is the critical path. The add of v3 in the second half starts from the 32-bit rotation of v0 + v1, so its low half waits for the full carry of the first add. The routed path is 9.7 ns with 55 carry steps, which gives 102.6 MHz against the 66.7 MHz target, and we did not pipeline the round.

The CRC uses a single 32-bit matrix. A short last word is placed in the top byte lanes with zeros below. The zero lanes are taken first and leave the register at zero, and the register bits that the short word does not reach are shifted in after the matrix. In isolation this costs 357 LUTs against 208 for a CRC that takes whole words only.

## Rule match

The rule broadcast is registered on entry, because it fans out to all eight engines. Each cycle the registered rule is compared with the frame key when it belongs to the frame's bank, and a 16-bit mask records the rules seen. `hit_rule` gives the number of the lowest rule that hit, for the engine's probe bus. The match ends when all 16 have been seen, so `done` comes at most 33 cycles after `start` when the broadcast does not pause. A start is accepted in the cycle of `done` or later. A start while a match runs restarts it, and the earlier frame gets no `done`.

The compare is written as pairs of bits with the `keep` attribute. Each first-level LUT then takes one key bit and its neighbour's result, and the unit needs 428 LUTs instead of 480.

## Tap counters

Every counter is a plain 32-bit register with its own incrementer, and BYTES is 64 bits. BYTES and BRIDGE_DROPS are added only when `events.frame` is set. A read returns the value before the increment of the same cycle. Reading BYTES_LO latches the upper half of the same value into the BYTES_HI register, and offsets 14 and 15 read as zero.

## Record merge

The merge arbitrates round robin over ten requesters, the eight taps, the timebase record and the PPS slot. The drop record and the first timebase record after reset bypass the round robin. The drop record restarts it at the timebase record, so that a due timebase or PPS record is the next entry, and the first timebase record restarts it at tap 0. A tap record is therefore answered, stored or dropped, at most 9 cycles after its `in_valid` rises while records flow, and at most 10 cycles when a drop record, a timebase record and a PPS record come first. This holds from the first timebase record after reset on. Before it a record waits for the sampler (3 cycles) and the timebase record.

The PPS slot takes a record from the PPS crossing only while it is empty, and `pps_free` holds the crossing's next record back until then. A PPS record is never dropped.

A digest or timebase record is written only if at least two entries are free, so the last entry always remains for a drop record. The free count is `out_free` less the writes decided in the last four cycles, because the FIFO may count a write late. `out_free` must therefore show a write by the fourth cycle after `out_write`. The record FIFO in the host shell shows it in the first.

When a record arrives with fewer than two entries free, the merge enters the drop state.

- Every valid input is dropped in the cycle it is presented, and `record_dropped` pulses for its tap one cycle later.
- The counts per tap saturate at 255 and the total saturates at 2^32 - 1.
- `drop_start` pulses in the cycle that the first record of a gap is dropped, for the trace INPUT trigger.
- Storing resumes when the free count reaches the resume level with no write in flight. The first entry is the drop record, stamped with `time_now`.
- The resume level is DROP_RESUME limited to 3 to 1024. Three is the least level at which a digest record can follow the drop record under the headroom rule, and 1024 is the FIFO depth.
- A timebase record that falls due in the drop state is lost. One that falls due in the cycle of the drop record is written after it.

A timebase record is due TIMEBASE_INTERVAL ticks after the previous one was written or lost, with the interval limited to 2^10 to 2^30. After reset the first timebase record waits 3 cycles for `time_now` and is written ahead of every tap record. If the FIFO has no room then, tap records are dropped and the drop record comes before it.

The eight records are selected by AND-OR on the one-hot grant. The select is still most of the unit, about 1,040 of its 1,707 LUTs.

## Timebase

The timebase counts clock ticks in 48 bits and registers the Gray code of the count. It is cleared only by the power-on reset. The sampler passes the Gray code through a two-stage `sync_bits` and converts it to binary into a register, so `time_now` is three core cycles behind.

## PPS capture

`pps_capture` has a time side under the power-on reset and a core side under the core reset. The pin passes a two-stage `sync_bits` and a filter that changes its level only after the input has held a new level for 16 ticks. The edge is judged one tick after the filter passes it, and its record fields are staged one tick more, so that neither the run count compare nor the acceptance drives the 112 flops of the held record directly. The capture is the timebase value of the tick in which the filter passed the edge.

The acceptance flags, inside the window and timed out, are registered a tick ahead of the count of ticks since the last accepted edge, and the window bounds and the timeout are kept one less for that. A new set of limits arrives through one `hold_crossing`, is taken in one tick and applied whole in the next. The record goes to the merge slot through a second `hold_crossing` whose target waits while the slot is full. The accepted and refused counts cross as Gray codes, which change at most once in 32 ticks, and the lost flag on two flops.

## Verification

The testbenches are in `tb/unit/digest` and run with `make -C tb/unit/digest all` in about a minute. It lints, runs every testbench and then checks that each planted fault is reported. `make ooc` gives the figures of the next section. The string vectors come from the `ipd` model, which is checked first against the CRC-32 check value and the two SipHash-2-4 vectors of "SipHash: a fast short-input PRF", appendix A.

| Testbench | Run | Result |
|---|---|---|
| `tb_digest_core` (Verilator) | 2,055 strings, four of every length 0 to 512 and the three published ones, random keys, stalls and start timing, three resets in mid-string, two seeds | all bit exact, no stall in a string sent without gaps |
| `tb_rule_match` (Verilator) | 20,000 frames each for TAP 0 and TAP 5 against a software compare, the other bank rewritten during matches, pauses of the broadcast | no mismatch, about 30% hits, worst `done` 33 cycles |
| `tb_tap_counters` (Verilator) | 2,000,000 cycles of random events and 666,220 reads, counts moved near the wrap halfway | every read exact, FRAMES wrapped, BYTES_HI non-zero |
| `tb_record_merge` (Verilator) | ten phases, 1.9 million handshakes with all eight taps at once, slow and stopped reader, resume levels 0, 100, 512 and 2000, a core reset, FIFO lag 0 and 3 cycles | every handshake stored or dropped once, worst answer 8 cycles, drop counts and resume level exact, no timebase record closer than the interval or written after it fell due in a gap, 100,056 digest against 181 drop records under overload |
| `tb_timebase` (Verilator) | 1.4 million ticks against a drifting core clock, count moved over bit 47 and over the wrap | one bit per Gray step, `time_now` at most 48 ns old |
| `tb_pps_capture` (Verilator) | two seeds of 1,500 source seconds at scaled limits (PPS_PERIOD 4,096 to 8,191 ticks), 10.5 million ticks each against a drifting core clock, pin edges at any instant with a 100 ps sampling aperture resolved at random, glitches, gaps, phase jumps, missing seconds, edges placed one tick either side of each window end and of the timeout, a merge slot that holds for up to 2.5 periods, 94 to 98 core resets and a second power-on; a third run of the limit writes as an edge arrives alone | every accepted and refused edge as the interface note gives it, PPS_EDGES and PPS_REFUSED within 4 core cycles and never torn, lost within 4, every record's capture, interval and count, every gap in the count caused by a record still crossing, capture 16 ticks after the first sampling tick (17 when that tick resolved late), 16.00 to 17.01 ticks after the pin with a mean of 16.51 and 16.52 |
| `tb_four_state` (Icarus) | 20,000 cycles of all units with unknown data on idle inputs | no unknown control output after reset |

The planted faults are a flipped expected value in each testbench, a gap in the handshake record, an unknown in the checked outputs and a record FIFO that counts writes one cycle later than the merge allows. The PPS testbench has twelve, one for each of its checks: the latency, the lost age, the read age, the reads after a core reset, `record_free`, the gap rule, a repeated record, the defaults after a core reset, coverage, the torn value of the review case, an undecidable edge and the 12-cycle bound of a limit write. Each run fails with its own report. `make mutants` also builds 26 copies of the RTL with one bug each (a rotation, the length block, the CRC fold, the tap and bank tests, the BYTES_HI latch, the BRIDGE_DROPS add, the headroom, the saturation, the resume level, the round-robin pointer, a lost timebase record written after the gap, both Gray conversions, and in the PPS unit the filter length, the window compare, the timeout compare, the interval at the timeout, a count that skips unrecorded edges, a record started while the last one crosses, `record_free` ignored, limits that cross apart, defaults not sent after a core reset, a lost flag that is never set, the Gray code of the count and the capture time). A PPS copy counts as caught only if its own check reports it. The pointer and lost-timebase rows no longer find their lines, which the PPS slot rewrote in the merge, so 24 of the 26 are caught.

The PPS testbench takes the capture from the interface note's PPS_LATENCY: a pin edge that no tick samples late is captured 16 ticks after the first tick that samples it. A limit write may reach the time side from two ticks after the register changes and must within 13 core cycles, or 13 more than the transfer before it. An edge that comes within 250 ns after the core took the previous record may or may not give one. These margins are the testbench's own. In the first four core cycles after a core reset the unit's `edges`, `refused` and `lost` outputs may still show zero, because its core-side flops restart from it, and the testbench accepts that. No register read reaches them then, as the host port takes no command during a core reset.

Not covered here are metastability, which the simulators cannot show (the Gray step is checked instead, and the PPS testbench resolves a pin edge in its sampling aperture at random), saturation of the 32-bit drop total, the wrap of the PPS counts at 2^32, and any run on the netlist. A core reset never made the PPS unit deliver a record twice, which the interface note allows, so that case is checked only by a planted repeat.

## Implementation

Each unit was synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`. LUT is the TRELLIS_COMB count, which includes both halves of every carry cell.

| Unit | LUT | FF | EBR | Clock | Fmax (MHz) | Target (MHz) |
|---|---|---|---|---|---|---|
| digest_core | 1,395 | 693 | 0 | core | 102.6 | 66.7 |
| rule_match | 428 | 989 | 0 | core | 159.6 | 66.7 |
| tap_counters | 808 | 448 | 0 | core | 285.0 | 66.7 |
| record_merge | 1,707 | 334 | 0 | core | 100.1 | 66.7 |
| timebase | 102 | 96 | 0 | time | 321.1 | 166.7 |
| timebase_sample | 118 | 144 | 0 | core | 263.6 | 66.7 |

Against the estimates, the digest core is 1,395 LUTs for 1,200 and rule match with tap counters is 1,236 for 600. Of the counters, 384 LUTs are carry cells and about 370 are the read select. The merge and timebase take 1,927 of the 2,400 shared with the host port and registers.
