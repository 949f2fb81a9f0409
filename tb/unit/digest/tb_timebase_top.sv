// Timebase and its core-domain sampler for the unit testbench.
module tb_timebase_top (
  input  logic        clk_time,
  input  logic        rst_por_n,
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] time_count,
  output logic [47:0] time_gray,
  output logic [31:0] time_gray_tap,
  output logic [47:0] time_now
);

  timebase u_timebase (
    .clk_time  (clk_time),
    .rst_por_n (rst_por_n),
    .count         (time_count),
    .time_gray     (time_gray),
    .time_gray_tap (time_gray_tap)
  );

  timebase_sample u_sample (
    .clk       (clk),
    .rst_n     (rst_n),
    .time_gray (time_gray),
    .time_now  (time_now)
  );

endmodule
