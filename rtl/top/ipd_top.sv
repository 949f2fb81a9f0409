// Top level of the eight-tap invariant packet digest image.
module ipd_top (
  input  logic        CLK_25M,
  input  logic        RESET_N,
  input  logic        PPS,
  output logic [1:0]  LED,

  input  logic [7:0]  TAP_RXC,
  input  logic [7:0]  TAP_RX_CTL,
  input  logic [31:0] TAP_RXD,
  output logic [7:0]  TAP_PHY_RST_N,

  input  logic        BR_CLK,
  inout  wire  [31:0] BR_DATA,
  inout  wire  [3:0]  BR_BE,
  input  logic        BR_TXE_N,
  input  logic        BR_RXF_N,
  output logic        BR_WR_N,
  output logic        BR_RD_N,
  output logic        BR_OE_N,
  output logic        BR_SIWU_N,
  output logic        BR_RESET_N,

  output logic        SD_CLK,
  output logic        SD_CKE,
  output logic        SD_CS_N,
  output logic        SD_RAS_N,
  output logic        SD_CAS_N,
  output logic        SD_WE_N,
  output logic [11:0] SD_A,
  output logic [1:0]  SD_BA,
  inout  wire  [31:0] SD_DQ,
  output logic [3:0]  SD_DQM
);

  import ipd_pkg::*;

  // DELAYG steps on the data of each tap, from the tap input budget. Taps 2, 3,
  // 6 and 7 reach the clock tree through general routing; the pre-route script
  // locks each onto its fastest buffer site, so they take a fixed larger setting.
  localparam int PCLK_TAP_DELAY    = 27;  // taps 0, 1, 4 and 5
  localparam int GR_PCLK_TAP_DELAY = 38;  // taps 2, 3, 6 and 7

  // CLOCKS
  logic       clk_core, clk_time, clk_read, clk_bridge;
  logic       core_locked, bridge_locked;
  logic [1:0] phase_select;
  logic       phase_direction, phase_step, phase_load;

  ipd_clocks clocks (
    .clk_25m         (CLK_25M),
    .br_clk          (BR_CLK),
    .phase_select    (phase_select),
    .phase_direction (phase_direction),
    .phase_step      (phase_step),
    .phase_load      (phase_load),
    .clk_core        (clk_core),
    .clk_time        (clk_time),
    .clk_read        (clk_read),
    .clk_bridge      (clk_bridge),
    .core_locked     (core_locked),
    .bridge_locked   (bridge_locked)
  );

  // RESETS
  logic rst_core_n, rst_time_n, rst_bridge_n, rst_link_n, rst_por_n;
  logic reset_core_pulse, reset_time_pulse, reset_bridge_pulse;
  logic [TAPS-1:0] reset_tap_pulse;

  ipd_resets resets (
    .board_reset_n      (RESET_N),
    .core_locked        (core_locked),
    .bridge_locked      (bridge_locked),
    .clk_core           (clk_core),
    .clk_time           (clk_time),
    .clk_bridge         (clk_bridge),
    .reset_core_pulse   (reset_core_pulse),
    .reset_time_pulse   (reset_time_pulse),
    .reset_bridge_pulse (reset_bridge_pulse),
    .rst_core_n         (rst_core_n),
    .rst_time_n         (rst_time_n),
    .rst_bridge_n       (rst_bridge_n),
    .rst_link_n         (rst_link_n),
    .rst_por_n          (rst_por_n)
  );

  assign TAP_PHY_RST_N = {TAPS{RESET_N}};
  assign BR_RESET_N = RESET_N;

  // TAPS
  logic [31:0] time_gray_tap;
  frame_word_t [TAPS-1:0] tap_word;
  logic [TAPS-1:0] tap_valid, tap_ready;
  logic [TAPS-1:0] tap_link_up, tap_in_reset, tap_link_down_event;

  for (genvar tap = 0; tap < TAPS; tap++) begin : tap_port
    logic [3:0] rxd_rise, rxd_fall;
    logic       rx_ctl_rise, rx_ctl_fall;

    rgmii_io #(
      .DATA_DELAY (tap % 4 < 2 ? PCLK_TAP_DELAY : GR_PCLK_TAP_DELAY)
    ) io (
      .rx_clk      (TAP_RXC[tap]),
      .rx_ctl      (TAP_RX_CTL[tap]),
      .rxd         (TAP_RXD[4*tap +: 4]),
      .rxd_rise    (rxd_rise),
      .rxd_fall    (rxd_fall),
      .rx_ctl_rise (rx_ctl_rise),
      .rx_ctl_fall (rx_ctl_fall)
    );

    tap_shell #(
      .TAP (tap)
    ) shell (
      .rx_clk           (TAP_RXC[tap]),
      .rxd_rise         (rxd_rise),
      .rxd_fall         (rxd_fall),
      .rx_ctl_rise      (rx_ctl_rise),
      .rx_ctl_fall      (rx_ctl_fall),
      .time_gray        (time_gray_tap),
      .rx_rst_request_n (RESET_N),
      .clk_core         (clk_core),
      .rst_core_n       (rst_core_n),
      .tap_reset_pulse  (reset_tap_pulse[tap]),
      .word             (tap_word[tap]),
      .word_valid       (tap_valid[tap]),
      .word_ready       (tap_ready[tap]),
      .link_up          (tap_link_up[tap]),
      .rx_in_reset      (tap_in_reset[tap]),
      .link_down_event  (tap_link_down_event[tap])
    );
  end

  assign LED[0] = core_locked;
  assign LED[1] = |tap_link_up;

  // SUBSYSTEM
  logic        reg_request_valid, reg_request_ready, reg_request_write;
  logic [15:0] reg_request_address;
  logic [31:0] reg_request_data;
  logic        reg_response_valid, reg_response_refused;
  logic [31:0] reg_response_data;
  logic        reg_request_burst_start;
  logic [12:0] reg_request_burst_count;
  record_t     rec_data;
  logic        rec_write;
  logic [11:0] rec_free;
  logic [TAPS-1:0][47:0] probe;
  logic        record_drop_start;
  logic        trace_reg_write;
  logic [3:0]  trace_reg_address;
  logic [31:0] trace_reg_write_data, trace_reg_read_data;

  ipd_subsystem subsystem (
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_n),
    .clk_time                (clk_time),
    .rst_por_n               (rst_por_n),
    .pps                     (PPS),
    .test_enable             (1'b0),
    .tap_word                (tap_word),
    .tap_valid               (tap_valid),
    .tap_ready               (tap_ready),
    .tap_link_up             (tap_link_up),
    .tap_in_reset            (tap_in_reset),
    .tap_link_down_event     (tap_link_down_event),
    .time_gray_tap           (time_gray_tap),
    .reg_request_valid       (reg_request_valid),
    .reg_request_ready       (reg_request_ready),
    .reg_request_write       (reg_request_write),
    .reg_request_address     (reg_request_address),
    .reg_request_data        (reg_request_data),
    .reg_response_valid      (reg_response_valid),
    .reg_response_data       (reg_response_data),
    .reg_response_refused    (reg_response_refused),
    .rec_data                (rec_data),
    .rec_write               (rec_write),
    .rec_free                (rec_free),
    .reset_core_pulse        (reset_core_pulse),
    .reset_time_pulse        (reset_time_pulse),
    .reset_bridge_pulse      (reset_bridge_pulse),
    .reset_tap_pulse         (reset_tap_pulse),
    .reg_request_burst_start (reg_request_burst_start),
    .reg_request_burst_count (reg_request_burst_count),
    .probe                   (probe),
    .record_drop_start       (record_drop_start),
    .trace_reg_write         (trace_reg_write),
    .trace_reg_address       (trace_reg_address),
    .trace_reg_write_data    (trace_reg_write_data),
    .trace_reg_read_data     (trace_reg_read_data)
  );

  // HOST LINK
  logic [31:0] br_data_in, br_data_out;
  logic [3:0]  br_be_in, br_be_out;
  logic        br_data_oe, br_txe_n, br_rxf_n, br_wr_n, br_rd_n, br_oe_n, br_siwu_n;
  logic [31:0] readback_data;
  logic [23:0] readback_address;
  logic        readback_valid, readback_ready, readback_last;

  bridge_io bridge_pins (
    .clk_bridge (clk_bridge),
    .rst_link_n (rst_link_n),
    .br_data    (BR_DATA),
    .br_be      (BR_BE),
    .br_txe_n   (BR_TXE_N),
    .br_rxf_n   (BR_RXF_N),
    .br_wr_n    (BR_WR_N),
    .br_rd_n    (BR_RD_N),
    .br_oe_n    (BR_OE_N),
    .br_siwu_n  (BR_SIWU_N),
    .data_out   (br_data_out),
    .be_out     (br_be_out),
    .drive      (br_data_oe),
    .wr_n       (br_wr_n),
    .rd_n       (br_rd_n),
    .oe_n       (br_oe_n),
    .siwu_n     (br_siwu_n),
    .data_in    (br_data_in),
    .be_in      (br_be_in),
    .txe_n      (br_txe_n),
    .rxf_n      (br_rxf_n)
  );

  host_shell host (
    .clk_bridge              (clk_bridge),
    .rst_bridge_n            (rst_bridge_n),
    .rst_link_n              (rst_link_n),
    .br_data_in              (br_data_in),
    .br_data_out             (br_data_out),
    .br_data_oe              (br_data_oe),
    .br_be_in                (br_be_in),
    .br_be_out               (br_be_out),
    .br_txe_n                (br_txe_n),
    .br_rxf_n                (br_rxf_n),
    .br_wr_n                 (br_wr_n),
    .br_rd_n                 (br_rd_n),
    .br_oe_n                 (br_oe_n),
    .br_siwu_n               (br_siwu_n),
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_n),
    .reg_request_valid       (reg_request_valid),
    .reg_request_ready       (reg_request_ready),
    .reg_request_write       (reg_request_write),
    .reg_request_address     (reg_request_address),
    .reg_request_data        (reg_request_data),
    .reg_response_valid      (reg_response_valid),
    .reg_response_data       (reg_response_data),
    .reg_response_refused    (reg_response_refused),
    .rec_data                (rec_data),
    .rec_write               (rec_write),
    .rec_free                (rec_free),
    .reg_request_burst_start (reg_request_burst_start),
    .reg_request_burst_count (reg_request_burst_count),
    .clk_time                (clk_time),
    .rst_time_n              (rst_time_n),
    .trace_data              (readback_data),
    .trace_address           (readback_address),
    .trace_last              (readback_last),
    .trace_valid             (readback_valid),
    .trace_ready             (readback_ready)
  );

  // TRACE CAPTURE
  logic        memory_valid, memory_ready, memory_write, memory_read_valid;
  logic [22:0] memory_address;
  logic [31:0] memory_data, memory_read_data;
  logic [18:0] memory_status;

  trace_capture trace (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .probe             (probe),
    .trigger_in        (record_drop_start),
    .reg_write         (trace_reg_write),
    .reg_address       (trace_reg_address),
    .reg_write_data    (trace_reg_write_data),
    .reg_read_data     (trace_reg_read_data),
    .clk_time          (clk_time),
    .rst_time_n        (rst_time_n),
    .memory_valid      (memory_valid),
    .memory_ready      (memory_ready),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_data       (memory_data),
    .memory_read_valid (memory_read_valid),
    .memory_read_data  (memory_read_data),
    .memory_status     (memory_status),
    .readback_data     (readback_data),
    .readback_address  (readback_address),
    .readback_valid    (readback_valid),
    .readback_ready    (readback_ready),
    .readback_last     (readback_last)
  );

  // SDRAM
  sdram_interface sdram (
    .clk_time        (clk_time),
    .rst_time_n      (rst_time_n),
    .clk_read        (clk_read),
    .request_valid   (memory_valid),
    .request_ready   (memory_ready),
    .request_write   (memory_write),
    .request_address (memory_address),
    .request_data    (memory_data),
    .read_valid      (memory_read_valid),
    .read_data       (memory_read_data),
    .status          (memory_status),
    .phase_select    (phase_select),
    .phase_direction (phase_direction),
    .phase_step      (phase_step),
    .phase_load      (phase_load),
    .sd_clk          (SD_CLK),
    .sd_cke          (SD_CKE),
    .sd_cs_n         (SD_CS_N),
    .sd_ras_n        (SD_RAS_N),
    .sd_cas_n        (SD_CAS_N),
    .sd_we_n         (SD_WE_N),
    .sd_a            (SD_A),
    .sd_ba           (SD_BA),
    .sd_dqm          (SD_DQM),
    .sd_dq           (SD_DQ)
  );

endmodule
