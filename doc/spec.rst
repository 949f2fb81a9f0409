Specification
=============

Design
------

The image prototypes the eight-tap invariant packet digest subsystem on an LFE5U-85F, speed grade 8, in the CABGA381 package. Eight receive-only RGMII taps feed eight digest engines. Each engine parses the header stack of every frame, finds the innermost IP header across up to two levels of encapsulation, and digests that header, its transport header and a payload prefix, with the fields that routers rewrite masked out. A packet therefore gives the same digest on every tap and every adapter that sees it. Every selected frame gives one 20-byte record, and the records of all taps are merged and sent to the host over a 32-bit synchronous USB FIFO bridge. A trace capture records what one engine does in every core cycle, into block RAM before a trigger and into a 32 MiB SDR SDRAM after it, and the host reads the capture back over the same bridge.

The design has two parts.

- The subsystem is written as it will go to the ASIC: parsers, rule match and counters, gather, digest, record merge, timebase and registers. Clock gates and SRAMs are used only through the wrappers in ``rtl/lib`` (``ipd_clock_gate``, ``ipd_sram_sdp``, ``ipd_sram_sdp_2clk``), which this image maps to clock enables and EBR. The subsystem needs no clock divider ("ASIC boundary").
- The prototype shell holds what the ASIC does not have: the RGMII receivers and speed bridges, the host port, the SDRAM controller, trace capture, PLLs, I/O cells and reset logic.

The digest, the record and every format seen at the pins and registers are fixed in the interface note and in the bit-exact model in ``model/``. The RTL is checked against the model, record by record.

Units
-----

========================================== ========== =================== ===== =========== ===========
Unit                                       Part       Clock               Count LUTs (est.) EBR (est.)
========================================== ========== =================== ===== =========== ===========
RGMII receiver and speed bridge            shell      rx_clk[n], core     8     700         4
Header-stack parser                        subsystem  core                8     1,400       0
Rule match and tap counters                subsystem  core                8     600         0
Templates, gather crossbar, reorder buffer subsystem  core                8     1,800       6
CRC, keyed hash, record builder            subsystem  core                8     1,200       1
Record merge, timebase, host port, regs    both       core, time, bridge  1     2,400       8
SDRAM controller                           shell      time, read          1     1,500       2
Trace capture                              shell      core, time          1     2,600       24
Clock, reset and wrapper shell             shell      all                 1     1,800       0
========================================== ========== =================== ===== =========== ===========

The estimates total 53,900 LUTs (64% of 83,640) and 122 EBR (59% of 208), with no multipliers. The design is neither padded nor cut to meet them, and the measured figures are kept in the README with the run that made them.

Engine
~~~~~~

Each engine is a pipeline of five steps, with two frames in flight.

1. Intake takes the frame word stream from the speed bridge and writes the first 512 bytes of the frame into one of two reorder buffer slots. The frame takes the active bank at its START word.
2. The parser walks the header stack one header per step and produces the parse result: the digested byte range, the header segments with their template types, the flags and the 320-bit rule key. When the parse is done, the gather job goes to the job register and the key and bank to the hold register, and the parser is released for the next frame once both are loaded.
3. Rule match compares the key in the hold register against the 16 rules of the frame's bank as they pass on the rule broadcast, one a cycle. A match starts as soon as a key is held and rule match is free, at whichever entry is on the broadcast, and it is done once each rule of its bank has passed. While no swap is pending the broadcast carries the active bank alone, so a match is done 17 cycles after its start. The hit, the lowest rule that hit and whether any rule that hit exempts the frame from sampling then wait in a hit entry until the frame's record leaves.
4. The gather crossbar reads the digested range from the slot, rotates it by its byte offset, applies the template of each header word and streams 32-bit words to the digest core.
5. The digest core computes CRC-32 at 32 bits a cycle and SipHash-2-4 at one SipRound a cycle, so the two rounds of an 8-byte block match the 4 bytes a cycle of the gather. The record builder adds tap, bank, flags, length and timestamp once the frame's END has confirmed the FCS.
6. The record step keeps the record if bits 63:32 of the hash are at least the threshold of the frame's bank, or if the hit entry exempts the frame, and otherwise counts the frame as sampled out. A sampled-out frame takes the record step like a kept one, so the compare is not on the path from the merge's grant.

Because every header in the digested string is a multiple of 4 bytes long and the string is one contiguous range of the frame, the gather is a word-sequential read with a 4-way byte rotation per lane. The variable offset enters only as the start address and the rotation, both fixed for the whole frame.

The default templates clear what routers rewrite in flight, the IPv4 options included (interface note, "Templates"). IPv6 routing headers are digested unmasked, because the destination address changes at each segment endpoint and no fixed mask covers that, so such a packet gives different digests on the two sides of a segment endpoint.

Rule match has no key register of its own and compares straight from the hold register, so a key stays there until its match is done, and the next key is loaded in that cycle. Its match starts a cycle later, so back-to-back matches are 18 cycles apart. This saves 320 flip-flops an engine and costs no rate, because a match cannot start before the previous one is done anyway. A match can start at any entry of the broadcast, so the lowest rule that hit is kept by comparing indices.

A finished match does not hold rule match until its record leaves. Its hit waits in one of two hit entries beside the gather, which the matches fill and the record steps read in turn. Matches and records both go in frame order, so the entry that the record step reads always belongs to the frame at the gather result, and records carry the same flags as before. A match starts only while an entry is free, so an entry is never written before its record step has read it. Two entries are enough for the rate. At every length, and with the rotor in either mode, a match could start at least 29 cycles earlier as far as the entries go (derived, "Engine rate at every frame length"), so the condition never holds a match back.

A key in the hold register keeps its bank busy for a swap, and the engine is not idle while one is held.

The parser takes the bound checks of a view word one cycle early, from the ahead stage of the read stream and the room that a four-byte step leaves. A step that turns the view alignment (after a VXLAN header, a GRE or GENEVE header that carries Ethernet, a pseudowire control word, or protocol 143 before its inner Ethernet header) therefore leaves flags that were formed for the old alignment. The parser relies on two rules, which an assertion checks ("Parser alignment rule"):

- every step that turns the view is followed by a skip step,
- a skip step sets no flag and never ends the walk.

GENEVE is parsed on the same read stream as the other tunnels.

- The UDP step compares the destination port with the VXLAN port first and then, if the frame's bank enables GENEVE, with the GENEVE port. For GENEVE it checks the UDP header and the 8-byte fixed part together against byte 256 and ``frame_end``, and at the third level it flags TOO_DEEP without reading further.
- A skip of one word brings the first GENEVE word into the view. That step checks the version and protocol type, and the whole header with its options against both bounds, from Opt Len. A refused header leaves the UDP header as the transport.
- The options are then skipped one view word a cycle, without a jump of the read address. An inner IP header keeps the view alignment. An inner Ethernet header turns it, and the skip that follows the turn covers the alignment rule.
- Behind options the inner Ethernet header can be the first header to cross byte 256 or ``frame_end``, so the EtherType step checks its 14 bytes. Every other Ethernet header was checked with the header before it, or starts a frame of at least 64 bytes.

Each parser takes the VXLAN port and the GENEVE word of its frame's bank from the register unit when the frame starts, as it takes P. An engine whose clock was stopped during a bank load therefore parses its next frame with the new word (GR-3).

Every engine also registers a 48-bit probe bus that shows what it did in each cycle, so the long wires to the trace unit start at flops next to the engine.

Engine clock gates
~~~~~~~~~~~~~~~~~~

Each engine runs on its own gated clk_core from one ``ipd_clock_gate`` inside ``digest_engine``, so an engine whose tap is disabled or down stops once it has nothing left to do. In the ASIC the wrapper holds an integrated clock gate cell, and the enable output that it hands to the flops is tied high. In this image the wrapper passes clk_core through and hands the enable to every flop and memory port behind the gate, which then behave as on a stopped clock.

Behind the gate are the intake slots, the reorder buffer, the parser, the hold register, rule match, the gather with its template memory, the digest core, the record builder and the probe register. The probe cycle count (bits 47:44) stays on clk_core, because it numbers core cycles whether the engine runs or not. The intake filters, the tap counters, the registers, the rule table and its broadcast register, the template write register, the record merge, the timebase sample and the gate flops run on the ungated clk_core.

The gate flop of engine n is set by a core reset. On every clk_core edge it takes the OR of these terms:

- tap n is enabled in TAP_ENABLE, its link is up and its receive domain is out of reset,
- a word waits at the engine input after the intake filter,
- the engine is not idle,
- a template write is on the broadcast,
- test_enable is high.

The gate therefore opens one cycle after any term rises and closes one cycle after the last one falls. The engine is idle when it is out of reset, both reorder slots are free and none is being filled, the parser, the hold register, rule match, gather, hash and record register are empty, no counter event is pending and the probe register shows no event. Nothing behind the gate then changes on an edge unless a word or a template write arrives. The bound checks of the parser are the exception, because they follow their inputs on every edge. They are loaded again before a frame uses them, so they are left out of the idle condition.

- The engine holds in_ready low while its gate is closed. A word that arrives at a closed gate waits in the speed-bridge FIFO for the one cycle that the gate takes to open, so no word is lost.
- Template writes reach the engines through a register on clk_core, one cycle after the broadcast that opens the gates, so a gated engine has its gate open when the write reaches its template memory.
- Rules need no wake, because the rule table steps through every rule without a break, and rule match reads the shared broadcast register only while a frame is in flight.
- A gated engine has no frame in flight, so it never holds a swap pending.
- A core reset clears the engine asynchronously whether its clock runs or not, and opens the gate.

Each tap has an intake filter on clk_core between the read side of its speed bridge and its engine. The filter notes whether a frame is open at the engine, from a START that passed until its END. While the tap is enabled, or a frame is open, words pass with the normal handshake. While the tap is disabled and no frame is open, the filter takes words from the FIFO at once and drops them, a whole frame at a time, so a disabled tap never backs up its FIFO. The frame boundaries and counters that follow from this are given in the interface note ("Tap enable").

Trace capture
~~~~~~~~~~~~~

The trace unit takes the probe bus of the engine selected in TRACE_CONTROL on every core cycle. The engines are spread over the whole die, so the probe mux is a tree of 2:1 choices with a register after each level, three stages from the engine registers to the sample. The placer can then keep each stage between its engines and the trace unit. The select bits travel with the data they steer, and the INPUT trigger (the record FIFO started dropping) is delayed by the same three stages, so a sample and its trigger belong to one core cycle.

- Before the trigger, samples go into a ring of 8192 × 48 bits in 24 EBR (8192 × 2 each), written on clk_core. The ring is frozen at the trigger.
- The trigger sample and the samples after it go into the SDRAM write FIFO (32 entries of 50 bits in LUT RAM, a sample with a first and an end marker), which crosses to clk_time. There the store packs two samples into three 32-bit words and writes them to the SDRAM from word 0 on.
- At the end of a capture the core writes an end entry tagged with the capture's number. The store answers with a report of the samples it stored, which crosses back to the core and sets POST_COUNT and done. An end entry lost in a time reset is written again until the report with the capture's own tag arrives.
- A readback request (ring base, count and first trace word) crosses to clk_time. The readback reads the ring through the second EBR port on clk_time and the SDRAM through the controller, and hands each trace word with its address to the host shell, which carries it to clk_bridge in an async FIFO and sends it in trace data messages.

The ring is read on clk_time only while nothing writes it, because ARM is refused while a readback runs and a readback request is refused while a capture runs.

SDRAM controller
~~~~~~~~~~~~~~~~

The SDRAM is 8M × 32 bits in 4 banks of 4096 rows and 512 columns. The controller sees it as 2^23 words addressed by {row, bank, column}, so a sequential stream changes row every 512 words. It issues one command per clk_time cycle, accesses one word per command (burst length one) and keeps one row open. Trace store writes take the memory port ahead of readback reads.

Every SDRAM pin has its own I/O cell. Commands, addresses and masks leave output registers of the I/O logic on clk_time, and SD_CLK comes from an ODDRX1F with D0 = 0 and D1 = a run flag, so it rises half a clk_time cycle after them and is held low while the time domain is in reset ("Power-up"). DQ is captured by IDDRX1F cells on clk_read, the trained read clock, and crosses to clk_time through an elastic buffer. An ECP5 I/O cell has one clock for its input and output registers, so the DQ cells cannot also hold output registers on clk_time. Write data and its drive enable therefore leave fabric flops on clk_time, and a pre-place script keeps each data flop within three columns of its pin, because the budget needs the data at the pad within 1.930 ns of the clk_time edge. The enable rises a cycle ahead of the data, so its own route does not matter. The timing budget note derives these settings ("SDR SDRAM").

Host link
~~~~~~~~~

