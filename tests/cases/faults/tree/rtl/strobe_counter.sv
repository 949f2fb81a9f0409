// Counts strobes up to a frame of five and flags the last one.
module strobe_counter (
  input  logic       clk,
  input  logic       reset,
  input  logic       strobe,
  output logic [3:0] count,
  output logic       done,
  output logic       idle
);

  localparam logic [3:0] START = 4'd0;

  logic [3:0] next_count;

  assign next_count = count + 4'd1;

  always_ff @(posedge clk) begin
    if (reset)
      count <= START;
    else if (strobe && !done)
      count <= next_count;
  end

  assign done = count == 4'd5;
  assign idle = count == 4'd0;

endmodule
