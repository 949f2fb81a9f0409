// Engine clock gates of the subsystem: wake terms, intake filter, counters and probes.
`timescale 1ns / 1ps
module tb_gate;
  import ipd_pkg::*;

  int errors = 0, checks = 0;

  logic clk_core = 0, clk_time = 0;
  logic rst_core_n = 1, rst_por_n = 1;
  logic pps = 1'b0;
  always #10 clk_core = !clk_core;
  always #4  clk_time = !clk_time;

  frame_word_t [7:0] tap_word;
  logic [7:0]        tap_valid = 0, tap_ready;
  logic [7:0]        tap_link_up = 8'hFF, tap_in_reset = 0, tap_link_down_event = 0;
  logic              test_enable = 0;
  logic [31:0]       time_gray_tap;
  logic              reg_request_valid = 0, reg_request_ready, reg_request_write = 0;
  logic [15:0]       reg_request_address = 0;
  logic [31:0]       reg_request_data = 0;
  logic              reg_response_valid, reg_response_refused;
  logic [31:0]       reg_response_data;
  record_t           rec_data;
  logic              rec_write;
  logic [11:0]       rec_free = 12'd2048;
  logic              reset_core_pulse, reset_time_pulse, reset_bridge_pulse;
  logic [7:0]        reset_tap_pulse;
  logic              reg_request_burst_start = 0;
  logic [12:0]       reg_request_burst_count = 0;
  logic [7:0][47:0]  probe;
  logic              record_drop_start;
  logic              trace_reg_write;
  logic [3:0]        trace_reg_address;
  logic [31:0]       trace_reg_write_data;
  logic [31:0]       trace_reg_read_data = 0;

  ipd_subsystem dut (.*);

  task automatic fail(input string message);
    $display("ERROR %t: %s", $time, message);
    errors++;
  endtask

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  // The monitors look at the design just before each rising edge.
  task automatic before_edge();
    @(negedge clk_core);
    #9;
  endtask

  // OBSERVED SIGNALS
  // Gate, engine handshake and engine outputs of every tap, gathered here so that the
  // monitors can index them.
  logic [7:0]       gate_open, engine_valid, engine_ready, engine_idle, record_valid, filling;
  logic [7:0]       slots_free;
  logic [7:0][1:0]  bank_busy;
  tap_events_t [7:0] events;

  for (genvar n = 0; n < TAPS; n++) begin : g_observe
    assign gate_open[n]    = dut.engine_running[n];
    assign engine_valid[n] = dut.g_tap[n].u_engine.in_valid;
    assign engine_ready[n] = dut.g_tap[n].u_engine.in_ready;
    assign engine_idle[n]  = dut.g_tap[n].u_engine.idle;
    assign record_valid[n] = dut.g_tap[n].u_engine.record_valid;
    assign filling[n]      = dut.g_tap[n].u_engine.filling;
    assign slots_free[n]   = dut.g_tap[n].u_engine.slot_state[0] == 2'd0
                             && dut.g_tap[n].u_engine.slot_state[1] == 2'd0;
    assign bank_busy[n]    = dut.engine_bank_busy[n];
    assign events[n]       = dut.engine_events[n];
  end

  // GATE MONITOR
  // The gate opens or closes one cycle after its terms change. While it is closed the
  // engine takes no word, holds no frame, shows no record, event or bank use, and its
  // probe shows only the cycle count, which steps on every cycle as on any engine.
  logic [7:0]      expect_open;
  logic            expect_valid = 0;
  logic [7:0][3:0] last_count;
  int              gate_errors = 0, closed_cycles [8], openings [8];
  logic [7:0]      was_open = '1;

  always begin
    logic [7:0] terms;
    before_edge();
    if (rst_core_n) begin
      for (int n = 0; n < TAPS; n++) begin
        if (gate_errors < 20) begin
          if (expect_valid && gate_open[n] !== (expect_open[n] || test_enable)) begin
            fail($sformatf("gate %0d is %b, its terms a cycle before give %b", n, gate_open[n], expect_open[n]));
            gate_errors++;
          end
          if (!gate_open[n] && (engine_ready[n] || record_valid[n] || events[n] != '0 || bank_busy[n] != '0
                                || filling[n] || !slots_free[n] || probe[n][43:0] != '0)) begin
            fail($sformatf("engine %0d gated with ready %b, record %b, events %h, bank busy %b, filling %b, slots free %b, probe %h",
                           n, engine_ready[n], record_valid[n], events[n], bank_busy[n], filling[n], slots_free[n],
                           probe[n]));
            gate_errors++;
          end
          if (expect_valid && probe[n][47:44] !== last_count[n] + 4'd1) begin
            fail($sformatf("probe %0d cycle count %h after %h", n, probe[n][47:44], last_count[n]));
            gate_errors++;
          end
        end
        closed_cycles[n] += int'(!gate_open[n]);
        openings[n]      += int'(gate_open[n] && !was_open[n]);
        terms[n] = dut.tap_enable[n] && tap_link_up[n] && !tap_in_reset[n] || engine_valid[n] || !engine_idle[n]
                   || dut.template_write || test_enable;
      end
      expect_open = terms;
      was_open    = gate_open;
    end
    expect_valid = rst_core_n;
    for (int n = 0; n < TAPS; n++) last_count[n] = probe[n][47:44];
  end

  // INTAKE MODEL
  // Each word handed over at a tap goes to the engine or is dropped as the filter rule
  // says, from the tap enable in force. A word that reaches the engine must show in its
  // probe on the next cycle.
  logic [7:0]  model_open = 0, model_discarding = 0;
  int          model_disabled [8], model_drops [8], model_frames [8], model_bytes [8];
  frame_word_t last_taken [8];
  logic [7:0]  taken_last = 0;
  int          filter_errors = 0;

  always begin
    before_edge();
    if (!rst_core_n) begin
      model_open = 0;
      model_discarding = 0;
      taken_last = 0;
      for (int n = 0; n < TAPS; n++) begin
        model_disabled[n] = 0;
        model_drops[n]    = 0;
        model_frames[n]   = 0;
        model_bytes[n]    = 0;
      end
    end else begin
      for (int n = 0; n < TAPS; n++) begin
        logic to_engine;
        if (taken_last[n] && probe[n][34:0] !== {1'b1, last_taken[n].kind, last_taken[n].data} && filter_errors < 10) begin
          fail($sformatf("probe %0d shows %h, the engine took %h", n, probe[n][34:0], {last_taken[n].kind, last_taken[n].data}));
          filter_errors++;
        end
        if (!taken_last[n] && probe[n][34] && filter_errors < 10) begin
          fail($sformatf("probe %0d shows a word that the engine did not take", n));
          filter_errors++;
        end
        taken_last[n] = engine_valid[n] && engine_ready[n];
        last_taken[n] = tap_word[n];
        if (tap_valid[n] && tap_ready[n]) begin
          to_engine = model_open[n] || dut.tap_enable[n] && !model_discarding[n];
          if (to_engine != (engine_valid[n] && engine_ready[n]) && filter_errors < 10) begin
            fail($sformatf("tap %0d word %h went %0s, the filter rule says %0s", n, tap_word[n],
                           to_engine ? "nowhere" : "to the engine", to_engine ? "to the engine" : "dropped"));
            filter_errors++;
          end
          if (tap_word[n].kind == WORD_END) model_drops[n] += int'(tap_word[n].data[END_DROPS_MSB:END_DROPS_LSB]);
          if (to_engine) begin
            if (tap_word[n].kind == WORD_START) model_open[n] = 1;
            if (tap_word[n].kind == WORD_END) begin
              model_open[n] = 0;
              model_frames[n]++;
              model_bytes[n] += int'(tap_word[n].data[END_LENGTH_MSB:0]);
            end
          end else begin
            if (tap_word[n].kind == WORD_START || tap_word[n].kind == WORD_END && !model_discarding[n])
              model_disabled[n]++;
            if (tap_word[n].kind == WORD_START) model_discarding[n] = 1;
            if (tap_word[n].kind == WORD_END) model_discarding[n] = 0;
          end
        end else if (engine_valid[n] && engine_ready[n] && filter_errors < 10) begin
          fail($sformatf("engine %0d took a word that the tap did not hand over", n));
          filter_errors++;
        end
      end
    end
  end

  // RECORD SINK

  record_t records [$];

  always @(posedge clk_core) if (rec_write && rec_data.info.kind == RECORD_DIGEST) records.push_back(rec_data);

  // REGISTER ACCESS

  logic [31:0] read_data;
  logic        refused;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        input logic burst_start = 0, input int burst_count = 1);
    int waited = 0;
    #1;
    reg_request_valid       = 1;
    reg_request_write       = write;
    reg_request_address     = address;
    reg_request_data        = data;
    reg_request_burst_start = burst_start;
    reg_request_burst_count = 13'(burst_count);
    while (!reg_request_ready) @(negedge clk_core);
    @(posedge clk_core);
    #1 reg_request_valid = 0;
    while (!reg_response_valid) begin
      @(posedge clk_core);
      #1;
      if (++waited > 3) begin
        fail($sformatf("no response to %h", address));
        break;
      end
    end
    read_data = reg_response_data;
    refused   = reg_response_refused;
    @(negedge clk_core);
  endtask

  function automatic logic [31:0] counter_address(input int tap, input int offset);
    return 32'(REG_TAP_COUNTERS) + 32'(16 * tap + offset);
  endfunction

  task automatic read_counter(input int tap, input int offset, output logic [31:0] value);
    access(0, 16'(counter_address(tap, offset)), 0);
    value = read_data;
  endtask

  task automatic expect_status_gates(input logic [7:0] expected, input string when);
    access(0, REG_STATUS, 0);
    check(read_data[31:24] === expected, $sformatf("STATUS bits 31:24 %h %s, expected %h", read_data[31:24], when,
                                                   expected));
  endtask

  task automatic set_tap_enable(input logic [7:0] value);
    access(1, REG_TAP_ENABLE, 32'(value));
  endtask

  // BANKS
  // Both banks have the same key and rule and differ only in the IPv4 template, which
  // keeps the DSCP byte in the first and clears it in the second.
  task automatic load_bank(input logic [31:0] ipv4_word0);
    int waited = 0;
    access(0, REG_STATUS, 0);
    while (read_data[2]) begin
      repeat (20) @(posedge clk_core);
      access(0, REG_STATUS, 0);
      if (++waited > 100) begin
        fail("swap still pending before a bank load");
        break;
      end
    end
    for (int i = 0; i < BANK_WORDS; i++) begin
      logic [31:0] word;
      word = 0;
      if (i < 4) word = 32'h1234_5678 * (i + 1);
      if (10'(i) == BANK_PREFIX) word = 32;
      if (10'(i) == BANK_VXLAN_PORT) word = 4789;
      if (10'(i) == BANK_RULES + 10'd20) word = 32'h8000_00FF;
      if (i >= 32'(BANK_TEMPLATES)) word = 32'hFFFF_FFFF;
      if (10'(i) == BANK_TEMPLATES + 10'(16 * TEMPLATE_IPV4)) word = ipv4_word0;
      access(1, REG_BANK + 16'(i), word, i == 0, BANK_WORDS);
    end
    // A swap is refused until the spacing after the previous one has run out.
    while (dut.u_registers.spacing_count != 0) @(posedge clk_core);
    access(1, REG_SWAP, 1);
    check(!refused, "swap refused");
  endtask

  // Every engine holds the same templates as the host wrote, gated or not.
  task automatic compare_templates(input logic bank, input string when);
    int differ = 0;
    for (int a = 0; a < 256; a++) begin
      logic [31:0] first;
      first = dut.g_tap[0].u_engine.gather.templates.memory[{bank, 8'(a)}];
      if (dut.g_tap[1].u_engine.gather.templates.memory[{bank, 8'(a)}] !== first) differ++;
      if (dut.g_tap[2].u_engine.gather.templates.memory[{bank, 8'(a)}] !== first) differ++;
      if (dut.g_tap[3].u_engine.gather.templates.memory[{bank, 8'(a)}] !== first) differ++;
      if (dut.g_tap[4].u_engine.gather.templates.memory[{bank, 8'(a)}] !== first) differ++;
      if (dut.g_tap[5].u_engine.gather.templates.memory[{bank, 8'(a)}] !== first) differ++;
      if (dut.g_tap[6].u_engine.gather.templates.memory[{bank, 8'(a)}] !== first) differ++;
      if (dut.g_tap[7].u_engine.gather.templates.memory[{bank, 8'(a)}] !== first) differ++;
      if (a == 16 * TEMPLATE_IPV4 && first !== dut.u_registers.u_bank_copy.memory[{bank, 10'(BANK_TEMPLATES) + 10'(a)}])
        differ++;
    end
    check(differ == 0, $sformatf("%0d template words differ between the engines or from the bank %s", differ, when));
  endtask

  // FRAMES
  // An IPv4 UDP frame of the given length, FCS included, whose DSCP byte differs from zero.

  // A word is offered from a falling edge, so callers need not keep to the clock.
  task automatic send_word(input int tap, input frame_word_t word);
    @(negedge clk_core);
    tap_word[tap]  = word;
    tap_valid[tap] = 1;
    while (!tap_ready[tap]) @(negedge clk_core);
    @(posedge clk_core);
    #1 tap_valid[tap] = 0;
  endtask

  function automatic void frame_words(input int tap, input int length, input int drops, ref frame_word_t words [$]);
    logic [7:0] bytes [$];
    bytes = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h08, 8'h00};
    bytes = {bytes, 8'h45, 8'hB8, 8'(length - 18 >> 8), 8'(length - 18), 8'h12, 8'h34, 8'h00, 8'h00,
             8'h40, 8'h11, 8'hAB, 8'hCD, 8'h0A, 8'h00, 8'h00, 8'h01, 8'h0A, 8'h00, 8'h00, 8'h02};
    bytes = {bytes, 8'h04, 8'hD2, 8'h16, 8'h2E, 8'(length - 38 >> 8), 8'(length - 38), 8'h00, 8'h00};
    while (bytes.size() < length) bytes.push_back(8'(bytes.size() * 7));
    words.delete();
    words.push_back('{kind: WORD_START, spare: 2'b0, data: 32'(tap * 1000 + length)});
    for (int i = 0; i < (length + 3) / 4 && i < 128; i++) begin
      logic [31:0] data;
      for (int b = 0; b < 4; b++) data[31 - 8 * b -: 8] = 4 * i + b < length ? bytes[4 * i + b] : 8'h00;
      words.push_back('{kind: WORD_DATA, spare: 2'b0, data: data});
    end
    words.push_back('{kind: WORD_END, spare: 2'b0, data: 32'(length) | 32'(drops) << END_DROPS_LSB});
  endfunction

  task automatic send_frame(input int tap, input int length, input int drops = 0);
    frame_word_t words [$];
    frame_words(tap, length, drops, words);
    foreach (words[i]) send_word(tap, words[i]);
  endtask

  task automatic send_runt(input int tap);
    send_word(tap, '{kind: WORD_END, spare: 2'b0, data: 32'd40 | 32'd1 << END_RUNT});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  // Waits until the gates in mask are all closed, or fails after the limit.
  task automatic wait_closed(input logic [7:0] mask, input int limit, input string when);
    int waited = 0;
    while ((gate_open & mask) != 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    #1;
    check((gate_open & mask) == 0, $sformatf("gates %h still open %0d cycles %s", gate_open & mask, limit, when));
  endtask

  // RECORDS

  function automatic int records_of(input int tap);
    int count = 0;
    foreach (records[i]) if (int'(records[i].info.tap) == tap) count++;
    return count;
  endfunction

  function automatic record_t last_record_of(input int tap);
    record_t found = '0;
    foreach (records[i]) if (int'(records[i].info.tap) == tap) found = records[i];
    return found;
  endfunction

  // COUNTERS
  // Every frame that reached an engine is counted in FRAMES and in one outcome, and
  // every frame dropped at the filter in DISABLED alone.
  task automatic check_counters(input int tap, input string when);
    logic [31:0] frames, bytes, digested, not_selected, fcs, aborted, runts, disabled, bridge;
    read_counter(tap, COUNTER_FRAMES, frames);
    read_counter(tap, COUNTER_BYTES_LO, bytes);
    read_counter(tap, COUNTER_DIGESTED, digested);
    read_counter(tap, COUNTER_NOT_SELECTED, not_selected);
    read_counter(tap, COUNTER_FCS_ERRORS, fcs);
    read_counter(tap, COUNTER_ABORTED, aborted);
    read_counter(tap, COUNTER_RUNTS, runts);
    read_counter(tap, COUNTER_DISABLED, disabled);
    read_counter(tap, COUNTER_BRIDGE_DROPS, bridge);
    check(frames == 32'(model_frames[tap]), $sformatf("tap %0d FRAMES %0d %s, expected %0d", tap, frames, when,
                                                     model_frames[tap]));
    check(bytes == 32'(model_bytes[tap]), $sformatf("tap %0d BYTES_LO %0d %s, expected %0d", tap, bytes, when,
                                                   model_bytes[tap]));
    check(digested + not_selected + fcs + aborted + runts == frames,
          $sformatf("tap %0d outcomes %0d+%0d+%0d+%0d+%0d for %0d frames %s", tap, digested, not_selected, fcs,
                    aborted, runts, frames, when));
    check(disabled == 32'(model_disabled[tap]), $sformatf("tap %0d DISABLED %0d %s, expected %0d", tap, disabled,
                                                         when, model_disabled[tap]));
    check(bridge == 32'(model_drops[tap]), $sformatf("tap %0d BRIDGE_DROPS %0d %s, expected %0d", tap, bridge, when,
                                                     model_drops[tap]));
    check(digested == 32'(records_of(tap)), $sformatf("tap %0d DIGESTED %0d %s with %0d records", tap, digested,
                                                      when, records_of(tap)));
  endtask




  // SEQUENCE

  initial begin
    record_t     first, second;
    logic [31:0] value, link_down_before;

    for (int n = 0; n < 8; n++) tap_word[n] = '0;
    #1 {rst_core_n, rst_por_n} = 2'b00;
    repeat (4) @(posedge clk_core);
    #2 {rst_core_n, rst_por_n} = 2'b11;
    wait_cycles(20);

    // reset values
    access(0, REG_TAP_ENABLE, 0);
    check(read_data === 32'h0000_00FF, $sformatf("TAP_ENABLE %h after reset", read_data));
    expect_status_gates(8'hFF, "after reset with every tap up");

    // bank with DSCP kept, one frame on every tap
    load_bank(32'hFFFF_FFFF);
    wait_cycles(50);
    compare_templates(1'b1, "after the first load");
    fork
      send_frame(0, 100); send_frame(1, 100); send_frame(2, 100); send_frame(3, 100);
      send_frame(4, 100); send_frame(5, 100); send_frame(6, 100); send_frame(7, 100);
    join
    wait_cycles(400);
    first = last_record_of(0);
    for (int n = 0; n < TAPS; n++) begin
      record_t r;
      r = last_record_of(n);
      check(records_of(n) == 1, $sformatf("%0d records from tap %0d for one frame", records_of(n), n));
      check(r.crc == first.crc && r.hash == first.hash, $sformatf("tap %0d digest differs for the same frame", n));
    end

    // a disabled tap gates and its probe reads as that of an idle engine
    set_tap_enable(8'hFB);
    wait_closed(8'h04, 3, "after tap 2 was disabled");
    expect_status_gates(8'hFB, "with tap 2 disabled");
    for (int i = 0; i < 100; i++) begin
      before_edge();
      check(probe[2] === probe[0], $sformatf("gated probe %h, idle probe %h", probe[2], probe[0]));
    end

    // frames on a disabled tap are dropped whole and never open its gate
    begin
      int openings_before;
      openings_before = openings[2];
      send_frame(2, 80);
      send_runt(2);
      send_frame(2, 300, 3);
      send_frame(2, 64);
      wait_cycles(20);
      check(openings[2] == openings_before, "a dropped frame opened the gate of its tap");
      check(records_of(2) == 1, "a record from a disabled tap");
      check_counters(2, "after frames on the disabled tap");
      check(model_disabled[2] == 4, $sformatf("the model counts %0d dropped frames, 4 were sent", model_disabled[2]));
    end

    // counters and link-down events of a gated engine
    read_counter(2, COUNTER_LINK_DOWN, link_down_before);
    @(posedge clk_core);
    #1 tap_link_down_event[2] = 1;
    @(posedge clk_core);
    #1 tap_link_down_event[2] = 0;
    read_counter(2, COUNTER_LINK_DOWN, value);
    check(value == link_down_before + 1, "LINK_DOWN did not count while the engine was gated");
    check(gate_open[2] == 0, "a link-down event opened the gate");

    // template writes reach a gated engine: the second bank clears DSCP
    begin
      int openings_before;
      openings_before = openings[2];
      load_bank(32'hFF00_FFFF);
      wait_cycles(50);
      check(gate_open[2] == 0, "gate of tap 2 left open after the template writes");
      check(openings[2] - openings_before == 256, $sformatf("the gate of tap 2 opened %0d times for 256 template writes",
                                                            openings[2] - openings_before));
    end
    compare_templates(1'b0, "after a load while tap 2 was gated");

    // the first frame after an enable is taken
    set_tap_enable(8'hFF);
    wait_cycles(2);
    check(gate_open[2] == 1, "gate of tap 2 closed after the enable");
    fork
      send_frame(2, 100);
      send_frame(5, 100);
    join
    wait_cycles(400);
    first  = last_record_of(2);
    second = last_record_of(5);
    check(records_of(2) == 2, "the first frame after the enable gave no record");
    check(first.crc == second.crc && first.hash == second.hash, "digests of tap 2 and tap 5 differ under the second bank");
    check(first.crc != last_record_of(0).crc, "the second bank did not change the digest");
    check(first.info.bank == 1'b0, "record of tap 2 not tagged with the second bank");

    // a disable in mid-frame lets that frame finish, then drops the next ones
    begin
      frame_word_t words [$];
      frame_words(3, 400, 0, words);
      for (int i = 0; i < 20; i++) send_word(3, words[i]);
      set_tap_enable(8'hF7);
      for (int i = 20; i < words.size(); i++) send_word(3, words[i]);
      send_frame(3, 90);
      send_frame(3, 70, 2);
      wait_closed(8'h08, 400, "after the frame that was open at the disable");
      wait_cycles(5);
      check(records_of(3) == 2, "the frame open at the disable gave no record");
      check_counters(3, "after a disable in mid-frame");
      expect_status_gates(8'hF7, "with tap 3 disabled");
    end

    // an enable in mid-drop drops the rest of that frame and takes the next
    begin
      frame_word_t words [$];
      frame_words(3, 200, 0, words);
      for (int i = 0; i < 10; i++) send_word(3, words[i]);
      set_tap_enable(8'hFF);
      for (int i = 10; i < words.size(); i++) send_word(3, words[i]);
      send_frame(3, 120);
      wait_cycles(400);
      check(records_of(3) == 3, "the frame after an enable in mid-drop gave no record");
      check_counters(3, "after an enable in mid-drop");
    end

    // link down: the engine gates, a word waits until its gate opens, nothing is lost
    #1 tap_link_up[4] = 0;
    wait_closed(8'h10, 3, "after tap 4 went down");
    expect_status_gates(8'hEF, "with tap 4 down");
    begin
      frame_word_t words [$];
      frame_words(4, 150, 0, words);
      @(posedge clk_core);
      #1;
      tap_word[4]  = words[0];
      tap_valid[4] = 1;
      @(negedge clk_core);
      check(tap_ready[4] == 0 && gate_open[4] == 0, "a word was taken at a closed gate");
      @(posedge clk_core);
      #1;
      check(gate_open[4] == 1 && tap_ready[4] == 1, "the gate did not open a cycle after a word arrived");
      @(posedge clk_core);
      #1 tap_valid[4] = 0;
      for (int i = 1; i < words.size(); i++) send_word(4, words[i]);
    end
    wait_closed(8'h10, 400, "after the frame on the down tap");
    wait_cycles(5);
    check(records_of(4) == 2, "the frame on the down tap gave no record");
    check_counters(4, "after a frame on the down tap");
    #1 tap_link_up[4] = 1;
    wait_cycles(2);
    check(gate_open[4] == 1, "the gate did not open a cycle after the link came up");

    // receive domain in reset
    #1 tap_in_reset[6] = 1;
    wait_closed(8'h40, 3, "with tap 6 in reset");
    #1 tap_in_reset[6] = 0;
    wait_cycles(2);
    check(gate_open[6] == 1, "the gate did not open when the reset of tap 6 ended");

    // scan mode opens every gate
    set_tap_enable(8'h00);
    wait_closed(8'hFF, 3, "with every tap disabled");
    expect_status_gates(8'h00, "with every tap disabled");
    #1 test_enable = 1;
    wait_cycles(2);
    check(gate_open == 8'hFF, "test_enable did not open every gate");
    expect_status_gates(8'hFF, "in scan mode");
    #1 test_enable = 0;
    wait_closed(8'hFF, 3, "after scan mode");

    // records waiting at the merge while every engine gates: each tap is disabled in
    // the middle of its frame, so all eight records are built together
    set_tap_enable(8'hFF);
    begin
      frame_word_t words [8][$];
      for (int n = 0; n < TAPS; n++) frame_words(n, 180, 0, words[n]);
      fork
        for (int i = 0; i < 8; i++) send_word(0, words[0][i]);
        for (int i = 0; i < 8; i++) send_word(1, words[1][i]);
        for (int i = 0; i < 8; i++) send_word(2, words[2][i]);
        for (int i = 0; i < 8; i++) send_word(3, words[3][i]);
        for (int i = 0; i < 8; i++) send_word(4, words[4][i]);
        for (int i = 0; i < 8; i++) send_word(5, words[5][i]);
        for (int i = 0; i < 8; i++) send_word(6, words[6][i]);
        for (int i = 0; i < 8; i++) send_word(7, words[7][i]);
      join
      set_tap_enable(8'h00);
      fork
        for (int i = 8; i < words[0].size(); i++) send_word(0, words[0][i]);
        for (int i = 8; i < words[1].size(); i++) send_word(1, words[1][i]);
        for (int i = 8; i < words[2].size(); i++) send_word(2, words[2][i]);
        for (int i = 8; i < words[3].size(); i++) send_word(3, words[3][i]);
        for (int i = 8; i < words[4].size(); i++) send_word(4, words[4][i]);
        for (int i = 8; i < words[5].size(); i++) send_word(5, words[5][i]);
        for (int i = 8; i < words[6].size(); i++) send_word(6, words[6][i]);
        for (int i = 8; i < words[7].size(); i++) send_word(7, words[7][i]);
      join
    end
    wait_closed(8'hFF, 400, "after the last records");
    wait_cycles(50);
    for (int n = 0; n < TAPS; n++) begin
      int expected [8] = '{2, 2, 3, 4, 3, 3, 2, 2};  // frames each tap has digested so far
      check(records_of(n) == expected[n], $sformatf("tap %0d gave %0d records, expected %0d", n, records_of(n),
                                                    expected[n]));
      check_counters(n, "after all taps gated");
    end

    // a core reset opens the gates and enables every tap again
    check(gate_open == 8'h00, "a gate open before the core reset");
    #1 rst_core_n = 0;
    @(posedge clk_core);
    #1 check(gate_open == 8'hFF, "gates closed during a core reset");
    @(posedge clk_core);
    #2 rst_core_n = 1;
    wait_cycles(20);
    access(0, REG_TAP_ENABLE, 0);
    check(read_data === 32'h0000_00FF, $sformatf("TAP_ENABLE %h after a core reset", read_data));
    expect_status_gates(8'hFF, "after a core reset");
    records.delete();
    send_frame(2, 100);
    wait_cycles(300);
    read_counter(2, COUNTER_FRAMES, value);
    check(value == 1, "the frame after the core reset was not counted");
    check_counters(2, "after the core reset");

    $display("tb_gate: %0d checks, %0d failed, gate closed for %0d %0d %0d %0d %0d %0d %0d %0d cycles", checks, errors,
             closed_cycles[0], closed_cycles[1], closed_cycles[2], closed_cycles[3], closed_cycles[4],
             closed_cycles[5], closed_cycles[6], closed_cycles[7]);
    if (errors != 0) $fatal(1, "tb_gate failed");
    $display("tb_gate: PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_gate: time-out");
  end

endmodule
