// PPS edge filter, acceptance and capture on the time clock, with the crossings to the core.
module pps_capture
  import ipd_pkg::*;
(
  // TIME SIDE
  input  logic        clk_time,
  input  logic        rst_por_n,
  input  logic        pps,               // asynchronous
  input  logic [47:0] time_count,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [31:0] period,
  input  logic [31:0] window,
  input  logic [31:0] timeout,
  input  logic        limits_write,      // one of the three was written
  output logic        record_write,      // one cycle, only while record_free
  output logic [47:0] record_capture,
  output logic [31:0] record_interval,
  output logic [31:0] record_count,
  input  logic        record_free,
  output logic        lost,
  output logic [31:0] edges,
  output logic [31:0] refused
);

  localparam logic [31:0] PERIOD_INIT  = 32'd125_000_000;
  localparam logic [31:0] WINDOW_INIT  = 32'd12_500;
  localparam logic [31:0] TIMEOUT_INIT = 32'd137_500_000;

  // LIMITS FROM THE CORE
  // The three limits cross together as held data. A core reset sends the defaults again,
  // because the register unit has just returned to them.
  logic        limits_pending, limits_busy, limits_start;
  logic        limits_request;
  logic [95:0] limits_data;

  assign limits_start = limits_pending && !limits_busy;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      limits_pending <= 1'b1;
    else if (limits_write)
      limits_pending <= 1'b1;
    else if (limits_start)
      limits_pending <= 1'b0;
  end

  hold_crossing #(.WIDTH(96)) u_limits (
    .source_clk   (clk_core),
    .source_rst_n (rst_core_n),
    .start        (limits_start),
    .start_data   ({period, window, timeout}),
    .busy         (limits_busy),
    .target_clk   (clk_time),
    .target_rst_n (rst_por_n),
    .request      (limits_request),
    .request_data (limits_data)
  );

  logic [31:0] lower, upper, timeout_ticks;

  always_ff @(posedge clk_time or negedge rst_por_n) begin
    if (!rst_por_n) begin
      lower         <= PERIOD_INIT - WINDOW_INIT;
      upper         <= PERIOD_INIT + WINDOW_INIT;
      timeout_ticks <= TIMEOUT_INIT;
    end else if (limits_request) begin
      lower         <= limits_data[95:64] > limits_data[63:32] ? limits_data[95:64] - limits_data[63:32] : '0;
      upper         <= limits_data[95:64] + limits_data[63:32];
      timeout_ticks <= limits_data[31:0];
    end
  end

  // SYNCHRONIZER AND FILTER
  logic                          pps_seen, level, rise;
  logic [$clog2(PPS_FILTER)-1:0] run;

  sync_bits #(.WIDTH(1)) u_sync (
    .clk   (clk_time),
    .rst_n (rst_por_n),
    .d     (pps),
    .q     (pps_seen)
  );

  assign rise = pps_seen && !level && run == $bits(run)'(PPS_FILTER - 1);

  always_ff @(posedge clk_time or negedge rst_por_n) begin
    if (!rst_por_n) begin
      level <= 1'b0;
      run   <= '0;
    end else if (pps_seen == level) begin
      run <= '0;
    end else if (run == $bits(run)'(PPS_FILTER - 1)) begin
      level <= pps_seen;
      run   <= '0;
    end else begin
      run <= run + 1'b1;
    end
  end

  // ACCEPTANCE
  logic        lost_time, timed_out, in_window, accept, refuse;
  logic [31:0] since;               // ticks since the last accepted edge, saturating
  logic [31:0] edge_count, refused_count;

  assign timed_out = since >= timeout_ticks;
  assign in_window = since >= lower && since <= upper;
  assign accept    = rise && (lost_time || timed_out || in_window);
  assign refuse    = rise && !accept;

  always_ff @(posedge clk_time or negedge rst_por_n) begin
    if (!rst_por_n) begin
      lost_time     <= 1'b1;
      since         <= '0;
      edge_count    <= '0;
      refused_count <= '0;
    end else begin
      if (accept) begin
        lost_time  <= 1'b0;
        since      <= 32'd1;
        edge_count <= edge_count + 32'd1;
      end else begin
        if (timed_out)
          lost_time <= 1'b1;
        if (since != '1)
          since <= since + 32'd1;
      end
      if (refuse)
        refused_count <= refused_count + 32'd1;
    end
  end

  // RECORD TO THE CORE
  // An edge accepted while the previous record is still crossing gives no record. Its
  // count still rises, so the host sees the gap.
  logic record_busy, record_start;
  logic [31:0] interval;

  assign record_start = accept && !record_busy;
  assign interval     = lost_time || timed_out ? '0 : since;

  hold_crossing #(.WIDTH(112)) u_record (
    .source_clk   (clk_time),
    .source_rst_n (rst_por_n),
    .start        (record_start),
    .start_data   ({time_count, interval, edge_count + 32'd1}),
    .busy         (record_busy),
    .target_clk   (clk_core),
    .target_rst_n (rst_core_n),
    .target_ready (record_free),
    .request      (record_write),
    .request_data ({record_capture, record_interval, record_count})
  );

  // COUNTS AND STATUS TO THE CORE
  // Each count moves at most once in 2 x PPS_FILTER ticks, so its Gray code changes one
  // bit at a time as the core samples it.
  logic [31:0] edges_gray, refused_gray;
  logic [31:0] edges_seen, refused_seen;

  always_ff @(posedge clk_time or negedge rst_por_n) begin
    if (!rst_por_n) begin
      edges_gray   <= '0;
      refused_gray <= '0;
    end else begin
      edges_gray   <= edge_count ^ (edge_count >> 1);
      refused_gray <= refused_count ^ (refused_count >> 1);
    end
  end

  sync_bits #(.WIDTH(65)) u_status_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({lost_time, edges_gray, refused_gray}),
    .q     ({lost, edges_seen, refused_seen})
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      edges   <= '0;
      refused <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        edges[i]   <= ^(edges_seen >> i);
        refused[i] <= ^(refused_seen >> i);
      end
    end
  end

endmodule
