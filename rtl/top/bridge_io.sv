// I/O cells of the USB FIFO bridge, every one on the bridge clock.
module bridge_io #(
  parameter int BRIDGE_INPUT_DELAY = 33   // DELAYG steps on every bridge input, from the bridge budget
) (
  input  logic        clk_bridge,
  input  logic        rst_link_n,

  // PINS
  inout  wire  [31:0] br_data,
  inout  wire  [3:0]  br_be,
  input  logic        br_txe_n,
  input  logic        br_rxf_n,
  output logic        br_wr_n,
  output logic        br_rd_n,
  output logic        br_oe_n,
  output logic        br_siwu_n,

  // HOST PORT
  input  logic [31:0] data_out,
  input  logic [3:0]  be_out,
  input  logic        drive,
  input  logic        wr_n,
  input  logic        rd_n,
  input  logic        oe_n,
  input  logic        siwu_n,
  output logic [31:0] data_in,
  output logic [3:0]  be_in,
  output logic        txe_n,
  output logic        rxf_n
);

  logic link_reset;

  assign link_reset = !rst_link_n;

  // DATA AND BYTE ENABLES
  // The output enable register of each lane sits in the lane's I/O logic (nextpnr
  // packs a flop marked syn_useioff that drives only the T input). The packer
  // requires one LSR net per I/O logic, so the output and input cells of the lane
  // take the link reset as well.
  logic [35:0] lane_out, lane_in;

  assign lane_out = {be_out, data_out};
  assign {be_in, data_in} = lane_in;

  for (genvar lane = 0; lane < 36; lane++) begin : bus_lane
    logic pad_out, pad_in, delayed;
    logic unused_fall;

    // The enable register comes out of configuration set (TSREG.REGSET), so the
    // lane is released before the first clock. The initial value states that.
    /* verilator lint_off PROCASSINIT */
    logic released = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* syn_useioff, keep *)
    always_ff @(posedge clk_bridge or negedge rst_link_n) begin
      if (!rst_link_n) released <= 1'b1;
      else             released <= !drive;
    end

    ODDRX1F out_cell (
      .SCLK (clk_bridge),
      .RST  (link_reset),
      .D0   (lane_out[lane]),
      .D1   (lane_out[lane]),
      .Q    (pad_out)
    );

    if (lane < 32) begin : data_pin
      BB buffer (.I(pad_out), .T(released), .O(pad_in), .B(br_data[lane]));
    end else begin : be_pin
      BB buffer (.I(pad_out), .T(released), .O(pad_in), .B(br_be[lane - 32]));
    end

    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (BRIDGE_INPUT_DELAY)
    ) delay (
      .A (pad_in),
      .Z (delayed)
    );

    IDDRX1F in_cell (
      .D    (delayed),
      .SCLK (clk_bridge),
      .RST  (link_reset),
      .Q0   (lane_in[lane]),
      .Q1   (unused_fall)
    );
  end

  // FLAGS
  // TXE_N and RXF_N have no reset, because a reset value would read as a low
  // flag in the first cycle after the link reset ends.
  logic [1:0] flag_pin, flag_seen;
  logic [1:0] unused_flag_fall;

  assign flag_pin = {br_rxf_n, br_txe_n};
  assign {rxf_n, txe_n} = flag_seen;

  for (genvar flag = 0; flag < 2; flag++) begin : flag_lane
    logic delayed;

    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (BRIDGE_INPUT_DELAY)
    ) delay (
      .A (flag_pin[flag]),
      .Z (delayed)
    );

    IDDRX1F in_cell (
      .D    (delayed),
      .SCLK (clk_bridge),
      .RST  (1'b0),
      .Q0   (flag_seen[flag]),
      .Q1   (unused_flag_fall[flag])
    );
  end

  // STROBES
  // Each strobe leaves an output register of its I/O logic that configuration
  // and the link reset both set (OUTREG.REGSET), so no strobe is low before the
  // host port drives it. An ODDRX1F would come out of configuration low.
  /* verilator lint_off PROCASSINIT */
  logic wr_pin = 1'b1;
  logic rd_pin = 1'b1;
  logic oe_pin = 1'b1;
  logic siwu_pin = 1'b1;
  /* verilator lint_on PROCASSINIT */

  // keep stops synthesis from merging registers with the same data. SIWU_N
  // has a constant data input, so its register still goes and the pad is tied
  // high, its power-up level.
  (* syn_useioff, keep *)
  always_ff @(posedge clk_bridge or negedge rst_link_n) begin
    if (!rst_link_n) begin
      wr_pin   <= 1'b1;
      rd_pin   <= 1'b1;
      oe_pin   <= 1'b1;
      siwu_pin <= 1'b1;
    end else begin
      wr_pin   <= wr_n;
      rd_pin   <= rd_n;
      oe_pin   <= oe_n;
      siwu_pin <= siwu_n;
    end
  end

  assign br_wr_n   = wr_pin;
  assign br_rd_n   = rd_pin;
  assign br_oe_n   = oe_pin;
  assign br_siwu_n = siwu_pin;

endmodule
