ASIC hand-off
=============

The subsystem goes into the ASIC as the RTL below ``ipd_subsystem``, on two clocks, clk_core at 50 MHz and clk_time at 125 MHz. It holds the eight engines with their clock gates, the tap counters, the record merge, the timebase, the PPS capture, the registers and the rule table. Clock gates, SRAMs and synchronizers are reached only through the wrappers in ``rtl/lib``, which this image maps to clock enables, block RAM and flops, and which the ASIC replaces by its own cells. The four-phase handshake ``hold_crossing``, also in ``rtl/lib``, is plain RTL around two ``sync_bits`` and goes into the ASIC as it is. The subsystem has no clock divider.

The integration team takes four files.

================================== =====================================================================
File                               Contents
================================== =====================================================================
``rtl/ipd_subsystem.f``            the RTL of the subsystem in dependency order, the package first
``constraints/ipd_subsystem.sdc``  clocks, clock groups, the crossing bounds, port delays, the gating check
``flow/handoff_check.py``          the checks below, with ``flow/handoff.ys`` and ``flow/handoff_generic.ys``
this note                          ports, clocks, resets, wrappers and their instances, crossings
================================== =====================================================================

Ports
-----

Every port but pps is timed against clk_core or clk_time as it arrives at the boundary, as the specification sets out ("ASIC boundary"). pps is an asynchronous input. A width of 8 × 36 is a packed array with tap n in element n.

======================= ===== ======== ========= ======================================================================
Port                    Dir   Width    Clock     Meaning
======================= ===== ======== ========= ======================================================================
clk_core                in    1                  core clock, 50 MHz
rst_core_n              in    1        clk_core  core reset, low active, asserted asynchronously and released on clk_core
clk_time                in    1                  timebase clock, 125 MHz
rst_por_n               in    1        clk_time  power-on reset of the timebase and the PPS capture, released once
pps                     in    1        none      PPS pin, asynchronous, brought into clk_time by u_pps/u_sync
test_enable             in    1        static    scan mode, opens every engine gate; tied low in the image
tap_word                in    8 × 36   clk_core  frame word of each tap, as in the interface note ("Frame word stream")
tap_valid               in    8        clk_core  tap_word of tap n is valid
tap_ready               out   8        clk_core  tap_word of tap n is taken in this cycle
tap_link_up             in    8        clk_core  link of tap n is up
tap_in_reset            in    8        clk_core  receive domain of tap n is in reset
tap_link_down_event     in    8        clk_core  one pulse per link-down event of tap n
time_gray_tap           out   32       clk_time  timebase bits 31:0 in Gray code, for the receive domains
reg_request_valid       in    1        clk_core  a register access is offered
reg_request_ready       out   1        clk_core  the access is taken in this cycle
reg_request_write       in    1        clk_core  the access is a write
reg_request_address     in    16       clk_core  word address of the access
reg_request_data        in    32       clk_core  write data
reg_request_burst_start in    1        clk_core  the access is the first word of a host write command
reg_request_burst_count in    13       clk_core  word count of that command
reg_response_valid      out   1        clk_core  answer to every access taken, a write included, two cycles after it is taken and in order
reg_response_data       out   32       clk_core  read data
reg_response_refused    out   1        clk_core  the access was refused, a swap or a bank write
rec_data                out   160      clk_core  record, word 0 in bits 31:0, as in the interface note ("Record")
rec_write               out   1        clk_core  write rec_data to the record FIFO
rec_free                in    12       clk_core  free entries of the record FIFO, each rec_write shown by the fourth cycle after it
reset_core_pulse        out   1        clk_core  core reset requested through RESET
reset_time_pulse        out   1        clk_core  time logic reset requested through RESET
reset_bridge_pulse      out   1        clk_core  bridge reset requested through RESET
reset_tap_pulse         out   8        clk_core  receive reset of tap n requested through RESET
probe                   out   8 × 48   clk_core  probe bus of each engine, as in the interface note ("Probe bus")
record_drop_start       out   1        clk_core  the record FIFO started dropping, aligned with the probe sample
trace_reg_write         out   1        clk_core  write to a trace register, the cycle after the access
trace_reg_address       out   4        clk_core  trace register 0x0020 + trace_reg_address, shown in the cycle an access is taken and held until the next
trace_reg_write_data    out   32       clk_core  write data of trace_reg_write
trace_reg_read_data     in    32       clk_core  trace register read data, taken in the cycle after the access
======================= ===== ======== ========= ======================================================================

