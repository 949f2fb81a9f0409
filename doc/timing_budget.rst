Timing budgets
==============

The image has three external interfaces whose timing nextpnr cannot judge: the eight RGMII taps, the 32-bit synchronous USB FIFO bridge at 100 MHz and the 32-bit SDR SDRAM at 125 MHz. nextpnr's ECP5 timing data gives the primary clock tree no delay, and it times no path between a pin and an external device, so its hold check says nothing about any of them. We therefore budget each interface by hand, term by term, from the device's characterised figures and from class figures of the external parts.

``flow/budget/figures.json`` holds every figure with its source and an ``assumed`` flag. ``flow/budget/budget.py`` computes the budgets below from it, prints the tables, derives the DELAYG and PLL settings, and with ``--check`` compares the RTL, a routed run and its report against them. The budget tables and the settings below are printed by that script, and the route figures come from the runs listed under GR_PCLK clocks and SDR SDRAM.

Method
------

- Times are in ns. Each table lists the terms of one path with what each adds to the setup slack and to the hold slack, so each column sums to its slack.
- The device figures are those of speed grade 8, which are the slow corner. A fast die is taken as 0.6 of them (assumed), and every budget is checked at both corners. A table shows the corner that binds.
- A device delay that is not common to the clock and the data path is derated by 5 % (assumed) against the check.
- An assumed figure stays assumed until a data sheet figure or a board measurement replaces it. The tables mark the terms that rest on one.

Device figures
--------------

=============================== ================= ======== ===============================================================
Figure                          Value             Assumed  Source
=============================== ================= ======== ===============================================================
LVCMOS25 input buffer           0.826 to 0.876    no       Project Trellis database, speed 8, PIO LVCMOS25, PAD to PADDI
LVCMOS33 input buffer           0.921 to 0.970    no       as above, PIO LVCMOS33, PAD to PADDI
LVCMOS33 output buffer          1.819 to 2.193    no       as above, PIO LVCMOS33, PADDO to PAD
IDDRX1F setup, hold             0.305, 0.197      no       as above, IOLOGIC IDDRX1F, DI
ODDRX1F clock to output         0.739 to 0.743    no       as above, IOLOGIC ODDRX1F, CLK to IOLDO
Output register clock to output 1.018             no       as above, IOLOGIC OREG, CLK to IOLDO
DELAYG range                    0 to 127 steps    no       Project Trellis database, I/O tile bits, DEL_VALUE (7 bits)
PCLKT pad to DCC                0.250             no       nextpnr 0.11.1, routed, the same on every run
BR_CLK pad to PLL input         0.250             no       nextpnr 0.11.1, routed, the same on every run
I/O cell data path, INDD to DI  0.1 to 0.6        no       nextpnr 0.11.1, 0.1 in the route model, 0.6 in the report
Primary clock tree              none              yes      nextpnr routes every global arc at 0 ns, not in Trellis
SCLK_CENTERED preset            39 steps          yes      nextpnr 0.11.1 packs DEL_MODE SCLK_CENTERED as DEL_VALUE 39
Preset residual                 -0.3 to +0.3      yes      no characterised figure found
DELAYG step                     20 to 30 ps       yes      25 ps nominal, +-20 % for process, voltage and temperature
Edge distortion, falling edge   -0.1 to +0.1      yes      input buffer, routing and tree
Clock skew between I/O cells    -0.2 to +0.2      yes      one primary clock, one side of the die
Fabric flop against I/O cell    -0.3 to +0.3      yes      one primary clock, one side of the die
Skew between two globals        -0.3 to +0.3      yes      two primary clocks from one PLL
Tree against PLL feedback       -0.3 to +0.3      yes      tree to the bridge I/O cells less tree to CLKFB
PLL static phase                -0.2 to +0.2      yes      CLKFB against CLKI
PLL jitter                      -0.1 to +0.1      yes      peak, any edge
PLL VCO range                   400 to 800 MHz    yes      "ECP5 and ECP5-5G Family Data Sheet", sysCLOCK PLL Timing,
                                                           as quoted by secondary sources
