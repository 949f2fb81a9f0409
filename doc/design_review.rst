Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it, working concrete cases through it. A second round of cases was worked against the plan and the requirements later, and a third against the whole image before release. A fourth round was worked against the plan of release 1.1, which adds GENEVE and holds the parse result for rule match. A fifth round was worked against the plan of release 1.2, which takes the rotation of the rule table out of the engine's rate so that every tap keeps line rate down to an 8-byte gap and the SFD alone. A sixth round was worked against the plan of release 1.3, which decapsulates Ethernet pseudowires, Ethernet over IP and MPLS over GRE. A seventh round was worked against the plan of release 1.4, which adds the PPS input, the host alignment and consistent sampling. Each row gives the failing case, its severity, the fix, and the test or run that covers it. The README lists every row whose test does not pass yet among the known issues.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Tap 4's receive domain is reset alone with 300 words in its FIFO. The Gray write pointer clears in many bits at once, so the core can read 848 stale words. A core, bridge or time reset alone tears records, timestamps or a register handshake the same way.
     - serious
     - Every crossing is reset as a unit: both ends flush, the writer is held until the reader has the new pointer, and no transfer happens until both ends are out of reset. Handshakes realign from the side not reset. The timebase is never cleared or loaded.
     - ``tb reset_core``, ``reset_time``, ``reset_bridge``, ``reset_tap``; ``async_fifo`` unit test
   * - DR-2
     - Tap 2 loses RXC at byte 700 of 1,500. Only the stopped domain could write the abort, so the tap hangs and then merges or double-closes frames.
     - serious
     - The core side closes the frame with one abort count, holds the receive reset until RXC has run at 125 MHz for a whole monitor window, relinks the FIFO and waits for a new START. The receiver waits for RX_CTL low before hunting.
     - ``tb clock_stop``; ``tap_shell`` unit test
   * - DR-3
     - A swap while engine 0 gathers frame N and parses N+1 gives N a mix of both banks. An idle tap never reaches a frame boundary and keeps the old bank while the host rewrites it.
     - serious
     - The frame takes the active bank at its START word and carries it to the record. Idle or down engines switch at once. The swap is pending until no old-bank frame is left, and bank writes while pending are refused and flagged.
     - ``tb swap``; engine two-bank unit run
   * - DR-4
     - A mirror port cuts a 1,500-byte IPv4/TCP packet to 128 bytes. With P = 256 the gather reads past the frame into the FCS and stale buffer bytes.
     - serious
     - The prefix is bounded by the IP end and the frame end, clamped at zero, and the record is flagged TRUNCATED.
     - ``edge`` suite in the model tests and ``tb edge``
   * - DR-5
     - The ECP5 timing data has no primary clock tree delay, so input delays set from the routed report are short by the whole tree delay, and the bridge input hold fails.
     - serious
     - Each interface budget takes tree and buffer delays from the device's characterised figures, marked as assumed, and sets the delay cells from them. BR_CLK passes through a zero-delay PLL.
     - the timing budget note; ``flow/budget/budget.py --check`` on the RTL and on every routed seed for the taps, the bridge and the SDRAM (planted fault F10 sets the bridge DELAYG one step off); ``tb sdram_training``, which sweeps the read data delay over the budget's range
   * - DR-6
     - A clamping router rewrites the MSS of a SYN.
     - minor
     - The default TCP template clears bytes 22 and 23.
     - MSS-clamped SYN in the ``mutations`` suite
   * - DR-7
     - Linux VXLAN uses UDP port 8472, so such tunnels are digested as outer headers.
     - minor
     - The VXLAN port is a banked register, 4789 by default.
     - ``vxlan8472`` suite with the port set
   * - DR-8
     - A full 8,192-sample trace ring drains at exactly the input rate, so the first refresh overflows it.
     - minor
     - Pre-trigger samples are frozen in EBR, post-trigger samples go through an SDRAM write FIFO sized for a refresh and a row change, and overflow is flagged.
     - ``tb trace_full`` (a full 32 MiB capture at full rate with refresh, read back whole and every sample checked); ``tb trace_overflow``; trace capture and SDRAM unit tests
   * - DR-9
     - A 2% framing rule is not the real host link limit.
     - minor
     - Records, framing, responses and trace readback together stay below the assumed 300 MB/s, records first.
     - ``tb rate``; ``tb trace_rate`` (eight taps of minimum frames with trace readback running)
   * - DR-10
     - 512 records cover 43 µs and a gap is invisible to the host.
     - minor
     - The record FIFO depth is derived from an assumed 80 µs host stall (1024 entries, 2,048 from release 1.2 after LR-1), and a drop record with per-tap counts marks each gap.
     - ``tb overflow``; ``record_merge`` unit test
   * - DR-11
     - 4-byte runts every 9.6 cycles overload the engines, and a full speed-bridge FIFO has no defined behaviour.
     - minor
     - Runts pass as a lone END, errored frames as counts only, and a full FIFO drops whole frames, counted.
     - ``tb runt_burst``; ``tap_shell`` unit test
   * - DR-12
     - A link back at 100 or 10 Mb/s gives no frames, silently.
     - minor
     - The clock monitor treats other frequencies as link down and counts it.
     - ``tb speed_change``
   * - DR-13
     - Bank 8 pins serve configuration.
     - minor
     - Board pins go in banks 1 and 2, and bank 8 is left to configuration.
     - ``tools/pinplan.py --check``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SR-1
     - Two RXCs per tap bank enter on GR_PCLK pins and reach the clock tree through general routing. A seed that adds 2 ns puts four taps' sampling edge in the data transition, and neither nextpnr nor RTL simulation sees it.
     - serious
     - A pre-route script places each GR_PCLK tap's clock buffer at the free site with the fastest route and locks that route. The routed pad-to-buffer delay of each tap clock is read from every routed design and enters its tap's budget, and a seed whose setup or hold budget does not close fails.
     - ``flow/budget/budget.py --check --interfaces taps`` on every routed seed
   * - SR-2
     - The host takes 200 MB/s against 238 MB/s of records. Each entry freed after an overflow takes a drop record and the next digest record is dropped, so the host gets almost only drop records.
     - serious
     - After an overflow the merge keeps dropping until DROP_RESUME entries are free, then writes one drop record.
     - ``tb overflow``; ``record_merge`` unit test
   * - SR-3
     - Bank 1 is active when the core alone is reset. The active-bank register returns to bank 0, whose old key and masks are still in RAM, and the records look valid.
     - serious
     - A core reset marks both banks invalid and not loaded. No frame is digested until a whole bank is loaded with one 1024-word write and swapped to.
     - ``tb core_reset_banks``; ``registers`` unit test
   * - SR-4
     - A rule for destination 10.0.0.5 hits the plain packet but not its GRE-tunnelled copy when the key is taken from the outer headers.
     - serious
     - The rule key takes addresses, protocol and ports from the innermost digested headers. Outer headers appear only as class bits.
     - rule key tests of the model

