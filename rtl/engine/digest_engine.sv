// Digest engine of one tap, from the frame word stream to digest records and counter events.
module digest_engine
  import ipd_pkg::*;
#(
  parameter int TAP = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 gate_enable,      // from the gate flop on the ungated clock
  input  logic                 test_enable,
  output logic                 idle,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_word_t          in_word,          // the spare bits are always zero
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic                 active_bank,
  input  logic                 active_valid,
  input  logic [1:0][127:0]    bank_key,
  input  logic [1:0][8:0]      bank_prefix,
  input  logic [1:0][15:0]     bank_vxlan_port,
  input  logic [1:0][16:0]     bank_geneve,      // bit 16 enable, port in 15:0
  input  logic [1:0][SERVICES-1:0] bank_services,
  input  logic [1:0][31:0]     bank_threshold,   // sampling threshold T
  input  logic                 template_write,
  input  logic [8:0]           template_address,
  input  logic [31:0]          template_data,
  input  rule_broadcast_t      rule_delayed,     // the broadcast a cycle late, on ungated clk
  output logic [1:0]           bank_busy,
  output record_t              record,
  output logic                 record_valid,
  input  logic                 record_ready,
  output tap_events_t          events,
  input  logic                 record_dropped,   // a record of this tap was dropped at the record FIFO
  output logic [47:0]          probe
);

  localparam int TAG_BITS = 57;   // bank, flags, length, timestamp

  // CLOCK GATE
  // Everything below runs on gclk and also takes clock_enable, so the image, where the
  // gate is an enable, behaves as the ASIC, where gclk stops. Only the probe cycle count
  // stays on clk, because it numbers core cycles whether the engine runs or not.
  logic gclk, clock_enable, gate_open;

  ipd_clock_gate gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gclk        (gclk),
    .gclk_enable (clock_enable)
  );

  assign gate_open = gate_enable || test_enable;

  // SLOTS
  // Two reorder buffer slots hold the first 512 bytes of a frame from its START until
  // the gather has read it. A slot is held after END only by a frame that can give a record.
  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_FILL,
    SLOT_HELD
  } slot_state_t;

  slot_state_t       slot_state [2];
  logic [1:0]        slot_bank, slot_selected;
  logic [1:0][31:0]  slot_time;
  logic [1:0][13:0]  slot_length;

  // INTAKE
  logic        running;          // no word is taken while the engine is in reset
  logic        filling, fill_slot, start_slot;
  logic [7:0]  fill_index;
  logic        take, take_start, take_data, take_end;
  logic        end_runt, end_aborted, end_fcs_error, end_not_selected, end_good;

  assign start_slot = filling ? fill_slot : slot_state[0] == SLOT_FREE ? 1'b0 : 1'b1;
  // in_ready follows the gate itself and not clock_enable, which the ASIC ties high, so
  // that no word is taken while the gate is closed there either.
  assign in_ready   = running && gate_open
                      && (filling || slot_state[0] == SLOT_FREE || slot_state[1] == SLOT_FREE);
  assign take       = in_valid && in_ready;
  assign take_start = take && in_word.kind == WORD_START;
  assign take_data  = take && in_word.kind == WORD_DATA && filling;
  assign take_end   = take && in_word.kind == WORD_END;

  always_comb begin
    end_runt         = in_word.data[END_RUNT] || !filling;
    end_aborted      = !end_runt && in_word.data[END_ABORTED];
    end_fcs_error    = !end_runt && !end_aborted && in_word.data[END_FCS_ERROR];
    end_not_selected = !end_runt && !end_aborted && !end_fcs_error && !slot_selected[fill_slot];
    end_good         = !end_runt && !end_aborted && !end_fcs_error && slot_selected[fill_slot];
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      filling    <= 1'b0;
      fill_slot  <= 1'b0;
      fill_index <= '0;
    end else if (clock_enable) begin
      running <= 1'b1;
      if (take_start) begin
        filling    <= 1'b1;
        fill_index <= '0;
        fill_slot  <= start_slot;
      end
      if (take_data && !fill_index[7])
        fill_index <= fill_index + 8'd1;
      if (take_end)
        filling <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (clock_enable) begin
      if (take_start) begin
        slot_time[start_slot]     <= in_word.data;
        slot_bank[start_slot]     <= active_bank;
        slot_selected[start_slot] <= active_valid;
      end
      if (take_end && filling)
        slot_length[fill_slot] <= in_word.data[END_LENGTH_MSB:0];
    end
  end

  // PARSE QUEUE
  // Slots whose frame ended well wait here for the parser, in frame order.
  logic [1:0] queue_count;
  logic [1:0] queue_slot;
  logic       parse_start, parser_slot;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_slot  <= '0;
    end else if (clock_enable) begin
      if (take_end && filling && end_good) begin
        if (queue_count == 2'd0 || queue_count == 2'd1 && parse_start)
          queue_slot[0] <= fill_slot;
        else
          queue_slot[1] <= fill_slot;
      end else if (parse_start) begin
        queue_slot[0] <= queue_slot[1];
      end
      queue_count <= queue_count + {1'b0, take_end && filling && end_good} - {1'b0, parse_start};
    end
  end

  // SLOT STATE
  logic gather_slot_done, gather_slot;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state[0] <= SLOT_FREE;
      slot_state[1] <= SLOT_FREE;
    end else if (clock_enable) begin
      for (int s = 0; s < 2; s++) begin
        if (gather_slot_done && gather_slot == s[0])
          slot_state[s] <= SLOT_FREE;
        if (take_end && filling && fill_slot == s[0])
          slot_state[s] <= slot_state_t'(end_good ? SLOT_HELD : SLOT_FREE);
        if (take_start && start_slot == s[0])
          slot_state[s] <= SLOT_FILL;
      end
    end
  end

  // REORDER BUFFER
  logic [1:0][31:0] slot_data;
  logic             parser_read, gather_read;
  logic [6:0]       parser_address, gather_address;

  for (genvar s = 0; s < 2; s++) begin : slot_memory
    logic gather_owns;

    assign gather_owns = gather_read && gather_slot == s[0];

    ipd_sram_sdp #(.WIDTH(32), .DEPTH_LOG2(7)) buffer (
      .clk        (gclk),
      .wr_en      (clock_enable && take_data && !fill_index[7] && fill_slot == s[0]),
      .wr_address (fill_index[6:0]),
      .wr_data    (in_word.data),
      .rd_en      (clock_enable && (gather_owns || parser_read && parser_slot == s[0])),
      .rd_address (gather_owns ? gather_address : parser_address),
      .rd_data    (slot_data[s])
    );
  end

  // PARSER
  logic          parser_ready, parser_done, parser_taken, parser_bank;
  parse_result_t parsed;
  logic [13:0]   head_length;
  logic          head_slot, head_bank;

  assign head_slot   = queue_slot[0];
  assign head_bank   = slot_bank[head_slot];
  assign head_length = slot_length[head_slot];
  assign parse_start = parser_ready && queue_count != 2'd0;

  // The bank is kept here because the slot can be refilled before the match starts.
  always_ff @(posedge gclk)
    if (clock_enable && parse_start) begin
      parser_slot <= head_slot;
      parser_bank <= head_bank;
    end

  engine_parser parser (
    .clk          (gclk),
    .rst_n        (rst_n),
    .clock_enable (clock_enable),
    .start        (parse_start),
    .frame_end    (head_length < 14'd4 ? 14'd0 : head_length - 14'd4),
    .vxlan_port   (bank_vxlan_port[head_bank]),
    .geneve       (bank_geneve[head_bank]),
    .services     (bank_services[head_bank]),
    .prefix       (bank_prefix[head_bank]),
    .read_enable  (parser_read),
    .read_address (parser_address),
    .read_data    (slot_data[parser_slot]),
    .ready        (parser_ready),
    .done         (parser_done),
    .result_taken (parser_taken),
    .result       (parsed)
  );

  // The parse result goes two ways: the job for the gather and the key for rule match,
  // which waits in the hold register for its turn on the rule broadcast. The parser is
  // released when both have taken their part. Rule match compares against the hold
  // register itself, so the key stays there until the match is done.
  logic job_loaded, key_taken, load_job, load_hold, match_start, match_done, record_step;

  assign parser_taken = parser_done && (job_loaded || load_job) && (key_taken || load_hold);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      job_loaded <= 1'b0;
      key_taken  <= 1'b0;
    end else if (clock_enable) begin
      if (parser_taken) begin
        job_loaded <= 1'b0;
        key_taken  <= 1'b0;
      end else begin
        if (load_job)
          job_loaded <= 1'b1;
        if (load_hold)
          key_taken <= 1'b1;
      end
    end
  end

  // HOLD REGISTER AND GATHER JOB
  logic                hold_valid, hold_bank;
  logic [319:0]        hold_key;
  logic                job_valid, job_slot, job_bank, job_taken;
  logic [8:0]          job_start, job_payload_bytes;
  logic [9:0]          job_header_bytes;
  segment_t [3:0]      job_segment;
  logic [TAG_BITS-1:0] job_tag;

  assign load_hold = parser_done && !key_taken && (!hold_valid || match_done);
  assign load_job  = parser_done && !job_loaded && !job_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      job_valid  <= 1'b0;
    end else if (clock_enable) begin
      if (load_hold)
        hold_valid <= 1'b1;
      else if (match_done)  // rule match reads the key until then
        hold_valid <= 1'b0;
      if (load_job)
        job_valid <= 1'b1;
      else if (job_taken)
        job_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (clock_enable && load_hold) begin
      hold_key  <= parsed.key;
      hold_bank <= parser_bank;
    end
    if (clock_enable && load_job) begin
      job_slot          <= parser_slot;
      job_bank          <= parser_bank;
      job_start         <= parsed.start;
      job_header_bytes  <= parsed.header_bytes;
      job_payload_bytes <= parsed.payload_bytes;
      job_segment       <= parsed.segment;
      job_tag           <= {parser_bank, parsed.flags, slot_length[parser_slot],
                            slot_time[parser_slot]};
    end
  end

  // RULE MATCH
  // A match starts as soon as a key is held and rule match is free, at whichever entry is
  // on the broadcast, and is done once each of the 16 rules of its bank has passed.
  logic       match_busy, match_hit, match_exempt, match_bank;
  logic [3:0] match_rule;
  logic [1:0] hit_entry_valid, hit_entry_value, hit_entry_exempt;

  assign match_bank  = hold_bank;
  assign match_start = hold_valid && !match_busy && !(&hit_entry_valid);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      match_busy <= 1'b0;
    else if (clock_enable && match_start)
      match_busy <= 1'b1;
    else if (clock_enable && match_done)
      match_busy <= 1'b0;
  end

  // HIT ENTRIES
  // A finished match leaves its hit in one of two entries, so the next match can start
  // while the record before is still in the gather, hash or record register. Matches and
  // record steps both go in frame order, so the entry at hit_read is always that of the
  // frame at the gather result. A match starts only while an entry is free, and no entry
  // is filled during a match but by its own done, so an entry is never written before
  // its record step has read it. The entries fill and empty in turn, so hit_valid is low
  // only while both are empty.
  logic       hit_write, hit_read;
  logic       hit_valid, hit_value, hit_exempt;

  assign hit_valid  = hit_entry_valid[hit_read];
  assign hit_value  = hit_entry_value[hit_read];
  assign hit_exempt = hit_entry_exempt[hit_read];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hit_entry_valid <= '0;
      hit_write       <= 1'b0;
      hit_read        <= 1'b0;
    end else if (clock_enable) begin
      if (match_done) begin
        hit_entry_valid[hit_write] <= 1'b1;
        hit_write                  <= !hit_write;
      end
      if (record_step) begin
        hit_entry_valid[hit_read] <= 1'b0;
        hit_read                  <= !hit_read;
      end
    end
  end

  always_ff @(posedge gclk)
    if (clock_enable && match_done) begin
      hit_entry_value[hit_write] <= match_hit;
      hit_entry_exempt[hit_write] <= match_exempt;
    end

  rule_match #(.TAP(TAP)) match (
    .clk          (gclk),
    .rst_n        (rst_n),
    .clock_enable (clock_enable),
    .start        (match_start),
    .key          (hold_key),
    .bank         (match_bank),
    .rule_delayed (rule_delayed),
    .done         (match_done),
    .hit          (match_hit),
    .hit_rule     (match_rule),
    .exempt       (match_exempt)
  );

  // GATHER AND HASH
  logic                gather_busy, result_valid;
  logic [TAG_BITS-1:0] gather_tag;
  logic [31:0]         result_crc;
  logic [63:0]         result_hash;

  engine_gather #(.TAG_BITS(TAG_BITS)) gather (
    .clk               (gclk),
    .rst_n             (rst_n),
    .clock_enable      (clock_enable),
    .job_valid         (job_valid),
    .job_taken         (job_taken),
    .job_slot          (job_slot),
    .job_start         (job_start),
    .job_header_bytes  (job_header_bytes),
    .job_payload_bytes (job_payload_bytes),
    .job_segment       (job_segment),
    .job_bank          (job_bank),
    .job_key           (bank_key[job_bank]),
    .job_tag           (job_tag),
    .read_enable       (gather_read),
    .read_slot         (gather_slot),
    .read_address      (gather_address),
    .read_data         (slot_data[gather_slot]),
    .slot_done         (gather_slot_done),
    .template_write    (template_write),
    .template_address  (template_address),
    .template_data     (template_data),
    .busy              (gather_busy),
    .tag               (gather_tag),
    .result_valid      (result_valid),
    .result_crc        (result_crc),
    .result_hash       (result_hash),
    .result_taken      (record_step)
  );

  // RECORD
  // A frame leaves when both its digest and its match result are in. Records of one
  // engine therefore leave in frame order.
  logic        tag_bank;
  logic [9:0]  tag_flags;
  logic [13:0] tag_length;
  logic [31:0] tag_time;

  assign {tag_bank, tag_flags, tag_length, tag_time} = gather_tag;
  assign record_step = result_valid && hit_valid && (!hit_value || !record_valid || record_ready);

  // SAMPLING
  // The step of a hit waits for the record register whether or not the frame is kept, so
  // the threshold compare stays off the step and out of the paths from record_ready.
  logic sample_pass, record_keep;

  assign sample_pass = result_hash[63:32] >= bank_threshold[tag_bank];
  assign record_keep = hit_value && (hit_exempt || sample_pass);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      record_valid <= 1'b0;
    else if (clock_enable && record_step && record_keep)
      record_valid <= 1'b1;
    else if (clock_enable && record_ready)
      record_valid <= 1'b0;
  end

  record_t record_next;

  record_builder packer (
    .crc       (result_crc),
    .hash      (result_hash),
    .timestamp (tag_time),
    .tap       (3'(TAP)),
    .bank      (tag_bank),
    .flags     (tag_flags),
    .length    (tag_length),
    .record    (record_next)
  );

  // The register also takes a frame that is sampled out, so its enable does not wait for
  // the compare. It is read only while record_valid is set.
  always_ff @(posedge gclk)
    if (clock_enable && record_step && hit_value)
      record <= record_next;

  // EVENTS
  // NOT_SELECTED is raised at END for a frame without a valid bank and at the record
  // step for a frame without a rule hit. The two can meet, so one waits in a count.
  logic       record_not_selected, end_not_selected_event;
  logic [1:0] not_selected_waiting;

  assign record_not_selected    = record_step && !hit_value;
  assign end_not_selected_event = take_end && end_not_selected;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      events               <= '0;
      not_selected_waiting <= '0;
    end else if (clock_enable) begin
      events.frame            <= take_end;
      events.bytes            <= take_end ? in_word.data[END_LENGTH_MSB:0] : 14'd0;
      events.bridge_drops     <= take_end ? in_word.data[END_DROPS_MSB:END_DROPS_LSB] : 8'd0;
      events.runt             <= take_end && end_runt;
      events.aborted          <= take_end && end_aborted;
      events.fcs_error        <= take_end && end_fcs_error;
      events.digested         <= record_step && record_keep;
      events.sampled_out      <= record_step && hit_value && !record_keep;
      events.parser_exception <= record_step && record_keep
                                 && (tag_flags[FLAG_TOO_DEEP] || tag_flags[FLAG_HDR_TRUNC]);
      events.not_selected     <= record_not_selected || end_not_selected_event || not_selected_waiting != 2'd0;
      not_selected_waiting    <= not_selected_waiting + {1'b0, record_not_selected} + {1'b0, end_not_selected_event}
                                 - {1'b0, record_not_selected || end_not_selected_event
                                          || not_selected_waiting != 2'd0};
    end
  end

  // PROBE
  // Every field is taken from a signal that already exists, one register stage late.
  // The word fields have no reset. They are cleared through the sync reset of their
  // flops whenever no word is taken.
  logic [3:0]  probe_count;
  logic [9:0]  probe_event;
  logic [33:0] probe_word;

  assign probe = {probe_count, probe_event, probe_word};

  // The cycle count runs on the ungated clock, so that the probe of a gated engine
  // reads as that of an engine left idle and a capture still shows every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      probe_count <= '0;
    else
      probe_count <= probe_count + 4'd1;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      probe_event <= '0;
    end else if (clock_enable) begin
      probe_event[9]   <= record_dropped;
      probe_event[8]   <= record_valid && record_ready;
      probe_event[7]   <= take_end && (end_runt || end_aborted || end_fcs_error);
      probe_event[6]   <= match_done && !match_hit;
      probe_event[5]   <= match_done && match_hit;
      probe_event[4:1] <= match_done ? match_rule : 4'd0;
      probe_event[0]   <= take;
    end
  end

  always_ff @(posedge gclk) begin
    if (clock_enable) begin
      if (take)
        probe_word <= {in_word.kind, in_word.data};
      else
        probe_word <= '0;
    end
  end

  // BANK BUSY
  // A frame is in the engine from its START until its record is taken: in a slot, then
  // in the gather and hash, then in the record register, with its key in the hold
  // register until its match is done. Its hit entry needs no term of its own, because the
  // frame is in its slot or the gather until the record step reads the entry.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy[b] = (slot_state[0] != SLOT_FREE && slot_bank[0] == b[0])
                     || (slot_state[1] != SLOT_FREE && slot_bank[1] == b[0])
                     || (hold_valid && hold_bank == b[0])
                     || ((gather_busy || result_valid) && tag_bank == b[0])
                     || (record_valid && record.info.bank == b[0]);
    end
  end

  // IDLE
  // The gate may close when nothing behind it changes on the next edge unless a word or
  // a template write arrives. That holds once the engine is out of reset, both slots are
  // free and none is filling, the parser, hold register, rule match, hit entries, gather,
  // hash and record register are empty, no counter event is pending and the probe shows
  // no event, which also leaves its word fields clear. The bound checks of the parser
  // follow their inputs on every edge. They are loaded again before a frame uses them,
  // so they are left out.
  logic events_pending;

  assign events_pending = events.frame || events.digested || events.not_selected || events.sampled_out
                          || events.fcs_error || events.aborted || events.runt || events.parser_exception
                          || not_selected_waiting != 2'd0;

  assign idle = running && !filling && slot_state[0] == SLOT_FREE && slot_state[1] == SLOT_FREE
                && parser_ready && !job_valid && !hold_valid && !match_busy && !hit_valid
                && !gather_busy && !result_valid && !record_valid
                && !events_pending && probe_event == '0;

endmodule