Every bridge input passes a DELAYG of 33 steps into an IDDRX1F on clk_bridge. DATA and BE leave ODDRX1F cells with both data inputs equal, and the strobes leave output registers of the I/O logic that come out of configuration high, as the timing budget note sets ("USB FIFO bridge"). The host port therefore sees TXE_N and RXF_N two edges after the bridge drives them, and it follows the block rule of the interface note ("Host link"): it writes at most 64 words (UPSTREAM_BLOCK) per TXE_N low seen after its last write and reads one word per RXF_N low seen after its last read.

Upstream messages carry records, read responses and trace data. Records go first, and a read response or a trace data message is sent only when no record waits or after at most 16 records messages in a row ("Host link share").

The host port reads both FIFOs of the host shell with read enables from flops, so that no decision of the port reaches a FIFO enable in the cycle in which it is made. It reads the trace FIFO whenever its own two-entry trace queue has room. It decides the read of the record FIFO one cycle ahead, at the fourth word of a record's copy, because a record that has started is copied on five consecutive cycles. A copy can be cut short only by a flush of the FIFO, and the read left over from it then has no effect.

Clocks
------

============ ================ ========================================= ==================================================
Clock        Frequency        Source                                    Contents
============ ================ ========================================= ==================================================
rx_clk[0..7] 125 MHz ±100 ppm TAP_RXC on a clock-capable pin             capture, SFD, FCS, timestamp, speed-bridge write
clk_core     50 MHz           core PLL from CLK_25M, CLKOS (VCO / 10)   engines, merge, registers, probe mux, trace control
                                                                        and ring write
clk_time     125 MHz          core PLL, CLKOP (VCO / 4)                 timebase, SDRAM controller, trace store, readback
clk_read     125 MHz          core PLL, CLKOS2 (VCO / 4), phase stepped SDRAM read data capture, elastic buffer write side
                              at run time
clk_bridge   100 MHz          BR_CLK through a zero-delay PLL           host port, bridge I/O cells
============ ================ ========================================= ==================================================

This is 12 global clocks against the 16 primary clocks of the device. Two of the four PLLs are used. The core PLL runs its VCO at 500 MHz, and the SDRAM controller steps clk_read through the PLL's dynamic phase port in eighths of the 2 ns VCO period (250 ps), 32 steps a cycle. clk_read therefore has no fixed phase against clk_time, and every path between them is a crossing. Each unit is timed alone with ``nextpnr-ecp5 --out-of-context`` at one third above its clock: 66.7 MHz for core logic, 166.7 MHz for receive, time and read logic, and 133.3 MHz for bridge logic.

Clock crossings
---------------

Every crossing is listed here with its synchronizer. nextpnr ignores ``set_false_path``, so each crossing is judged from the routed design by the crossing check (``flow/crossings.py``). The bound column gives what the routed delay between the two flops of the crossing must stay below.

=== ============================ ================================ ============================================ ============================
Row Crossing                     Signals                          Synchronizer                                 Bound on the routed delay
=== ============================ ================================ ============================================ ============================
1   rx_clk[n] to clk_core        frame words, 36 bits             async FIFO, Gray pointers, two flops         pointer skew < 8 ns
2   clk_core to rx_clk[n]        FIFO read pointer                Gray pointer, two flops                      pointer skew < 8 ns
3   clk_time to rx_clk[n]        timebase bits 31:0               Gray code, two flops, sampled at the SFD     bit skew < 8 ns
4   clk_time to clk_core         timebase bits 47:0               Gray code, two flops                         bit skew < 8 ns
5   rx_clk[n] to clk_core        RXC cycle count, 16 bits         Gray count, two flops                        bit skew < 8 ns
6   clk_core to rx_clk[n]        receive reset                    reset synchronizer of two flops, async       single bit
                                                                  assert
6a  rx_clk[n] to clk_core        receive byte count, 14 bits      Gray count, two flops, read after the clock  bit skew < 8 ns
                                                                  stops, for the length of an aborted frame
6b  both ends of every FIFO      link state of each end           two flops each way                           single bits
6c  both ends of every FIFO      pointer reset                    OR of the two end resets, async assert       single bit
6d  both ends of the register    handshake level reset            OR of the two end resets, async assert       single bit
    crossing
7   clk_core to clk_bridge       records, 160 bits                async FIFO, Gray pointers, two flops         pointer skew < 10 ns
8   clk_bridge to clk_core       record FIFO read pointer         Gray pointer, two flops                      pointer skew < 10 ns
9   clk_bridge to clk_core       register request                 four-phase handshake, data held stable,      data skew < 20 ns
                                                                  request on two flops
10  clk_core to clk_bridge       register response                four-phase handshake, data held stable,      data skew < 10 ns
                                                                  acknowledge and refusal on two flops each
11  clk_core to clk_bridge       core in reset                    two flops                                    single bit
12  clk_core to clk_time, bridge domain reset requests            pulse stretched, reset synchronizer of two   single bit
                                                                  flops
13  clk_core to clk_time         trace samples, write pointer     SDRAM write FIFO of 32 entries, Gray         pointer skew < 8 ns
                                                                  pointers, two flops
13a clk_core to clk_time         trace samples, 50 bits           write FIFO entries in LUT RAM, read through  entry data < 8 ns
                                                                  a register after the pointer has crossed
14  clk_time to clk_core         write FIFO read pointer          Gray pointer, two flops                      pointer skew < 8 ns
15  clk_core to clk_time         pre-trigger ring, 48 bits        dual-clock EBR, read only while not written  no routed path joins the
                                                                                                               clocks
16  clk_time to clk_core         capture report, tag and samples  four-phase handshake, data held stable,      data skew < 20 ns
                                 stored, 27 bits                  request on two flops
16a clk_core to clk_time         capture report acknowledge       two flops                                    single bit
17  clk_core to clk_time         readback request, ring base,     four-phase handshake, data held stable,      data skew < 8 ns
                                 count and first word, 61 bits    request on two flops
17a clk_time to clk_core         readback request acknowledge     two flops                                    single bit
18  clk_time to clk_core         memory status (TRACE_MEMORY,     two flops per bit, quasi-static, bits 1:0    bit skew < 20 ns
                                 19 bits)                         taken after two core cycles
19  clk_time to clk_core         readback running                 two flops                                    single bit
20  clk_time to clk_bridge       readback words, write pointer    async FIFO of 16 entries, Gray pointers,     pointer skew < 8 ns
                                                                  two flops
20a clk_time to clk_bridge       readback words with address and  FIFO entries in LUT RAM, read through a      entry data < 10 ns
                                 last flag, 57 bits               register after the pointer has crossed
21  clk_bridge to clk_time       readback FIFO read pointer       Gray pointer, two flops                      pointer skew < 8 ns
22  clk_read to clk_time         SDRAM read data, write pointer   elastic buffer of 4 entries, Gray write      pointer skew < 8 ns
                                                                  pointer, two flops, reset as a unit
22a clk_read to clk_time         SDRAM read data, 32 bits         buffer entries in flops, read 2 to 3         entry data < 16 ns
                                                                  clk_time cycles after they are written
23  clk_time to clk_read         elastic buffer restart           reset synchronizer of two flops, async       single bit
                                                                  assert
24  clk_core to clk_time         PPS limits (period, window and   four-phase handshake, data held stable,      data skew < 8 ns
                                 timeout), 96 bits                request on two flops
24a clk_time to clk_core         PPS limits acknowledge           two flops                                    single bit, delay < 20 ns
25  clk_time to clk_core         PPS record (capture, interval    four-phase handshake, data held stable,      data skew < 20 ns
                                 and edge count), 112 bits        request on two flops, taken only while the
                                                                  merge slot is free
25a clk_core to clk_time         PPS record acknowledge           two flops                                    single bit, delay < 8 ns
26  clk_time to clk_core         PPS lost (STATUS bit 7) and the  two flops per bit, counts in Gray code,      bit skew < 20 ns
                                 accepted and refused counts,     each changing at most once in 32 ticks
                                 65 bits
=== ============================ ================================ ============================================ ============================

The Gray bound is the smaller of the destination clock period and the shortest time between two changes of the source code. A Gray code changes one bit at a time, but once the skew between its bits exceeds the source's step, two changes can be in flight together, and a mix of them decodes to a value that never existed. For example, pointer 6, 7, 8 is Gray 000101, 000100, 001100, and read with bit 3 new and bit 0 old it gives 001101, which is 9, an entry that was never written. A FIFO pointer can step on every cycle of its own clock, while it is written or read back to back and while a flush drains it, so the record FIFO's read pointer (row 8) is bounded by the bridge period. The accepted and refused PPS counts (row 26) step at most once in 32 ticks, so the destination period binds. The data of a handshake is held from the request until the acknowledgement, so its bound is the destination period. ``flow/crossings.json`` gives each clock's period and the source step of each Gray row, and the crossing check refuses a table whose bound exceeds either.

Every row has a routed figure, and a row without one fails the crossing check. The figure is the worst routed delay of the row's paths, from the detailed net timings of the nextpnr report. A row that ends in a synchronizer also gets the worst delay from its first to its second flop (clock to Q and route). Its chains are found in the netlist, and each must have exactly the stated number of flops, at least two, with nothing but the next flop on the output of every flop before the last. The count is made on the synthesized netlist (``make crossings-netlist``) and again on every routed seed.

nextpnr does not time a LUT RAM from its write clock, so rows 13a and 20a are built from two parts. The entry is stored on the write clock edge and launched from there, as from a flop. Its figure is the write-to-read delay of the LUT RAM plus the routed arrival at the read register from the read clock, which runs through the read address and the RAM output and so covers the route from the RAM. The write-to-read delay is an assumed 0.75 ns, which must cover the WCK to F delay of the speed 8 timing database of Project Trellis (0.717 ns), and the check reads that database to confirm it. nextpnr times the write pins of the RAM against the write clock. An entry is read only after its write pointer has crossed, at least two destination cycles after the write, so the bound of one destination period, as for the pointers, leaves that margin untouched.

The ring (row 15) is written on clk_core and read on clk_time through the two ports of its EBR. Its figure is the statement that no routed path joins the clocks, which the check confirms on every EBR of the ring: each port input sees only its own clock, each output reaches only registers on the clock of its port, and the report holds no path into the ring from the other clock. The refusal rules of the trace registers keep a read and a write of the ring apart in time. The record FIFO keeps its entries in EBR, and the write FIFO and the readback FIFO keep theirs in LUT RAM.

The memory status (row 18) is a quasi-static bus. Bits 18:2 change only during training, while bits 1:0 are both clear, and then stay fixed until the next time reset. Each bit has its own two flops, and the core takes bit 0 or 1 only once it has been seen set in two core cycles running. The bits that it qualifies have then had one more core period to arrive, which holds while their skew stays below 20 ns. A time reset clears the status at once, and the flops of bits 18:2 can see it a core edge before those of bits 1:0. The core therefore holds bits 18:2 from the second cycle with bit 0 or 1 set and reads them as zero while both are clear, so a read returns either the whole status of before the reset or zero.

The elastic buffer (row 22) is written on every clk_read cycle and read on every clk_time cycle. Both clocks run at 125 MHz from one VCO, so the fill stays constant while the phase stands still. The controller restarts the buffer after every phase change, resetting both ends, and the reader then starts two synchronizer cycles after the first write and reads every cycle without looking at the writer again. An entry is read 2 to 3 clk_time cycles after it is written and overwritten 1 to 2 cycles after it is read, at every phase, so the entry data has a bound of two clk_time periods. The four entries are flops, so nextpnr times row 22a from clk_read to clk_time like any other flop-to-flop path. Training measures the read latency at the phase that it sets, after the last restart.

The PPS unit adds rows 24 to 26. All of them lie between clk_core and clk_time inside the subsystem.

- The three limits cross together as one held word (row 24) after every write to one of them and after every core reset, and the time side loads all three on one tick. An edge is therefore judged with either the old set or the new one, never with a mix.
- The record (row 25) is held on the time side from its request until the acknowledgement returns. The core side takes it and acknowledges only while the merge slot is free, so the word can wait for the slot for any number of core cycles and does not change while it waits.
- The accepted and refused counts change at most once in 32 ticks (256 ns), so their Gray codes (row 26) change one bit at a time when the core samples them, and the 20 ns bound keeps the skew between their bits well inside that. STATUS bit 7 is a single level on its own two flops.
- The acknowledgements (rows 24a and 25a) are single bits. Each is bounded by one destination period, so the round trip of a handshake stays at its flop count plus at most one cycle on each side.

The PPS pin has no row, because it is not launched by a clock of the design. It enters clk_time through the two flops of its own synchronizer (``u_pps/u_sync``). The crossing check leaves paths from pins to the interface budgets and does not count these flops. The synchronizer check of the ASIC hand-off ("Checks") counts them.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released synchronously by a reset synchronizer in that domain. A crossing is reset as a unit. When either end is reset, both ends flush, the writer is held until the reader has taken the new pointer, and the port refuses transfers until both ends are out of reset. A handshake realigns from the side that was not reset. No port takes a transfer while the logic behind it is in reset.