Two ports are launched from flops behind an engine gate. The probe bus leaves the probe registers of each engine (bits 43:0 behind the gate, the cycle count in bits 47:44 on clk_core), and tap_ready passes logic from the slot state of each engine. Two combinational paths run from port to port: reg_request_valid and reg_request_address to trace_reg_address, and test_enable to tap_ready. Nothing else passes the boundary without a flop.

Clocks and resets
-----------------

=============== =========== ============================================================================
Clock           Frequency   Source in the image, and what the ASIC assumes
=============== =========== ============================================================================
clk_core        50 MHz      core PLL, CLKOS (VCO / 10). Any source will do.
clk_time        125 MHz     core PLL, CLKOP (VCO / 4). Any source will do, with no phase to clk_core.
clk_engine      50 MHz      clk_core through the gate of each engine, with the edges of clk_core
=============== =========== ============================================================================

The subsystem assumes no phase between clk_core and clk_time. Its internal crossings are the timebase Gray code and the PPS limits, record and status, and no path relies on the edges that the two clocks share in the image every 40 ns, so the ASIC can make them from one PLL or from two sources.

Both resets are asserted asynchronously and released synchronously to their own clock. The reset synchronizers sit outside the subsystem, in the reset control of the shell, so the integration must supply rst_core_n already released on a clk_core edge and rst_por_n released on a clk_time edge.

- rst_core_n clears the engines, counters, merge, registers and timebase sample, and the core side of the three PPS crossings. It opens every engine gate and sets TAP_ENABLE to 0xFF. The core domain effects are listed in the specification ("Resets").
- rst_por_n is the power-on reset of clk_time, the timebase and the PPS capture. It is released once, after clk_time is stable, and never again. A time logic reset of the shell does not reach the subsystem, so the timebase count is never cleared, no sampler sees it jump, and the PPS edge acceptance and counts run on.
- pps is asynchronous and reaches nothing but the first flop of ``u_pps/u_sync``, two stages on clk_time, so the ASIC needs no synchronizer of its own between the PPS pad and the port.
- test_enable is static. It is tied low in the image and in the functional mode of the ASIC, and it is high during scan shift and capture, where it opens every gate in the gate cell and through the gate flop.

Engine clock gates
~~~~~~~~~~~~~~~~~~

Each engine has one ``ipd_clock_gate`` (``g_tap[n].u_engine/gate``). Its enable comes from a gate flop on the ungated clk_core, and everything behind it runs on its gclk output, except the probe cycle count. In the image the wrapper passes clk_core through and hands the enable to every flop and SRAM port behind it. The ASIC puts an integrated clock gate cell with a test enable in its place and ties gclk_enable high. The generated tables below give the load behind each gate, taken from the netlist.

Wrappers
--------

================== ======================================= ==================================================================
Wrapper            In this image                           In the ASIC
================== ======================================= ==================================================================
ipd_clock_gate     clk passes through, the enable goes to  integrated clock gate cell with test enable, gclk_enable tied high
                   every flop behind it
ipd_sram_sdp       EBR or LUT RAM, one write and one read  simple dual-port SRAM macro or register file on one clock
                   port on one clock
ipd_sram_sdp_2clk  EBR with separate write and read clocks dual-clock SRAM macro (not used inside the subsystem)
sync_bits          a chain of STAGES flops per bit, reset  synchronizer cell per bit, at least two stages, with reset unless
                   to zero unless RESET is 0               RESET is 0 (the PPS pin, u_pps/u_sync)
reset_sync         two flops, asynchronous assertion       reset synchronizer cell (not used inside the subsystem)
================== ======================================= ==================================================================

Every SRAM of the subsystem behaves as follows, and the replacing macro must do the same.

- The read data appears one cycle after a clock edge with rd_en high, and holds until the next such edge.
- A read of the address written on the same edge returns undefined data. Simulation shows X there, so that a user relying on the value would be seen.
- The contents are not initialized and survive no reset. The registers mark both configuration banks invalid after a core reset for that reason.