=============================== ================= ======== ===============================================================

The family data sheet was not available here, so its primary clock, DELAYG and generic DDR input figures could not be read. The "ECP5 and ECP5-5G High-Speed I/O Interface" technical note, section 5.13.2.2 (Receive Aligned Interface), was read. It describes how those figures are used, but the figures themselves sit in the data sheet. Every figure in the table that is marked assumed has that reason unless it says otherwise.

The Trellis database has one set of I/O logic figures. nextpnr puts the DDR cells of a top or bottom pin into the simpler SIOLOGIC, which has the same DELAY settings in its tile bits, and the budgets take the IOLOGIC figures for both.

The clock tree is the figure that matters most, and the budget assumes no value for it directly. The vendor's DELAYG presets are set for exactly this job. SCLK_CENTERED is meant for data whose eye is centred on a primary clock at the pins, and it delays the data by the clock injection so that the pin relation holds at the register. The budget takes the 39 steps of that preset as the tree, pad route and buffer of a PCLKT clock against its data path, with a residual of 0.3 ns either way. At 25 ps a step and with the 0.6 ns that nextpnr gives the data path inside the I/O cell, this stands for a tree of about 1.3 ns. The budget then depends on the step size only through the difference between the chosen step count and 39.

RGMII taps
----------

Each PHY drives RXC with its internal clock delay. RXC enters on a clock-capable pin of bank 6 or 3, reaches a global buffer (DCC) and clocks the five IDDRX1F cells of its tap directly, without a PLL. RXD and RX_CTL pass a DELAYG each. Taps 0, 1, 4 and 5 use the PCLKT pins, which have a dedicated path to the DCC. Taps 2, 3, 6 and 7 use the GR_PCLK pins, which reach the DCC through general routing.

The budget assumes a PHY with internal delay whose data changes within 0.5 ns of its own clock edge (TskewT) and whose RXC is delayed by 1.5 to 2.0 ns. With 4 ns a nibble, the data is then valid from 1.0 ns before to 1.5 ns after each RXC edge at the PHY pins. The board is assumed to match each tap to 0.1 ns. The same window holds for both edges, and the falling edge also takes the edge distortion.

A tap budget, PCLKT pin, 27 steps, slow corner, falling edge:

=============================================== ======== ======== ========
Term                                            Setup    Hold     Assumed
=============================================== ======== ======== ========
PHY data valid before and after RXC             1.000    1.500    yes
Board, RXD and RX_CTL against RXC               -0.100   -0.100   yes
Input buffers, RXC against RXD                  -0.050   -0.050
RXC pad to DCC, beyond a PCLKT route            0.000    0.000
Primary clock tree, as the 39-step preset       0.780    -1.170   yes
DELAYG, 27 steps                                -0.540   0.810    yes
Preset residual                                 -0.300   -0.300   yes
Falling edge distortion                         -0.100   -0.100   yes
PLL phase and jitter (no PLL on RXC)            0.000    0.000
IDDRX1F setup and hold                          -0.305   -0.197
Slack                                           0.385    0.393
=============================================== ======== ======== ========

The tree and DELAYG rows use 20 ps a step for setup and 30 ps for hold, the step size that hurts each check. A GR_PCLK tap has the same terms plus its route beyond 0.25 ns. With 38 steps and a route of 0.575 ns its worst case is the fast corner, falling edge, at 0.370 ns setup and 0.538 ns hold, and the slow corner gives 0.382 ns hold.

=== ======== ============= ================= ============== ======== ======== ========================
Tap Pin      Function      DCC site          Pad to DCC     Steps    Setup    Hold
=== ======== ============= ================= ============== ======== ======== ========================
0   G2       PCLKT6_1      LDCC1             0.250          27       0.385    0.393
1   H2       PCLKT6_0      LDCC0             0.250          27       0.385    0.393
2   J4       GR_PCLK6_0    LDCC12            0.575          38       0.370    0.382
3   J3       GR_PCLK6_1    LDCC10            0.575          38       0.370    0.382
4   L20      PCLKT3_1      RDCC3             0.250          27       0.385    0.393
5   L19      PCLKT3_0      RDCC11            0.250          27       0.385    0.393
6   L16      GR_PCLK3_0    RDCC0             0.575          38       0.370    0.382
7   L18      GR_PCLK3_1    RDCC1             0.575          38       0.370    0.382
=== ======== ============= ================= ============== ======== ======== ========================