============================ =========================================================================================
Reset                        Effect
============================ =========================================================================================
Board (RESET_N or PLL lock)  Every domain below, the PHY resets, BR_RESET_N, and the bridge pin stage with its block
                             count.
Core alone                   The engines are flushed, the counters cleared, both banks made invalid and not loaded,
                             STATUS bits 6:0 cleared, TAP_ENABLE set to 0xFF and every engine gate opened. The
                             speed-bridge FIFOs and the record FIFO are flushed from both ends, the register crossing
                             realigns from the bridge side, and downstream commands wait in the bridge until the
                             reset ends. Every tap relinks after one good clock monitor window, so frames on the wire
                             for about 82 to 190 µs are not received. The first record afterwards is a timebase
                             record.

                             Trace: the capture in progress ends without a done flag, and the trace registers take
                             their reset values. The SDRAM write FIFO is flushed from both ends. A readback in
                             progress runs to its end. The ring and the SDRAM keep their contents, but no register
                             describes them any more.

                             PPS: the limit registers return to their defaults and are sent to the time side again,
                             which keeps its last set until they arrive. A PPS record waiting in the merge slot is
                             lost, and the edge count, which the core reset does not reach, shows the gap in the next
                             PPS record. A record whose handshake is still open when the reset ends is taken again
                             after it, so the host can receive one record twice with the same edge count.
                             PPS_CAPTURE_LO and PPS_CAPTURE_HI read 0 until the merge takes the next record. The core
                             side of the status synchronizer is cleared with the core, so for up to three core cycles
                             after the reset ends STATUS bit 7 reads clear and PPS_EDGES and PPS_REFUSED read 0.
Time logic alone             The timebase count is never cleared, so no sampler sees a jump. SD_CKE falls at
                             the next clk_time edge, and SD_CLK gives one more rising edge and then stays low
                             until the reset ends.

                             SDRAM: the controller starts again with the power-up wait, initialization and read
                             training, which writes its pattern at the start of the SDRAM. Nothing refreshes the
                             SDRAM during the reset and the power-up wait, so its contents are lost. The elastic
                             buffer is reset with the controller.

                             Trace: the capture in progress ends with OVERFLOW set. The write FIFO and the readback
                             FIFO are flushed from both ends. A readback in progress ends, and its last message may
                             lack status 1. A readback request that is still crossing when the reset comes is
                             delivered again after it, and its SDRAM reads wait for training. ARM waits until
                             training passes.

                             PPS: none. The capture, the acceptance state, both counts and the time side of the three
                             PPS crossings run on, so an edge in the first tick after the reset ends is judged as any
                             other.
Bridge alone                 Host port state is reset, the record FIFO and the readback FIFO are flushed from both
                             ends, and the register crossing realigns from the core side. A command half received is
                             lost whole. The pin stage and the block count keep their state. While the reset holds
                             the record FIFO, rec_free reads 0, so digest records are dropped and counted as for a
                             full FIFO, and a drop record follows once DROP_RESUME entries are free.

                             Trace: the words in the readback FIFO and in the message being sent are lost. The
                             readback goes on, and each later message names its first word, so the host sees the gap.
Tap receive domain alone     The receiver and the speed-bridge write side are reset. The core side closes an open
                             frame with one aborted count and discards words until a START written after the reset.
============================ =========================================================================================

The timebase and the PPS unit have a power-on reset only (rst_por_n), released once after the core PLL first locks. Neither the board reset nor a time logic reset reaches them, because a time logic reset retrains the SDRAM and must not reopen the acceptance of PPS edges. clk_read has no reset request of its own, because nothing but the DQ capture cells and the write side of the elastic buffer runs on it. The PLL is not reset with the time domain, so clk_read keeps its stepped phase through a time reset. The training therefore first loads the static phase of CLKOS2 (PHASELOADREG), which is that of clk_time, and counts its steps from there, so TRACE_MEMORY bits 6:2 always give the phase against clk_time.

The bridge pin stage (the I/O cell flops of the bridge signals and the block count) is reset only with the board, through its own synchronizer on clk_bridge. A bridge-domain reset of the image does not reset the bridge, so a block that the bridge has opened stays open and the count must keep following it.

Records held in a FIFO that a reset flushes are discarded and not counted. Every reset can be requested alone through the RESET register, so each one is tested alone in mid-traffic, with an access in the first cycle after it ends.

Tap recovery
~~~~~~~~~~~~

The core side owns the recovery of a tap, because a receive domain without a clock can write nothing.

- A monitor in clk_core counts RXC cycles over windows of 4,096 core cycles (81.9 µs). A window is good when it holds 10,240 cycles within ±6 (±586 ppm). A count that does not move for 16 core cycles is a stopped clock. A stopped clock, a 2.5 MHz clock (seen as stopped) or a 25 MHz clock (about 2,048 a window) is link down, counted in LINK_DOWN.
- On link down the core side holds the tap's receive reset, takes what is left in the FIFO, and closes any open frame with an END whose aborted bit is set.
- The reset is released only after RXC has run at 125 MHz for STABLE_CYCLES (8,192) receive cycles, which the monitor checks as one whole good window. The FIFO is then relinked, and the core discards words until a START written after the reset. A tap is back 82 to 190 µs after its clock returns.
- After reset the receiver waits for RX_CTL low before it hunts for a preamble, so it never starts inside a frame.

A link drop with the clock still running ends the frame with RX_DV low before its FCS. The receiver cannot tell that from a frame end, so the frame is counted in FCS_ERRORS, or in RUNTS below 64 bytes. The other taps are not affected, because every shared resource downstream drops rather than waits.

Power-up
--------

Every strobe, command and output enable is inactive from the end of configuration, before any clock edge and before either PLL locks. The bridge strobes and the SDRAM commands, addresses and masks leave output registers of their I/O logic (OREG), whose configuration level is set per register (OUTREG.REGSET). An ODDRX1F has a reset and no set, so it comes out of configuration low, and it is kept only where low is inactive: BR_DATA and BR_BE, whose enables are I/O registers that come out of configuration released, and SD_CLK. The link reset and the SDRAM controller's reset then hold the same levels until the image leaves reset. SD_CLK runs only while the controller asks for CKE, that is while the time domain is out of reset. Its first rising edge comes a cycle and a half after SD_CKE rises, and the controller then holds COMMAND INHIBIT for its 100 µs power-up wait. Note that the SDRAM therefore sees no clock while CKE is low, where a power-up sequence of its class asks for a stable clock first. That would need the core PLL lock at ``sdram_io``, which has no such port. On a time reset SD_CKE falls at the next clk_time edge, and SD_CLK gives one more rising edge with CKE low and then stays low until the reset ends.

BR_RESET_N and TAP_PHY_RST_N follow RESET_N directly, so the bridge and the PHYs are reset for as long as the board holds RESET_N low, but not while the image waits for its PLLs.

=================================== ================ ======================== ======================== ==========================
Pins                                During           After configuration,     PLLs locked, RESET_N     After reset release
                                    configuration    PLLs not locked          low
=================================== ================ ======================== ======================== ==========================
BR_WR_N, BR_RD_N, BR_OE_N,          high impedance,  high                     high                     driven by the host port
BR_SIWU_N                           board pull-up
BR_DATA, BR_BE                      high impedance   high impedance           high impedance           driven only on writes
BR_RESET_N                          high impedance,  RESET_N                  low                      high
                                    board pull-down
TAP_PHY_RST_N                       high impedance,  RESET_N                  low                      high
                                    board pull-down
SD_CLK                              high impedance,  low, still               low, still               125 MHz, starting low
                                    board pull-down
SD_CKE                              high impedance,  low                      low                      high
                                    board pull-down
SD_CS_N                             high impedance,  high                     high                     command
                                    board pull-up
SD_RAS_N, SD_CAS_N, SD_WE_N         high impedance   high                     high                     command
SD_A, SD_BA                         high impedance   low                      low                      address
SD_DQM                              high impedance,  high                     high                     mask
                                    board pull-up
SD_DQ                               high impedance   high impedance           high impedance           driven only on writes
LED[0]                              high impedance   low until the core PLL   high                     high while locked
                                                     locks
LED[1]                              high impedance   low                      low                      high while a tap is up
=================================== ================ ======================== ======================== ==========================

The state of the pins while the device configures is taken to be high impedance (assumed, the family data sheet was not available), so the board pulls of the board note set those levels. The four-state run samples every output once a nanosecond in the three columns after configuration and fails on any pin off its level. After release it requires SD_CKE to rise and SD_CLK to run. ``budget.py --check`` checks the configuration level of every launch register and bus enable, in the RTL and in the routed design.

ASIC boundary
-------------

The subsystem (``ipd_subsystem``) goes into the ASIC with two clocks, clk_core and clk_time. Every port but pps is timed against one of them as it arrives at the boundary. pps is an asynchronous input.

========== ================================================================ ============================================
Clock      Ports                                                            Note
========== ================================================================ ============================================
clk_core   clk_core, rst_core_n                                             reset asserted asynchronously, released on
                                                                            clk_core
clk_core   tap_word, tap_valid, tap_ready, tap_link_up, tap_in_reset,       read side of the speed bridges
           tap_link_down_event
clk_core   reg_request_*, reg_response_*                                    core side of the register crossing
clk_core   rec_data, rec_write, rec_free                                    write side of the record FIFO
clk_core   reset_core_pulse, reset_time_pulse, reset_bridge_pulse,          to the reset control of the shell
           reset_tap_pulse
clk_core   probe, record_drop_start, trace_reg_*                            probe buses and the trace register window
clk_core   test_enable                                                      static, scan mode, tied low in the image
clk_time   clk_time, rst_por_n                                              power-on reset, released once
clk_time   time_gray_tap                                                    Gray code, sampled in the receive domains
none       pps                                                              asynchronous, from the PPS pin, brought
                                                                            into clk_time by two flops inside
========== ================================================================ ============================================

No port sits on a divided clock, and every port but pps is timed against clk_core or clk_time as listed.

- The subsystem has no clock divider and needs none. Its slow steps, such as the rule broadcast and the SipRounds, are clock enables on clk_core flops, so they need no clock of their own. The one other clock, clk_time, arrives at the boundary as a clock in its own right.
- Each engine runs on a gated clk_core from its own ``ipd_clock_gate`` ("Engine clock gates"). The gates stay inside the boundary, and every port stays on clk_core. Two ports are fed from flops behind a gate: the probe bus, launched by the probe registers of the engines, and tap_ready, which passes through logic from the slot state of each engine.
- The ASIC times these two ports by declaring each gated clock as a generated clock of clk_core at the output of its gate cell, with division one and the same edges. Clock tree synthesis balances the gated branches against the ungated clk_core sinks, so a path from a flop behind a gate starts at the clk_core edge plus the insertion delay of its branch, gate cell included. The ports are then timed against clk_core at the boundary, and no further clock is given there.
- test_enable is a static scan-mode input, tied low in the image. It opens every gate, in the gate cell and through the gate flop, so that every engine flop is clocked during scan shift and capture.
- In this image clk_core and clk_time come from one PLL (VCO 500 MHz divided by 10 and by 4), but clk_core is not a divided clk_time, because the ratio is 2.5. The subsystem assumes no phase between them. Its internal crossings, the timebase Gray code (row 4) and the PPS limits, record and status (rows 24 to 26), end in two flops each, and no path relies on the edges that the two clocks share every 40 ns. The ASIC can therefore make them from one PLL or from two sources.

The requirement shares the chip's IR-drop limit out between the levels of the hierarchy, because their drops add. This level sets no IR-drop figure and claims none, because the image runs on the FPGA's own supply network and nothing measured on it carries over. The ASIC integration must therefore:

- give the subsystem its share of the limit and design the subsystem's power grid to that share,
- sign off the subsystem's timing at the supply left after the chip-level drop and this share together,
- analyse the worst activity that the subsystem can see. That is eight taps of minimum frames with every engine hashing and the probe buses toggling, and the step from idle to that load when frames reach all eight taps together. The top-level testbench can produce both, but no activity has been taken from it.

The engine gates step the clk_core tree load when they open. The largest step is all eight gates opening on one edge, which follows a TAP_ENABLE write that enables every tap, a core reset, and every template write while the taps are disabled. A bank load writes 256 template words, one every 26 bridge cycles or so, so it steps the load 256 times in about 66 µs. The share must allow for these steps on top of the step from idle to full traffic above.

Configuration banks
-------------------

