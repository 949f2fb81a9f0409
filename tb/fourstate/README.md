# Four-state run of the image

`make run` builds `ipd_top` with Icarus (`iverilog -g2012`) from the same sources as the image, with the ECP5 simulation models, and runs it for 200 µs of simulated time. Time zero stands for the end of configuration. CLK_25M and BR_CLK are held still for the first 1 µs (`+clock_hold_ns=`) and then run at their nominal rates. RESET_N is held low until 3 µs, so both PLLs lock while the board is in reset. Every tap sees RXC from time zero with RX_CTL low. The bridge is idle (TXE_N and RXF_N high).

We leave BR_DATA, BR_BE and SD_DQ without pulls and without an SDRAM, so a pin that the image does not drive reads z. The idle RXD of the taps is driven as x, because a PHY may put any value there.

## Power-up levels

Until RESET_N is released, every output is sampled once a nanosecond, half way between reference clock edges, and must sit at its level in the power-up table of the specification. The samples fall in three windows, and each window must hold at least one sample.

| Window | From | To |
|---|---|---|
| references still | time zero | first edge of CLK_25M and BR_CLK |
| PLLs not locked | first reference edge | both PLLs locked |
| PLLs locked, board reset | both PLLs locked | RESET_N released |

| Pins | Level in every window |
|---|---|
| BR_WR_N, BR_RD_N, BR_OE_N, BR_SIWU_N | 1 |
| BR_DATA, BR_BE, SD_DQ | z |
| BR_RESET_N, TAP_PHY_RST_N | 0, as RESET_N |
| SD_CLK, SD_CKE, SD_A, SD_BA | 0 |
| SD_CS_N, SD_RAS_N, SD_CAS_N, SD_WE_N, SD_DQM | 1 |
| LED[0] | the core PLL's lock |
| LED[1] | 0 |

After release, BR_RESET_N and TAP_PHY_RST_N must be high at every CLK_25M edge, and SD_CKE must rise and SD_CLK run.

The image's flops take their configuration level from their resets, which the PLLs hold from time zero. The board reset term of `ipd_resets` is an `always_comb` so that the simulator evaluates it after every flop process has started and the synchronizers see it fall at time zero. The ODDRX1F and IDDRX1F models start at zero, as the device cells do. A flop without a reset starts at its initial value, which synthesis turns into its configuration level, or at x where it has none, so an output that depended on such a flop would fail here.

## After reset

After each domain leaves reset, every output pin is sampled at every rising edge of its clock:

| Domain | Clock | Released by | Pins |
|---|---|---|---|
| board | CLK_25M | RESET_N | TAP_PHY_RST_N, BR_RESET_N |
| core | clk_core | rst_core_n | LED |
| bridge | clk_bridge | rst_link_n | BR_WR_N, BR_RD_N, BR_OE_N, BR_SIWU_N, BR_DATA, BR_BE |
| time | clk_time | rst_time_n | SD_CLK, SD_CKE, SD_CS_N, SD_RAS_N, SD_CAS_N, SD_WE_N, SD_A, SD_BA, SD_DQM, SD_DQ |

A control pin fails on x or z. A bus pin must be z (released) or driven to 0 or 1, so an x fails whether it comes from an unknown enable or from unknown data on a driven pin. The run also fails if any domain was out of reset for less than 80 % of the run. The summary line reads `tb_fourstate: pass` only when nothing failed.

The run is 200 µs long because the SDRAM pins leave COMMAND INHIBIT only after the 100 µs power-up wait, and LED[1] rises only after the taps relink (about 166 µs). With no SDRAM on the bus, the read clock training finds no passing phase, so trace traffic to the SDRAM is not exercised. The bridge buses are never driven in this run.

## Planted faults

`make planted` first checks that a 30 µs run passes, then forces an x onto SD_CKE, BR_OE_N, LED[1], BR_DATA[7] and TAP_PHY_RST_N[2] in turn and holds RESET_N low once. Each run must fail with the pin named, or with no edges checked.

`make planted-cell` builds the image again with the link reset of WR_N changed from 1 to 0 in a copy of `bridge_io.sv`, the same edit that the fault operator `stuck_assignment` makes on that line. WR_N then sits on a register that the reset clears, as an ODDRX1F would. The 30 µs run must report BR_WR_N off its power-up level.

Icarus warns that it cannot limit the sensitivity of an `always_comb` to a constant part select. The process then wakes on the whole vector, which costs time but not correctness.
