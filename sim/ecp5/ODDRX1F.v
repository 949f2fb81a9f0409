// Behavioural model of the ECP5 ODDRX1F for simulation only.
`timescale 1ns / 1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  // Both inputs are taken at the rising edge of SCLK. D0 drives the pin while
  // SCLK is high and D1 while it is low, so D0 = D1 gives a plain registered
  // output and D0 = 0, D1 = 1 a copy of SCLK delayed by half a cycle.
  // Both flops come out of configuration at zero, because the cell has a
  // reset and no set, so Q is low until the first SCLK edge.
  reg first_half = 1'b0;
  reg second_half = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first_half <= 1'b0;
      second_half <= 1'b0;
    end else begin
      first_half <= D0;
      second_half <= D1;
    end
  end

  assign Q = SCLK ? first_half : second_half;

endmodule