Third round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CR-1
     - Taps 3 to 7 are disabled or have no link. Their engines still clock every flop at 50 MHz, so the ASIC spends the clock power of eight engines on three.
     - moderate
     - Each engine runs behind its own ``ipd_clock_gate``, opened from a flop while its tap is enabled and up, a word waits, the engine is busy or a template write passes. TAP_ENABLE disables a tap at a frame boundary, and the dropped frames count in DISABLED.
     - ``tb gate_link``, ``gate_enable``, ``gate_midframe``, ``gate_probe`` and their ``_busy`` forms; ``tb/unit/gate`` test, hold and planted copies
   * - CR-2
     - After configuration WR_N, RD_N and OE_N leave ODDRX1F cells low until the first BR_CLK edge. A bridge that is not held in reset sees a write strobe and can drive BR_DATA against the image.
     - serious
     - The strobes and the SDRAM commands, addresses and masks leave output registers of the I/O logic that configuration sets to their inactive levels. The bus enables come out of configuration released, and SD_CLK stays low until the time domain leaves reset. The specification gives every output's level from configuration to reset release, and the board note the pulls that hold them while the device configures.
     - ``make fourstate``: the run from time zero with BR_CLK and CLK_25M held, and its planted strobe on a reset-low cell
   * - CR-3
     - A synchronizer cut to one flop, or with logic between its flops, passes the routed crossing check, which looks only at the first flop.
     - serious
     - The crossing check counts each chain's flops on the synthesized netlist and on every routed seed, requires the stated count and nothing else on a stage, and reports the first-to-second stage delay.
     - ``make crossings-netlist``, ``make crossings-test`` (one-flop and loaded-stage netlists); the crossing check of every routed seed
   * - CR-4
     - The readback FIFO and the SDRAM elastic buffer keep their entries in LUT RAM, which nextpnr does not time from its write clock, so rows 20a and 22a have no routed figure. The trace write FIFO was a LUT RAM crossing with no row.
     - moderate
     - The elastic buffer entries are flops, timed flop to flop. Rows 13a and 20a take the LUT RAM's write-to-read delay, checked against the device timing data, plus the routed arrival at the read register. A row with no figure fails.
     - the crossing check of every routed seed; ``make crossings-test``
   * - CR-5
     - Every gap the PHY model sends is 12 bytes or more, so rule match's margin is never tested. A receiver can see 8-byte gaps and a shortened preamble, and a frame with the SFD alone was dropped uncounted.
     - moderate
     - The PHY model sends 8-byte gaps and preambles of 1 to 8 bytes. The specification states the burst limit and sustained rate from the test, and the receiver takes an SFD straight after idle.
     - ``tb burst_limit``, ``burst_tap``, ``preamble_lengths``; long set ``burst_scan``, ``burst_spread``
   * - CR-6
     - Every DQ bit of the SDRAM model has the same window and nothing drifts after training, so a phase inside one bit's window but outside another's, or a shared eye too small for the drift, goes unseen.
     - moderate
     - The models give each bit its own window, skewed within the bound that the specification derives, and drift after training. Training fails below five passing phases, and a failed memory stores no sample and reads back as zero.
     - ``tb sdram_skew``, ``sdram_skew_fail``; SDRAM unit test and mutant table
   * - CR-7
     - The parser's early bound checks hold only if every step that turns the view alignment is followed by a skip. A new header type that breaks this parses wrongly, and nothing would say so.
     - moderate
     - An assertion bound into every ``engine_parser`` checks the rule in the unit and top-level testbenches.
     - ``make -C tb/unit/engine alignment-planted``; parser unit run; top-level short set
   * - CR-8
     - A packet with a Record Route or Timestamp option gives a different digest after each router, because the default IPv4 template keeps the options.
     - serious
     - The default template clears IPv4 header bytes 20 to 59. IPv6 routing headers stay unmasked, because the destination address changes at each segment endpoint.
     - model ``test_options``; ``tb mutations`` with the option-rewritten groups

