// Timebase whose Gray conversion keeps an initialized static variable.
module timebase (
  input  logic        clk_time,
  input  logic        rst_por_n,
  output logic [47:0] count,
  output logic [47:0] time_gray,
  output logic [31:0] time_gray_tap
);


  function logic [47:0] to_gray(input logic [47:0] value);
    logic [47:0] shifted = value >> 1;
    return value ^ shifted;
  endfunction

  always_ff @(posedge clk_time or negedge rst_por_n) begin
    if (!rst_por_n) begin
      count         <= '0;
      time_gray     <= '0;
      time_gray_tap <= '0;
    end else begin
      count         <= count + 48'd1;
      time_gray     <= to_gray(count);
      time_gray_tap <= count[31:0] ^ (count[31:0] >> 1);
    end
  end

endmodule