The tables below are written by ``python3 flow/handoff_check.py --write-table`` from the synthesized netlist, and ``make handoff`` fails whenever they differ from what it would write. The clock of an SRAM is clk_core or the gclk pin of an engine gate. The load of a gate counts the flop bits and the wrapper clock pins behind it.

.. BEGIN GENERATED INSTANCE TABLES

.. table:: SRAM wrapper instances

   ======================================= ======================= ===== ==== ===== ============ ================= ===========================
   Instance                                Parameters              Words Bits Ports Read latency Read during write Clock
   ======================================= ======================= ===== ==== ===== ============ ================= ===========================
   g_tap[0].u_engine/gather/templates      WIDTH 32, DEPTH_LOG2 9  512   32   1W 1R 1            undefined         g_tap[0].u_engine/gate/gclk
   g_tap[0].u_engine/slot_memory[0].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[0].u_engine/gate/gclk
   g_tap[0].u_engine/slot_memory[1].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[0].u_engine/gate/gclk
   g_tap[1].u_engine/gather/templates      WIDTH 32, DEPTH_LOG2 9  512   32   1W 1R 1            undefined         g_tap[1].u_engine/gate/gclk
   g_tap[1].u_engine/slot_memory[0].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[1].u_engine/gate/gclk
   g_tap[1].u_engine/slot_memory[1].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[1].u_engine/gate/gclk
   g_tap[2].u_engine/gather/templates      WIDTH 32, DEPTH_LOG2 9  512   32   1W 1R 1            undefined         g_tap[2].u_engine/gate/gclk
   g_tap[2].u_engine/slot_memory[0].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[2].u_engine/gate/gclk
   g_tap[2].u_engine/slot_memory[1].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[2].u_engine/gate/gclk
   g_tap[3].u_engine/gather/templates      WIDTH 32, DEPTH_LOG2 9  512   32   1W 1R 1            undefined         g_tap[3].u_engine/gate/gclk
   g_tap[3].u_engine/slot_memory[0].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[3].u_engine/gate/gclk
   g_tap[3].u_engine/slot_memory[1].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[3].u_engine/gate/gclk
   g_tap[4].u_engine/gather/templates      WIDTH 32, DEPTH_LOG2 9  512   32   1W 1R 1            undefined         g_tap[4].u_engine/gate/gclk
   g_tap[4].u_engine/slot_memory[0].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[4].u_engine/gate/gclk
   g_tap[4].u_engine/slot_memory[1].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[4].u_engine/gate/gclk
   g_tap[5].u_engine/gather/templates      WIDTH 32, DEPTH_LOG2 9  512   32   1W 1R 1            undefined         g_tap[5].u_engine/gate/gclk
   g_tap[5].u_engine/slot_memory[0].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[5].u_engine/gate/gclk
   g_tap[5].u_engine/slot_memory[1].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[5].u_engine/gate/gclk
   g_tap[6].u_engine/gather/templates      WIDTH 32, DEPTH_LOG2 9  512   32   1W 1R 1            undefined         g_tap[6].u_engine/gate/gclk
   g_tap[6].u_engine/slot_memory[0].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[6].u_engine/gate/gclk
   g_tap[6].u_engine/slot_memory[1].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[6].u_engine/gate/gclk
   g_tap[7].u_engine/gather/templates      WIDTH 32, DEPTH_LOG2 9  512   32   1W 1R 1            undefined         g_tap[7].u_engine/gate/gclk
   g_tap[7].u_engine/slot_memory[0].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[7].u_engine/gate/gclk
   g_tap[7].u_engine/slot_memory[1].buffer WIDTH 32, DEPTH_LOG2 7  128   32   1W 1R 1            undefined         g_tap[7].u_engine/gate/gclk
   u_registers/u_bank_copy                 WIDTH 32, DEPTH_LOG2 11 2048  32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[0].u_word           WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[1].u_word           WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[2].u_word           WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[3].u_word           WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[4].u_word           WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[5].u_word           WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[6].u_word           WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[7].u_word           WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[8].u_word           WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[9].u_word           WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[10].u_word          WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[11].u_word          WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[12].u_word          WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[13].u_word          WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[14].u_word          WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[15].u_word          WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[16].u_word          WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[17].u_word          WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[18].u_word          WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/g_word[19].u_word          WIDTH 32, DEPTH_LOG2 5  32    32   1W 1R 1            undefined         clk_core
   u_rule_table/u_control                  WIDTH 10, DEPTH_LOG2 5  32    10   1W 1R 1            undefined         clk_core
   ======================================= ======================= ===== ==== ===== ============ ================= ===========================