With 27 steps a tap closes for a pad to DCC route of 0 to 0.62 ns, and with 38 steps for 0.08 to 0.94 ns. The margin left is about 0.37 ns each side, so the preset may be off by roughly 0.65 ns before a tap fails.

GR_PCLK clocks
~~~~~~~~~~~~~~

The routed delay from a GR_PCLK pad to its DCC is set mainly by the DCC site that global promotion picks, and the router adds to it on some seeds. It was read from the routed designs of a test design with the eight tap clocks on their own pins, each through five DELAYG and IDDRX1F cells, and of the ``ipd_top`` netlist current at the time, one thread per run and two runs at a time.

========================== ============= ============== ============== ============== ==============
Run                        Seeds         Tap 2          Tap 3          Tap 6          Tap 7
========================== ============= ============== ============== ============== ==============
Test design, free routes   1 to 8        0.595 (LDCC1)  1.025 (LDCC2)  0.575 or 0.701 0.575 (RDCC1)
ipd_top, free routes       1             0.815 (LDCC2)  1.144 (LDCC3)  0.701 (RDCC0)  0.701 (RDCC1)
ipd_top, free routes       11, 23, 37    0.815 (LDCC2)  1.026 (LDCC3)  0.701 (RDCC0)  0.701 (RDCC1)
Test design, locked routes 1, 2          0.575 (LDCC7)  0.575 (LDCC1)  0.575 (RDCC0)  0.575 (RDCC1)
ipd_top, locked routes     1, 11, 23, 37 0.575 (LDCC12) 0.575 (LDCC10) 0.575 (RDCC0)  0.575 (RDCC1)
========================== ============= ============== ============== ============== ==============

The PCLKT taps routed at 0.250 ns on every run. Tap 6 of the test design took 0.701 ns on seeds 2 and 6 and 0.575 ns on the others. An earlier run of the top-level flow on an older netlist put tap 2 on a slower site at 1.145 ns.

Over the 14 DCC sites of a side, the fastest route from each GR_PCLK pad is 0.575 ns and is found at three sites, while the slowest sites need 1.4 to 2.05 ns. No fixed step count closes a tap over that whole spread, and the best, 69 steps, leaves -0.55 ns. Over the spreads seen in the free runs, the best fixed counts are 50 steps for tap 2 (0.032 ns), 52 for tap 3 (0.074 ns) and 40 for taps 6 and 7 (0.299 ns). That is too little margin to rely on, and the 38 steps that suit a locked route fail tap 3 on all four free runs of ``ipd_top`` (hold -0.216 ns at 1.144 ns, -0.092 ns at 1.026 ns).

The route is therefore fixed rather than the delay. ``flow/budget/lock_tap_clocks.py`` runs in nextpnr before routing. It moves the global buffer of every clock pad that drives only a DCC to the free site with the fastest route, in name order, and locks that route. Every seed then sees 0.250 ns on the PCLKT taps and 0.575 ns on the GR_PCLK taps, as the table shows, and all clocks still met 125 MHz on those runs. Moving the sampling of these taps to the other edge or to other pins was not needed.

USB FIFO bridge
---------------

The bridge drives CLK, and every signal is sampled on its rising edge. BR_CLK enters on a PLL input pin, and the bridge PLL takes its feedback from its own global buffer, so the tree to the PLL is cancelled and the I/O cells see CLK as it arrives at the PLL input, within the tree offset and the PLL's static phase and jitter.

