# Release 1.2 takes every frame at an 8-byte gap

The RTL of release 1.2 broadcasts the rules of the active bank alone, starts a match at whichever entry is on the broadcast and keeps its hit beside the frame's slot. It also doubles the record FIFO to 2,048 entries and sends up to 16 records messages before a waiting read response or trace message. We ran the long top-level set on that RTL (commit `56271ab`, merged as `087fca9`, with VERSION expected at 1.2 from `549746c`), seed 1, three scenarios at a time:

    make -C tb tb-long JOBS=3

All 48 scenarios passed in 2,573 s of wall time, with `trace_full` (2,094 s in an earlier run) the longest. The same set had passed on the RTL before the swap spacing and parser commits (`648a54c`) in 2,187 s. The engine in overload was timed afterwards on `c369b73`, whose RTL is the same:

    make -C tb tb-overload JOBS=3

## Sustained runs and bursts

Every case of `gap8_runs` sends the longest walk of its length on all eight taps at an 8-byte gap. The counts are those of the release 1.1 record (`13-gap8-release-1.1.md`), with 71 bytes added. Every frame gave the model's record, BRIDGE_DROPS stayed at zero, and FRAMES and DIGESTED rose by the frames sent and the flush frame on every tap.

| Length | Preamble | Frames per tap | Lost in 1.1 per tap | Lost in 1.2 | Line cycles | Engine derived, 1.2 | Margin |
|---|---|---|---|---|---|---|---|
| 64 | 2 | 3,000 | 119 | 0 | 29.6 | 25.50 | 4.10 |
| 64 | 1 | 3,000 | 157 | 0 | 29.2 | 25.50 | 3.70 |
| 66 | 2 | 4,000 | 100 | 0 | 30.4 | 27.00 | 3.40 |
| 66 | 1 | 4,000 | 150 | 0 | 30.0 | 27.00 | 3.00 |
| 68 | 2 | 8,000 | 100 | 0 | 31.2 | 27.00 | 4.20 |
| 68 | 1 | 6,000 | 125 | 0 | 30.8 | 27.00 | 3.80 |
| 69 | 2 | 16,000 | 105 | 0 | 31.6 | 27.50 | 4.10 |
| 70 | 1 | 16,000 | 105 | 0 | 31.6 | 28.00 | 3.60 |
| 71 | 2 | 8,000 | not run | 0 | 32.4 | 28.50 | 3.90 |
| 71 | 1 | 8,000 | not run | 0 | 32.0 | 28.50 | 3.50 |
| 98 | 2 | 8,000 | 0 | 0 | 43.2 | 38.50 | 4.70 |
| 98 | 1 | 8,000 | 0 | 0 | 42.8 | 38.50 | 4.30 |
| 100 | 2 | 8,000 | 0 | 0 | 44.0 | 39.00 | 5.00 |
| 100 | 1 | 8,000 | 0 | 0 | 43.6 | 39.00 | 4.60 |

That is 108,000 frames a tap without a loss, in 822 s. The smallest margin is 3.0 cycles at 66 bytes with the SFD alone, where the gather waits for the previous record, as `tools/rates.py` derives.

The burst scenarios now require every record at every burst length, and all passed:

| Scenario | Bursts | Frames lost | Time |
|---|---|---|---|
| `burst_limit` | 3,000 minimum frames on every tap, once with each preamble | 0 | 44 s |
| `burst_tap` | 6,000 frames on tap 5 and 1,500 on the others, SFD alone | 0 | 44 s |
| `burst_scan` | 1,200 to 3,000 frames in steps of 600, with each preamble | 0 | 112 s |
| `burst_spread` | 16 bursts of 1,500 frames, the preambles in turn | 0 | 172 s |
| `rate_bursts` | twelve stacks, 3,000 frames each (500 from 516 bytes), 2-byte preamble | 0 | 437 s |

The sustained runs at the standard spacing (`rate_walk` with 66 and 71 bytes added, `rate_walk_long`, `rate_vxlan`, `rate_geneve`, `rate_tagged`) lost nothing, and every tap took its frames at the line's spacing within 0.01 cycles.

## Engine in overload

No legal spacing outruns an engine of this release, so a burst of 64-byte frames no longer leaves a backlog to time the engine behind. The overload runs give tap 3 a PHY clock half as fast again, in a build whose clock monitor accepts that clock. Each stack then arrives faster than the engine takes it, and the records leaving engine 3 are timed on the trace probe and fitted over 601 records.

