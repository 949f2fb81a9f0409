// Four-state check that no control output of the digest units is unknown after reset.
module tb_four_state;
  import ipd_pkg::*;

  logic clk = 1'b0, clk_time = 1'b0, rst_n = 1'b0, rst_por_n = 1'b0;
  int   cycles = 0, unknown = 0, starts = 0, dones = 0, writes = 0, hits = 0;
  int   plant_cycle = -1;
  logic planted = 1'b0;   // an unknown planted in the checked outputs

  always #10 clk = !clk;
  always #4  clk_time = !clk_time;

  // DIGEST CORE
  logic         start, data_last, data_valid, data_ready, done;
  logic [127:0] key;
  logic [31:0]  data, crc;
  logic [2:0]   data_bytes;
  logic [63:0]  hash;

  digest_core u_digest (.*);

  // RULE MATCH
  logic            match_start, match_bank, match_done, match_hit;
  logic            matching = 1'b0;
  logic [319:0]    match_key;
  rule_broadcast_t rule;

  rule_match #(.TAP(3)) u_match (
    .clk (clk), .rst_n (rst_n), .start (match_start), .key (match_key), .bank (match_bank),
    .rule_delayed (rule), .done (match_done), .hit (match_hit));

  // TAP COUNTERS
  tap_events_t events;
  logic        record_dropped_one, link_down_event, read_strobe;
  logic [3:0]  read_offset;
  logic [31:0] read_data;

  tap_counters u_counters (
    .clk (clk), .rst_n (rst_n), .events (events), .record_dropped (record_dropped_one),
    .link_down_event (link_down_event), .read_offset (read_offset), .read_strobe (read_strobe),
    .read_data (read_data));

  // TIMEBASE AND MERGE
  logic [47:0]        time_gray, time_now;
  logic [31:0]        time_gray_tap;
  record_t [7:0]      in_record;
  logic [7:0]         in_valid, in_ready, record_dropped;
  record_t            out_record;
  logic               out_write, overflow;
  logic [11:0]        out_free;
  int                 fill = 0;

  logic [47:0]        time_count;

  timebase u_timebase (.clk_time (clk_time), .rst_por_n (rst_por_n), .count (time_count), .time_gray (time_gray),
                       .time_gray_tap (time_gray_tap));
  timebase_sample u_sample (.clk (clk), .rst_n (rst_n), .time_gray (time_gray), .time_now (time_now));

  record_merge u_merge (
    .clk (clk), .rst_n (rst_n), .in_record (in_record), .in_valid (in_valid), .in_ready (in_ready),
    .time_now (time_now), .timebase_interval (32'd1024), .drop_resume (12'd16), .pps_write (1'b0),
    .pps_capture (48'd0), .pps_interval (32'd0), .pps_count (32'd0), .pps_free (), .out_record (out_record),
    .out_write (out_write), .out_free (out_free), .record_dropped (record_dropped), .overflow (overflow));

  assign record_dropped_one = record_dropped[3];

  // STIMULUS
  // Inputs change just after the rising edge, and the handshakes of the coming edge are
  // taken at the falling edge, when every ready has settled.
  int         words_left = 0;
  logic       take = 1'b0;
  logic [7:0] record_take = '0;

  initial begin
    if (!$value$plusargs("plant=%d", plant_cycle))
      plant_cycle = -1;
    start = 1'b0; data_valid = 1'b0; data_last = 1'b0; data = 'x; data_bytes = 'x; key = 'x;
    match_start = 1'b0; match_key = 'x; match_bank = 1'bx; rule = 'x; rule.valid = 1'b0;
    events = '0; link_down_event = 1'b0; read_strobe = 1'b0; read_offset = 'x;
    in_valid = '0; in_record = 'x; out_free = 12'd0;
    #25 rst_por_n = 1'b1;
    #40 rst_n = 1'b1;
    #1000000 $fatal(1, "tb_four_state: FAIL, time-out");
  end

  always @(negedge clk) begin
    take        = data_valid && data_ready;
    record_take = in_valid & in_ready;
  end

  always @(posedge clk) begin
    #1;
    if (rst_n) begin
      // strings of random length with gaps, each started after the last word of the one before
      if (take)
        words_left = words_left - 1;
      start = 1'b0;
      if (words_left == 0 && ($urandom % 4) == 0) begin
        start = 1'b1;
        key = {$urandom, $urandom, $urandom, $urandom};
        words_left = 1 + $urandom % 6;
        starts = starts + 1;
      end
      data_valid = words_left != 0 && !start && ($urandom % 3) != 0;
      data = data_valid ? $urandom : 'x;
      data_bytes = data_valid ? 3'd4 : 'x;
      data_last = words_left == 1;
      if (!start)
        key = 'x;

      // rule broadcast and frames
      rule.valid = 1'b1;
      rule.bank = 1'($urandom % 2);
      rule.index = $urandom % 16;
      rule.enable = 1'b1;
      rule.taps = 8'hff;
      rule.value = '0;
      rule.mask = ($urandom % 2) ? '0 : '1;
      if (($urandom % 5) == 0) begin
        rule = 'x;
        rule.valid = 1'b0;
      end
      // The key and bank stay put from a start until its done, and are unknown otherwise.
      if (match_done)
        matching = 1'b0;
      match_start = !matching && ($urandom % 40) == 0;
      if (match_start) begin
        matching = 1'b1;
        match_key = '0;
        match_bank = 1'($urandom % 2);
      end else if (!matching) begin
        match_key = 'x;
        match_bank = 1'bx;
      end

      // counter events and reads
      events = ($urandom % 4) == 0 ? tap_events_t'($urandom) : '0;
      link_down_event = ($urandom % 50) == 0;
      read_strobe = ($urandom % 3) == 0;
      read_offset = read_strobe ? 4'($urandom % 16) : 'x;

      // engines and a small record FIFO
      for (int i = 0; i < 8; i++) begin
        if (record_take[i]) begin
          in_valid[i] = 1'b0;
          in_record[i] = 'x;
        end
        if (!in_valid[i] && ($urandom % 8) == 0) begin
          in_valid[i] = 1'b1;
          in_record[i] = {$urandom, $urandom, $urandom, $urandom, $urandom};
        end
      end
      if (out_write)
        fill = fill + 1;
      if (fill > 0 && ($urandom % 3) == 0)
        fill = fill - 1;
      out_free = 12'(64 - fill);
    end
  end

  // CHECK
  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      planted = cycles == plant_cycle ? 1'bx : 1'b0;
      // Every output is tested alone. An unknown planted in a wide concatenation was still
      // reported by this simulator after it had cleared.
      if ($isunknown(data_ready) || $isunknown(done) || $isunknown(match_done) || $isunknown(match_hit)
          || $isunknown(read_data) || $isunknown(in_ready) || $isunknown(out_write)
          || $isunknown(record_dropped) || $isunknown(overflow) || $isunknown(time_now)
          || $isunknown(time_gray) || $isunknown(time_gray_tap) || $isunknown(planted) || (done && ($isunknown(crc) || $isunknown(hash)))
          || (out_write && $isunknown(out_record))) begin
        if (unknown < 10)
          $display("tb_four_state: unknown output at cycle %0d", cycles);
        unknown <= unknown + 1;
      end
      dones <= dones + done;
      writes <= writes + out_write;
      hits <= hits + (match_done && match_hit);
      if (cycles == 20000) begin
        $display("tb_four_state: %0d cycles, %0d strings, %0d results, %0d records written, %0d rule hits, %0d unknown",
                 cycles, starts, dones, writes, hits, unknown);
        if (unknown == 0 && dones > 100 && writes > 100 && hits > 0) begin
          $display("tb_four_state: PASS");
          $finish;
        end
        $fatal(1, "tb_four_state: FAIL");
      end
    end
  end

endmodule
