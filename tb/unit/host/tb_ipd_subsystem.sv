// Subsystem wiring: register port, bank load and swap, frames to records, counters.
`timescale 1ns / 1ps
module tb_ipd_subsystem;
  import ipd_pkg::*;

  int errors = 0;

  logic clk_core = 0, clk_time = 0;
  logic rst_core_n = 1, rst_por_n = 1;
  logic pps = 1'b0;
  always #10 clk_core = !clk_core;
  always #4  clk_time = !clk_time;

  frame_word_t [7:0] tap_word;
  logic [7:0]        tap_valid = 0, tap_ready;
  logic [7:0]        tap_link_up = 8'hFF, tap_in_reset = 0, tap_link_down_event = 0;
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
  logic [31:0]       trace_reg_read_data;

  ipd_subsystem dut (.*, .test_enable (1'b0));

  task automatic fail(input string message);
    $display("ERROR %t: %s", $time, message);
    errors++;
  endtask

  int pulses = 0;
  always @(posedge clk_core) pulses += int'(reset_core_pulse) + int'(reset_time_pulse) + int'(reset_bridge_pulse) +
                                       $countones(reset_tap_pulse);

  // SAMPLING
  // The monitors and models below look at the design just before each rising edge,
  // where every output is settled, and act on the edge itself.
  task automatic before_edge();
    @(negedge clk_core);
    #9;
  endtask

  // TRACE UNIT MODEL
  // Sixteen registers that answer the cycle after the address, as the trace unit does.
  // +plant=trace_read answers for the neighbouring address.
  logic [31:0] trace_file [16];
  int          trace_writes = 0;
  logic        trace_plant_read;

  initial begin
    trace_plant_read = $test$plusargs("plant=trace_read");
    for (int a = 0; a < 16; a++) trace_file[a] = 32'h7C00_0000 | 32'(a);
  end

  always begin
    logic [3:0]  address;
    logic        write;
    logic [31:0] data;
    before_edge();
    address = trace_reg_address;
    write   = trace_reg_write;
    data    = trace_reg_write_data;
    @(posedge clk_core);
    trace_reg_read_data <= trace_file[address ^ 4'(trace_plant_read)];
    if (write) begin
      trace_file[address] = data;
      trace_writes++;
    end
  end

  // PROBE MONITOR
  // Every word taken at a tap must show in that engine's probe, in order, and the cycle
  // counts must step by one. +plant=probe_word expects the tenth word of tap 2 changed.
  frame_word_t taken [8][$];
  int          probe_words [8], probe_drops [8], probe_errors = 0;
  int          drop_starts = 0, words_expected = 0;
  logic        probe_plant_word;
  logic [7:0][3:0] probe_last_count;
  logic        probe_last_valid = 0;

  initial probe_plant_word = $test$plusargs("plant=probe_word");

  always begin
    before_edge();
    if (rst_core_n) begin
      for (int n = 0; n < TAPS; n++) begin
        if (probe_last_valid && probe[n][47:44] !== probe_last_count[n] + 4'd1 && probe_errors < 10) begin
          fail($sformatf("probe %0d cycle count %h after %h", n, probe[n][47:44], probe_last_count[n]));
          probe_errors++;
        end
        if (probe[n][34]) begin
          frame_word_t expected;
          if (taken[n].size() == 0) begin
            expected = 'x;
          end else begin
            expected = taken[n].pop_front();
            if (probe_plant_word && n == 2 && probe_words[n] == 9) expected.data ^= 32'h1;
          end
          if (probe[n][33:0] !== {expected.kind, expected.data} && probe_errors < 10) begin
            fail($sformatf("probe %0d word %0d is %h, expected %h", n, probe_words[n], probe[n][33:0],
                           {expected.kind, expected.data}));
            probe_errors++;
          end
          probe_words[n]++;
        end else if (probe[n][33:0] !== '0 && probe_errors < 10) begin
          fail($sformatf("probe %0d word fields %h with no word taken", n, probe[n][33:0]));
          probe_errors++;
        end
        probe_drops[n] += int'(probe[n][43]);
      end
      if (record_drop_start) begin
        drop_starts++;
        if (!(|{probe[7][43], probe[6][43], probe[5][43], probe[4][43], probe[3][43], probe[2][43], probe[1][43],
                probe[0][43]}))
          fail("record_drop_start in a sample without a record drop");
      end
    end
    probe_last_valid = rst_core_n;
    for (int n = 0; n < TAPS; n++) probe_last_count[n] = probe[n][47:44];
  end

  // RECORD SINK

  record_t records [$];

  always @(posedge clk_core) if (rec_write) records.push_back(rec_data);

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
    // Inputs change and ready is judged between edges, never at an edge.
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

  // FRAMES

  task automatic send_word(input int tap, input frame_word_t word);
    #1;
    tap_word[tap]  = word;
    tap_valid[tap] = 1;
    while (!tap_ready[tap]) @(negedge clk_core);
    @(posedge clk_core);
    taken[tap].push_back(word);
    words_expected++;
    #1 tap_valid[tap] = 0;
  endtask

  task automatic send_frame(input int tap, input int length);
    frame_word_t words [$];
    words.push_back('{kind: WORD_START, spare: 2'b0, data: 32'(tap * 1000 + length)});
    for (int i = 0; i < (length + 3) / 4 && i < 128; i++)
      words.push_back('{kind: WORD_DATA, spare: 2'b0, data: 32'(i)});
    words.push_back('{kind: WORD_END, spare: 2'b0, data: 32'(length)});
    foreach (words[i]) send_word(tap, words[i]);
  endtask

  task automatic send_on_all_taps(input int length);
    fork
      send_frame(0, length); send_frame(1, length + 1); send_frame(2, length + 2); send_frame(3, length + 3);
      send_frame(4, length + 4); send_frame(5, length + 5); send_frame(6, length + 6); send_frame(7, length + 7);
    join
  endtask

  task automatic check_digest_records(input int length, input logic bank, input int expected = 1);
    int seen [8];
    repeat (400) @(posedge clk_core);
    foreach (records[i]) begin
      if (records[i].info.kind == RECORD_DIGEST) begin
        int tap;
        tap = int'(records[i].info.tap);
        seen[tap]++;
        if (records[i].info.length != 14'(length + tap)) fail($sformatf("record length %0d on tap %0d", records[i].info.length, tap));
        if (records[i].info.bank != bank) fail($sformatf("record of tap %0d tagged bank %0d", tap, records[i].info.bank));
      end
    end
    foreach (seen[tap]) if (seen[tap] != expected) fail($sformatf("%0d records from tap %0d", seen[tap], tap));
    records.delete();
  endtask

  initial begin
    int frames;
    logic [31:0] low_first;

    for (int n = 0; n < 8; n++) tap_word[n] = '0;
    #1 {rst_core_n, rst_por_n} = 2'b00;
    repeat (4) @(posedge clk_core);
    #2 {rst_core_n, rst_por_n} = 2'b11;
    repeat (10) @(posedge clk_core);

    // timebase record first after reset
    repeat (20) @(posedge clk_core);
    if (records.size() == 0 || records[0].info.kind != RECORD_TIMEBASE) fail("no timebase record after core reset");
    records.delete();

    access(0, REG_ID, 0);
    if (read_data !== ID_VALUE) fail("ID");

    // trace register window
    for (int a = 0; a < 16; a++) begin
      access(0, 16'h0020 + 16'(a), 0);
      if (read_data !== (32'h7C00_0000 | 32'(a))) fail($sformatf("trace register %0d read %h", a, read_data));
    end
    for (int a = 0; a < 16; a++) access(1, 16'h0020 + 16'(a), 32'h5100_0000 | 32'(a * 3));
    if (trace_writes != 16) fail($sformatf("%0d trace write pulses for 16 writes", trace_writes));
    foreach (trace_file[a]) if (trace_file[a] !== (32'h5100_0000 | 32'(a * 3))) fail($sformatf("trace register %0d written %h", a, trace_file[a]));
    access(1, 16'h001F, 32'hFFFF_FFFF);
    access(1, 16'h0030, 32'hFFFF_FFFF);
    if (trace_writes != 16) fail("trace write pulse outside the window");
    access(0, 16'h001F, 0);
    if (read_data !== 0) fail($sformatf("0x001F read %h", read_data));
    access(0, 16'h0030, 0);
    if (read_data !== 0) fail($sformatf("0x0030 read %h", read_data));
    access(0, 16'h002A, 0);
    if (read_data !== (32'h5100_0000 | 32'(10 * 3))) fail($sformatf("trace register 10 read %h", read_data));
    access(0, REG_STATUS, 0);
    // PPS lost (bit 7), because the PPS pin is held low
    if (read_data !== 32'hFF00_FF80) fail($sformatf("STATUS %h", read_data));
    access(0, REG_TIME_LO, 0);
    low_first = read_data;
    repeat (100) @(posedge clk_core);
    access(0, REG_TIME_LO, 0);
    if (read_data - low_first < 32'd240 || read_data - low_first > 32'd280) fail("timebase rate");

    // frames while no bank is valid: counted, no record
    send_on_all_taps(100);
    check_digest_records(100, 0, 0);

    // load bank 1 with one enabled rule and swap
    for (int i = 0; i < BANK_WORDS; i++) begin
      logic [31:0] word;
      word = 0;
      if (10'(i) == BANK_PREFIX) word = 64;
      if (10'(i) == BANK_VXLAN_PORT) word = 4789;
      if (10'(i) == BANK_RULES + 10'd20) word = 32'h8000_00FF;
      access(1, REG_BANK + 16'(i), word, i == 0, BANK_WORDS);
    end
    access(0, REG_STATUS, 0);
    if (read_data[3:0] !== 4'b1000) fail($sformatf("STATUS after load %h", read_data));
    // a frame tagged with bank 0 holds the swap pending until it leaves the engine
    send_word(0, '{kind: WORD_START, spare: 2'b0, data: 32'd5});
    send_word(0, '{kind: WORD_DATA, spare: 2'b0, data: 32'd0});
    access(1, REG_SWAP, 1);
    if (refused) fail("swap refused");
    repeat (200) @(posedge clk_core);
    access(0, REG_STATUS, 0);
    if (read_data[3:0] !== 4'b0111) fail($sformatf("STATUS with an old frame in an engine %h", read_data));
    for (int i = 1; i < 24; i++) send_word(0, '{kind: WORD_DATA, spare: 2'b0, data: 32'(i)});
    send_word(0, '{kind: WORD_END, spare: 2'b0, data: 32'd96});
    repeat (400) @(posedge clk_core);
    access(0, REG_STATUS, 0);
    if (read_data[3:0] !== 4'b0011) fail($sformatf("STATUS after swap %h", read_data));
    records.delete();
    if (dut.rule.valid !== 1) fail("rule broadcast");

    send_on_all_taps(200);
    check_digest_records(200, 1);

    // counters
    // tap 0 also carried the 96-byte frame that started while no bank was valid
    for (int n = 0; n < 8; n++) begin
      access(0, REG_TAP_COUNTERS + 16'(16 * n + COUNTER_FRAMES), 0);
      if (read_data != (n == 0 ? 3 : 2)) fail($sformatf("tap %0d FRAMES %0d", n, read_data));
      access(0, REG_TAP_COUNTERS + 16'(16 * n + COUNTER_BYTES_LO), 0);
      if (read_data != 32'(300 + 2 * n + (n == 0 ? 96 : 0))) fail($sformatf("tap %0d BYTES_LO %0d", n, read_data));
      access(0, REG_TAP_COUNTERS + 16'(16 * n + COUNTER_DIGESTED), 0);
      if (read_data != 1) fail($sformatf("tap %0d DIGESTED %0d", n, read_data));
      access(0, REG_TAP_COUNTERS + 16'(16 * n + COUNTER_NOT_SELECTED), 0);
      if (read_data != (n == 0 ? 2 : 1)) fail($sformatf("tap %0d NOT_SELECTED %0d", n, read_data));
    end

    // records dropped at a full record FIFO show in the probes
    rec_free = 0;
    fork
      send_frame(1, 120);
      begin
        send_frame(3, 121);
        send_frame(3, 122);
      end
      send_frame(6, 126);
    join
    repeat (400) @(posedge clk_core);
    for (int n = 0; n < 8; n++) begin
      int drops;
      drops = n == 3 ? 2 : n == 1 || n == 6 ? 1 : 0;
      access(0, REG_TAP_COUNTERS + 16'(16 * n + COUNTER_RECORDS_DROPPED), 0);
      if (read_data != drops) fail($sformatf("tap %0d RECORDS_DROPPED %0d, expected %0d", n, read_data, drops));
      if (probe_drops[n] != drops) fail($sformatf("tap %0d probe shows %0d drops, expected %0d", n, probe_drops[n], drops));
    end
    if (drop_starts != 1) fail($sformatf("%0d record_drop_start pulses for one gap", drop_starts));
    rec_free = 12'd2048;
    repeat (50) @(posedge clk_core);
    if (records.size() == 0 || records[0].info.kind != RECORD_DROP) fail("no drop record after the gap");
    records.delete();
    for (int n = 0; n < 8; n++) begin
      if (taken[n].size() != 0) fail($sformatf("%0d words of tap %0d not seen in its probe", taken[n].size(), n));
      words_expected -= probe_words[n];
    end
    if (words_expected != 0) fail($sformatf("probe words and taken words differ by %0d", words_expected));

    // reset pulses
    access(1, REG_RESET, 32'h0000_FF07);
    @(posedge clk_core);

    // a core reset invalidates the banks
    #1 rst_core_n = 0;
    repeat (3) @(posedge clk_core);
    #2 rst_core_n = 1;
    access(0, REG_STATUS, 0);
    if (read_data[3:0] !== 4'b0000) fail($sformatf("STATUS after core reset %h", read_data));
    repeat (20) @(posedge clk_core);
    records.delete();
    send_on_all_taps(300);
    check_digest_records(300, 0, 0);
    if (pulses != 11) fail($sformatf("%0d reset pulses, expected 11", pulses));

    $display("tb_ipd_subsystem: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $fatal(1, "tb_ipd_subsystem failed");
    $finish;
  end


endmodule
