// Four-state run of the whole image from configuration until every domain is out of reset.
`timescale 1ns / 1ps

module tb_fourstate;

  // BOARD
  logic        clk_25m = 1'b0;
  logic        br_clk = 1'b0;
  logic        reset_n = 1'b0;
  logic [7:0]  tap_rxc = '0;
  logic [7:0]  tap_rx_ctl = '0;
  logic [31:0] tap_rxd = 'x;     // idle data from the PHYs, any value
  logic        br_txe_n = 1'b1;
  logic        br_rxf_n = 1'b1;

  wire  [1:0]  led;
  wire  [7:0]  tap_phy_rst_n;
  wire  [31:0] br_data;          // no pull and no SDRAM on either bus, so an undriven pin reads z
  wire  [3:0]  br_be;
  wire         br_wr_n, br_rd_n, br_oe_n, br_siwu_n, br_reset_n;
  wire         sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire  [11:0] sd_a;
  wire  [1:0]  sd_ba;
  wire  [3:0]  sd_dqm;
  wire  [31:0] sd_dq;

  // Both PLL references are held still after configuration for clock_hold ns.
  realtime clock_hold = 1000.0;

  initial begin
    void'($value$plusargs("clock_hold_ns=%f", clock_hold));
    #(clock_hold);
    fork
      forever #20 clk_25m = !clk_25m;
      forever #5  br_clk = !br_clk;
    join
  end

  // Each receive clock starts at its own phase, as eight PHYs would.
  for (genvar tap = 0; tap < 8; tap++) begin : phy
    initial begin
      #(0.9 * tap);
      forever #4 tap_rxc[tap] = !tap_rxc[tap];
    end
  end

  ipd_top dut (
    .CLK_25M       (clk_25m),
    .RESET_N       (reset_n),
    .PPS           (1'b0),
    .LED           (led),
    .TAP_RXC       (tap_rxc),
    .TAP_RX_CTL    (tap_rx_ctl),
    .TAP_RXD       (tap_rxd),
    .TAP_PHY_RST_N (tap_phy_rst_n),
    .BR_CLK        (br_clk),
    .BR_DATA       (br_data),
    .BR_BE         (br_be),
    .BR_TXE_N      (br_txe_n),
    .BR_RXF_N      (br_rxf_n),
    .BR_WR_N       (br_wr_n),
    .BR_RD_N       (br_rd_n),
    .BR_OE_N       (br_oe_n),
    .BR_SIWU_N     (br_siwu_n),
    .BR_RESET_N    (br_reset_n),
    .SD_CLK        (sd_clk),
    .SD_CKE        (sd_cke),
    .SD_CS_N       (sd_cs_n),
    .SD_RAS_N      (sd_ras_n),
    .SD_CAS_N      (sd_cas_n),
    .SD_WE_N       (sd_we_n),
    .SD_A          (sd_a),
    .SD_BA         (sd_ba),
    .SD_DQ         (sd_dq),
    .SD_DQM        (sd_dqm)
  );

  // CHECKED PINS
  localparam int PINS = 19;
  localparam int TAP_PHY_RST_N = 0, BR_RESET_N = 1, LED = 2, BR_WR_N = 3, BR_RD_N = 4, BR_OE_N = 5,
                 BR_SIWU_N = 6, BR_DATA = 7, BR_BE = 8, SD_CLK = 9, SD_CKE = 10, SD_CS_N = 11,
                 SD_RAS_N = 12, SD_CAS_N = 13, SD_WE_N = 14, SD_A = 15, SD_BA = 16, SD_DQM = 17,
                 SD_DQ = 18;

  string   pin_name [PINS];
  int      pin_unknown [PINS];
  realtime pin_first [PINS];
  int      unknown = 0;

  initial begin
    pin_name = '{"TAP_PHY_RST_N", "BR_RESET_N", "LED", "BR_WR_N", "BR_RD_N", "BR_OE_N", "BR_SIWU_N",
                 "BR_DATA", "BR_BE", "SD_CLK", "SD_CKE", "SD_CS_N", "SD_RAS_N", "SD_CAS_N", "SD_WE_N",
                 "SD_A", "SD_BA", "SD_DQM", "SD_DQ"};
    for (int pin = 0; pin < PINS; pin++)
      pin_unknown[pin] = 0;
  end

  task automatic check(input int pin, input logic [31:0] value, input int width, input bit bus);
    logic [31:0] lanes;

    lanes = '0;
    for (int lane = 0; lane < width; lane++)
      lanes[lane] = bus ? value[lane] === 1'bx : $isunknown(value[lane]);
    if (lanes != '0) begin
      if (pin_unknown[pin] == 0)
        pin_first[pin] = $realtime;
      if (pin_unknown[pin] < 3)
        $display("tb_fourstate: unknown %s at %0.1f ns, lanes %h, pins %b", pin_name[pin], $realtime, lanes,
                 value);
      pin_unknown[pin]++;
      unknown++;
    end
  endtask

  // RUN CONTROL
  realtime reset_release = 3000.0;
  realtime plant_time = 20000.0;
  int      run_us = 200;
  string   plant = "";
  int      board_edges = 0, core_edges = 0, bridge_edges = 0, time_edges = 0;
  int      br_driven = 0, sd_driven = 0;
  int      released_low = 0;           // board edges after release with a reset output still low

  initial begin
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("run_us=%d", run_us));
    #(reset_release);
    if (plant != "RESET_N")
      reset_n = 1'b1;
  end

  // An unknown planted on one pin shows that the checks below see it. RESET_N holds the
  // board in reset, which the edge counts must catch.
  initial begin
    #(plant_time);
    if (plant == "SD_CKE")
      force sd_cke = 1'bx;
    else if (plant == "BR_OE_N")
      force br_oe_n = 1'bx;
    else if (plant == "LED")
      force led[1] = 1'bx;
    else if (plant == "BR_DATA")
      force br_data[7] = 1'bx;
    else if (plant == "TAP_PHY_RST_N")
      force tap_phy_rst_n[2] = 1'bx;
    else if (plant != "" && plant != "RESET_N")
      $fatal(1, "tb_fourstate: no plant named %s", plant);
  end

  // POWER-UP LEVELS
  // Until RESET_N is released every output must hold its level from the
  // power-up table of the specification. The pins are sampled every
  // nanosecond, half way between the reference clock edges, through three
  // windows: both references still, references running with a PLL not yet
  // locked, and both PLLs locked.
  localparam int STILL = 0, UNLOCKED = 1, LOCKED = 2;

  string window_name [3];
  int    window_samples [3];
  int    pin_off [PINS];
  int    level_misses = 0;

  initial begin
    window_name = '{"references still", "PLLs not locked", "PLLs locked, board reset"};
    window_samples = '{0, 0, 0};
    for (int pin = 0; pin < PINS; pin++)
      pin_off[pin] = 0;
  end

  task automatic level(input int pin, input logic [31:0] value, input logic [31:0] table_level, input int width,
                       input int window);
    string seen, wanted;
    bit    off;

    seen = "";
    wanted = "";
    off = 0;
    for (int lane = width - 1; lane >= 0; lane--) begin
      seen = {seen, $sformatf("%b", value[lane])};
      wanted = {wanted, $sformatf("%b", table_level[lane])};
      if (value[lane] !== table_level[lane])
        off = 1;
    end
    if (off) begin
      if (pin_off[pin] < 3)
        $display("tb_fourstate: level %s at %0.1f ns (%s), pins %s, table %s", pin_name[pin], $realtime,
                 window_name[window], seen, wanted);
      pin_off[pin]++;
      level_misses++;
    end
  endtask

  initial begin
    int window;

    #0.5;
    while (reset_n !== 1'b1) begin
      window = $realtime < clock_hold ? STILL : (dut.core_locked === 1'b1 && dut.bridge_locked === 1'b1) ? LOCKED
                                                                                                      : UNLOCKED;
      window_samples[window]++;
      level(TAP_PHY_RST_N, tap_phy_rst_n, 32'h0, 8, window);
      level(BR_RESET_N, br_reset_n, 32'h0, 1, window);
      level(LED, led, {31'h0, dut.core_locked === 1'b1}, 2, window);
      level(BR_WR_N, br_wr_n, 32'h1, 1, window);
      level(BR_RD_N, br_rd_n, 32'h1, 1, window);
      level(BR_OE_N, br_oe_n, 32'h1, 1, window);
      level(BR_SIWU_N, br_siwu_n, 32'h1, 1, window);
      level(BR_DATA, br_data, 32'bz, 32, window);
      level(BR_BE, br_be, 32'bz, 4, window);
      level(SD_CLK, sd_clk, 32'h0, 1, window);
      level(SD_CKE, sd_cke, 32'h0, 1, window);
      level(SD_CS_N, sd_cs_n, 32'h1, 1, window);
      level(SD_RAS_N, sd_ras_n, 32'h1, 1, window);
      level(SD_CAS_N, sd_cas_n, 32'h1, 1, window);
      level(SD_WE_N, sd_we_n, 32'h1, 1, window);
      level(SD_A, sd_a, 32'h0, 12, window);
      level(SD_BA, sd_ba, 32'h0, 2, window);
      level(SD_DQM, sd_dqm, 32'hf, 4, window);
      level(SD_DQ, sd_dq, 32'bz, 32, window);
      #1;
    end
  end

  // SDRAM AFTER RELEASE
  // SD_CKE must rise once the time domain leaves reset, and SD_CLK must run.
  int sd_clock_edges = 0;
  bit sd_cke_risen = 0;

  always @(posedge sd_clk)
    if (reset_n === 1'b1)
      sd_clock_edges++;

  always @(posedge sd_cke)
    if (reset_n === 1'b1 && sd_cke === 1'b1)
      sd_cke_risen = 1;

  // BOARD RESET OUTPUTS
  always @(posedge clk_25m) begin
    if (reset_n) begin
      board_edges++;
      check(TAP_PHY_RST_N, tap_phy_rst_n, 8, 0);
      check(BR_RESET_N, br_reset_n, 1, 0);
      if (tap_phy_rst_n !== 8'hff || br_reset_n !== 1'b1)
        released_low++;
    end
  end

  // CORE DOMAIN
  always @(posedge dut.clk_core) begin
    if (dut.rst_core_n === 1'b1) begin
      core_edges++;
      check(LED, led, 2, 0);
    end
  end

  // BRIDGE DOMAIN
  // A data or byte-enable pin must be z (released) or driven to 0 or 1. An x is either an
  // unknown enable or unknown data on a driven pin, and both fail.
  always @(posedge dut.clk_bridge) begin
    if (dut.rst_link_n === 1'b1) begin
      bridge_edges++;
      check(BR_WR_N, br_wr_n, 1, 0);
      check(BR_RD_N, br_rd_n, 1, 0);
      check(BR_OE_N, br_oe_n, 1, 0);
      check(BR_SIWU_N, br_siwu_n, 1, 0);
      check(BR_DATA, br_data, 32, 1);
      check(BR_BE, br_be, 4, 1);
      if (br_data !== 32'bz || br_be !== 4'bz)
        br_driven++;
    end
  end

  // TIME DOMAIN
  always @(posedge dut.clk_time) begin
    if (dut.rst_time_n === 1'b1) begin
      time_edges++;
      check(SD_CLK, sd_clk, 1, 0);
      check(SD_CKE, sd_cke, 1, 0);
      check(SD_CS_N, sd_cs_n, 1, 0);
      check(SD_RAS_N, sd_ras_n, 1, 0);
      check(SD_CAS_N, sd_cas_n, 1, 0);
      check(SD_WE_N, sd_we_n, 1, 0);
      check(SD_A, sd_a, 12, 0);
      check(SD_BA, sd_ba, 2, 0);
      check(SD_DQM, sd_dqm, 4, 0);
      check(SD_DQ, sd_dq, 32, 1);
      if (sd_dq !== 32'bz)
        sd_driven++;
    end
  end

  // SUMMARY
  // Every domain must have been out of reset for most of the run, or the checks above
  // would pass on nothing.
  initial begin
    #1;
    #(run_us * 1000.0 - 1.0);
    for (int pin = 0; pin < PINS; pin++)
      if (pin_unknown[pin] != 0)
        $display("tb_fourstate: %s unknown at %0d edges, first at %0.1f ns", pin_name[pin], pin_unknown[pin],
                 pin_first[pin]);
    for (int pin = 0; pin < PINS; pin++)
      if (pin_off[pin] != 0)
        $display("tb_fourstate: %s off its power-up level at %0d samples", pin_name[pin], pin_off[pin]);
    $display("tb_fourstate: %0d us, checked edges board %0d core %0d bridge %0d time %0d, buses driven bridge %0d time %0d, %0d unknown",
             run_us, board_edges, core_edges, bridge_edges, time_edges, br_driven, sd_driven, unknown);
    $display("tb_fourstate: power-up samples %0d references still, %0d PLLs not locked, %0d PLLs locked, %0d off the table",
             window_samples[STILL], window_samples[UNLOCKED], window_samples[LOCKED], level_misses);
    if (sd_cke_risen)
      $display("tb_fourstate: after reset release SD_CKE rose and SD_CLK ran %0d cycles", sd_clock_edges);
    else
      $display("tb_fourstate: after reset release SD_CKE never rose and SD_CLK ran %0d cycles", sd_clock_edges);
    if (released_low != 0)
      $display("tb_fourstate: a PHY or bridge reset output was low at %0d board edges after release", released_low);
    if (unknown == 0 && board_edges >= 20 * run_us && core_edges >= 40 * run_us && bridge_edges >= 80 * run_us
        && time_edges >= 100 * run_us && level_misses == 0 && window_samples[STILL] > 0
        && window_samples[UNLOCKED] > 0 && window_samples[LOCKED] > 0 && sd_cke_risen && sd_clock_edges > 0
        && released_low == 0)
      $display("tb_fourstate: pass");
    else
      $display("tb_fourstate: FAIL");
    $finish;
  end

endmodule