Fourth round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - GR-1
     - A 128-byte VXLAN frame with inner IPv6 and TCP needs 27 walk steps. The parser is released only when rule match starts, once per 32-cycle rotation, so the frame costs 64 core cycles against 59.2 of line time, and a sustained stream fills the speed bridge and loses frames. A 126-byte GENEVE frame with 32 bytes of options, and plain stacks with tags, labels, extension headers and TCP options, fail the same way. Release 1.0 has the fault already.
     - serious
     - The parse result is copied into a hold register for rule match when the parse is done, and the parser is released then. The specification derives engine cycles against line time at every frame length from 64 to 1,518 bytes, for the longest walk and with P = 256, through every stage.
     - ``tb rate_vxlan``, ``rate_geneve``, ``rate_tagged``, ``rate_walk``, ``rate_walk_long`` (long set, eight taps at line rate, no frame lost) and ``rate_bursts`` (8-byte gaps: burst limit, and engine cycles a frame in overload against the derivation); ``tools/rates.py``
   * - GR-2
     - Host software loads one bank with GENEVE on into a 1.0 and a 1.1 adapter. For a GENEVE frame the 1.0 adapter digests the outer IPv4 and UDP headers and the 1.1 adapter the inner headers, and no record says why.
     - moderate
     - GENEVE is off in the default bank, and a bank with word 0x006 at zero gives the records of release 1.0. Enabling it is a setting of the whole deployment, made only where every adapter reads VERSION 1.1 or later, as the interface note says.
     - model ``test_release_1_0_records`` in ``tests/model/test_geneve.py``; ``tb geneve_off``
   * - GR-3
     - Tap 5 is down and its engine clock is stopped while the host loads a bank with GENEVE on and swaps. When tap 5 comes up, an engine that kept its own copy of the GENEVE word parses GENEVE frames as plain UDP while the other seven decapsulate them.
     - moderate
     - The register unit holds the GENEVE word once per bank beside the VXLAN port, and each parser takes the word of its frame's bank when the frame starts.
     - ``tb geneve_gated``
   * - GR-4
     - With inner Ethernet, IPv4 and a 20-byte TCP header behind outer IPv4, 160 bytes of options put the end of TCP at byte 264. The GENEVE copy is TOO_DEEP with NO_L4 and an unmasked payload start, while its VXLAN copy is digested normally. From 176 bytes of options the inner IPv4 header itself ends past byte 256.
     - moderate
     - Equal digests are promised only where both copies' inner headers end within byte 256. The interface note states the limit with its option lengths, and the case generator expects TOO_DEEP beyond it.
     - model ``test_copies_at_the_limit_and_past_it``, ``test_largest_option_length`` and ``test_option_lengths``; ``tb geneve``