Templates, rules, the hash key, the prefix length, the VXLAN port and the GENEVE word are held in two banks. The host writes the shadow bank and requests a swap, so a changed mask needs no rebuild. The register unit keeps the master copy of both banks in EBR for readback and broadcasts every bank write: templates into each engine's template RAM and rules into the rule table. The key, P, the VXLAN port and the GENEVE word stay in flops per bank in the register unit, which every engine reads, so no engine holds a copy that a stopped clock could leave stale. GENEVE adds no template type, because the GENEVE header is never digested, and the template RAM keeps its 16 types.

The bank is a property of the frame, never of the engine. The intake tags each frame with the active bank at its START word, and the tag travels with the frame to the record. An engine with no frame in flight, or with its tap down, therefore switches at once. Each engine reports which banks its frames carry, and the swap stays pending until no engine holds a frame of the old bank. Writes to the bank space before then are refused and flagged, because they would change the configuration of frames still in flight.

Rules reach the engines on one broadcast from the rule table, one entry a cycle. The rotor sends the 16 rules of one bank and chooses the bank of the next 16 as it reads entry 15, from the active bank and swap_pending of that cycle.

- While no swap is pending it sends the active bank alone, so a match of the active bank sees its 16 rules in 16 cycles.
- While a swap is pending (from the swap until no engine flags the old bank busy) it alternates the two banks, 16 entries each, because frames of the old bank are still in flight. A match then takes up to 33 cycles, or 32 cycles a frame back to back.

A frame whose START met the swap holds the old bank, and the old bank stays busy until its record leaves, so its rules keep coming round. When swap_pending clears, the rotor finishes the block that it is sending, so entries of the old bank can reach rule match for 19 cycles more. The broadcast format, the shared broadcast register and the write hold of the rule table are those of release 1.1. Rule writes go to the shadow bank, which is not broadcast while no swap is pending.

The register unit refuses a swap until 8,192 core cycles (164 µs) after the previous swap cleared, as it refuses one while a swap is pending. Without that spacing a host that swaps back and forth keeps the rotor alternating, and minimum frames at an 8-byte gap are lost again (LR-3). The spacing is derived under "Swap spacing".

A core reset marks both banks invalid. The bank memories have no defined contents after a reset in the ASIC, and the EBR initial contents of this image must not hide that, so no frame is digested until the host has loaded a whole bank with one 1024-word write command and swapped to it. Frames arriving before that are counted as NOT_SELECTED.

Rates and buffers
-----------------

- A minimum frame with preamble, SFD and gap takes 84 byte times, 672 ns, which is 33.6 core cycles. Its 64 bytes are 16 words, so the intake takes 18 words (START, 16 DATA, END) and every engine step has about 17 cycles of its own overhead per frame.
- The core reads 32 bits per cycle, 1.6 Gb/s per tap, against 1 Gb/s of line rate, so the speed-bridge FIFO fills only while the engine stalls.
- The speed-bridge FIFO is 2048 words (4 EBR). A frame takes at most 130 words, so the FIFO holds 15 full windows or 113 minimum frames. A frame is admitted only if 130 words are free at its SFD, so no partial frame reaches the parser.
- The digested string is at most 512 bytes, 128 words, which the digest core takes in about 136 cycles. A 512-byte string needs a frame of at least 530 bytes, which arrives every 220 cycles.
- Eight taps of minimum frames give 8 × 10^9 / 672 = 11.9 million records a second, 238 MB/s. The merge stores up to one record per core cycle, 50 million a second.
- With 8-byte gaps eight taps of minimum frames give 13.51 million records a second with a 2-byte preamble and 13.70 million with the SFD alone ("Short gaps and preambles").
- Upstream, a records message of 16 records is a header word and 80 words, 20.25 bytes a record. Records therefore need 241 MB/s with 12-byte gaps, and 273.6 and 277.4 MB/s with 8-byte gaps, against the assumed 300 MB/s of the host link. Register responses and trace readback use the rest, with records first ("Host link share").
- The record FIFO is derived from an assumed host stall of 80 µs (assumed figure) at the highest record rate, 13.70 million a second, which makes 1,096 records. We round up to 2,048 entries of 160 bits (18 EBR of 2,048 × 9 bits), which cover 149 µs at that rate. One entry is kept for the drop record, and drops can start with up to three more free, because the merge takes its writes of the last four cycles off the free count (interface note, "Drop record"). Release 1.1 had 1,024 entries (9 EBR), sized for 11.9 million records a second. At 13.70 million that FIFO is full after 74.7 µs of the stall, and storing resumes 34.6 µs after the stall ends, so about 546 records are lost (LR-1).
- When the record FIFO is full, records are dropped and counted per tap, and storing resumes only when DROP_RESUME entries (512 by default, 4 to 2,048) are free. Without that margin a host that takes 10 million records a second against 11.9 million arriving would receive almost only drop records, because each freed entry would take a new drop record and the next digest record would find the FIFO full again. With it, the host receives one drop record for every gap of at least 512 records.
- Frames shorter than 64 bytes arrive up to every 9.6 core cycles. The receiver passes them as a lone END with the runt bit, so they cost one intake cycle and no parse.
- Trace needs 48 bits × 50 MHz = 300 MB/s. The SDRAM gives 125 MHz × 32 bits = 500 MB/s, or 350 MB/s at 70% efficiency. Its 32 MiB hold 111.8 ms of post-trigger trace.

Engine rate at every frame length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An engine must take every frame that the line can bring, whatever its length and header stack, down to the shortest gap and preamble that a receiver can see ("Short gaps and preambles"). A frame of L bytes arrives every (L + gap + preamble) × 8 ns, the preamble counted with its SFD, which is 0.4 × (L + gap + preamble) core cycles. We derive the engine's cycles a frame for the longest walk that a frame of each length from 64 to 1,518 bytes can need, with P = 256, and compare them with the line time in three cases:

- the standard 12-byte gap and 8-byte preamble,
- an 8-byte gap with a 2-byte preamble,
- an 8-byte gap with the SFD alone.

``python3 tools/rates.py`` does the derivation for this release, and ``--design 1.2``, ``--design 1.1`` and ``--design 1.0`` for the earlier ones. ``make rates-check`` fails if any length misses line time in any case, requires the release 1.1 design to miss, and compares the rate table of the top-level testbench (``tb/top/rates.cpp``) with the derivation.

The longest walk of a length is found by enumerating every header stack that the parser walks and that ends within byte 256 and the frame, with every tunnel kind enabled: up to two tags, four labels, two IPv6 extension headers, two tunnel levels of any kind, GENEVE with 0 to 252 option bytes, and the transport headers. A walk step is one view word, a skip word included. The digested string is taken as the headers from byte 14 to byte 256 followed by P bytes of payload, at most the frame less its Ethernet header and FCS.

The step that ends a walk is a walk step too. After any header that the walk goes on from, the parser reads the next word and checks it, so a frame that ends with an accepted header still takes one step at its end. Behind GENEVE options nothing checks the inner Ethernet header before its EtherType step, because the GENEVE step checks only its own header. A frame that ends with the options therefore takes the 5 or 6 skips to the EtherType step and stops there. Such a cut GENEVE header is the longest walk of most lengths, three or four steps longer than a stack whose words are all walked (IPv4 options, IPv6 extension headers). Release 1.2 counted neither the last step nor these skips, and put the smallest margin at 3.00 cycles at 66 bytes with the SFD alone.

The carrier stacks are enumerated with the others, at the first and at the second level. The control word step and the protocol 143 step turn the view, as a VXLAN header does, and are followed by 2 or 3 and by 1 or 2 skips. A GRE header with an MPLS type keeps the alignment and skips its optional words, and each label after it is one step. A pseudowire is the shortest way to a first turn, so a GENEVE header behind it turns the view back with 6 skips where a first-level GENEVE header needs 5. The longest walk therefore grows by one step at 76, 77, 80, 81, 84, 85, 88 and 89 bytes, and no smallest margin changes ("CARRIER STACKS" in the output of ``tools/rates.py``, and ``--stacks 1.2`` for the stacks of release 1.2).

Each stage has its own figure, the cycles that it needs for a frame when frames wait for it:

- Intake takes START, the data words (at most 128, the first 512 bytes) and END, one a cycle.
- The parser spends the start, the slot read, the ahead stage and the view stage before the first step, and RESOLVE and PREFIX after the last, so done rises walk + 6 cycles after start. It returns to idle on the cycle after the result is taken and can start again then, so it needs walk + 7 cycles a frame.
- Rule match is done 17 cycles after its start while the rotor sends the active bank alone, and the next match can start a cycle later. It needs 18 cycles a frame.
- The gather fetches one word more than it sends, because the rotation reads ahead, and the digest core takes a word a cycle with two SipRounds per 8-byte block. The length byte goes into the last block, so a string of S bytes needs 2 × ⌈(S + 1) / 8⌉ cycles, and the finalization rounds, REPORT, done and the result add 11. The gather takes its next job two cycles after the record step has taken the result, so it needs 2 × ⌈(S + 1) / 8⌉ + 13 cycles a frame.
- A reorder buffer slot is held from START until the gather has fetched its last word: the intake words, walk + 6 cycles of parse and the string's words plus 3 cycles of gather. The two slots together give half of that a frame.

The stages also wait on one another. A slot is filled again only after the gather has read it, and the gather starts only after the previous record has left. A match waits only for the previous match, for its key and for a free hit entry, and it no longer waits for a record. ``tools/rates.py`` steps the start and end cycle of every stage for 400 frames of one length under a backlog and fits the rate through the frame starts after the first fifth. The stages settle into a pattern of a few frames, so a rate from the first and last start alone would be off by part of a pattern. Where the engine figure lies above every stage alone, the stages wait on one another and the bound is shown as "waits". In this release no length waits, and the slots bind at every length.

Critical lengths
^^^^^^^^^^^^^^^^

Every length from 64 to 1,518 bytes is within line time in all three cases. The table gives the lengths of the smallest margin, and 64 bytes beside them. The line time differs between the cases by a constant, so the critical lengths are the same in each. Cycles are core cycles of 20 ns.

====== ==== ====== ====== ===== ====== ===== ====== ====== ============= ============= =============
Length Walk String Parser Match Gather Slots Engine Bound  Margin, 12-   Margin, 8-    Margin, 8-
                                                           byte gap      byte gap, 2-  byte gap, SFD
                                                                         byte preamble alone
====== ==== ====== ====== ===== ====== ===== ====== ====== ============= ============= =============
64     15   46     22     18    25     27.0  27.00  slots  6.60          2.60          2.20
67     16   49     23     18    27     28.5  28.50  slots  6.30          2.30          1.90
77     19   59     26     18    29     32.5  32.50  slots  6.30          2.30          1.90
====== ==== ====== ====== ===== ====== ===== ====== ====== ============= ============= =============

The smallest margin of each case lies at 67 and 77 bytes: 6.30 cycles at the standard gap, 2.30 with a 2-byte preamble and 1.90 with the SFD alone. At 67 bytes the longest walk is a GENEVE header with 12 option bytes and one byte of its inner Ethernet header (16 steps), and at 77 bytes a pseudowire with a GENEVE header behind it, cut in the same way (19 steps). After 77 bytes the smallest margin grows by about 0.1 cycles every four bytes, to 2.50 cycles at 101 bytes and 6.50 at 256, because the line time grows by 0.4 cycles a byte and the slot figure by 0.375 at most. The long set sends these stacks, named in the next section.

Hold register and rule broadcast
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 1.0 the parser was released only when its frame's match started, so a frame cost its walk plus about 7 cycles, rounded up to the next 32-cycle rotation of the rule table. Walks of 26 to 57 steps cost 64 cycles, and 22 lengths from 118 to 139 bytes missed line rate at the standard gap, the worst by 8.8 cycles at 118 bytes (``--design 1.0``). Release 1.1 added the hold register, which released the parser as soon as the gather job and the hold register had taken their parts.

In release 1.1 a match still started only once per rotation, and not while the previous frame's hit waited for its record, so rule match needed 32 cycles a frame. Every length met line time at the standard gap, the smallest margin being 1.60 cycles at 64 bytes (rule match). With 8-byte gaps the rotation bound the short frames: 64 to 69 bytes missed line time with a 2-byte preamble and 64 to 70 bytes with the SFD alone, the worst by 2.40 and 2.80 cycles at 64 bytes (``--design 1.1``). This release removes the rotation from the rate. The rotor sends the active bank alone, a match starts at any entry, and its hit waits in a hit entry, so rule match needs 18 cycles a frame and binds at no length.

Measured rates
^^^^^^^^^^^^^^

The long-set scenarios of ``tb/top/rates.cpp`` send each stack on all eight taps at once, from the ``tb_rate`` suite of ``tb/traffic.py``. Every frame of a run must give its record, BRIDGE_DROPS must not rise, and FRAMES and DIGESTED must rise by the frames sent. The SFD spacing on the wire is checked against the gap and preamble asked for, within the tap clock's 100 ppm and 80 ps of edge jitter. The named stacks are the worst of their kind at their length:

- ``vxlan_v6_tcp``: 128 bytes of Ethernet, IPv4, UDP to 4789, VXLAN, Ethernet, IPv6 and TCP, a walk of 27 steps.
- ``geneve_v4_tcp``: 126 bytes of Ethernet, IPv4, UDP to 6081, GENEVE with 32 option bytes, IPv4 and TCP, a walk of 27 steps, on the bank ``geneve``.
- ``tagged_v6_tcp``: 138 bytes of Ethernet, two tags, four labels, IPv6 with 8 and 16-byte extension headers and TCP with 12 option bytes, a walk of 27 steps.
- ``walk_<length>``: every header word walked, IPv4 options or IPv6 extension headers up to the end of the headers, with P = 256 from the bank ``wide``. The last step of these stacks does not fail, so their walk is three or four steps shorter than the longest of the length.

The figures of this release are derived and have not been measured yet. The measured column holds the release 1.1 figures, taken on the release 1.1 design in the long set of its release run (seed 1, engine 3), where every stack also ran at the standard gap on all eight taps without losing a frame. They were measured behind a backlog, as the engine's cycles a frame in overload, and the number of records timed is given in parentheses.

============== ====== ==== ============ ============ ============ ============= ======
Stack          Length Walk Release 1.1  Release 1.1  Release 1.2  Line, 8-byte  Margin
                           derived      measured     derived      gap, SFD
                                                                  alone
============== ====== ==== ============ ============ ============ ============= ======
walk_64        64     12   32.00        31.98        25.50        29.2          3.70
walk_66        66     13   32.00        not sent     27.00        30.0          3.00
walk_71        71     14   32.00        not sent     28.50        32.0          3.50
walk_83        83     17   34.13        34.13 (601)  33.00        36.8          3.80
walk_98        98     21   42.67        42.67 (600)  38.50        42.8          4.30
walk_123       123    27   48.00        48.00 (396)  48.00        52.8          4.80
walk_128       128    28   49.07        49.07 (338)  49.00        54.8          5.80
vxlan_v6_tcp   128    27   42.67        42.66 (165)  42.50        54.8          12.30
geneve_v4_tcp  126    27   42.67        42.66 (174)  40.00        54.0          14.00
tagged_v6_tcp  138    27   48.59        48.60 (192)  48.50        58.8          10.30
walk_256       256    60   97.00        97.00 (218)  97.00        106.0         9.00
walk_516       516    61   162.00       162.00 (41)  162.00       210.0         48.00
walk_1518      1518   61   162.00       not timed    162.00       610.8         448.80
============== ====== ==== ============ ============ ============ ============= ======

In release 1.1 the stack ``walk_64`` outran the engine at 8-byte gaps, and a burst of it past its limit left the speed-bridge FIFO full, so every other stack was timed behind that backlog. In this release no stack outruns the engine at either short case, so the burst-limit scenarios expect no loss, and the release 1.1 figures of burst limits and overload stay in the run record of that release. The long set sends sustained 8-byte-gap traffic with 2-byte preambles and with the SFD alone on all eight taps with the ``walk_<length>`` stacks (``gap8_runs``), and requires every record with no frame lost. ``make rates-check`` holds the derived column of the testbench's table to ``tools/rates.py``.

The longest stacks end on a step that fails. They are the longest walk at the critical lengths, and for each carrier service at each level the longest walk of the stacks that hold it, at the length of its smallest margin:

- ``geneve_cut_67``: Ethernet, IPv4, UDP to 6081, GENEVE with 12 option bytes and one byte of its inner Ethernet header.
- ``pw_geneve_cut_77``: Ethernet, a label, a control word, Ethernet, IPv4, UDP to 6081, GENEVE and one byte of its inner Ethernet header.
- ``gre_mpls_geneve_cut_83``: Ethernet, IPv4, GRE with type 0x8847, a label, IPv4, UDP to 6081, GENEVE and one byte of its inner Ethernet header.
- ``eoip_geneve_cut_89``: Ethernet, IPv4 with protocol 143, Ethernet, IPv4, UDP to 6081, GENEVE and one byte of its inner Ethernet header.
- ``pw_pw_cut_67``: Ethernet, a tag, a label, a control word, Ethernet, a label, a control word, Ethernet to IPv4 and one byte of the IPv4 header.
- ``pw_eoip_cut_75``: Ethernet, a label, a control word, Ethernet, IPv4 with protocol 143, Ethernet to IPv4 and one byte of the IPv4 header.
- ``ip_gre_mpls_cut_67``: Ethernet, IPv4 in IPv4, GRE with a key and type 0x8847, and one byte of a label.

The string of a carrier stack is its inner IP header with the payload after it, shorter than the string that the derivation takes for the length, so these stacks keep more margin than the critical lengths. ``make rates-check`` requires a row in the testbench's table for each of them, and for the longest walk of each critical length. ``gap8_longest`` sends each stack on all eight taps at an 8-byte gap with the SFD alone, 8,000 frames of the first four and 4,000 of the others, on the bank ``carrier`` (GENEVE on port 6081 and bank word 0x007 at 7). No payload of these stacks reaches the 64 bytes of P in that bank, so their strings are those of P = 256. It requires every record to equal the model's and no frame to be lost.

====================== ====== ==== ====== ====== ================= ======
Stack                  Length Walk String Engine Line, 8-byte gap, Margin
                                                 SFD alone
====================== ====== ==== ====== ====== ================= ======
geneve_cut_67          67     16   49     28.50  30.4              1.90
pw_geneve_cut_77       77     19   37     30.00  34.4              4.40
gre_mpls_geneve_cut_83 83     20   37     31.00  36.8              5.80
eoip_geneve_cut_89     89     22   37     33.00  39.2              6.20
pw_pw_cut_67           67     14   1      21.50  30.4              8.90
pw_eoip_cut_75         75     16   35     27.50  33.6              6.10
ip_gre_mpls_cut_67     67     14   29     25.00  30.4              5.40
====================== ====== ==== ====== ====== ================= ======

Short gaps and preambles
~~~~~~~~~~~~~~~~~~~~~~~~

A receiver at 1000 Mb/s can see inter-frame gaps as short as 8 bytes, and frames that have lost part of their preamble on the way (IEEE 802.3, the inter-frame gap notes and the GMII receive rules). The receiver takes a frame after any preamble of 0 to 7 bytes of 0x55, so an SFD straight after idle starts a frame. A byte with RX_ER before the SFD is taken as a preamble byte, or as the SFD if it reads 0xD5, and the frame is counted in ABORTED. A burst with any other byte before its SFD is not a frame, and the receiver ignores it to the end of RX_DV. A minimum frame with an 8-byte gap and a 2-byte preamble (one 0x55 byte and the SFD) takes 74 byte times, 592 ns, which is 29.6 core cycles. With the SFD alone it takes 73 byte times, 29.2 cycles, and with the whole preamble 80 byte times, 32.0 cycles.

Under a backlog the engine takes a minimum frame in 27.0 cycles, bound by the two reorder slots, and every length keeps line time in both short cases ("Critical lengths"). The smallest margin is 2.30 cycles with a 2-byte preamble and 1.90 cycles with the SFD alone, both at 67 and 77 bytes, where the slots bind. A burst of any length therefore leaves at most a few frames in the speed-bridge FIFO, and no burst limit applies.

============================================= =========================== =========================== ======================
Figure, minimum frames on all eight taps      8-byte gap, 2-byte preamble 8-byte gap, SFD alone       12-byte gap, 8-byte
                                                                                                      preamble
============================================= =========================== =========================== ======================
Line time, cycles                             29.6                        29.2                        33.6
Engine, cycles                                27.0                        27.0                        27.0
Records a second, eight taps                  13.51 million               13.70 million               11.90 million
Upstream with framing                         273.6 MB/s                  277.4 MB/s                  241.1 MB/s
Share of the assumed 300 MB/s link            91.2%                       92.5%                       80.4%
============================================= =========================== =========================== ======================

All figures of the table are derived. The downstream consequences are worked out under "Rates and buffers" (the record FIFO) and "Host link share" (readback and register reads).

Release 1.1 took one minimum frame per 32-cycle rotation of the rule table, 1.5625 million frames a second per tap. A burst at 29.6 cycles a frame added 1 - 29.6 / 32 = 0.075 frames to the speed-bridge FIFO for every frame. The FIFO admits a frame while 130 of its 2048 words are free, so it holds (2048 - 130) / 18 = 106.6 minimum frames of backlog, and a burst of about 1,421 frames filled it. The phase of the rotation moved the first loss by up to one frame of backlog. These are the figures of the release 1.1 run, kept for comparison.

================================================ ============== ================ =======================
Figure, release 1.1                              Derived        Measured         Release 1.2, derived
================================================ ============== ================ =======================
Longest burst without loss, 2-byte preamble      1,407 to 1,421 1,407 to 1,422   no limit
Longest burst without loss, SFD alone            1,206 to 1,218 not measured     no limit
Core cycles a minimum frame                      32.0           31.98 to 32.00   27.0
================================================ ============== ================ =======================

The release 1.1 measurements came from ``burst_limit`` on seeds 1 to 6 and ``burst_spread`` on seed 1, with a 2-byte preamble. Release 1.1 also stated that only 64-byte frames outran its engine at an 8-byte gap. The derivation shows 64 to 69 bytes with a 2-byte preamble and 64 to 70 bytes with the SFD alone, because the rotation held every short frame at 32 cycles, above its line time up to those lengths. The burst scenarios sent 64-byte frames only, so the other lengths were not measured.

- Frames dropped at a full speed-bridge FIFO are dropped whole and counted in BRIDGE_DROPS of their own tap, with the END of the next frame admitted. The other taps are not disturbed, because each has its own FIFO and engine.
- ``preamble_lengths`` sends every preamble from the whole 8 bytes down to the SFD alone, 12 frames of each on every tap with 8-byte gaps, and requires a record for every frame and FRAMES equal to the frames sent.
- ``preamble_errors`` puts RX_ER on each byte of an 8-byte preamble, on both bytes of a 2-byte preamble and on the SFD alone, every case between two good frames on every tap. The errored frame must raise FRAMES, BYTES and ABORTED and give no record, and the good frames must be digested.

Trace write FIFO
~~~~~~~~~~~~~~~~

An 8,192-sample ring that drained into the SDRAM at the rate it fills would overflow at the first refresh (DR-8). The ring is therefore frozen at the trigger, and post-trigger samples pass through the SDRAM write FIFO, which must hold what arrives while the SDRAM takes no write.

A sample is 1.5 words, so a capture writes 75 million words a second, and the controller can write one word per clk_time cycle in an open row, 125 million. Between stalls the store catches up at 50 million words, 33 million samples, a second. The longest stall is a refresh that falls due just after a row change. With the command timing under "SDRAM" it runs as follows.

===== ================================ ==============================================
Cycle Command                          Waits for
===== ================================ ==============================================
0     WRITE, last column of the row
2     PRECHARGE                        tWR
5     ACTIVATE, next row               tRP, and the refresh falls due
11    PRECHARGE                        tRAS from the ACTIVATE
14    AUTO REFRESH                     tRP
23    ACTIVATE                         tRFC
26    WRITE                            tRCD
===== ================================ ==============================================

No word is written for 26 clk_time cycles (208 ns), while 11 samples arrive. The write FIFO's free count lags by its pointer crossing, about 3 samples more, so the FIFO reaches about 14 of its 32 entries, and the depth covers more than twice the worst stall. The backlog is gone 0.33 µs later, long before the next row change (512 words, 6.8 µs of capture) or refresh (7.7 µs). FIFO_PEAK reports the fill that each capture reached, and a sample that finds the FIFO full ends the capture with OVERFLOW.

Row changes cost 7 cycles in 519 and a refresh 16 cycles in 962, so a sequential stream gets about 97% of the SDRAM's 500 MB/s, well above the 70% that the requirement allows. A readback never runs during a capture, so it never takes cycles from the store.

Host link share
~~~~~~~~~~~~~~~

The link carries records, register responses and trace readback, with records first (DR-9). A trace data message carries 64 trace words in 66, with its header and address word. A read response or a trace data message goes out when no record waits, or after at most 16 records messages in a row. When a response and a trace message both wait, they take turns.