| Stack | Length | Line cycles, fast | Engine derived | Engine measured |
|---|---|---|---|---|
| walk_64 | 64 | 19.5 | 25.50 | 25.50 |
| walk_66 | 66 | 20.0 | 27.00 | 27.00 |
| walk_71 | 71 | 21.3 | 28.50 | 28.50 |
| walk_83 | 83 | 24.5 | 33.00 | 33.00 |
| walk_98 | 98 | 28.5 | 38.50 | 38.50 |
| walk_123 | 123 | 35.2 | 48.00 | 48.00 |
| vxlan_v6_tcp | 128 | 36.5 | 42.50 | 42.50 |
| geneve_v4_tcp | 126 | 36.0 | 40.00 | 40.00 |
| tagged_v6_tcp | 138 | 39.2 | 48.50 | 48.50 |
| walk_128 | 128 | 36.5 | 49.00 | 49.00 |
| walk_256 | 256 | 70.7 | 97.00 | 97.00 |
| walk_516 | 516 | 140.0 | 162.00 | 162.00 |
| walk_1518 | 1518 | 407.2 | 162.00 | not timed |

`rate_overload` took 220 s and `rate_overload_geneve`, with the other seven taps sending the same stack at an 8-byte gap on their own clocks, 22 s. Tap 3 dropped 17 frames in its speed bridge, and the other seven lost none.

## Host stall and readback

`gap8_host_stall` runs minimum frames at an 8-byte gap with the SFD alone on every tap and stops the host for 80 µs. The record stream paused for 80.1 µs, during which 1,096 frames arrived, as derived for 13.70 million records a second. The record FIFO of 2,048 entries held them, and the backlog was gone 762 µs after the stall. Each tap sent 2,774 or 2,775 frames, all gave their record, RECORDS_DROPPED stayed at zero and no drop record was written (22 s).

`gap8_readback` reads back a capture of 8,192 ring and 80,000 post-trigger samples of engine 6 under the same traffic, with one host stall of 40 µs two milliseconds in and a STATUS read every 50 µs around it. In the long set the reads ran through the whole readback (28.12 ms, 562 reads). Each response takes the turn of a trace message, which gave records more of the link than the derivation of the scenario allows for, and on release 1.1 that hid the record drops. The reads were therefore kept to the 2.5 ms around the stall (`gap8.cpp` as committed with this record), and the scenario was run again alone on both RTLs:

    INFO  readback of 132288 trace words in 26.63 ms beside 13.705 M records/s: records 279.2 MB/s, trace 20.5 MB/s
    INFO  readback: records waited up to 42.7 us, the last that waited over 20 us arrived 460.2 us after the 40 us
          stall; 51 STATUS reads, answered within 49.5 us of being taken

Each tap sent 48,749 frames, all gave their record, nothing was dropped, and every trace word arrived and matched the frames of tap 6 (268 s). The same testbench on the release 1.1 RTL, built from an export of `a6e843f`:

| Scenario | Release 1.1 | Release 1.2 |
|---|---|---|
| `gap8_host_stall` | 137 frames a tap lost in the speed bridge, RECORDS_DROPPED 0, records still over 20 µs late at the end | no loss |
| `gap8_readback` | readback in 11.01 ms with records at 249.4 MB/s, RECORDS_DROPPED 189 to 191 a tap, 3 drop records, and 1,816 frames a tap lost in the speed bridge | no loss, readback in 26.63 ms |

On release 1.1 the host stall fails only through the speed bridge. Its engines give 12.5 million records a second, so an 80 µs stall brings 1,000 records against the 1,022 usable entries of its record FIFO. The record FIFO check was seen to fail with the stall doubled by a planted stimulus (`stall-long`, 74 records dropped a tap on release 1.2).

## Not run or not checked

- The overload build widens the clock monitor's tolerance, and tap 3 runs outside the 100 ppm that the specification allows. Only the engine's cycles a frame are taken from it. It is not part of `make tb-long` or of the release target.
- The 1,518-byte stack is not timed, because the fast line still brings it slower than the engine takes it. Its walk and string are those of 516 bytes. The engine was timed on tap 3 only.
- Only seed 1 was run. The swap scenarios of this release are not part of this record.
- With no legal spacing filling the speed bridge, the functional bin of speed-bridge drops is empty in the short and the long set and is listed as a hole. Only the overload runs reach it.
