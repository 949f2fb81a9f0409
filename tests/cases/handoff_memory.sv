// Timebase that sends out a count read back from a memory outside the SRAM wrapper.
module timebase (
  input  logic        clk_time,
  input  logic        rst_por_n,
  output logic [47:0] count,
  output logic [47:0] time_gray,
  output logic [31:0] time_gray_tap
);

  logic [47:0] history [16];
  logic [47:0] recalled;

  always_ff @(posedge clk_time or negedge rst_por_n) begin
    if (!rst_por_n) begin
      count         <= '0;
      time_gray     <= '0;
      time_gray_tap <= '0;
    end else begin
      count         <= count + 48'd1;
      time_gray     <= recalled ^ (recalled >> 1);
      time_gray_tap <= count[31:0] ^ (count[31:0] >> 1);
    end
  end

  always_ff @(posedge clk_time) begin
    history[count[3:0]] <= count;
    recalled            <= history[count[3:0] + 4'd1];
  end

endmodule
