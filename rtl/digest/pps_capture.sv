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

  // The window and timeout are kept one tick early, because the acceptance flags are
  // registered a tick ahead of the count they judge. A new set is taken in one tick and
  // applied whole in the next, so that each step has one carry chain. The floors keep
  // every bound above 1. Until the first set arrives the timeout is zero, so every edge
  // is taken as the first after a loss.
  logic        limits_taken;
  logic [31:0] period_taken, window_taken, window_less, timeout_less;
  logic [32:0] lower_sum;
  logic [31:0] lower_early, upper_early, timeout_early;

  always_ff @(posedge clk_time or negedge rst_por_n) begin
    if (!rst_por_n)
      limits_taken <= 1'b0;
    else
      limits_taken <= limits_request;
  end

  always_ff @(posedge clk_time)
    if (limits_request) begin
      period_taken <= limits_data[95:64];
      window_taken <= limits_data[63:32];
      window_less  <= limits_data[63:32] - 32'd1;
      timeout_less <= limits_data[31:0] - 32'd1;
    end

  // period - window - 1, negative when the window reaches back past the last edge
  assign lower_sum = {1'b0, period_taken} + {1'b1, ~window_taken};

  always_ff @(posedge clk_time or negedge rst_por_n) begin
    if (!rst_por_n) begin
      lower_early   <= '0;
      upper_early   <= '0;
      timeout_early <= '0;
    end else if (limits_taken) begin
      lower_early   <= lower_sum[32] ? '0 : lower_sum[31:0];
      upper_early   <= period_taken + window_less;
      timeout_early <= timeout_less;
    end
  end

  // SYNCHRONIZER AND FILTER
  logic                          pps_seen, level, rise, edge_seen;
  logic [$clog2(PPS_FILTER)-1:0] run;

  // The pin's synchronizer has no reset, because it sits at the pin and the power-on reset
  // would have to cross the device to reach it. The filter behind it is reset and needs 16
  // equal samples, so the two samples that the chain holds after power-up never make an
  // edge by themselves. A pin that is already high then is taken as a first edge.
  sync_bits #(.WIDTH(1), .RESET(1'b0)) u_sync (
    .clk   (clk_time),
    .rst_n (rst_por_n),
    .d     (pps),
    .q     (pps_seen)
  );

  assign rise = pps_seen && !level && run == $bits(run)'(PPS_FILTER - 1);

  // The edge is judged a tick after the filter passes it, which keeps the compare of the
  // run count apart from the 112 flops that take the record.
  always_ff @(posedge clk_time or negedge rst_por_n) begin
    if (!rst_por_n)
      edge_seen <= 1'b0;
    else
      edge_seen <= rise;
  end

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
  // timed_out and in_window judge since as it is in this tick. They are registered from
  // the count of the tick before, so that no compare lies in front of the counters.
  logic        lost_time, timed_out, in_window, accept, refuse;
  logic [31:0] since;               // ticks since the last accepted edge, saturating
  logic [31:0] edge_count, refused_count;

  assign accept = edge_seen && (lost_time || timed_out || in_window);
  assign refuse = edge_seen && !accept;

  always_ff @(posedge clk_time or negedge rst_por_n) begin
    if (!rst_por_n) begin
      lost_time     <= 1'b1;
      timed_out     <= 1'b0;
      in_window     <= 1'b0;
      since         <= '0;
      edge_count    <= '0;
      refused_count <= '0;
    end else begin
      if (accept) begin
        lost_time  <= 1'b0;
        timed_out  <= 1'b0;
        in_window  <= lower_early == '0;
        since      <= 32'd1;
        edge_count <= edge_count + 32'd1;
      end else begin
        if (timed_out)
          lost_time <= 1'b1;
        timed_out <= since >= timeout_early;
        in_window <= since >= lower_early && since <= upper_early;
        if (since != '1)
          since <= since + 32'd1;
      end
      if (refuse)
        refused_count <= refused_count + 32'd1;
    end
  end

  // RECORD TO THE CORE
  // The fields are staged for a tick, so that the accepting edge does not drive the 112
  // flops of the held record directly. An edge accepted while the previous record is still
  // crossing gives no record. Its count still rises, so the host sees the gap.
  logic        record_busy, record_start, accepted;
  logic [47:0] capture;
  logic [31:0] interval;

  always_ff @(posedge clk_time or negedge rst_por_n) begin
    if (!rst_por_n)
      accepted <= 1'b0;
    else
      accepted <= accept;
  end

  // The capture is the timebase value of the tick in which the filter passed the edge,
  // two ticks before the staged record takes it.
  always_ff @(posedge clk_time) begin
    capture  <= time_count - 48'd1;
    interval <= lost_time || timed_out ? '0 : since;
  end

  assign record_start = accepted && !record_busy;

  hold_crossing #(.WIDTH(112)) u_record (
    .source_clk   (clk_time),
    .source_rst_n (rst_por_n),
    .start        (record_start),
    .start_data   ({capture, interval, edge_count}),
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