- Records need 241.1 MB/s with 12-byte gaps, and 273.6 and 277.4 MB/s with 8-byte gaps ("Short gaps and preambles"), against the assumed 300 MB/s.
- When records wait without a break, 16 full records messages (1,296 words) go out for every trace message of 66 words. Records then keep 95.2% of the link, 285.5 MB/s or 14.10 million records a second, above the 13.70 million of eight taps at the shortest gap. The limit follows from this share. N records messages against one trace message leave records N × 81 / (N × 81 + 66) of the link, so 10 messages carry exactly 13.70 million records a second and 11 carry more. We take 16, which leaves 0.40 million records a second of margin and keeps the wait of a register read near 17 µs. The limit of release 1.1 was four messages (324 words), which left records 83.1% of the link, 249.2 MB/s or 12.31 million a second, so a readback under 8-byte-gap traffic lost 1.2 to 1.4 million records a second (LR-2).
- While a trace message waits, a records message takes whatever records are staged, so beside a readback the messages hold fewer than 16 records and the framing costs more than 20.25 bytes a record. At a steady record rate the cycle of 16 records messages and one trace message settles where the records sent equal the records that arrive. The table gives the time of a whole readback of 8,400,896 trace words (33.6 MB) under minimum frames on all eight taps. With every records message full it takes 2.38 s at most (0.68 s in release 1.1).

================================ =============== ================== ============= ============================
Records beside the readback      Records a       Records a message  Readback      Readback, release 1.1
                                 second
================================ =============== ================== ============= ============================
none                             0               none               0.12 s        0.12 s
12-byte gap                      11.90 million   3.9                0.70 s        0.59 s
8-byte gap, 2-byte preamble      13.51 million   9.3                1.45 s        0.68 s, records lost
8-byte gap, SFD alone            13.70 million   10.8               1.65 s        0.68 s, records lost
================================ =============== ================== ============= ============================

- A register read waits for the message in progress and then for at most 16 records messages, 1,296 words or 17.3 µs at the assumed 300 MB/s (4.3 µs in release 1.1). While a readback runs, a trace message can take its turn before the response, so a read then waits for at most 32 records messages and one trace message, 2,658 words or 35.4 µs (9.5 µs in release 1.1).
- A read response of 4,096 words holds records back for 54.6 µs at 300 MB/s, which is 748 records at 13.70 million a second, well inside the record FIFO.
- Inside the image the host link is the limit. The SDRAM returns one word per clk_time cycle within a row, 500 MB/s, and the readback FIFO passes one word per bridge cycle, 400 MB/s.

All these figures are derived (``python3 tools/rates.py``, "RECORD LINK"). ``gap8_readback`` runs a whole trace readback under 8-byte-gap traffic on every tap and requires every record and the whole capture, and ``gap8_host_stall`` stalls the host for 80 µs under the same traffic and requires every record.

Swap spacing
~~~~~~~~~~~~

While a swap is pending the rotor alternates the banks, so a match of the active bank waits for the 16 entries of the old bank, and back-to-back matches take 32 cycles. That is more than the 29.2 cycles of a minimum frame with the SFD alone, so the time that the rotor alternates must stay short against the time that it does not.

The swap stays pending until the last frame of the old bank has left. The longest case is a 1,518-byte frame with the longest walk whose START met the swap. It arrives at line rate, so its END is taken 608 cycles after its START. The parse of 65 steps is done 72 cycles later, and the gather of its 498-byte string brings its record step 139 cycles after that, 819 cycles after the swap. The record can wait 10 cycles in the record register for its grant from the merge, and the busy flag, its sample in the register unit and swap_pending then take 4 cycles, so the swap clears 833 cycles after it was taken. The rotor then finishes its block, so rule match sees alternating entries for at most 852 cycles after the swap.

The wait is counted in the merge RTL from the cycle on which a tap offers its record to the cycle on which the merge grants it. The merge grants one record a cycle, in round robin over ten requesters: taps 0 to 7, the timebase record and the PPS record. In an ordinary round a tap's record waits for the other nine at most, 9 cycles. After a drop record the round starts again at the timebase, so that a due timebase record and a due PPS record are the second and third entries after the drop record. The worst case is therefore a record of tap 7 offered as the drop record is written. The merge writes the drop record, the timebase record and the PPS record, then serves taps 0 to 6, and grants tap 7 on the eleventh cycle, 10 cycles after it was offered. Release 1.3 gave 7 cycles here, but its nine requesters give 8, so its swap cleared 831 cycles after it was taken.

The register unit refuses a swap until 8,192 cycles after the previous swap cleared. From one swap to the next at least 833 + 8,192 = 9,025 cycles pass, and the rotor alternates for at most 852 of them, 9.4% of the time. Averaged over that period the engine needs at most 28.80 cycles a frame, at 67 bytes, where it takes 28.50 cycles while the rotor sends one bank and 32.00 while it alternates.

===================================== ============================== ===================================
Case                                  Smallest margin of the average Largest backlog of one alternation
===================================== ============================== ===================================
12-byte gap, 8-byte preamble          6.00 cycles at 67 bytes        none
8-byte gap, 2-byte preamble           2.00 cycles at 67 bytes        2.2 of 107 frames at 64 bytes
8-byte gap, SFD alone                 1.60 cycles at 67 bytes        2.6 of 107 frames at 64 bytes
===================================== ============================== ===================================

The backlog is what one alternation adds to the speed-bridge FIFO at worst, against the frames of that length that the FIFO has room for. The shortest spacing that keeps every length within line time on average is 934 cycles, so 8,192 leaves room for longer frames of the old bank. A frame at the 16,383-byte length limit keeps a swap pending for 6,779 cycles, and the rotor then alternates for 6,798 of the 14,971 cycles from one swap to the next, 45.4% of the time. With the SFD alone the average still keeps 0.14 cycles of margin at 64 bytes, and the backlog of one alternation reaches 20.4 of 107 frames.

Without the spacing, a host that swaps back and forth has each swap accepted a few cycles after the previous one clears, and the rotor alternates nearly all the time. Minimum frames then take 32 cycles, and they are lost after 1,407 to 1,421 frames with a 2-byte preamble and after 1,206 to 1,218 with the SFD alone (LR-3).

These figures are derived (``python3 tools/rates.py``, "SWAP SPACING"), and ``--design 1.2`` gives those of releases 1.2 and 1.3 as they were released, with the wait of 7 cycles. ``gap8_swaps`` repeats swaps as fast as the host can under 8-byte-gap traffic on every tap, with frames of both banks in flight, and requires every record with its own bank's rule decision, the refusals counted and no frame lost. ``swap_return`` makes a single swap under 8-byte-gap traffic and follows the rotor back to the active bank alone and the first match after it.

SDRAM
-----

The controller runs this sequence after the board reset and after every time reset.

1. CKE rises when the time reset ends, and COMMAND INHIBIT is held on the command pins through the power-up wait, which counts 100.1 µs of clk_time so that a fast oscillator still gives the 100 µs (assumed) of the SDRAM.
2. PRECHARGE ALL, two AUTO REFRESH commands and MODE REGISTER SET (CAS latency 3, burst length one, sequential) follow, each after its own wait.
3. Training writes its pattern of 8 words at the start of the SDRAM. It then steps clk_read through all 32 phases. At each phase it restarts the elastic buffer, finds the read latency with one read and reads the pattern back twice, and the phase passes if every word comes back exactly. A phase therefore passes only inside the window of every one of the 32 DQ bits. Training sets the phase in the middle of the longest circular run of passing phases, on the later of its two middle phases when the run is even, and checks it once more there, which fixes the read latency.
4. TRACE_MEMORY bit 0 rises, and bits 18:2 give the phase, the number of passing phases and the read latency. Only then does the controller serve trace and readback requests.

If the longest run holds fewer than five phases ("Read skew and drift"), or the check at the chosen phase fails, bit 1 is set instead and the SDRAM is not used. The controller then sends no command but refresh, and its port takes every request at once, drops writes and returns reads as 0. The trace capture starts a capture only while bit 0 is set, so an ARM stays pending until STOP and no sample is stored. The phase is held until the next time reset. A board whose drift exceeds the allowance must be trained again by a time reset, which loses the capture.

The controller issues AUTO REFRESH every 962 clk_time cycles (7.70 µs). That is 13 cycles inside tREFI, because a refresh that falls due may wait for tRAS and tRP of the open row. A refresh closes the row. The interval restarts at every refresh, the two of initialization included. Nothing refreshes the SDRAM during a time reset and the power-up wait that follows, so its contents are lost.

The command timing is that of a 143 MHz class SDRAM at CAS latency 3. Every figure of the part is assumed until its data sheet replaces it. The read to write spacing is one cycle longer than the SDRAM needs, because the controller drives DQ from the cycle before a write.

====================== ============= ================= ========
Figure                 Value         clk_time cycles   Assumed
====================== ============= ================= ========
Power-up wait          100 µs        12,500            yes
tRCD                   20 ns         3                 yes
tRP                    20 ns         3                 yes
tRAS                   42 ns         6                 yes
tRC                    70 ns         9                 yes
tWR                    15 ns         2                 yes
tRFC                   70 ns         9                 yes
tMRD                   2 cycles      2                 yes
tREFI                  7.8 µs        962 used          yes
CAS latency            3 cycles      3                 yes
Read to write          CL + 3        6
====================== ============= ================= ========

Read skew and drift
~~~~~~~~~~~~~~~~~~~

Each DQ bit has its own data window at its IDDRX1F. We take it from the trained budget of the timing budget note ("SDR SDRAM", "Read data"). The SDRAM holds a word for 5.3 ns (tCK + tOH - tAC), less the terms that every bit shares: the SD_CLK launch spread (0.526 ns) and the read clock jitter (0.1 ns) on each side, and the IDDRX1F setup and hold (0.305 and 0.197 ns). That leaves 3.546 ns, or 14.2 phase steps of 250 ps.

The terms that differ from bit to bit are the trace mismatch (0.1 ns), the input buffer and I/O cell path spread (0.339 ns) and the read clock skew between I/O cells (0.2 ns), each on either side. They bound the skew across the bus, from the earliest to the latest of the 32 windows, to 2 × 0.639 = 1.278 ns. At that bound the windows share an eye of 2.268 ns, in which 9 or 10 phases pass.

Training chooses its phase from the passing phases alone. For an odd run the phase lies within half a step (125 ps) of the middle of the eye, and for an even run within one step (250 ps). A run of n phases puts the chosen phase at least (n - 1) / 2 steps, rounded down, inside both of its ends. The drift allowed after training is 0.3 ns (assumed), more than one step, so training fails when the run holds fewer than five phases, and five leave 0.5 ns. An eye of 1.25 ns or more always holds five phases, and one below 1.0 ns never does.

============================================== ========== ==============
Figure                                         ns         Phase steps
============================================== ========== ==============
Window of one bit at the IDDRX1F               3.546      14.2
Skew across the bus, bound                     1.278      5.1
Eye at that skew                               2.268      9 or 10 pass
Centring by training, odd and even runs        0.125      0.5 and 1
Drift after training, allowance (assumed)      0.300      1.2
Eye of the shortest run that training accepts  1.0 to 1.5 5 pass
Skew that training always passes               2.296      9.2
Skew that training always fails                2.546      10.2
Skew at which no phase passes                  3.546      14.2
Slack each side at the bound after the drift   0.708      odd run
                                               0.583      even run
============================================== ========== ==============

The SDRAM model of the testbench gives each bit its own window of 3.546 ns, spreads the 32 windows over a skew with one bit at each end, and after training moves every window by a slow drift of up to 0.3 ns (2 ps/µs). ``sdram_skew`` trains at five read delays, three at the skew bound and two at 2.2 ns. It requires the chosen phase within one step of the middle of the eye and the passing count within one of the model's, and it reads a capture back with the windows held at +0.3 ns, -0.3 ns or swinging, comparing every SDRAM word with the model's memory. ``sdram_skew_fail`` trains with a skew of 3.8 ns (no phase passes) and 2.935 ns (two pass). It requires bit 1, a pending ARM and a readback of zeros with no command to the SDRAM, and then trains again within the bound.

Timestamps
----------

Frames reaching the pins together must get timestamps within 24 ns of each other. The timestamp is taken at the SFD in the receive domain from the Gray-coded timebase, never after the speed bridge, where the FIFO level would add up to microseconds of spread. The budget has three terms against 24 ns.

===================================================== ========
Term                                                  Spread
===================================================== ========
Synchronizer uncertainty of the Gray sample           8 ns
Quantization of the 8 ns timebase                     8 ns
Skew between tap clock paths, pin to receive flops    8 ns
Total                                                 24 ns
===================================================== ========

The skew term includes the difference between taps whose RXC enters on a PCLK pin and taps whose RXC reaches the clock tree through general routing, which the pin plan bounds from the routed report.

Time alignment
--------------

Each adapter captures the PPS edges against its own free-running timebase, and host software interpolates every timestamp between the captures of the edges around it (interface note, "PPS input"). Frames that reach the taps of two adapters at the same instant, with one PPS source wired to both, must get aligned times within 50 ns of each other. We derive the bound from the terms below, each a worst-case spread between the two adapters.

======================================================== ========= ========================================================
Term                                                     Spread    Basis
======================================================== ========= ========================================================
SFD timestamps                                           24 ns     the tap budget ("Timestamps"), which bounds any two taps
                                                                   of the same design, in one adapter or in two