The budget assumes a bridge of its class with DATA, BE, TXE_N and RXF_N valid 1 to 7 ns after CLK, an input setup of 1 ns and an input hold of 0.5 ns (raised from the class figure of 0 ns), and board traces of 0.3 to 0.8 ns. ``bridge_io`` captures BR_DATA, BR_BE, BR_TXE_N and BR_RXF_N in IDDRX1F cells on clk_bridge behind a DELAYG of 33 steps (``BRIDGE_INPUT_DELAY``) and uses the rising-edge output. DATA and BE leave ODDRX1F cells with both data inputs equal, and the enable of DATA and BE is a register on clk_bridge that nextpnr packs into the I/O logic. WR_N, RD_N, OE_N and SIWU_N leave output registers of the I/O logic, because an ODDRX1F comes out of configuration low and these registers can come out high (the specification, "Power-up"). The outbound budget takes the slower of the two cells for setup and the faster for hold. The host port never asserts SIWU_N, so synthesis ties it high and its output register goes. The check accepts a pin tied at its power-up level, because it never switches. BR_RESET_N follows RESET_N and has no timing relation to CLK.

Bridge to image, 33 steps, slow corner:

=============================================== ======== ======== ========
Term                                            Setup    Hold     Assumed
=============================================== ======== ======== ========
CLK period                                      10.000   0.000
Bridge output delay                             -7.000   1.000    yes
Data trace                                      -0.800   0.300    yes
Input buffer and I/O cell path                  -1.648   0.970
DELAYG, 33 steps                                -0.990   0.660    yes
CLK trace                                       0.300    -0.800   yes
BR_CLK buffer and route to the PLL              1.112    -1.281
Primary tree against the PLL feedback           -0.300   -0.300   yes
PLL static phase                                -0.200   -0.200   yes
PLL jitter                                      -0.100   -0.100   yes
IDDRX1F setup and hold                          -0.305   -0.197
Slack                                           0.069    0.052
=============================================== ======== ======== ========

Image to bridge, fast corner:

=============================================== ======== ======== ========
Term                                            Setup    Hold     Assumed
=============================================== ======== ======== ========
CLK period                                      10.000   0.000
CLK trace                                       -0.800   0.300    yes
BR_CLK buffer and route to the PLL              -0.769   0.667
Primary tree against the PLL feedback           -0.300   -0.300   yes
PLL static phase                                -0.200   -0.200   yes
PLL jitter                                      -0.100   -0.100   yes
ODDRX1F or output register, output buffer       -2.023   1.458
Data trace                                      -0.800   0.300    yes
Bridge setup and hold                           -1.000   -0.500   yes
Slack                                           4.008    1.626
=============================================== ======== ======== ========

The worst of both corners is 0.069 ns setup and 0.052 ns hold inbound, and 2.147 ns setup and 1.626 ns hold outbound. The inbound margin is thin because the bridge's 6 ns output spread leaves a 4 ns eye, and the clock path alone spreads by 1.9 ns.

Inbound margin
~~~~~~~~~~~~~~

A second output of the bridge PLL could clock the IDDRX1F cells instead of the DELAYG, as the trained read clock does for the SDRAM. The bridge PLL has spare outputs with a static phase in eighths of the 1.667 ns VCO period (0.208 ns). ``budget.py`` derives the best such phase as four eighths early (-0.833 ns), which leaves -0.074 ns setup and -0.075 ns hold over both corners, against 0.069 ns and 0.052 ns with the DELAYG. The phase-set clock drops the 0.33 ns spread of the DELAYG, but it reaches the I/O cells on a global of its own while the feedback runs on clk_bridge, so it takes the assumed 0.3 ns each way of skew between two globals from one PLL. It would win only if that skew stayed below 0.17 ns. It would also take a thirteenth global clock and add a crossing from the capture clock to clk_bridge. We therefore keep the DELAYG of 33 steps.

Once the inputs are in I/O cells, a board measurement must confirm the terms that the inbound budget assumes on the device side: the DELAYG step, and the position of the capture edge at the I/O cells against CLK at the BR_CLK pin, which sums the tree against the PLL feedback, the PLL static phase and jitter. The bridge's own output delay must be measured at its pins at the same time, because the budget takes it from the class. Images with ``BRIDGE_INPUT_DELAY`` stepped across its range, each moving a pseudo-random pattern both ways at the full rate at the lowest and highest board temperatures, give the range of step counts that passes. With the assumed figures ``budget.py`` closes 31 to 35 steps. With the measured bridge delay and trace lengths entered in the figures, it predicts the ends of the range for that board. The assumed device terms hold if each measured end lies at least as far from 33 steps as predicted, and the setting must then move to the middle of the measured range if it is not already there.

