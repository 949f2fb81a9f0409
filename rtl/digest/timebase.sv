// Free-running 48-bit tick count of the time clock, sent out in Gray code.
module timebase (
  input  logic        clk_time,
  input  logic        rst_por_n,
  output logic [47:0] count,          // binary, for the PPS capture in the same domain
  output logic [47:0] time_gray,
  output logic [31:0] time_gray_tap   // Gray code of bits 31:0 alone, for the receive domains
);

  always_ff @(posedge clk_time or negedge rst_por_n) begin
    if (!rst_por_n) begin
      count         <= '0;
      time_gray     <= '0;
      time_gray_tap <= '0;
    end else begin
      count         <= count + 48'd1;
      time_gray     <= count ^ (count >> 1);
      time_gray_tap <= count[31:0] ^ (count[31:0] >> 1);
    end
  end

endmodule
