// Timebase that sends its tap code out on a clock divided by a flop.
module timebase (
  input  logic        clk_time,
  input  logic        rst_por_n,
  output logic [47:0] count,
  output logic [47:0] time_gray,
  output logic [31:0] time_gray_tap
);

  logic        clk_half;

  always_ff @(posedge clk_time or negedge rst_por_n) begin
    if (!rst_por_n) begin
      count     <= '0;
      time_gray <= '0;
      clk_half  <= 1'b0;
    end else begin
      count     <= count + 48'd1;
      time_gray <= count ^ (count >> 1);
      clk_half  <= !clk_half;
    end
  end

  always_ff @(posedge clk_half or negedge rst_por_n) begin
    if (!rst_por_n) time_gray_tap <= '0;
    else            time_gray_tap <= count[31:0] ^ (count[31:0] >> 1);
  end

endmodule
