# Release 1.0 loses sustained 128-byte VXLAN frames

This is the case that the rate fix of the GENEVE release answers. The long-set scenario `rate_vxlan` (`tb/top/rates.cpp`, traffic suite `tb_rate` of `tb/traffic.py`) was run on the RTL and model of release 1.0, in a checkout of b952a7e with only the testbench files added:

    Vipd_top --scenario rate_vxlan --long --seed 1

It sends 4,000 frames on each of the eight taps at once, at the standard 12-byte gap and 8-byte preamble. Every frame is 128 bytes: Ethernet, IPv4, UDP to port 4789, VXLAN, inner Ethernet, IPv6 and TCP with no payload, a walk of 27 parser steps. On the line such a frame takes 59.2 core cycles. The bank is the default bank.

The run fails on every tap:

    INFO   5544.918 us  tap 0, vxlan_v6_tcp: 4000 frames sent, 243 without a record, first at frame 762;
                        BRIDGE_DROPS 243, FRAMES 3758, DIGESTED 3758; 63.98 cycles a frame taken after the first loss
    ERROR  5544.918 us  tap 7, vxlan_v6_tcp: 243 of 4000 frames gave no record, the first at frame 762
    ERROR  5544.918 us  tap 7, vxlan_v6_tcp: BRIDGE_DROPS rose by 243
    FAIL rate_vxlan: 2000 errors, 5544.9 us simulated, 29614425 evaluations, 27.5 s

Taps 1 to 7 give the same figures. The 30,064 records that were delivered all match the model.

| Figure | Value |
|---|---|
| Frames sent per tap | 4,000 |
| First loss, every tap | frame 762 |
| Frames lost per tap (BRIDGE_DROPS) | 243 |
| Engine cycles a frame under backlog | 63.98 |
| Line cycles a frame | 59.2 |

The parser is released only when rule match starts, and a match starts once per 32-cycle rotation of the rule table. The walk of 27 steps plus about 7 cycles misses the next rotation, so each frame costs 64 cycles, and the speed-bridge FIFO gains 1 - 59.2 / 64 = 0.075 frames a frame. It holds (2048 - 130) / 34 = 56.4 frames of this length, so the first loss is derived at about frame 741 to 752, plus about two frames held in the reorder buffer slots, against 762 measured. After the first loss (4000 - 762) x 0.075 = 243 frames are lost, as measured.

`python3 tools/rates.py --design 1.0` derives the same rule at every frame length and misses at 22 lengths from 118 to 139 bytes, the worst by 8.8 cycles at 118 bytes. (This record first gave 78 lengths from 118 to 273 bytes, which the committed script does not print; 22 is what it prints and what the rule gives.) With the parse result held for rule match and the parser released when the parse is done, `python3 tools/rates.py` finds every length from 64 to 1,518 bytes within line rate, the smallest margin being 1.6 cycles at 64 bytes (rule match). From 84 bytes up the two reorder buffer slots then bind, not max(32, walk + 7). That fix is not in this commit, and `rate_vxlan` still fails on its RTL.
