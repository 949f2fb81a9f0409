// Timebase whose tap code passes a latch that is open while the reset is released.
module timebase (
  input  logic        clk_time,
  input  logic        rst_por_n,
  output logic [47:0] count,
  output logic [47:0] time_gray,
  output logic [31:0] time_gray_tap
);

  logic [31:0] tap_code;

  always_ff @(posedge clk_time or negedge rst_por_n) begin
    if (!rst_por_n) begin
      count     <= '0;
      time_gray <= '0;
      tap_code  <= '0;
    end else begin
      count     <= count + 48'd1;
      time_gray <= count ^ (count >> 1);
      tap_code  <= count[31:0] ^ (count[31:0] >> 1);
    end
  end

  always_latch
    if (rst_por_n) time_gray_tap <= tap_code;

endmodule