The I/O cell capture adds one bridge cycle before the host port sees TXE_N and RXF_N, and the launch adds one before the bridge sees WR_N, RD_N and OE_N. The flow control of the interface note allows for both.

SDR SDRAM
---------

``sdram_interface`` holds the controller, the read clock training, the read crossing and the I/O cells (``sdram_io``). SD_CLK comes from an ODDRX1F on clk_time with D0 = 0 and D1 = a run flag, so it rises at the falling edge of clk_time, and commands, address and masks launched by output registers of the I/O logic at the rising edge meet it half a cycle later. The run flag holds SD_CLK low until the time domain leaves reset, and the output registers come out of configuration at the levels of the power-up table. The clock then travels with the data and the tree cancels.

The budget assumes a 143 MHz class SDRAM at CAS latency 3 (tAC 5.4 ns, tOH 2.7 ns, tIS 1.5 ns, tIH 0.8 ns), an SD_CLK trace of 0.35 to 0.7 ns and every other trace matched to it within 0.1 ns.

Image to SDRAM, slow corner:

=============================================== ======== ======== ========
Term                                            Setup    Hold     Assumed
=============================================== ======== ======== ========
Half a clk_time cycle to the SD_CLK edge        4.000    4.000
Falling edge distortion                         -0.100   -0.100   yes
PLL jitter                                      -0.100   -0.100   yes
SD_CLK ODDRX1F against output registers         -0.941   -0.388
clk_time skew between I/O cells                 -0.200   -0.200   yes
Trace mismatch                                  -0.100   -0.100   yes
SDRAM setup and hold                            -1.500   -0.800   yes
Slack                                           1.059    2.312
=============================================== ======== ======== ========

Write data
~~~~~~~~~~

An I/O cell has one clock for its input and output registers. nextpnr stops with "IOLOGIC ... has conflicting clocks" when an IDDRX1F and an ODDRX1F on one pin have different clocks, as a test pin with two clocks showed, and each DQ cell must capture on clk_read. The write data and its drive enable therefore leave fabric flops on clk_time, and the routed arrival of the data at the pad, read from the nextpnr report, takes the place of the ODDRX1F in the budget. The drive enable is not budgeted. The controller raises it a cycle before the write data and keeps the bus idle for a cycle after the SDRAM last drives it.

Write data from fabric flops, slow corner, at the longest arrival that closes:

=============================================== ======== ======== ========
Term                                            Setup    Hold     Assumed
=============================================== ======== ======== ========
Half a clk_time cycle to the SD_CLK edge        4.000    4.000
Falling edge distortion                         -0.100   -0.100   yes
PLL jitter                                      -0.100   -0.100   yes
SD_CLK ODDRX1F and output buffer                2.430    -3.083
DQ flop to pad, routed 1.930 ns, output buffer  -4.329   3.562
clk_time, fabric flop against I/O cell          -0.300   -0.300   yes
Trace mismatch                                  -0.100   -0.100   yes
SDRAM setup and hold                            -1.500   -0.800   yes
Slack                                           0.001    3.079
=============================================== ======== ======== ========

Every DQ arrival must therefore lie below 1.930 ns, and hold does not bind for any arrival. nextpnr has no output constraint and places these flops freely. On a test image with every pin of the image in its I/O cells and token logic behind them, seed 11 put two DQ flops up to 21 tiles from their pads, and they arrived at 1.961 ns, for -0.032 ns setup. The integrated image on the same seed put them 22 to 53 tiles away. A trial pre-place script that put each flop on the nearest free flop site of its pad brought the test image to 0.897 to 1.366 ns, for 0.593 ns setup. ``flow/place_sdram_dq.py``, the ``--pre-place`` script of the flow, binds each flop to a free flip-flop site in the three columns left of its pad (the SD_DQ pins sit on the right edge). On the four seeds of the release run of the whole image the arrival is 0.897 to 1.379 ns, for 0.580 ns setup at worst. The full image is checked per seed, because a crowded die can push the placer further.

