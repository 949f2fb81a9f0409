// Behavioural model of the ECP5 IDDRX1F for simulation only.
`timescale 1ns / 1ps

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0 = 1'b0,
  output reg Q1 = 1'b0
);

  // D is taken on both edges of SCLK, and both halves of a cycle are handed
  // over together at the next rising edge: Q0 the rising-edge sample, Q1 the
  // falling-edge sample that followed it. Every flop comes out of
  // configuration at zero, because the cell has no set.
  reg rise_sample = 1'b0;
  reg fall_sample = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_sample <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise_sample <= D;
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST)
      fall_sample <= 1'b0;
    else
      fall_sample <= D;
  end

endmodule