PPS capture                                              8 ns      one tick of quantization, below
PPS pin to the first synchronizer flop, between devices  1 ns      assumed
Interpolation under drift, both adapters                 5 ns      2.5 ns each at the assumed drift, below
Our total                                                38 ns
PPS distribution to the two PPS pins                     12 ns     the board's ("Timing that the board must meet")
Total                                                    50 ns
======================================================== ========= ========================================================

PPS capture. The pin is sampled by the synchronizer on clk_time, the clock of the timebase itself, so there is no second clock whose phase adds uncertainty, as there is for the Gray sample in the receive domains. The capture is the timebase value 16 ticks after the edge that first samples the pin high. The pin rises within the tick before that edge, or a little earlier if the first flop resolves a late rise to zero, so the capture of each adapter lies within one tick (8 ns) of a fixed latency from the pin. The two synchronizer flops and the filter add only that fixed latency, PPS_LATENCY, which host software removes. Between two adapters the captures therefore differ by less than 8 ns beyond the board's skew. The plan counted 16 ns here, as for a sample taken in another clock domain.

Interpolation. Linear interpolation between two edges is exact for an oscillator whose frequency is constant over the interval, whatever the offset within its tolerance (±50 ppm, "Timing that the board must meet"). If the frequency moves at a fractional rate D, the timebase phase departs from the line between the edges by at most D T² / 8 at the middle of an interval T. We assume D = 2 × 10^-8 per second (0.02 ppm/s, an oscillator of 1 ppm/K warming by 1.2 K a minute), which gives 2.5 ns at T = 1 s. Two adapters drifting in opposite directions give 5 ns. The random phase noise of the oscillator over one second is assumed to stay well below 1 ns and is not counted. Times in an interval of more than one second are held over and not bounded.

The seconds between two captures are the rounded quotient of their distance by the nominal ticks of one second, so a missed or refused pulse at one adapter leaves its seconds count right (NT-1). At ±50 ppm the rounding holds for gaps up to 10,000 s. A gap in the PPS records is therefore a held-over interval of that adapter alone, and the bound still holds at both adapters outside it.

The two-adapter scenario of the top-level testbench runs the PPS at a short period with the drift scaled so that its interpolation error equals that of a 1 s period, D T² / 8 = 2.5 ns, and checks every pair of records with equal digests against the bound ("Verification").

Pins and banks
--------------

The board fixes 2.5 V for the PHYs and 3.3 V for the memory and the bridge. At 3.3 V the design needs 104 pins: 44 for the bridge, 56 for the SDRAM and 4 for the board. The top banks give 27 + 33 = 60 pins, and bank 8 has 13 more that all serve configuration, so the top cannot hold them. We therefore keep the taps on the left and right sides in the lower bank of each side, and run the upper side banks at 3.3 V.

==== ============== ====== ===== =========================================
Bank Side           VCCIO  Pins  Use
==== ============== ====== ===== =========================================
6    left, lower    2.5 V  33    taps 0 to 3 (28 pins)
3    right, lower   2.5 V  33    taps 4 to 7 (28 pins)
0    top left       3.3 V  27    USB FIFO bridge
7    left, upper    3.3 V  32    USB FIFO bridge
1    top right      3.3 V  33    SDRAM address and commands, reset, LEDs
2    right, upper   3.3 V  34    SDRAM data, oscillator
8    bottom         3.3 V  13    unused, every pin serves configuration
==== ============== ====== ===== =========================================

The 3.3 V banks 0, 7, 1 and 2 give 126 pins for 104 signals, and the tap banks give 66 pins for 56. The exact pin of every port is generated from the package database by ``tools/pinplan.py`` and checked by it.

Each tap bank has two PCLKT pins, which reach the primary clock network directly, and two GR_PCLK pins, which reach it through general routing. Taps 0, 1, 4 and 5 take the PCLKT pins, and taps 2, 3, 6 and 7 the GR_PCLK pins. The routed delay from each GR_PCLK pad to its global buffer depends on the placement and the seed, so it is read from every routed report and enters that tap's input budget.

Drops and counters
------------------

Every frame or record that the design does not deliver is counted where it is lost.

================================== ==================== ==========================================
Loss                               Where                Counter
================================== ==================== ==========================================
Frame under 64 bytes               receiver             RUNTS
Bad FCS                            receiver, intake     FCS_ERRORS
RX_ER, link drop or clock loss     receiver, recovery   ABORTED (and LINK_DOWN for the event)
Speed-bridge FIFO full at the SFD  speed bridge         BRIDGE_DROPS
No rule hit, or no valid bank      rule match           NOT_SELECTED
Sampled out by the bank's T        record step          SAMPLED_OUT
Record FIFO full                   record merge         RECORDS_DROPPED, and the drop record
Tap disabled in TAP_ENABLE         intake filter        DISABLED
Trace sample, write FIFO full      trace capture        OVERFLOW, and the capture ends
PPS record, crossing busy or lost  PPS unit, core reset a gap in the edge count of the next PPS record
================================== ==================== ==========================================

Collision figures
-----------------

The model computes the collision figures over distinct invariant strings, made from random 5-tuples and payloads through the real gather (IPv4 and IPv6, TCP and UDP, P = 64, 28 to 124 bytes). The command is ``PYTHONPATH=model python3 -m ipd.collision --strings 600000``, which takes about a minute on one core.

======================= ===== =============== ================================
Digest                  Bits  Colliding pairs Birthday bound n(n-1)/2^(b+1)
======================= ===== =============== ================================
CRC-32                  32    49              41.9
SipHash-2-4             64    0               9.8e-9
SipHash-2-4 bits 31:0   32    47              41.9
SipHash-2-4 bits 23:0   24    10,578          10,730
CRC-32 and SipHash-2-4  96    0               2.3e-18
======================= ===== =============== ================================

The reduced-width rows follow the bound, so the 64-bit hash behaves as a random function over these strings. At 64 bits the bound gives 3.8e-6 colliding pairs in one second at the full rate of 11.9 million records, and 49.7 in one hour. Host software that keys on the hash alone over longer windows should therefore also compare the CRC, the length and the time.

Sampling keeps a record only if bits 63:32 of its hash are at least T, so a kept record that is not exempt has its hash spread over f × 2^64 values, where f = 1 - T / 2^32 is the kept fraction. Two kept records of distinct strings then collide with a chance of 1 / (f × 2^64), 1/f times the chance without sampling, and 2^-96 / f with the CRC beside the hash. An hour at the full rate keeps f × 11.9 million × 3,600 records, so the expected colliding pairs are f times the 49.7 above. Sampling therefore lowers the pairs an hour while it raises the chance of each pair. Exempt records are spread over all 2^64 values, and a mix lies between the two figures. ``python3 -m ipd.collision --strings 600000 --kept f`` measures the top 24 bits of the kept hashes against this.

============= ================ ============================ ===================== ===========================
Kept fraction T                Bits 63:40 colliding pairs   Chance of one pair    Colliding pairs an hour
============= ================ ============================ ===================== ===========================
1             0                not run                      5.42e-20              49.7
0.5           0x80000000       5,471 (bound 5,367)          1.08e-19              24.9
0.01          0xFD70A3D7       104 (bound 105.2)            5.42e-18              0.497
============= ================ ============================ ===================== ===========================

Verification
------------

The model is the reference. Its tests check CRC-32 and SipHash-2-4 against their published values, every parse rule and exception on hand-built frames, and the product's property on every generated case: the mutated copies of one packet give equal digests. The top-level testbench drives the real pins of the image with eight PHY models on drifting clocks, a stalling bridge model and the oscillator, and checks every record that leaves the bridge against the model. The same property, mutated copies on different taps giving equal digests in RTL and model, is the proof of the first release.

Three of the mutation groups carry IPv4 options that routers rewrite (record route, timestamps, and both with addresses). Each of their eight copies is forwarded hop by hop as a router would do it. The TTL drops by one, the router's address or stamp is written at the option pointer and the pointer moves on, a full timestamp option has its overflow count raised, and the header checksum follows. A model test checks that checksum against the incremental update of "Computation of the Internet Checksum via Incremental Update" (equation 3). The copies give equal digests with the default templates and different digests when the IPv4 template keeps the options.

The geneve suite (``tests/cases/geneve.frames``) holds nine groups of eight copies on a bank with GENEVE on port 6081. Each group moves one packet between a plain, a VXLAN and several GENEVE encapsulations, with a new VNI and new option contents in every GENEVE copy. Across the groups GENEVE stands at the first and the second level, under and over IP in IP, GRE, VXLAN and GENEVE. Seven groups also hold copies at the largest option length that keeps their inner headers within byte 256, 11 copies in all, and the edge cases hold the same packets with 4 bytes more of options, which the generator expects as TOO_DEEP. The edge groups sweep every option length from 0 to 252, each protocol type, unknown types and versions, the third level, a cut in each field of the header and cuts in the options and the inner headers. The geneve_shared suite gives GENEVE and VXLAN one port. The geneve_outer suite (116 frames) sends four inner stacks behind seven outer stacks (plain IPv4, one or two VLAN tags, one or four MPLS labels, IPv6, and two tags with four labels and IPv6), each at the last option length that keeps the whole inner header within byte 256, one option word past it, the last length that keeps the inner IP header, and one word past that.

The model tests also hold the records of release 1.0. Every suite, the GENEVE ones included, gives on a bank with word 0x006 at zero the records whose SHA-256 was taken with the release 1.0 model (``test_release_1_0_records``). ``python3 tests/model/plants.py`` plants 29 faults, one at a time, in copies of the model and the case generator, and fails unless each makes its named GENEVE tests fail and every GENEVE test fails under at least one fault.

The probe checks of the top-level testbench predict the lowest rule that hits on each capture's own tap, from the tap mask of every rule. The alt bank takes UDP with rule 0 on the even taps and with rule 4 on the odd taps, so a prediction made for another tap fails (planted fault ``probe-tap``).

Two adapters
~~~~~~~~~~~~

The ``two_adapters`` scenario (long set) checks the time alignment bound ("Time alignment") on two images. Each adapter is a model of its own, and the two run one after the other in one process from the same seeds. The PHYs run from their own clocks and not from the image, and the frames are held back to a fixed start and cut off at a fixed end, so both adapters see the same waveforms on every tap at the same instants. The testbench compares the frames sent to both and stops if they differ.

One PPS source drives both PPS pins at the same instants, with a period of 1 ms in place of 1 s:

- PPS_PERIOD is 125,000 ticks and PPS_TIMEOUT 137,500 ticks. PPS_WINDOW is its floor of 16 ticks, because 100 µs scaled to the period would be 12.5 ticks.
- Ten pulses of 100 µs are sent, from 1 ms on. Pulse 5 is removed at B alone, which leaves four whole intervals before the gap and three after it.
- A's oscillator moves between +30 and +50 ppm and B's between -30 and -50 ppm, on triangles of 0.02 ppm/µs in opposite directions that turn at every pulse. This is the assumed drift of 2 × 10^-8 a second scaled by (1 s / 1 ms)², so D T² / 8 stays 2.5 ns and every interval carries all of it.

With both pins driven together the board's term is zero, so the check is against our total of 38 ns. ``tb/two_adapters.py`` aligns each adapter's records with ``ipd.align`` of the model and pairs the digest records of the two adapters by the frame that the scoreboard matched them to. It fails the scenario unless:

- every frame recorded at one adapter is recorded at the other with the same CRC, hash, length, tap and flags,
- each pair outside held-over intervals agrees within 38 ns,
- the interval around the removed pulse is held over at B and not at A, times before the first and after the last pulse are held over at both, and no other time is held over, where a time within 1 µs of a pulse that bounds one of these intervals may fall on either side,
- the seconds from the first to the last accepted edge are those of the source at both adapters, with one interval of two seconds at B,
- pairs are checked in at least three intervals on each side of the gap,
- the mean difference over the middle fifth of the intervals is at least 2.5 ns, with opposite signs after even and after odd pulses, so the drift is seen,
- every digest record is counted once as checked, held over, unpaired, unmatched or failed.

``two_adapters_sampled`` (long set) runs the same with bank word 0x008 at 0x80000000 on both adapters. It also requires the same digests at both, each selected frame recorded exactly when bits 63:32 of its hash reach T, and SAMPLED_OUT adding up to the frames below T.

============================= ========= ========== ============ ============================ ==============
Run (seed 1)                  Records   Pairs      Held over    Difference A - B             Wall time
                              at each   checked                 (mean, deviation, largest)
============================= ========= ========== ============ ============================ ==============
``two_adapters``              22,082    16,612     5,470        +0.46, 4.99 and -12.73 ns    170 s
``two_adapters_sampled``      10,796    8,116      2,680        +0.47, 4.98 and -12.73 ns    174 s
============================= ========= ========== ============ ============================ ==============

