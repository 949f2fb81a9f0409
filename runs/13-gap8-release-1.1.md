# Release 1.1 loses frames at an 8-byte gap up to 70 bytes

This is the case that the line-rate release answers. The long-set scenario `gap8_runs` (`tb/top/gap8.cpp`) sends sustained traffic at an 8-byte gap on all eight taps, with a 2-byte preamble and with the SFD alone, and requires that no frame is lost. We ran each of its cases as a scenario of its own, on the RTL of release 1.1 (unchanged since `9578887` but for two comments), seed 1, three at a time:

    python3 tb/run.py --binary build/tb/obj/Vipd_top --jobs 3 --log build/tb/gap8_11 \
        --scenario gap8_runs_69_2 --scenario gap8_runs_70_1 ... -- --data build/tb --cases tests/cases --seed 1 --long

Each case sends the longest walk of its length (`walk_<length>` of the `tb_rate` suite, bank `wide` with P = 256) on every tap at once. The lengths are those that `python3 tools/rates.py --gap 8 --preamble 2` and `--preamble 1` find short or closest to the line: every length from 64 to 69 bytes misses with a 2-byte preamble, every length from 64 to 70 bytes with the SFD alone, and 98 and 100 bytes keep the smallest margins above them. A run is about twice the burst limit that the derivation gives, so a loss of the derived size shows well inside it. At 98 and 100 bytes a run of 8,000 frames would fill the speed bridge if the engine fell 0.4 cycles a frame behind the line.

## Results

Twelve cases, eight of which fail. In every failing case each tap loses frames in its speed bridge, counted in BRIDGE_DROPS of that tap, and every frame that was taken gave the model's record.

    ERROR  2584.433 us  tap 0, walk_64, 2-byte preamble: 119 of 3000 frames lost, the first at frame 1415
    ERROR  2584.433 us  tap 0, walk_64, 2-byte preamble: BRIDGE_DROPS rose by 119
    INFO   ...  walk_64, 1-byte preamble: 3000 frames on each of 8 taps, 8-byte gap, 29.2 line cycles a frame,
                32.00 engine cycles derived, margin -2.80, burst limit 1206 to 1218 frames; 1256 lost on 8 taps, first at frame 1212
    FAIL gap8_runs_70_1: 24 errors, 10920.5 us simulated, 58652617 evaluations, 91.4 s

| Length | Preamble | Frames sent per tap | Lost per tap | First lost frame, taps 0 to 7 | Derived limit | Cycles a frame after the first loss | Run time |
|---|---|---|---|---|---|---|---|
| 64 | 2 | 3,000 | 119 | 1415, 1414, 1414, 1416, 1415, 1414, 1415, 1415 | 1,407 to 1,421 | 31.98 | 24 s |
| 64 | 1 | 3,000 | 157 | 1212, 1212, 1212, 1213, 1212, 1212, 1212, 1212 | 1,206 to 1,218 | 31.99 | 23 s |
| 66 | 2 | 4,000 | 100 | 2007, 2006, 2006, 2008, 2007, 2006, 2006, 2006 | 1,999 to 2,019 | 31.99 | 30 s |
| 66 | 1 | 4,000 | 150 | 1605, 1605, 1605, 1606, 1605, 1605, 1605, 1604 | 1,599 to 1,615 | 31.99 | 30 s |
| 68 | 2 | 8,000 | 100 | 4012, 4013, 4013, 4016, 4013, 4014, 4015, 4011 | 3,998 to 4,038 | 31.99 to 32.00 | 50 s |
| 68 | 1 | 6,000 | 125 | 2674, 2674, 2673, 2676, 2674, 2675, 2674, 2673 | 2,665 to 2,692 | 31.99 | 41 s |
| 69 | 2 | 16,000 | 105 | 7626, 7630, 7631, 7630, 7627, 7633, 7637, 7625 | 7,592 to 7,672 | 32.00 | 91 s |
| 70 | 1 | 16,000 | 105 | 7625, 7629, 7630, 7629, 7626, 7632, 7636, 7624 | 7,592 to 7,672 | 32.00 | 91 s |
| 98 | 2 | 8,000 | 0 | none | none, margin 0.53 | | 65 s |
| 98 | 1 | 8,000 | 0 | none | none, margin 0.13 | | 70 s |
| 100 | 2 | 8,000 | 0 | none | none, margin 1.33 | | 69 s |
| 100 | 1 | 8,000 | 0 | none | none, margin 0.93 | | 71 s |

Preambles are counted with the SFD, so 1 is the SFD alone. The derived limit is (2048 - 130) / W / (1 - line / 32), with W the words of a frame in the speed bridge (18 at 64 bytes, 19 at 66 and 68, 20 at 69 and 70), less one frame for the phase of the rotation. FRAMES and DIGESTED rose by the frames taken and the flush frame on every tap, and no record was dropped at the record FIFO.

## Cause

Rule match starts once per 32-cycle rotation of the rule table, so every frame up to 81 bytes costs the engine 32.0 cycles. At an 8-byte gap the line brings one every (L + 8 + p) × 0.4 cycles, 29.2 cycles for 64 bytes with the SFD alone. The speed-bridge FIFO then gains 1 - line / 32 of a frame for every frame, fills at the derived limit and drops from then on. Every first loss lies inside its derived range, and after it the engine takes a frame every 31.98 to 32.00 cycles, as the rotation gives. The frames lost after the first loss are (frames - first loss) × (1 - line / 32), for example (3,000 - 1,414) × 0.075 = 119 at 64 bytes.

At 98 and 100 bytes the engine is bound by the wait from record to rotation to record, 42.67 cycles, against 43.2 and 42.8 cycles of line at 98 bytes and 44.0 and 43.6 at 100 bytes. The FIFO therefore never gains, and none of the 8,000 frames was lost. The smallest of these margins, 0.13 cycles at 98 bytes with the SFD alone, is 3,000 ppm of the frame time, far above the 100 ppm that a tap clock may be fast.

## Not run

- 70 bytes with a 2-byte preamble and 71 bytes with the SFD alone take exactly 32.0 cycles on the line, as the engine does. Only the offset between the tap clock and the core clock decides whether they lose, and at 100 ppm the FIFO would fill after about a million frames, beyond any simulated run.
- Lengths from 72 to 97 bytes and above 100 bytes were not run at an 8-byte gap here. The derivation puts every one of them inside the line with a 2-byte preamble and with the SFD alone, and the release 1.1 long set (`rate_bursts`) ran 83, 123, 128, 256, 516 and 1,518-byte stacks at an 8-byte gap with a 2-byte preamble without a loss.
- Only seed 1 was run.
