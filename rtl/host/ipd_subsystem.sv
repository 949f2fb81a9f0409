// Eight-tap invariant packet digest subsystem.
module ipd_subsystem
  import ipd_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  clk_time,
  input  logic                  rst_por_n,
  input  logic                  pps,                    // asynchronous, from the PPS pin
  input  logic                  test_enable,            // scan mode, opens every engine gate
  input  frame_word_t [7:0]     tap_word,
  input  logic [7:0]            tap_valid,
  output logic [7:0]            tap_ready,
  input  logic [7:0]            tap_link_up,
  input  logic [7:0]            tap_in_reset,
  input  logic [7:0]            tap_link_down_event,
  output logic [31:0]           time_gray_tap,

  input  logic                  reg_request_valid,
  output logic                  reg_request_ready,
  input  logic                  reg_request_write,
  input  logic [15:0]           reg_request_address,
  input  logic [31:0]           reg_request_data,
  output logic                  reg_response_valid,
  output logic [31:0]           reg_response_data,
  output logic                  reg_response_refused,

  output record_t               rec_data,
  output logic                  rec_write,
  input  logic [11:0]           rec_free,

  output logic                  reset_core_pulse,
  output logic                  reset_time_pulse,
  output logic                  reset_bridge_pulse,
  output logic [7:0]            reset_tap_pulse,

  input  logic                  reg_request_burst_start,
  input  logic [12:0]           reg_request_burst_count,

  output logic [7:0][47:0]      probe,                  // engine n in [n]
  output logic                  record_drop_start,      // in the probe sample of the first drop
  output logic                  trace_reg_write,
  output logic [3:0]            trace_reg_address,      // register 0x0020 + trace_reg_address
  output logic [31:0]           trace_reg_write_data,
  input  logic [31:0]           trace_reg_read_data     // the cycle after trace_reg_address
);

  // TIMEBASE

  logic [47:0] time_now;

  logic [47:0] time_gray, time_count;

  timebase u_timebase (
    .clk_time      (clk_time),
    .rst_por_n     (rst_por_n),
    .count         (time_count),
    .time_gray     (time_gray),
    .time_gray_tap (time_gray_tap)
  );

  timebase_sample u_time_sample (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .time_gray (time_gray),
    .time_now  (time_now)
  );

  // REGISTERS AND RULES

  logic                  active_bank, active_valid, swap_pending;
  logic [1:0][127:0]     bank_key;
  logic [1:0][8:0]       bank_prefix;
  logic [1:0][15:0]      bank_vxlan_port;
  logic [1:0][16:0]      bank_geneve;
  logic [1:0][SERVICES-1:0] bank_services;
  logic [1:0][31:0]      bank_threshold;
  logic                  template_write;
  logic [8:0]            template_address;
  logic [31:0]           template_data;
  logic                  rule_write;
  logic [9:0]            rule_address;
  logic [31:0]           rule_data;
  rule_broadcast_t       rule;
  logic [31:0]           timebase_interval;
  logic [11:0]           drop_resume;
  logic                  record_overflow;
  logic [7:0][1:0]       engine_bank_busy;
  logic [1:0]            bank_busy;
  logic [3:0]            counter_offset;
  logic [7:0]            counter_strobe;
  logic [7:0][31:0]      counter_data;
  logic [7:0]            tap_enable;
  logic [7:0]            engine_running;
  logic [31:0]           pps_period, pps_window, pps_timeout;
  logic                  pps_limits_write;
  logic                  pps_lost;
  logic [31:0]           pps_edges, pps_refused;
  logic [47:0]           pps_last_capture;

  always_comb begin
    bank_busy = '0;
    for (int n = 0; n < TAPS; n++) bank_busy |= engine_bank_busy[n];
  end

  registers u_registers (
    .clk                     (clk_core),
    .rst_n                   (rst_core_n),
    .reg_request_valid       (reg_request_valid),
    .reg_request_ready       (reg_request_ready),
    .reg_request_write       (reg_request_write),
    .reg_request_address     (reg_request_address),
    .reg_request_data        (reg_request_data),
    .reg_request_burst_start (reg_request_burst_start),
    .reg_request_burst_count (reg_request_burst_count),
    .reg_response_valid      (reg_response_valid),
    .reg_response_data       (reg_response_data),
    .reg_response_refused    (reg_response_refused),
    .tap_link_up             (tap_link_up),
    .tap_in_reset            (tap_in_reset),
    .engine_running          (engine_running),
    .record_overflow         (record_overflow),
    .bank_busy               (bank_busy),
    .time_now                (time_now),
    .pps_lost                (pps_lost),
    .pps_capture             (pps_last_capture),
    .pps_edges               (pps_edges),
    .pps_refused             (pps_refused),
    .counter_offset          (counter_offset),
    .counter_strobe          (counter_strobe),
    .counter_data            (counter_data),
    .active_bank             (active_bank),
    .active_valid            (active_valid),
    .swap_pending            (swap_pending),
    .bank_key                (bank_key),
    .bank_prefix             (bank_prefix),
    .bank_vxlan_port         (bank_vxlan_port),
    .bank_geneve             (bank_geneve),
    .bank_services           (bank_services),
    .bank_threshold          (bank_threshold),
    .template_write          (template_write),
    .template_address        (template_address),
    .template_data           (template_data),
    .rule_write              (rule_write),
    .rule_address            (rule_address),
    .rule_data               (rule_data),
    .tap_enable              (tap_enable),
    .timebase_interval       (timebase_interval),
    .drop_resume             (drop_resume),
    .pps_period              (pps_period),
    .pps_window              (pps_window),
    .pps_timeout             (pps_timeout),
    .pps_limits_write        (pps_limits_write),
    .reset_core_pulse        (reset_core_pulse),
    .reset_time_pulse        (reset_time_pulse),
    .reset_bridge_pulse      (reset_bridge_pulse),
    .reset_tap_pulse         (reset_tap_pulse),
    .trace_reg_write         (trace_reg_write),
    .trace_reg_address       (trace_reg_address),
    .trace_reg_write_data    (trace_reg_write_data),
    .trace_reg_read_data     (trace_reg_read_data)
  );

  rule_table u_rule_table (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .rule_write   (rule_write),
    .rule_address (rule_address),
    .rule_data    (rule_data),
    .active_bank  (active_bank),
    .swap_pending (swap_pending),
    .rule         (rule)
  );

  // RULE BROADCAST
  // One register on ungated clk_core serves every engine, so an engine whose gate has just
  // opened already sees the current rule.
  rule_broadcast_t rule_delayed;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      rule_delayed <= '0;
    else
      rule_delayed <= rule;
  end

  // TEMPLATE WRITES
  // The engines take each template write a cycle after the broadcast, so a gated
  // engine that the broadcast wakes has its gate open when the write arrives.
  logic        engine_template_write;
  logic [8:0]  engine_template_address;
  logic [31:0] engine_template_data;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      engine_template_write <= 1'b0;
    else
      engine_template_write <= template_write;
  end

  always_ff @(posedge clk_core)
    if (template_write) begin
      engine_template_address <= template_address;
      engine_template_data    <= template_data;
    end

  // ENGINES AND COUNTERS

  record_t [7:0]     engine_record;
  logic [7:0]        engine_record_valid;
  logic [7:0]        engine_record_ready;
  tap_events_t [7:0] engine_events;
  logic [7:0]        record_dropped;

  for (genvar n = 0; n < TAPS; n++) begin : g_tap
    // INTAKE FILTER
    // A frame whose START reached the engine runs to its END. Outside such a frame a
    // disabled tap has its words taken and dropped at once, a whole frame at a time,
    // and the next START after an enable goes to the engine.
    logic       frame_open, discarding, pass;
    logic       engine_valid, engine_ready, discard;
    logic       disabled_frame;
    logic [7:0] disabled_drops;

    assign pass         = frame_open || (tap_enable[n] && !discarding);
    assign engine_valid = tap_valid[n] && pass;
    assign discard      = tap_valid[n] && !pass;
    assign tap_ready[n] = pass ? engine_ready : 1'b1;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        frame_open <= 1'b0;
        discarding <= 1'b0;
      end else begin
        if (engine_valid && engine_ready && tap_word[n].kind == WORD_START)
          frame_open <= 1'b1;
        else if (engine_valid && engine_ready && tap_word[n].kind == WORD_END)
          frame_open <= 1'b0;
        if (discard && tap_word[n].kind == WORD_START)
          discarding <= 1'b1;
        else if (discard && tap_word[n].kind == WORD_END)
          discarding <= 1'b0;
      end
    end

    // A lone END is a runt, so it counts as a frame of its own. The bridge drops in a
    // dropped END still go to BRIDGE_DROPS.
    assign disabled_frame = discard && (tap_word[n].kind == WORD_START
                                        || tap_word[n].kind == WORD_END && !discarding);
    assign disabled_drops = discard && tap_word[n].kind == WORD_END
                            ? tap_word[n].data[END_DROPS_MSB:END_DROPS_LSB] : 8'd0;

    // GATE
    logic gate_enable, engine_idle;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n)
        gate_enable <= 1'b1;
      else
        gate_enable <= tap_enable[n] && tap_link_up[n] && !tap_in_reset[n]
                       || engine_valid || !engine_idle || template_write || test_enable;
    end

    assign engine_running[n] = gate_enable || test_enable;

    // ENGINE
    digest_engine #(.TAP(n)) u_engine (
      .clk              (clk_core),
      .rst_n            (rst_core_n),
      .gate_enable      (gate_enable),
      .test_enable      (test_enable),
      .idle             (engine_idle),
      .in_word          (tap_word[n]),
      .in_valid         (engine_valid),
      .in_ready         (engine_ready),
      .active_bank      (active_bank),
      .active_valid     (active_valid),
      .bank_key         (bank_key),
      .bank_prefix      (bank_prefix),
      .bank_vxlan_port  (bank_vxlan_port),
      .bank_geneve      (bank_geneve),
      .bank_services    (bank_services),
      .bank_threshold   (bank_threshold),
      .template_write   (engine_template_write),
      .template_address (engine_template_address),
      .template_data    (engine_template_data),
      .rule_delayed     (rule_delayed),
      .bank_busy        (engine_bank_busy[n]),
      .record           (engine_record[n]),
      .record_valid     (engine_record_valid[n]),
      .record_ready     (engine_record_ready[n]),
      .events           (engine_events[n]),
      .record_dropped   (record_dropped[n]),
      .probe            (probe[n])
    );

    tap_counters u_counters (
      .clk             (clk_core),
      .rst_n           (rst_core_n),
      .events          (engine_events[n]),
      .record_dropped  (record_dropped[n]),
      .link_down_event (tap_link_down_event[n]),
      .disabled_frame  (disabled_frame),
      .disabled_drops  (disabled_drops),
      .read_offset     (counter_offset),
      .read_strobe     (counter_strobe[n]),
      .read_data       (counter_data[n])
    );
  end

  // PPS

  logic        pps_write, pps_free;
  logic [47:0] pps_capture;
  logic [31:0] pps_interval, pps_count;

  pps_capture u_pps (
    .clk_time        (clk_time),
    .rst_por_n       (rst_por_n),
    .pps             (pps),
    .time_count      (time_count),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .period          (pps_period),
    .window          (pps_window),
    .timeout         (pps_timeout),
    .limits_write    (pps_limits_write),
    .record_write    (pps_write),
    .record_capture  (pps_capture),
    .record_interval (pps_interval),
    .record_count    (pps_count),
    .record_free     (pps_free),
    .lost            (pps_lost),
    .edges           (pps_edges),
    .refused         (pps_refused)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      pps_last_capture <= '0;
    else if (pps_write)
      pps_last_capture <= pps_capture;
  end

  // RECORD MERGE

  logic drop_start;

  record_merge u_merge (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .in_record         (engine_record),
    .in_valid          (engine_record_valid),
    .in_ready          (engine_record_ready),
    .time_now          (time_now),
    .timebase_interval (timebase_interval),
    .drop_resume       (drop_resume),
    .pps_write         (pps_write),
    .pps_capture       (pps_capture),
    .pps_interval      (pps_interval),
    .pps_count         (pps_count),
    .pps_free          (pps_free),
    .out_record        (rec_data),
    .out_write         (rec_write),
    .out_free          (rec_free),
    .record_dropped    (record_dropped),
    .drop_start        (drop_start),
    .overflow          (record_overflow)
  );

  // The engines register record_dropped into their probes, so the trigger pulse takes
  // the same stage to stay in the sample that shows the drop.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      record_drop_start <= 1'b0;
    else
      record_drop_start <= drop_start;
  end

endmodule