The mean difference over the middle fifth of the intervals was +5.20 ns after even pulses and -4.92 ns after odd ones, the 5 ns that the derivation gives for the drift of both adapters. Of the held-over pairs, 4,755 lie around the removed pulse and are held over at B alone, 706 lie outside the pulses and 9 within 1 µs of a bounding pulse. The sampled run kept 10,796 of 22,082 digested frames and sampled out 11,286 at each adapter. Four planted faults must each fail their scenario (``tb/top/plants.txt``):

- A's PPS 40 ns late, which puts pairs 40.03 ns apart,
- the alignment counting accepted edges as seconds, which gives 8 seconds at B where the source gave 9,
- both oscillators without drift, with mean differences of +1.33 and +1.89 ns at mid-interval,
- B's threshold at 0x90000000 in the sampled run, where B keeps 9,524 digests against A's 10,796.

The runs above used seed 1 alone. The pulses then meet each oscillator at the phases of that one draw, so the quantization terms of the capture and the timestamps were seen at those phases only. Other seeds were not run.

Functional coverage
~~~~~~~~~~~~~~~~~~~

Every scenario of the top-level testbench writes a summary beside its log. It lists each frame sent, by suite and index, with what became of it: a record that matched the model (with its flags), no record as the frame's class demands, a record dropped at the record FIFO and announced by a drop record, or a frame or record lost to a reset or a link loss. It also lists each domain reset with the state it met, the tap counters read at the end and the drop records. ``tb/functional.py`` merges the summaries of a set and sorts the digested frames with the model's own parser walk, and the design's own reports, into 182 bins:

- the header stack at the outer and at the inner level: VLAN depth 0 to 2 and each tag type, MPLS depth 0 to 4, IPv4 with and without options, IPv6 alone, with each extension header and with two, and TCP, UDP, ICMP, ICMPv6, another protocol or a non-first fragment,
- inner Ethernet, and each tunnel at the first and at the second level (IP in IP with protocols 4 and 41, GRE with each optional field and each payload type, VXLAN on the default and on a set port, GENEVE),
- GENEVE with each protocol type, an unknown type and another version, options of 0, 4 and 252 bytes and of a middle length, options whose inner headers end in the last word before byte 256 or pass it, cut options, and GENEVE on the VXLAN port and on a bank with GENEVE off,
- each record flag, and a record with none,
- each way a frame or record is not delivered: not selected, bad FCS, aborted, cut by a link drop, runt, speed-bridge drop, record FIFO drop and its drop record, tap disabled, link loss, and loss to a core, tap or bridge reset,
- each reset domain (core, time, bridge, tap) alone, in mid-traffic, in mid-capture, in mid-readback and with register reads queued right behind it,
- recorded frames by their spacing: the standard gap and preamble, an 8-byte gap with a 2-byte preamble, and an 8-byte gap with the SFD alone,
- matches by the rotor's mode at their start (the active bank alone, or both banks in turn), reported by a checker bound into the rule table,
- swap requests refused for the swap spacing, while a swap is pending, and with the shadow bank not loaded,
- sampling: records kept by the threshold, kept by an exemption and with word 2 equal to the threshold, frames sampled out, records at the largest threshold, and frames that a swap of the threshold decided,
- each PPS case: a steady source, edges at the window ends and at the timeout, a glitch shorter than the filter and one that outlasts it before a true edge, a phase jump, a missing source and its return, an edge while records are dropped and when a timebase record is due, an edge in the first cycle after a core reset and after a time-logic reset ends, a limit written as an edge arrives, a core reset with a PPS record waiting, two edges before the first record and the latency measurement, counted by the PPS scenarios themselves,
- pairs of records checked by the two-adapter scenario (``pps.two_adapters``), and times held over at one adapter alone around a pulse that it missed (``pps.missed_at_one``).

``make -C tb tb-functional`` reports the last short and long runs. It fails on a failed scenario, on a missing or unparsed summary and on an empty bin that ``tb/functional_holes.txt`` does not list with its reason. The file lists the speed-bridge drop, which no legal spacing reaches with the engines of release 1.2, and the two bins of the two-adapter scenario for the short set, because that scenario is in the long set alone. The overload runs of ``make -C tb tb-overload`` fill the speed bridge with a tap clock half as fast again, outside the sets.

The stacks suite (``tests/cases/functional/stacks.frames``, written by ``python3 -m ipd.stacks --out tests/cases/functional``) holds five groups of eight mutated copies. They reach the stacks that the first eight variants of each mutation group leave out: inner VLAN tags and MPLS labels, IPv6 extension headers and ICMPv6 behind a tunnel, GRE checksum and sequence fields, and every tunnel at the second level. The mutation scenario sends it after the mutation suite, and then the vxlan8472 suite on the bank with that port. The testbench build checks that the committed file is what the generator writes.

Toggle coverage of the subsystem (``ipd_subsystem`` and below) is reported by ``make -C tb tb-coverage`` beside line coverage, with no bar. Verilator would fold toggle points into lines of the LCOV file, so only line and branch points go into the line figure.

Register crossing
~~~~~~~~~~~~~~~~~

The register crossing also has a bounded model check (``tb/unit/host/formal``, SymbiYosys). ``make formal``, which CI runs, takes its cover task, the depth-52 check with abc bmc3 and the planted copies below. ``make -C tb/unit/host formal`` runs the same depth with the yices SMT solver instead. The harness lets both clocks run freely, so every ratio and phase between them is allowed, and it can reset either end at any time after power-up through the real reset synchronizers. The core side answers each request after a free delay, refused or not. The assertions are these:

- every response belongs to the open request and, unless refused, carries that request's answer,
- no request is carried out twice, and each reaches the core with its own address, write flag and burst fields,
- the core sees no request while it is in reset, and the bridge sees no response while it is ready for a new request,
- every request is answered within the response bound below, unless a bridge reset drops it.

Each leg of the four-phase handshake raises its level at the source edge after the one that takes the request or the answer. The far side acts on the level by the third destination edge after it rises, because the level passes two synchronizer flops and then the state that reacts to it. Only edges after the level rose count.

============================ ==================================================== ===============================================
Leg                          Level rises                                          Bound
============================ ==================================================== ===============================================
request to the core          at the bridge edge after the one that takes          ``reg_request_valid`` by the third core edge
                             the request                                          after the level
answer to the bridge         at the core edge after the one that takes            ``response_valid`` by the third bridge edge
                             ``reg_response_valid``                               after the level
open request after a core    refusal level at the second core edge after the      issued by the third core edge, or refused with
reset                        later of the reset release and the request level     ``response_valid`` by the third bridge edge
                                                                                  after the refusal level
============================ ==================================================== ===============================================

With no reset, the crossing therefore adds at most four bridge edges and five core edges to the time that the core takes. A request that meets a core reset is issued or refused within three core edges of the later of the release and its level, because the core decides at its second edge out of reset whether an open request is left over. A bridge reset drops the open request, and the bridge waits for its answer before taking a new one. Each of the four bounds is exact in the model, since a copy of the harness with any one of them cut by an edge fails.

Each solver step is one instant of global time at which either clock may change, so the 52 steps allow at most 26 rising edges of each clock. That is enough for power-up and a few requests around two resets of one end, as the cover traces show, but longer runs of resets and requests are not explored. The result is a bounded check and not a proof. A request left unanswered beyond the depth is not seen, and the unit testbench also fails a request with no answer after 4,000 cycles.

========= ===== =============================================================================== ===========
Task      Depth Result                                                                          Run time
========= ===== =============================================================================== ===========
quick_bmc 52    pass, no assertion fails within 52 steps (abc bmc3)                             2 min 29 s
                                                                                                to 2 min 56 s
prove_bmc 52    pass, no assertion fails within 52 steps (yices)                                9 min 57 s
cover     48    5 of 5 reached: a refusal after the second core reset at step 27, a response    8 to 9 s
                by the refusal leg after the second core reset at step 27, an answer after the
                second core reset at step 35, an answer through the answer leg after one reset
                of each end at step 40, and an answer after the second bridge reset at step 45
========= ===== =============================================================================== ===========

The run times are those of one solver thread on a machine running other jobs (load 10 to 13 on 15 cores). Without the response property, abc bmc3 took 3 min 14 s and yices 6 min on a lightly loaded machine. ``make formal`` takes 3 min 37 s in all, the planted copies included.

Each planted copy, listed in ``tb/unit/host/formal/planted.tsv``, must fail its named assertion with abc bmc3.

=================================================================== =================================================
Copy                                                                Result
=================================================================== =================================================
The core takes a request left open by its own reset as a new one    ``carried_out_once`` fails at step 34 after 11 s
The core drops a request left open by its own reset                 ``response_after_reset`` fails at step 27 after
                                                                    2 s
The bridge never raises the level of a write                        ``response_to_core`` fails at step 32 after 7 s
The harness with one response bound cut by an edge (four copies)    the bound's assertion fails at step 20 (to the
                                                                    core), 33 (to the bridge), 25 and 26 (refusal)
Both synchronizers of the crossing cut to one flop (run by hand,    pass, in 9 min
before the response property)
=================================================================== =================================================

The copy that drops a request passes the harness without the response property. The solver has no model of metastability, so the number of synchronizer flops is outside what this check can see. The crossing check counts those stages instead, on the synthesized netlist and on every routed seed ("Clock crossings").

Clock gates
~~~~~~~~~~~

The gate testbench (``make -C tb/unit/gate``) drives the subsystem with frames on all eight taps. On every cycle it checks that each gate follows its terms a cycle late, and that a closed gate leaves its engine without a taken word, a frame, a record, an event, bank use or a probe event while the cycle count steps. It also checks:

- the intake filter against its rule word by word, with DISABLED, BRIDGE_DROPS, FRAMES, BYTES_LO and the outcome counters,
- STATUS bits 31:24,
- the template memories of a gated engine after a bank load, and equal digests on a tap that was gated and one that was not,
- a word offered at a closed gate, link down, receive reset and test_enable,
- eight records built together while every tap is disabled, and a core reset with every gate closed.

A structural check synthesizes one engine with its gate held closed and its reset held off, and requires every flop but the probe cycle count, and every memory write, to be removed as never enabled. The testbench must reject each of 13 planted copies of the design, and the structural check a copy with one enable removed from a template write.

Seven top-level scenarios (``gate_link``, ``gate_link_busy``, ``gate_enable``, ``gate_enable_busy``, ``gate_midframe``, ``gate_midframe_busy`` and ``gate_probe``) cover link-up, enable, a disable in mid-frame, neighbours under full traffic, and the probe and counters of a gated engine.

Parser alignment rule
~~~~~~~~~~~~~~~~~~~~~

An assertion (``tb/checks/parser_alignment.sv``) checks both rules of the parser's early bound checks ("Engine"). It is bound into every ``engine_parser`` and runs, with ``--assert``, in the parser and engine unit testbenches and in the top-level testbench. It samples only on cycles where the parser's ``clock_enable`` is high, so a held cycle is never taken for a step. The parser unit run prints how many turns and skip steps were checked and fails if a suite shows no turn. Four planted copies of the parser must stop on the assertion (``make -C tb/unit/engine alignment-planted``, which the ``parser`` target runs after its suites).

================================================================== ============================================================
Run                                                                Result
================================================================== ============================================================
Parser unit, suites mutations, vxlan8472, edge, short, geneve,     0 mismatches; 185, 37, 6, 13, 107 and 5 turns and 1,002, 190,
geneve_shared                                                      24, 67, 3,042 and 25 skip steps checked
Parser unit, suites carrier, carrier_edge, carrier_off,            0 mismatches; 88, 90, 7, 13, 16 and 23 turns and 225, 1,015,
carrier_off_pw, carrier_off_eoip, carrier_off_mog                  38, 36, 48 and 54 skip steps checked
Parser unit, carrier frames cut around every new bound, with the   0 mismatches; 3,244 and 844 turns and 8,575 and 4,178 skip
services on and off (3,676 frames)                                 steps checked
Copy whose VXLAN turn goes straight to the inner EtherType         stops: the view was turned and the next step is not a skip
Copy whose skip step decides the tunnel depth                      stops: a skip step set a flag or ended the walk
Copy whose control word turn goes straight to the inner EtherType  stops: the view was turned and the next step is not a skip
Copy whose protocol 143 turn goes straight to the inner EtherType  stops: the view was turned and the next step is not a skip
Top-level short set                                                no assertion fires
Top level with the first copy, scenario mutations                  stops at 447.0 µs in the parser of tap 2
================================================================== ============================================================

The last row was run by hand, with ``RTL_SOURCES`` of ``tb/Makefile`` naming the planted copy, and has no make target. The assertion sees only the frames that the testbenches send, so it is not a proof that no frame can break the rules.