.. table:: Clock gate and synchronizer instances

   =============================== ============== ================== ======== ====================================
   Instance                        Wrapper        Parameters         Clock    Load
   =============================== ============== ================== ======== ====================================
   g_tap[0].u_engine/gate          ipd_clock_gate none               clk_core 2785 flop bits, 3 wrapper clock pins
   g_tap[1].u_engine/gate          ipd_clock_gate none               clk_core 2785 flop bits, 3 wrapper clock pins
   g_tap[2].u_engine/gate          ipd_clock_gate none               clk_core 2785 flop bits, 3 wrapper clock pins
   g_tap[3].u_engine/gate          ipd_clock_gate none               clk_core 2785 flop bits, 3 wrapper clock pins
   g_tap[4].u_engine/gate          ipd_clock_gate none               clk_core 2785 flop bits, 3 wrapper clock pins
   g_tap[5].u_engine/gate          ipd_clock_gate none               clk_core 2785 flop bits, 3 wrapper clock pins
   g_tap[6].u_engine/gate          ipd_clock_gate none               clk_core 2785 flop bits, 3 wrapper clock pins
   g_tap[7].u_engine/gate          ipd_clock_gate none               clk_core 2785 flop bits, 3 wrapper clock pins
   u_pps/u_limits/acknowledge_sync sync_bits      WIDTH 1, STAGES 2  clk_core -
   u_pps/u_limits/request_sync     sync_bits      WIDTH 1, STAGES 2  clk_time -
   u_pps/u_record/acknowledge_sync sync_bits      WIDTH 1, STAGES 2  clk_time -
   u_pps/u_record/request_sync     sync_bits      WIDTH 1, STAGES 2  clk_core -
   u_pps/u_status_sync             sync_bits      WIDTH 65, STAGES 2 clk_core -
   u_pps/u_sync                    sync_bits      WIDTH 1, STAGES 2  clk_time -
   u_time_sample/u_sync            sync_bits      WIDTH 48, STAGES 2 clk_core -
   =============================== ============== ================== ======== ====================================

.. END GENERATED INSTANCE TABLES

Clock crossings
---------------

Every crossing of the design is listed in the specification ("Clock crossings"), with its synchronizer and the bound on its delay. Seven rows touch the subsystem, and the other rows lie in the shell. The PPS pin is not a row, because no clock of the design launches it, but its synchronizer is listed last.

=== ========================= ============================================ ===============================================
Row Crossing                  Inside the subsystem                         Constraint
=== ========================= ============================================ ===============================================
3   clk_time to rx_clk[n],    launch flops in u_timebase, to the           output delay on time_gray_tap here; the chip
    timebase bits 31:0        time_gray_tap port                           level must hold the bit skew below 8 ns up to
                                                                           the first flop in each receive domain
4   clk_time to clk_core,     launch flops in u_timebase, synchronizer     set_max_delay of 8 ns through the d pins of
    timebase bits 47:0        u_time_sample/u_sync (two stages)            u_time_sample/u_sync
24  clk_core to clk_time,     held word in u_pps/u_limits, request on      set_max_delay of 8 ns through the hold net and
    PPS limits, 96 bits       u_pps/u_limits/request_sync (two stages)     through the d pin of request_sync
24a clk_time to clk_core,     u_pps/u_limits/acknowledge_sync (two stages) set_max_delay of 20 ns through its d pin
    PPS limits acknowledge
25  clk_time to clk_core,     held word in u_pps/u_record, request on      set_max_delay of 20 ns through the hold net and
    PPS record, 112 bits      u_pps/u_record/request_sync (two stages)     through the d pin of request_sync