Read data
~~~~~~~~~

Read data returns after the SD_CLK launch, the flight both ways and the input path, about 4.5 ns of device delay that shrinks by 1.8 ns on a fast die. A read clock at a fixed phase cannot cover both corners. The best fixed phase, 0.5 ns behind clk_time, leaves -0.436 ns setup and -0.357 ns hold.

The controller therefore trains its read clock. CLKOS2 of the core PLL runs at 125 MHz as clk_read and captures DQ in IDDRX1F cells without a DELAYG. After power-up and after every time-domain reset, the controller waits the power-up time, initializes the SDRAM and writes a pattern of eight complementary words at its start. It then steps clk_read through the 32 phases of one cycle, in eighths of the 2 ns VCO period, reads the pattern back at each and records which pass. It sets the middle of the longest circular run of passing phases and measures the read latency there. TRACE_MEMORY reports the phase, the passing count and the latency. The captured data crosses from clk_read to clk_time through a free-running elastic buffer with a Gray write pointer, which the controller restarts after every phase change (the specification, Clock crossings, rows 22 and 23). clk_read is the twelfth global clock. Trained, one die and one board at a time:

=============================================== ======== ======== ========
Term                                            Setup    Hold     Assumed
=============================================== ======== ======== ========
Data valid at the SDRAM, one cycle + tOH - tAC  2.650    2.650    yes
SD_CLK launch spread                            -0.526   -0.526   yes
Trace mismatch between DQ bits                  -0.100   -0.100   yes
Input buffer and I/O cell path spread           -0.339   -0.339
Read clock skew between I/O cells               -0.200   -0.200   yes
Read clock jitter                               -0.100   -0.100   yes
Drift after training                            -0.300   -0.300   yes
Phase step of the read clock, half              -0.125   -0.125
IDDRX1F setup and hold                          -0.305   -0.197
Centring by training                            0.054    -0.054
Slack, odd run                                  0.708    0.708
Even run, the other half of the phase step      -0.125   -0.125
Slack, even run                                 0.583    0.583
=============================================== ======== ======== ========

The slow corner with the short SD_CLK trace binds. The drift allowance of 0.3 ns after training is assumed, and the input path spread keeps the 0.1 to 0.6 ns range of the I/O cell data path, although a pin without a DELAYG reaches its IDDRX1F without an INDD net that nextpnr reports.

Training can place its phase only on the 250 ps grid. For an odd run of passing phases it takes the middle phase, which lies within half a step of the middle of the eye. For an even run it takes the later of the two middle phases, which can lie a full step from the middle, so the even-run row takes the second half step from each side and leaves 0.583 ns. The check uses the worse of the two runs.

An even run can in fact only put the phase late, which costs hold alone, and its setup slack is then at least 0.833 ns. We still take the step from both sides, so that the budget does not rest on the direction in which a PHASEDIR step moves clk_read on the die.

The three rows that differ from bit to bit (trace mismatch, input path spread and read clock skew, 0.639 ns a side) bound the skew across the bus to 1.278 ns, and both slacks hold at that bound. The specification ("SDRAM", "Read skew and drift") derives the eye from them and sets the shortest passing run that training accepts.

Settings
--------

These are the settings that the budgets derive and that ``--check`` compares with the RTL and with each routed run.

========================= =====================================================================================
Item                      Setting
========================= =====================================================================================
Tap DELAYG                USER_DEFINED, 27 steps on taps 0, 1, 4 and 5, 38 steps on taps 2, 3, 6 and 7
Tap clock routes          ``flow/budget/lock_tap_clocks.py`` as the nextpnr ``--pre-route`` script
Core PLL                  25 MHz in, VCO 500 MHz, CLKOP 125 MHz (clk_time), CLKOS 50 MHz (clk_core), CLKOS2 125 MHz
                          (clk_read), zero phase at reset, CLKFB from CLKOP, DPHASE_SOURCE ENABLED, CLKOS3 off
