// I/O cells of the SDRAM pins: output registers on clk_time and IDDRX1F capture on clk_read.
module sdram_io (
  input  logic        clk_time,
  input  logic        clk_read,

  // CONTROLLER PIN REGISTERS
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [11:0] address,
  input  logic [1:0]  bank,
  input  logic [3:0]  mask,
  input  logic [31:0] write_data,        // one cycle ahead of the pins, as the commands
  input  logic        write_drive,       // the cycle before the write data and the write data cycle
  output logic [31:0] read_data,         // clk_read

  // PINS
  output wire         sd_clk,
  output wire         sd_cke,
  output wire         sd_cs_n,
  output wire         sd_ras_n,
  output wire         sd_cas_n,
  output wire         sd_we_n,
  output wire  [11:0] sd_a,
  output wire  [1:0]  sd_ba,
  output wire  [3:0]  sd_dqm,
  inout  wire  [31:0] sd_dq
);

  // Every buffer is instantiated with the site of the pin plan, because
  // nextpnr places I/O logic only on a pin with a site and an out-of-context
  // run has no LPF. In the image the LPF sets the same sites and wins. Each
  // site takes three characters, first lane first.
  localparam int OUTPUTS = 23;
  localparam logic [OUTPUTS*24-1:0] OUTPUT_SITES = {
    "E15", "A16", "B16", "C16", "D16",                                         // CKE, CS_N, RAS_N, CAS_N, WE_N
    "A12", "A13", "B13", "C13", "D13", "E13", "A14", "C14", "D14", "E14", "A15", "B15",  // A
    "C15", "D15",                                                              // BA
    "C17", "A17", "B18", "A18"                                                 // DQM
  };
  localparam logic [23:0] CLOCK_SITE = "B17";
  localparam logic [32*24-1:0] DQ_SITES = {
    "D17", "E16", "F16", "D18", "E17", "E18", "F18", "F17",
    "G18", "G16", "H16", "H18", "H17", "J17", "J16", "K16",
    "K17", "C20", "D19", "E19", "E20", "F19", "F20", "G20",
    "G19", "H20", "J18", "K18", "J19", "K19", "J20", "K20"
  };

  // Unused outputs of the vendor cells are left open.
  /* verilator lint_off PINCONNECTEMPTY */

  // SDRAM CLOCK
  // SD_CLK runs only while the controller asks for CKE, which it does only out
  // of reset and so only once the core PLL has locked. D1 carries that flag,
  // so the clock starts and stops low, and the ODDRX1F holds it low from
  // configuration. The first SD_CLK edge comes a cycle and a half after CKE
  // reaches its pin, and the power-up wait of the controller then runs on it.
  // keep stops synthesis from merging this flop into the CKE register, which
  // could then not be packed into the I/O logic.
  /* verilator lint_off PROCASSINIT */
  logic clock_run = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic clock_out;

  (* keep *)
  always_ff @(posedge clk_time) clock_run <= cke;

  ODDRX1F clock_register (
    .SCLK (clk_time),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (clock_run),
    .Q    (clock_out)
  );

  (* LOC = string'(CLOCK_SITE) *)
  BB clock_buffer (
    .I (clock_out),
    .T (1'b0),
    .O (),
    .B (sd_clk)
  );

  // COMMAND, ADDRESS AND MASK
  // Every pin leaves an output register of its I/O logic. Each register comes
  // out of configuration at the value that the controller holds in reset
  // (OUTREG.REGSET), so CS_N, RAS_N, CAS_N, WE_N and DQM are high and CKE, A
  // and BA low before the first clock. keep stops synthesis from merging the
  // registers of pins with the same data, such as the four masks, because
  // nextpnr packs a register into one I/O logic only.
  localparam logic [OUTPUTS-1:0] PIN_RESET = {4'b1111, 2'b00, 12'h000, 4'b1111, 1'b0};

  logic [OUTPUTS-1:0] pin_data;
  wire  [OUTPUTS-1:0] pin;

  assign pin_data = {mask, bank, address, we_n, cas_n, ras_n, cs_n, cke};

  for (genvar lane = 0; lane < OUTPUTS; lane++) begin : output_lane
    /* verilator lint_off PROCASSINIT */
    logic pin_out = PIN_RESET[lane];
    /* verilator lint_on PROCASSINIT */

    (* syn_useioff, keep *)
    always_ff @(posedge clk_time) pin_out <= pin_data[lane];

    (* LOC = string'(OUTPUT_SITES[(OUTPUTS - 1 - lane) * 24 +: 24]) *)
    BB output_buffer (
      .I (pin_out),
      .T (1'b0),
      .O (),
      .B (pin[lane])
    );
  end

  assign {sd_dqm, sd_ba, sd_a, sd_we_n, sd_cas_n, sd_ras_n, sd_cs_n, sd_cke} = pin;

  // DATA
  // An I/O cell has one clock for its input and output registers, and DQ
  // needs clk_read for the capture. The write data and the drive enable
  // therefore leave fabric flops on clk_time. The enable is harmless: it is
  // raised a cycle before the write data, and the controller keeps the bus
  // idle for a cycle after the SDRAM last drives it. The write data path
  // from flop to pad is not timed by nextpnr and is budgeted apart.
  // The enable is gated by clock_run, so DQ is released from configuration
  // whatever the controller's enable flop, which has no reset, holds before
  // its first clock.
  logic [31:0] dq_out;
  logic [31:0] dq_in;
  logic        dq_drive;

  assign dq_drive = write_drive && clock_run;

  always_ff @(posedge clk_time) dq_out <= write_data;

  for (genvar lane = 0; lane < 32; lane++) begin : dq_lane
    (* LOC = string'(DQ_SITES[(31 - lane) * 24 +: 24]) *)
    BB dq_buffer (
      .I (dq_out[lane]),
      .T (!dq_drive),
      .O (dq_in[lane]),
      .B (sd_dq[lane])
    );

    IDDRX1F capture_register (
      .D    (dq_in[lane]),
      .SCLK (clk_read),
      .RST  (1'b0),
      .Q0   (read_data[lane]),
      .Q1   ()
    );
  end

endmodule