25a clk_core to clk_time,     u_pps/u_record/acknowledge_sync (two stages) set_max_delay of 8 ns through its d pin
    PPS record acknowledge
26  clk_time to clk_core,     launch flops in u_pps, synchronizer          set_max_delay of 20 ns through the d pins of
    PPS lost and counts,      u_pps/u_status_sync (two stages)             u_pps/u_status_sync
    65 bits
pin PPS pin to clk_time,      synchronizer u_pps/u_sync (two stages), fed  input delay of 0 ns on clk_time,
    asynchronous input        by the pps port alone                        set_max_delay of 2 ns from pps through the d
                                                                           pin of u_pps/u_sync, and set_false_path
                                                                           -hold on the same path
=== ========================= ============================================ ===============================================

Constraints
-----------

``constraints/ipd_subsystem.sdc`` holds the functional mode. The figures in it are derived here.

- clk_core has a period of 20 ns and clk_time one of 8 ns. The eight gate outputs carry one generated clock, clk_engine, divided by one from clk_core. Clock tree synthesis balances the gated branches against the ungated clk_core sinks, so paths between them are timed as one clock.
- clk_core with clk_engine and clk_time form two asynchronous groups. The groups are declared with -allow_paths, because an asynchronous group without it removes every path between the clocks, the bounded crossing included.
- The crossing of row 4 gets ``set_max_delay 8.000 -ignore_clock_latency`` from clk_time through the synchronizer's d pins to clk_core. A delay of at most 8 ns on every bit keeps the bit skew within the bound of the crossing table.
- The PPS crossings (rows 24 to 26) get the same kind of bound, one period of the destination clock: 8 ns into clk_time and 20 ns into clk_core. The request and acknowledgement levels and the status bits are bounded through the d pins of their synchronizers. The held word of ``u_pps/u_limits`` and of ``u_pps/u_record`` passes between two flops of one module with no wrapper pin between them, so its bound goes through the ``hold`` net of the instance.
- pps has no clock. The sdc check asks for an input delay on every port, so pps gets one of 0 ns against clk_time, which only gives the port a start point. ``set_max_delay 2.000 -ignore_clock_latency`` from pps through the d pin of ``u_pps/u_sync`` then replaces the clk_time setup check. The route from the port to the first flop adds to the PPS latency, which the interface note refers to the pins, so it is held to a quarter of a tick. The 2 ns are an assumed figure that the integration can tighten.
- A hold check on pps has no meaning, and it would hold the zero arrival against the clock latency of ``u_pps/u_sync``. With a tree near 2 ns no route could meet that and the 2 ns bound together. ``set_false_path -hold`` on the same path removes the hold check alone, so the maximum delay, which is a setup check, stays in force. A false path without -hold would override it.
- The logic outside the block takes 30% of the clock period at every port, so inputs arrive at most 6.0 ns after the clk_core edge and outputs are required 6.0 ns before the next one (2.4 ns on clk_time). These are the -max delays. A path between a port and a flop then has 70% of the period, 14 ns, and each of the two combinational paths from port to port has 40%, 8 ns.
- The -min delays set the hold checks. Every clocked input is launched by a flop on the same clock outside the block, so it can arrive a clock-to-Q and a short route after the edge. We assume 0.2 ns for these and take it as the -min input delay on both clocks. Every clocked output is taken by a flop with no logic in front of it, and we assume a hold time of 0.1 ns for that flop. The -min output delay is therefore -0.1 ns, so an output must not change until 0.1 ns after the edge. The integration replaces both with the figures of its library. A path from port to port then meets hold with no delay of its own, because the 0.2 ns exceed the 0.1 ns.
- The -min and -max delays count from the edge that the flops inside the block see, so they assume that the flops outside sit on the same balanced tree. On rst_core_n and rst_por_n the -min delay sets the removal check of the flops that they clear. time_gray_tap takes the same figures, although its bits are sampled in the receive domains under the skew bound of row 3.
- The gating check asks for 0.5 ns of setup and 0.2 ns of hold at the gate enable. These are assumed figures that the clock gate cell of the library replaces.
- test_enable is set to 0 by case analysis. Scan mode needs its own constraints, which this file does not give.