Bridge PLL                100 MHz in, VCO 600 MHz, CLKOP 100 MHz, zero phase, CLKFB from the global buffer that
                          CLKOP drives, no dynamic phase, other outputs off
Bridge inputs             DELAYG of 33 steps into an IDDRX1F on clk_bridge, rising-edge output, on BR_DATA, BR_BE,
                          BR_TXE_N and BR_RXF_N, and no other load on the pin
Bridge outputs            ODDRX1F with D0 = D1 on clk_bridge on BR_DATA and BR_BE, output register of the I/O
                          logic on clk_bridge on BR_WR_N, BR_RD_N, BR_OE_N and BR_SIWU_N, and the DATA and BE
                          enables set by clk_bridge registers alone
SDRAM clock               ODDRX1F on clk_time with D0 = 0 and D1 = 1 or a clk_time run flag
SDRAM outputs             output register of the I/O logic on clk_time on every pin but DQ and SD_CLK
Configured levels         each of these launch registers leaves configuration at its level in the power-up
                          table, and the DATA and BE enables leave it released
SDRAM write data          fabric flop on clk_time beside its pad (``flow/place_sdram_dq.py`` as the nextpnr
                          ``--pre-place`` script), routed arrival at the pad below 1.930 ns, enable set by
                          clk_time registers alone
SDRAM read                IDDRX1F on clk_read, rising-edge output, no DELAYG
========================= =====================================================================================

Check
-----

``python3 flow/budget/budget.py`` prints the figures, the tables and the derived settings. With ``--check`` it also does the following, and fails on any difference or on any data it cannot find.

- It elaborates ``ipd_top`` with yosys from ``rtl`` (or ``--rtl-dir``), with the tap shells, the subsystem, the host shell and the trace capture as black boxes, so that ``bridge_io`` and ``sdram_interface`` with its ``sdram_io`` are read whole. Each tap needs five USER_DEFINED DELAYG cells with the derived step count, each feeding an IDDRX1F clocked by its own TAP_RXC. Each PLL must give its planned frequencies at zero phase with its VCO in range and at the figure that sets its phase step, only the planned outputs may be on, the bridge PLL must take CLKFB from the global buffer of CLKOP, and only the core PLL may have dynamic phase. A PHASESEL tied to a constant must select CLKOS2.
- Every bridge and SDRAM pin is reduced to its capture cell, delay, clock, launch cell, data inputs and enable registers, once from the RTL and once from the routed design, and both are held to the settings above. A bridge input off the derived step count is reported with the slacks it would give.
- It reads the routed design (``--routed``, the JSON that nextpnr writes) by loading it into nextpnr with ``flow/budget/clock_arcs.py``, or takes ``--arcs`` written by that script (output file named by ``IPD_CLOCK_ARCS``). Each TAP_RXC must reach exactly one DCC, whose global net drives at least five I/O cells at 0 ns, and the routed pad to DCC delay enters the tap budget. The BR_CLK route to the PLL enters the bridge budget. Every PLL output of the plan must reach a global buffer.
- It reads the nextpnr report (``--report``, written with ``--detailed-timing-report``) for a 125 MHz constraint on every tap clock, for the INDD to DI path of the 40 tap and 38 bridge inputs, which must lie within the figure's range, and for the arrival of every DQ write flop at its pad. The report holds no clock arcs, so it cannot replace the routed JSON.
- It compares the characterised figures with the installed Trellis database.
- It takes the trained read budget of an odd and of an even run of passing phases at both corners and both SD_CLK trace lengths, and fails if the worse of them leaves a negative setup or hold slack.

``--interfaces`` limits the check to some of taps, bridge and sdram, and the rest then print as not checked. ``--rtl-only`` checks the RTL alone and prints that no routes and no report were read. A check of a routed run without ``--rtl-only`` fails if the routed design or the report is missing.

These cases were run, the RTL cases on the integrated tree or on copies of it in the build folder, and the routed cases on the test image above (seed 11, nextpnr 0.11.1) or on copies of its figures:

