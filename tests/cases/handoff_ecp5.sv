// Timebase that buffers its clock in an ECP5 clock buffer.
module timebase (
  input  logic        clk_time,
  input  logic        rst_por_n,
  output logic [47:0] count,
  output logic [47:0] time_gray,
  output logic [31:0] time_gray_tap
);

  logic        clk_buffered;

  DCCA buffer (.CLKI(clk_time), .CE(1'b1), .CLKO(clk_buffered));

  always_ff @(posedge clk_buffered or negedge rst_por_n) begin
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