Fifth round
-----------

The round found no fault in the rotor, the match or the bank tagging. Its three rows lie downstream of the engine or in the host's use of the swap. The engine rate at the short gaps is covered by ``tb gap8_runs`` (long set, sustained 8-byte-gap traffic with 2-byte preambles and with the SFD alone on all eight taps, at the critical lengths and with the worst stacks, no frame lost) and by ``make rates-check``. The long-set scenarios of this round have not been run on release 1.2 yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - LR-1
     - Eight taps of 64-byte frames at an 8-byte gap with the SFD alone give 13.70 million records a second. An 80 µs host stall brings 1,096 records against the 1,023 that the 1,024-entry record FIFO can take, so it is full after 74.7 µs. Storing resumes only when 512 entries are free, 34.6 µs after the stall ends, and about 546 records are lost against none in the stated budget.
     - serious
     - The record FIFO has 2,048 entries (18 EBR), which cover 149 µs at that rate. RECORD_FIFO_DEPTH, the free count and the DROP_RESUME range (3 to 2,048) widen with it.
     - ``tb gap8_host_stall`` (long set, an 80 µs host stall under 8-byte-gap traffic on every tap, every record required); ``tools/rates.py``, host stall
   * - LR-2
     - The same traffic needs 273.6 MB/s of records with framing, 277.4 with the SFD alone. At most four records messages in a row (324 words) against a 66-word trace message leave records 83.1% of the 300 MB/s link, 249.2 MB/s, so a trace readback loses 1.2 to 1.4 million records a second for its 0.68 s.
     - serious
     - At most 16 records messages in a row, which leave records 95.2% of the link, 285.5 MB/s. A readback under full record load then takes up to 2.4 s, and a register read can wait for 16 records messages, or 32 and a trace message while a readback runs, as the interface note states.
     - ``tb gap8_readback`` (long set, a whole trace readback under 8-byte-gap traffic on every tap, every record and the whole capture required); ``tools/rates.py``, record link
   * - LR-3
     - A swap does not clear the loaded flag of the banks, so a host that swaps back and forth has each swap taken a few cycles after the previous one clears. The rotor then alternates the banks nearly all the time, matches take 32 cycles a frame, and 64-byte frames at 29.2 cycles fill the speed-bridge FIFO and are lost after about 1,200 frames.
     - moderate
     - A swap is refused until 8,192 core cycles after the previous swap cleared. The rotor then alternates for at most 9.4% of the time, and the engine averages at most 28.80 cycles a frame, 1.60 inside line time with the SFD alone (release 1.4 figures, with the merge wait of 10 cycles).
     - ``tb gap8_swaps`` (long set, swaps as fast as the host can under 8-byte-gap traffic on every tap with frames of both banks in flight, every record with its own bank's rule decision, the refusals counted, no frame lost); ``tb swap_return`` (a single swap under 8-byte-gap traffic, the rotor back to the active bank alone and the first match after it); ``tools/rates.py``, swap spacing

Sixth round
-----------

The round found the digest of IP packets equal across the three new encapsulations at both levels, the records of release 1.2 kept with bank word 0x007 at zero, and the alignment turns where the plan put them. Extending the walk enumeration with the new kinds changed no longest walk up to byte 256. Its four rows are these.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CS-1
     - An ARP in a pseudowire over MPLS over GRE over IPv4, or in an SRv6 layer-2 service with two segments. No inner IP header is accepted, so the outer IP header is the innermost one, and the string holds it, its unmasked routing header and P bytes after it. The plan had claimed the not-IP string of the plain copy for every new kind.
     - serious
     - The fallback rule of release 1.2 stays for every tunnel kind. The plain copy's not-IP string is claimed only for a pseudowire directly over MPLS on Ethernet, and the interface note ("Carrier services") states the limit behind an outer IP header.
     - model ``test_arp_in_a_pseudowire_gives_the_plain_string``, ``test_long_non_ip_frame_in_a_pseudowire_gives_the_plain_string``, ``test_arp_behind_an_outer_ip_header_gives_the_outer_string`` and ``test_arp_in_srv6_changes_at_each_segment_endpoint``; ``tb carrier_review``, group ``edge_carrier_arp``
   * - CS-2
     - ``make growth`` bounded the parser at a tenth over release 1.0, 1,815 LUTs, and the release 1.2 parser was 1,786. A parser of 1,850 LUTs lies inside a tenth over release 1.2 but fails that bound, and rebasing the bound silently would hide the growth since release 1.0.
     - serious
     - The tenth of the requirements is GENEVE's, met at +8.2% and kept in the README. This release is bound at a tenth over the committed release 1.2 baseline (``runs/20-growth-release-1.2.json``), and the growth over release 1.0 is printed beside it and stated in the README.
     - ``make growth``; ``make growth-planted`` (the bound fails on a baseline 12% below the measured parser)
   * - CS-3
     - An untagged customer frame to 00:1B:21 after the bottom label, with no control word, is taken as a control word at bytes 18 to 21 and an Ethernet header at 22, whose EtherType is the IPv4 total length. It becomes not IP from byte 36, where release 1.2 gives byte 18.
     - minor
     - Bit 0 of word 0x007 means that every pseudowire of the deployment carries a control word, and the interface note states what happens otherwise, a tagged customer frame included.
     - model ``test_pseudowire_without_control_word``; ``tb carrier_review``, group ``edge_carrier_no_control_word``
   * - CS-4
     - A 64-byte frame with a pseudowire in a pseudowire, the second control word at bytes 44 to 47 and its Ethernet header cut at byte 60. With the control word checked alone, the EtherType step, whose cut path relies on the header before it having checked the 14 bytes, leaves the stop offset at 0, and the string holds the outer addresses and labels.
     - minor
     - The control word step checks the control word and the 14 bytes of the inner Ethernet header together, and protocol 143 checks its 14 bytes, as GRE does. The not-IP offset of a cut inner Ethernet header is the start of the header that carried it.
     - model ``test_cut_second_pseudowire_stops_at_its_control_word``, ``test_cut_in_the_second_control_word_and_its_ethernet_header`` and ``test_cut_inner_ethernet_header``; ``make -C tb/unit/engine parser`` (carrier frames cut one byte either side of every new bound); ``make parser-proof``; ``tb carrier_review``, group ``edge_carrier_cut``

Seventh round
-------------

The round found the PPS pin's place in bank 1 sound (161 of 205 pins in the image), the threshold rule "at least T" the same on every adapter with T = 0 keeping every frame, one PPS record a second negligible against the record rate, and the held capture with a synchronized request bounded as the existing held-data crossings are. It counted the release 1.3 merge as nine requesters and a worst wait of 8 cycles, where the swap spacing text gave 7. Its five rows are these.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - NT-1
     - A source sends edges at 0, 1 and 3 s and misses the one at 2 s. If the host counts accepted edges as seconds, the edges k = 0, 1, 2 lie 250,000,000 ticks apart at the end, a frame at 2.0 s maps to 1.5 s and every later time is a second early. A refused edge does the same, and a test with one source wired to both adapters misses the pulse on both and still passes.
     - serious
     - The seconds between two accepted edges are the rounded quotient of their distance by the nominal ticks of a second, the interpolation runs over that many seconds, and a time in a gap of more than one second is marked as held over (interface note, "Alignment").
     - model ``tests/model/test_align.py`` (a missed and a refused pulse, a gap of several seconds); ``tb two_adapters`` (one pulse removed at one adapter's input only)
   * - NT-2
     - The hand-off gives the subsystem only rst_por_n on clk_time, so a time-logic reset cannot reach PPS logic placed there. Were it reached, a time reset at 0.4 s after an edge would reopen acceptance, a glitch at 0.6 s would be taken as the first edge and the true edge at 1.0 s refused.
     - serious
     - The PPS path runs under rst_por_n like the timebase, and a time-logic reset leaves it alone (interface note, "PPS input", "Resets").
     - ``tb pps_resets`` (an edge in the first cycle after a time-logic reset ends, taken as usual, and the counts continuing)
   * - NT-3
     - After an edge at 0 s, a minimum interval of 0.9 s accepts a glitch that outlasts the filter at 0.95 s and refuses the true edge at 1.00 s, so the intervals read 0.95 and 1.05 s and the interpolation is 50 ms wrong for two seconds with no status bit set.
     - moderate
     - An edge is accepted only within PPS_WINDOW either side of PPS_PERIOD after the last accepted edge, and acceptance opens to any edge only after PPS_TIMEOUT without one.
     - ``tb pps_glitch`` (a glitch 5% of a period before a true edge), ``tb pps_phase_jump``; ``make -C tb/unit/digest pps_capture``
   * - NT-4
     - The limits are host registers on clk_core and are used on clk_time, so the limits, the PPS-lost bit and the counts all cross, where the plan listed one crossing. A change of a limit from 0x06B49D20 to 0x03B9ACA0 can be seen mid-change as 0x07BDBDA0 (1.039 s), which refuses a true edge that both values accept.
     - moderate
     - The three limits cross together as held data with a handshake, the PPS-lost bit on two flops and the counts as Gray codes, each a row of the crossing table with its bound, and the ASIC boundary text and its SDC list them.
     - ``make crossings`` and the crossing check of every routed seed; ``make handoff``; ``tb pps_resets`` (a limit written as an edge arrives); ``make -C tb/unit/digest pps_capture`` (the change of the example above with an edge that only a mix would refuse)
   * - NT-5
     - An accepted edge waits in the merge slot while the record FIFO is full, and the host resets the core. The core's counters are cleared with the slot, and the time side sent the capture one way, so nothing records the loss.
     - minor
     - The accepted-edge count runs on clk_time under the power-on reset and goes into every PPS record, so a lost record shows as a gap in the count.
     - ``tb pps_resets`` (a core reset with a PPS record waiting); ``make -C tb/unit/digest pps_capture``