================================================================ ==========================================================
Case                                                             Result
================================================================ ==========================================================
Integrated RTL, all interfaces, ``--rtl-only``                   pass
Integrated RTL, BRIDGE_INPUT_DELAY at 34 by the fault operator   fail, 38 inputs, setup 0.039 ns and hold 0.072 ns at 34
Bridge DELAYG at 30 steps                                        fail, 38 inputs, setup 0.159 ns and hold -0.008 ns at 30
SD_CKE from a fabric flop                                        fail, not launched by an output register
Strobes back on ODDRX1F cells                                    fail, 4 pins not launched by an output register
                                                                 and 4 pins leaving configuration at 0
SD_RAS_N register with a configuration level of 0                fail, 1 pin leaves configuration at 0
BR_DATA and BR_BE enables reset to driven                        fail, 36 pins leave configuration enabled
SD_CLK with D0 taken from the run flag                           fail
SD_CLK with D0 = D1 = 1                                          fail
CLKOS2 without dynamic phase, RTL and routed                     fail
Tap 3 at 45 steps                                                fail, 5 lanes differ
Test image, free placement, all interfaces                       fail, DQ arrival 1.961 ns, setup -0.032 ns
Test image with flops beside their pads, all interfaces          pass, DQ arrival 0.897 to 1.366 ns
Whole image, release seeds 11, 1, 23, 37                         pass, every interface, DQ arrival 0.897 to 1.379 ns
Integrated image, seed 11, static placer                         not routed, so no routed case ran; stopped after 61 min
                                                                 of routing with 222,590 of 257,306 arcs still queued,
                                                                 and its DQ flops were placed 22 to 53 tiles from their
                                                                 pads
BR_DATA[5] at 30 steps in the routed arcs                        fail, with the slacks at 30 steps
SD_CLK with equal data inputs in the routed arcs                 fail
TAP_RXC[2] pad delay raised by 1.5 ns in the routed arcs         fail, tap 2 hold -1.193 ns
Report alone, no routed JSON                                     fail, no clock routes
Routed JSON without a report                                     fail
Report without detailed net timings                              fail
IDDRX1F hold changed in the figures                              fail, differs from the Trellis database
Read clock skew between I/O cells at 0.85 ns, ``--rtl-only``     fail, even run -0.067 ns each side, odd run 0.058 ns
                                                                 (the check passed this input before the even-run row)
Drift after training at 0.95 ns in the figures, ``--rtl-only``   fail, even run -0.067 ns each side, odd run 0.058 ns
Whole image, routed seed 11, with the even-run row               pass, odd run 0.708 ns, even run 0.583 ns
================================================================ ==========================================================

Not covered
-----------

- The tree, the DELAYG step, the PLL phase and jitter, the edge distortion, the skew of a fabric flop against an I/O cell and the fast corner are assumed. A data sheet figure or a measurement on a board should replace each before release, and the tap budgets should be read again with the real preset accuracy.
- The IDDRX1F setup and hold of the falling edge are taken equal to those of the rising edge, because the Trellis database lists the rising edge only. The SIOLOGIC of a top or bottom pin is taken to time as the IOLOGIC.
- nextpnr times the I/O cell data path at 0.6 ns in its report and 0.1 ns in its route model. The tap budget does not depend on it, because the preset covers it, but the bridge and SDRAM budgets use the range.
- The command and address budget of the SDRAM (image to SDRAM) is printed, but ``--check`` does not test its slack.
- The DQ drive enable and BR_RESET_N are not budgeted. The enable relies on the turnaround cycles of the controller.
- The bridge inbound margin rests on the class figures of the bridge and on the assumed device terms, and no board measurement has been made.
- The routed checks ran on the test image and on the four release seeds of the whole image listed above. The run of the integrated image with the static placer did not finish routing, so no routed case ran on it.
- The PHY window is taken to hold at each RXC edge, because the class skew figure is given per edge. A PHY that specifies its window against the rising edge alone and its RXC duty cycle apart would need the falling edge budget read again.
