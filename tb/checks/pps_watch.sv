// Reports the timebase, the domain resets and the meeting points of the PPS path to the testbench.
module timebase_watch (
  input logic        clk_time,
  input logic        rst_por_n,
  input logic [47:0] count
);

  import "DPI-C" function void watch_timebase(input longint value);

  // The value that the count takes at this edge, once every 256 ticks
  always @(posedge clk_time)
    if (rst_por_n && count[7:0] == 8'hFF) watch_timebase(longint'({16'd0, count}) + 64'd1);

endmodule

// Each release is reported at the first clock edge that sees it, each assertion at once.
module domain_reset_watch (
  input logic clk_core,
  input logic clk_time,
  input logic rst_core_n,
  input logic rst_time_n
);

  import "DPI-C" function void watch_domain_reset(input int domain, input int level);

  logic core_before = 1'b0, time_before = 1'b0;

  always @(negedge rst_core_n) watch_domain_reset(0, 1);
  always @(negedge rst_time_n) watch_domain_reset(1, 1);

  always @(posedge clk_core) begin
    core_before <= rst_core_n;
    if (rst_core_n && !core_before) watch_domain_reset(0, 0);
  end

  always @(posedge clk_time) begin
    time_before <= rst_time_n;
    if (rst_time_n && !time_before) watch_domain_reset(1, 0);
  end

endmodule

// The tick at which the time side takes a new set of limits
module pps_limits_watch (
  input logic clk_time,
  input logic limits_request
);

  import "DPI-C" function void watch_pps_limits();

  always @(posedge clk_time)
    if (limits_request) watch_pps_limits();

endmodule

// A cycle in which the PPS slot and a timebase record are due together
module pps_merge_watch (
  input logic clk,
  input logic rst_n,
  input logic pps_due,
  input logic timebase_due
);

  import "DPI-C" function void watch_pps_meets_timebase();

  always @(posedge clk)
    if (rst_n && pps_due && timebase_due) watch_pps_meets_timebase();

endmodule

bind timebase timebase_watch timebase_report (
  .clk_time  (clk_time),
  .rst_por_n (rst_por_n),
  .count     (count)
);

bind ipd_top domain_reset_watch domain_reset_report (
  .clk_core   (clk_core),
  .clk_time   (clk_time),
  .rst_core_n (rst_core_n),
  .rst_time_n (rst_time_n)
);

bind pps_capture pps_limits_watch limits_report (
  .clk_time       (clk_time),
  .limits_request (limits_request)
);

bind record_merge pps_merge_watch merge_report (
  .clk          (clk),
  .rst_n        (rst_n),
  .pps_due      (pps_due),
  .timebase_due (timebase_due)
);
