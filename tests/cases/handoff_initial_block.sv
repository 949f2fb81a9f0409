// Timebase whose count has no reset and starts from an initial block.
module timebase (
  input  logic        clk_time,
  input  logic        rst_por_n,
  output logic [47:0] count,
  output logic [47:0] time_gray,
  output logic [31:0] time_gray_tap
);

  initial count = '0;

  always_ff @(posedge clk_time)
    count <= count + 48'd1;

  always_ff @(posedge clk_time or negedge rst_por_n) begin
    if (!rst_por_n) begin
      time_gray     <= '0;
      time_gray_tap <= '0;
    end else begin
      time_gray     <= count ^ (count >> 1);
      time_gray_tap <= count[31:0] ^ (count[31:0] >> 1);
    end
  end

endmodule