Clock uncertainty, transitions, loads and driving cells belong to the integration and are not set. The names in the file follow the hierarchy of the synthesized netlist, with ``/`` between instance levels and generate scopes joined to the instance name with a dot (``g_tap[0].u_engine/gate/gclk``). The integration must therefore keep the hierarchy of the wrappers, of ``u_time_sample``, and of ``u_pps`` with its two ``hold_crossing`` instances and their ``hold`` nets, or rename the patterns to its own tool's scheme.

Checks
------

``make handoff`` runs ``flow/handoff_check.py`` on the committed file list, SDC and this note. It lints the list with Verilator and synthesizes it with the generic yosys ``synth`` (read_slang, the hierarchy kept). Synthesis stops at the end of its coarse stage, because memory_map would turn a stray memory into flops and hide it. A second yosys run maps that netlist to generic gates for OpenSTA. Each check fails the run when it cannot run, and a tool that is missing, crashes or times out is a failure.

============= ===================================================================================================
Check         Fails when
============= ===================================================================================================
lint          Verilator -Wall with the project's waivers reports anything on ``ipd_subsystem`` alone
synthesis     read_slang reports a warning or an error, or yosys fails
list          a file is missing, is not in dependency order or is not used, or the first file is not a package
ecp5          the netlist holds an ECP5 cell (the cell lists of yosys, ``sim/ecp5`` and the project's stub file),
              a black box or an unknown cell, or the list names a file under ``sim/`` or ``flow/``
memory        a memory cell lies outside an SRAM wrapper
latch         a latch lies outside the clock gate wrapper
clock         a clock pin of a flop, a memory or a wrapper is fed by anything but a clock port of the SDC or
              the gclk pin of a clock gate wrapper, traced through the hierarchy
init          a net of the netlist has an init attribute, or a memory has initial contents
rtl-init      a listed file holds an ``initial`` block, or a declaration initializer on a variable that is
              assigned with ``<=``
synchronizer  a synchronizer has fewer than two flops per bit
table         the generated tables of this note differ from the netlist
ports         the port table of this note differs from the ports of the netlist in name, direction or width
sdc           a command or option is not understood, a port, pin, net, cell or clock pattern matches nothing,
              a port has no delay, a clocked port lacks a -min or a -max delay, takes one value for both, has
              a delay on another clock than its own in the port table or a -min delay above its -max delay,
              pps has no maximum delay from it, no ``set_false_path -hold`` or a false path that also covers
              setup, a gate output has no generated clock, a synchronizer has no maximum delay through its
              d pins, or the held word of a ``hold_crossing`` has none through its ``hold`` net
sta           OpenSTA reports any warning or error when it reads the generic netlist and the SDC, other than
              the black boxes that it makes of the generic gates
============= ===================================================================================================

The sdc check reads the file with its own small parser and matches each pattern as OpenSTA does, level by level, with ``*`` and ``?`` as the only wildcards. It takes the clock of each port from the port table of this note, in which pps is the one asynchronous input, and it follows SDC in letting a later port delay replace an earlier one on the same bound. The sta check needs no liberty file, so it proves that OpenSTA accepts every command and finds every object, but it times no path.

``make handoff-planted`` runs ``flow/handoff_planted.py`` over ``tests/cases/handoff_planted.tsv``. Each row swaps one file of the list for a planted copy, or makes one edit in a copy of the list, the SDC or this note. A row passes only if the check fails and prints the expected finding, so a plant caught for another reason is reported as missed. The SDC and note rows take the netlists of the last ``make handoff`` run, which must have been built from the same inputs, so ``make handoff`` runs first.

Results
-------

We ran ``make handoff`` and ``make handoff-planted`` with their default arguments on the RTL whose tables appear above. All 14 checks pass, lint among them.

============= =========================================================================================
Check         Result
============= =========================================================================================
lint          Verilator -Wall reports nothing on the 19 files of the list
ecp5          no ECP5 cell, black box or unknown cell
memory        46 memories, each inside an ``ipd_sram_sdp``
latch         none
clock         every clock pin is fed by clk_core, clk_time or one of the eight gate outputs
init          no init attribute and no memory contents; no ``initial`` block or initializer in the RTL
synchronizer  seven synchronizers, each with two stages: u_time_sample/u_sync on 48 bits,
              u_pps/u_status_sync on 65, and u_pps/u_sync with the four of u_pps/u_limits and
              u_pps/u_record on one bit each
sdc           41 commands and 98 object patterns, each one matched, three clocks, -min and -max delays on
              every clocked port on the clock of the port table, pps with its maximum delay and a hold-only
              false path, a maximum delay through every synchronizer and through both held words
sta           OpenSTA 3.1.0 reads the generic netlist and the SDC without a warning, and puts clk_engine
              on eight pins
============= =========================================================================================

``make handoff`` runs lint and the coarse synthesis side by side, then the mapping to generic gates and OpenSTA. It took 244 s, on a machine that other jobs kept at a load average of 5 to 8. The planted set took 466 s under the same load with two rows at a time, and each of its 27 rows is caught. The nine RTL and list rows synthesize again and took 77 to 116 s each, misspelt runs OpenSTA and took 43 s, and the other 17 rows reuse the netlists and took 1 to 3 s each.

============= ================================================================ ====================================
Case          Planted break                                                    Caught by
============= ================================================================ ====================================
memory        the timebase keeps a 16-word history in an array                 memory
latch         the tap code passes a latch                                      latch
divided_clock the tap code flops run on a clock divided by a flop              clock
ecp5          the timebase clock passes a DCCA                                 ecp5
initializer   the count has no reset and a declaration initializer             rtl-init and init
initial_block the count has no reset and an ``initial`` block                  rtl-init and init
one_stage     the timebase sample synchronizes through one flop                synchronizer
warnings      a static function variable with an initializer                   lint and synthesis
order         ``digest_engine.sv`` listed ahead of ``engine_gather.sv``        list
misspelt      ``u_synch`` for ``u_sync`` in the crossing bound                 sdc and sta
port_delay    rec_free left out of the port delays                             sdc
gate_clock    the generated clock on the gate of engine 0 only                 sdc
false_path    a false path in place of the crossing bound                      sdc
table         one word count changed in the SRAM table of this note            table
port_width    rec_free given as 13 bits in the port table of this note         ports
pps_limits    ``request_synch`` for ``request_sync`` in the bound of row 24    sdc
pps_record    the bound of row 25 through ``request_data`` in place of         sdc
              ``hold``, so the held word has none
pps_status    the bound of row 26 through the q pins of the synchronizer       sdc
pps_input     a false path from pps in place of its input delay                sdc
input_min     the tap inputs without their -min delay                          sdc
output_min    rec_data and rec_write without their -min delay                  sdc
single_value  one delay of 2.4 ns on time_gray_tap in place of -min and -max   sdc
wrong_clock   the -min delay of rst_por_n on clk_core                          sdc
swapped       the -min and -max figures of rst_core_n swapped                  sdc
pps_hold      the hold false path of pps left out                              sdc
pps_setup     the false path of pps without -hold                              sdc
pps_max       a false path from pps in place of its maximum delay              sdc
============= ================================================================ ====================================

Limits
------

- No liberty file is read, so no path of the SDC is timed here. The crossing bounds, the port delays, the exceptions on pps and the gating check are checked for their objects only. That the hold false path leaves the maximum delay of pps in force is not shown by these checks.
- The rtl-init check matches declarations with a pattern, so an initializer on a variable of a user-defined type is found only through the init attribute of the netlist.
- read_slang keeps the hierarchy with an option that its help calls experimental. The checks fail if it crashes.
- The two combinational paths from port to port were found once from the netlist, and no check keeps that list.
- The clock check accepts any port that the SDC declares as a clock. It does not check that a clock reaches only clock pins.
- The ecp5 check has three further branches (a black box, an unknown cell, a file under ``sim/`` or ``flow/`` in the list) that no planted row exercises.
- The RTL plants replace the timebase or its sample, so they run the whole subsystem through synthesis but place the break in one small module each.
- The sdc check knows the held word of a handshake only as the ``hold`` net of a ``hold_crossing``. A held word built any other way would need its own rule.
- The sdc check reads -add_delay as a plain port delay, which replaces an earlier one on the same bound, and it does not tell rise from fall.
- The 2 ns bound from pps to its first flop is assumed, and no figure for the route in the image backs it.
