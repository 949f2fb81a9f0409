// Host shell and bridge I/O cells against a bridge model, a register model, a record source and a trace readback.
`timescale 1ns / 1ps
module tb_host_shell;
  import ipd_pkg::*;

  localparam logic [15:0] WRITE_BASE     = 16'h8000;
  localparam int          UPSTREAM_BLOCK = 64;
  localparam int          UPSTREAM_QUEUE = 4;      // words of the port's upstream queue
  localparam int          TRACE_SPACING  = 18;     // readback n uses trace words from n << TRACE_SPACING
  localparam int          RECORDS_IN_ROW = 16;     // records messages before a waiting read response or trace

  real bridge_period = 10.0;
  real core_period   = 19.37;
  real time_period   = 8.0;
  int  txe_stall     = 30;     // percent of block decisions that hold TXE_N high
  int  rxf_stall     = 20;     // percent of cycles a waiting word is held back
  int  record_rate   = 25;     // percent of core cycles with a record offered
  real record_mrate  = 0.0;    // records per microsecond, overrides record_rate when set
  int  trace_rate    = 60;     // percent of time cycles with a trace word offered
  real drain_rate    = 1.0;    // words per bridge cycle that the bridge passes on to the host
  int  bridge_room   = 512;    // words of bridge buffer towards the host
  real full_drain    = 0.75;   // drain rate of the full rate run, 300 MB/s
  int  full_trace    = 100;    // trace_rate of the full rate run
  int  reset_grace   = 6;      // bridge cycles after a bridge reset in which writes already decided may land
  int  errors        = 0;
  bit  trace         = 0;

  logic clk_bridge = 0, clk_core = 0, clk_time = 0;
  logic rst_link_n = 1, rst_bridge_n = 1, rst_core_n = 1, rst_time_n = 1;

  initial #1 {rst_link_n, rst_bridge_n, rst_core_n, rst_time_n} = 4'b0000;

  initial begin
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("txe_stall=%d", txe_stall));
    void'($value$plusargs("rxf_stall=%d", rxf_stall));
    void'($value$plusargs("record_rate=%d", record_rate));
    void'($value$plusargs("trace_rate=%d", trace_rate));
    void'($value$plusargs("full_drain=%f", full_drain));
    void'($value$plusargs("full_trace=%d", full_trace));
    void'($value$plusargs("reset_grace=%d", reset_grace));
    trace = $test$plusargs("trace");
    forever #(bridge_period / 2) clk_bridge = !clk_bridge;
  end
  initial forever #(core_period / 2) clk_core = !clk_core;
  initial forever #(time_period / 2) clk_time = !clk_time;

  // DEVICE UNDER TEST

  wire  [31:0] br_data;
  wire  [3:0]  br_be;
  logic        br_txe_n = 1, br_rxf_n = 1;
  wire         br_wr_n, br_rd_n, br_oe_n, br_siwu_n;

  logic [31:0] port_data_in, port_data_out;
  logic [3:0]  port_be_in, port_be_out;
  logic        port_drive, port_txe_n, port_rxf_n, port_wr_n, port_rd_n, port_oe_n, port_siwu_n;

  logic        reg_request_valid, reg_request_ready, reg_request_write;
  logic [15:0] reg_request_address;
  logic [31:0] reg_request_data;
  logic        reg_request_burst_start;
  logic [12:0] reg_request_burst_count;
  logic        reg_response_valid, reg_response_refused;
  logic [31:0] reg_response_data;
  record_t     rec_data;
  logic        rec_write;
  logic [11:0] rec_free;
  logic [31:0] trace_data;
  logic [23:0] trace_address;
  logic        trace_last, trace_valid = 0, trace_ready;

  bridge_io u_io (
    .clk_bridge (clk_bridge),
    .rst_link_n (rst_link_n),
    .br_data    (br_data),
    .br_be      (br_be),
    .br_txe_n   (br_txe_n),
    .br_rxf_n   (br_rxf_n),
    .br_wr_n    (br_wr_n),
    .br_rd_n    (br_rd_n),
    .br_oe_n    (br_oe_n),
    .br_siwu_n  (br_siwu_n),
    .data_out   (port_data_out),
    .be_out     (port_be_out),
    .drive      (port_drive),
    .wr_n       (port_wr_n),
    .rd_n       (port_rd_n),
    .oe_n       (port_oe_n),
    .siwu_n     (port_siwu_n),
    .data_in    (port_data_in),
    .be_in      (port_be_in),
    .txe_n      (port_txe_n),
    .rxf_n      (port_rxf_n)
  );

  host_shell dut (
    .clk_bridge              (clk_bridge),
    .rst_bridge_n            (rst_bridge_n),
    .rst_link_n              (rst_link_n),
    .br_data_in              (port_data_in),
    .br_data_out             (port_data_out),
    .br_data_oe              (port_drive),
    .br_be_in                (port_be_in),
    .br_be_out               (port_be_out),
    .br_txe_n                (port_txe_n),
    .br_rxf_n                (port_rxf_n),
    .br_wr_n                 (port_wr_n),
    .br_rd_n                 (port_rd_n),
    .br_oe_n                 (port_oe_n),
    .br_siwu_n               (port_siwu_n),
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_n),
    .reg_request_valid       (reg_request_valid),
    .reg_request_ready       (reg_request_ready),
    .reg_request_write       (reg_request_write),
    .reg_request_address     (reg_request_address),
    .reg_request_data        (reg_request_data),
    .reg_response_valid      (reg_response_valid),
    .reg_response_data       (reg_response_data),
    .reg_response_refused    (reg_response_refused),
    .rec_data                (rec_data),
    .rec_write               (rec_write),
    .rec_free                (rec_free),
    .reg_request_burst_start (reg_request_burst_start),
    .reg_request_burst_count (reg_request_burst_count),
    .clk_time                (clk_time),
    .rst_time_n              (rst_time_n),
    .trace_data              (trace_data),
    .trace_address           (trace_address),
    .trace_last              (trace_last),
    .trace_valid             (trace_valid),
    .trace_ready             (trace_ready)
  );

  // Output enable of every lane, as the I/O cells hold it.
  logic [35:0] lane_released;
  for (genvar lane = 0; lane < 36; lane++) begin : probe
    assign lane_released[lane] = u_io.bus_lane[lane].released;
  end

  task automatic fail(input string message);
    $display("ERROR %t: %s", $time, message);
    errors++;
    if (errors == 200) $fatal(1, "tb_host_shell: 0 passed, 1 failed, stopped after 200 errors");
  endtask

  // A wait that never ends fails the run.
  initial begin
    int limit_us = 40000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    $fatal(1, "tb_host_shell: 0 passed, 1 failed, time limit of %0d us reached", limit_us);
  end

  function automatic logic [31:0] read_value(input logic [15:0] address);
    return {~address, address} ^ 32'h1357_9BDF;
  endfunction

  function automatic record_t make_record(input logic [31:0] sequence_number);
    record_t value;
    value.crc       = sequence_number;
    value.hash      = {~sequence_number, sequence_number ^ 32'h0F0F_3C3C};
    value.timestamp = sequence_number * 32'd3;
    value.info      = {4'h0, sequence_number[27:0]};
    return value;
  endfunction

  function automatic logic [31:0] trace_value(input logic [23:0] address);
    return {8'h5C, address} ^ ({address[11:0], address[23:12], 8'h00} * 32'd2654435761);
  endfunction

  // RESET BOOKKEEPING

  int  core_resets = 0, bridge_resets = 0, time_resets = 0, board_resets = 0;
  int  core_reset_cycles = 0;        // bridge cycles since the core reset asserted
  logic core_in_reset = 1;

  always @(posedge clk_bridge) core_reset_cycles <= rst_core_n ? 0 : core_reset_cycles + 1;

  // CORE SIDE: REGISTER MODEL

  logic [31:0] memory [logic [15:0]];
  logic [31:0] last_write = 0;
  int          writes_done = 0, reads_done = 0;
  int          answer_delay;
  logic        answer_due = 0;
  logic [31:0] write_address_of [logic [31:0]];
  logic [13:0] write_count_of [logic [31:0]];
  logic        write_first_of [logic [31:0]];

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_request_ready  <= 1;
      reg_response_valid <= 0;
      answer_due         <= 0;
    end else begin
      reg_response_valid <= 0;
      if (reg_request_valid && reg_request_ready) begin
        reg_request_ready <= 0;
        answer_due        <= 1;
        answer_delay      <= int'($urandom_range(0, 3));
        if (reg_request_write) begin
          if (!write_address_of.exists(reg_request_data)) begin
            fail($sformatf("write of unknown data %h", reg_request_data));
          end else begin
            if (reg_request_data <= last_write)
              fail($sformatf("write %0d carried out after %0d", reg_request_data, last_write));
            if (reg_request_address != write_address_of[reg_request_data][15:0])
              fail($sformatf("write %0d at %h, expected %h", reg_request_data, reg_request_address,
                             write_address_of[reg_request_data][15:0]));
            if (reg_request_burst_start != write_first_of[reg_request_data] ||
                14'(reg_request_burst_count) != write_count_of[reg_request_data])
              fail($sformatf("write %0d has burst fields %b %0d", reg_request_data,
                             reg_request_burst_start, reg_request_burst_count));
          end
          last_write = reg_request_data;
          memory[reg_request_address] = reg_request_data;
          writes_done++;
          reg_response_data <= 0;
        end else begin
          reads_done++;
          reg_response_data <= reg_request_address < WRITE_BASE ? read_value(reg_request_address) :
                               memory.exists(reg_request_address) ? memory[reg_request_address] : 0;
        end
        reg_response_refused <= 0;
      end else if (answer_due) begin
        if (answer_delay == 0) begin
          reg_response_valid <= 1;
          answer_due         <= 0;
          reg_request_ready  <= 1;
        end else begin
          answer_delay <= answer_delay - 1;
        end
      end
    end
  end

  // CORE SIDE: RECORD SOURCE

  logic [31:0] record_sequence = 1;
  logic        records_on = 1;
  real         record_credit = 0.0;
  int          record_fifo_low = RECORD_FIFO_DEPTH;  // fewest free entries seen while the rate is measured
  bit          record_fifo_full = 0;

  typedef struct {
    logic [31:0] sequence_number;
    real         written_at;
  } record_write_t;

  record_write_t record_writes [$];        // written into the record FIFO, not yet visible for certain
  bit            record_link_unsure = 1;   // writes may still be lost to the last reset

  // A reset of either end breaks the record FIFO link, and the writer can take
  // words for a few cycles before it notices. The link is rebuilt with no free
  // entries shown, so a write after such a cycle is kept.
  always @(negedge rst_core_n or negedge rst_bridge_n or negedge rst_link_n) begin
    record_link_unsure = 1;
    record_writes.delete();
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rec_write <= 0;
    end else begin
      bit offer;
      if (rst_bridge_n && rec_free == 0) record_link_unsure = 0;
      if (rec_write && rec_free != 0 && !record_link_unsure) record_writes.push_back('{rec_data.crc, $realtime});
      rec_write <= 0;
      if (record_mrate > 0.0) begin
        record_credit += record_mrate * core_period * 1.0e-3;
        offer = record_credit >= 1.0;
        if (offer) record_credit -= 1.0;
      end else begin
        offer = $urandom_range(0, 99) < record_rate;
      end
      if (int'(rec_free) < record_fifo_low) record_fifo_low = int'(rec_free);
      if (records_on && offer) begin
        if (rec_free > 12'(rec_write)) begin
          rec_write       <= 1;
          rec_data        <= make_record(record_sequence);
          record_sequence <= record_sequence + 1;
        end else if (record_mrate > 0.0 && !record_fifo_full) begin
          record_fifo_full = 1;
          fail("record FIFO full at the full record rate");
        end
      end
    end
  end

  // TIME SIDE: TRACE READBACK

  int   readbacks = 0;
  int   trace_cursor, trace_end;
  bit   trace_active = 0;
  bit   trace_request = 0;
  int   request_start, request_count;
  int   readback_start [int], readback_end [int], readback_next [int];
  bit   readback_gaps [int], readback_done [int];

  always @(posedge clk_time or negedge rst_time_n) begin
    if (!rst_time_n) begin
      trace_valid  <= 0;
      trace_active = 0;
    end else begin
      if (trace_valid && trace_ready && int'(trace_address) == trace_cursor) begin
        trace_cursor++;
        if (trace_last) trace_active = 0;
      end
      if (trace_request) begin
        trace_cursor  = request_start;
        trace_end     = request_start + request_count;
        trace_active  = 1;
        trace_request = 0;
      end
      if (!trace_valid || trace_ready) begin
        if (trace_active && trace_cursor < trace_end && $urandom_range(0, 99) < trace_rate) begin
          trace_valid   <= 1;
          trace_address <= 24'(trace_cursor);
          trace_data    <= trace_value(24'(trace_cursor));
          trace_last    <= trace_cursor == trace_end - 1;
        end else begin
          trace_valid <= 0;
        end
      end
    end
  end

  // A readback request waits for the one before it, as the trace registers refuse it otherwise.
  task automatic start_readback(input int count);
    int index, start;
    while (trace_active) @(posedge clk_time);
    index = readbacks++;
    start = (index << TRACE_SPACING) + int'($urandom_range(0, 999));
    readback_start[index] = start;
    readback_end[index]   = start + count;
    readback_next[index]  = start;
    readback_gaps[index]  = 0;
    readback_done[index]  = 0;
    @(posedge clk_time);
    #(time_period / 10);
    request_start = start;
    request_count = count;
    trace_request = 1;
    while (trace_request) @(posedge clk_time);
  endtask

  // A reset may lose trace words of every readback that is not finished.
  task automatic allow_trace_gaps();
    foreach (readback_done[index]) if (!readback_done[index]) readback_gaps[index] = 1;
  endtask

  // BRIDGE MODEL: DOWNSTREAM

  logic [31:0] down_queue [$];
  int          words_moved_down = 0;

  typedef struct {
    logic [15:0] address;
    int          count;
    int          core_resets_at_send;
  } read_expect_t;

  read_expect_t read_expect [$];
  logic [31:0]  write_sequence = 1;
  int           commands_sent = 0;

  task automatic send_write(input logic [15:0] address, input int count);
    down_queue.push_back({OPCODE_WRITE, 12'(count - 1), address});
    for (int i = 0; i < count; i++) begin
      write_address_of[write_sequence] = 32'(address + 16'(i));
      write_count_of[write_sequence]   = 14'(count);
      write_first_of[write_sequence]   = i == 0;
      down_queue.push_back(write_sequence);
      write_sequence++;
    end
    commands_sent++;
  endtask

  task automatic send_read(input logic [15:0] address, input int count);
    read_expect_t entry;
    down_queue.push_back({OPCODE_READ, 12'(count - 1), address});
    entry.address             = address;
    entry.count               = count;
    entry.core_resets_at_send = core_resets;
    read_expect.push_back(entry);
    commands_sent++;
  endtask

  task automatic send_junk();
    logic [3:0] opcode;
    do opcode = 4'($urandom); while (opcode == OPCODE_WRITE || opcode == OPCODE_READ);
    down_queue.push_back({opcode, 28'($urandom)});
  endtask

  task automatic send_random_command();
    case ($urandom_range(0, 9))
      0:       send_junk();
      1, 2, 3: send_write(WRITE_BASE + 16'($urandom_range(0, 4000)), int'($urandom_range(1, 40)));
      default: send_read(16'($urandom_range(0, 16'h7000)), int'($urandom_range(1, 40)));
    endcase
  endtask

  // The bridge drives DATA while OE_N is low, with the word it holds or junk.
  logic [31:0] bridge_word;
  assign bridge_word = down_queue.size() != 0 ? down_queue[0] : 32'hDEAD_BEEF ^ 32'($time);
  assign br_data = !br_oe_n ? bridge_word : 'z;
  assign br_be   = !br_oe_n ? 4'hF : 'z;

  // BRIDGE MODEL: UPSTREAM PARSER

  typedef enum {PARSE_HEADER, PARSE_RECORDS, PARSE_RESPONSE, PARSE_TRACE, PARSE_DISCARD} parse_state_t;

  parse_state_t parse_state = PARSE_HEADER;
  int           parse_left, parse_index;
  logic [31:0]  record_words [5];
  logic [31:0]  last_record = 0;
  int           records_received = 0, record_messages = 0, responses_received = 0;
  int           trace_messages = 0, trace_words_received = 0, trace_last_messages = 0;
  int           response_words_received = 0;
  logic [31:0]  lossy_below = 0;     // records written before the last reset ended may be lost
  logic         response_refused;
  read_expect_t response_expect;
  int           words_moved_up = 0;
  int           trace_message_address, trace_message_length, trace_readback;
  bit           trace_message_last;

  task automatic take_trace_message();
    int first = trace_message_address, count = trace_message_length;
    trace_readback = first >> TRACE_SPACING;
    if (!readback_start.exists(trace_readback) || first < readback_start[trace_readback] ||
        first + count > readback_end[trace_readback]) begin
      fail($sformatf("trace message at %h of %0d words outside every readback (readback %0d from %h to %h)", first, count,
                     trace_readback, readback_start.exists(trace_readback) ? readback_start[trace_readback] : -1,
                     readback_end.exists(trace_readback) ? readback_end[trace_readback] : -1));
      return;
    end
    if (first < readback_next[trace_readback])
      fail($sformatf("trace words from %h repeated or out of order, %h expected", first, readback_next[trace_readback]));
    else if (first > readback_next[trace_readback] && !readback_gaps[trace_readback])
      fail($sformatf("trace words %h to %h lost with no reset", readback_next[trace_readback], first - 1));
    readback_next[trace_readback] = first + count;
    if (trace_message_last != (first + count == readback_end[trace_readback]))
      fail($sformatf("trace message at %h of %0d words has last status %0d", first, count, trace_message_last));
    if (first + count == readback_end[trace_readback]) readback_done[trace_readback] = 1;
    if (trace_message_last) trace_last_messages++;
  endtask

  task automatic take_upstream(input logic [31:0] word);
    words_moved_up++;
    case (parse_state)
      PARSE_DISCARD: ;
      PARSE_HEADER: begin
        parse_index = 0;
        parse_left  = int'(word[15:0]);
        if (word[31:24] != MESSAGE_SYNC) begin
          fail($sformatf("bad message header %h", word));
        end else if (word[23:20] == MESSAGE_RECORDS) begin
          if (word[15:0] == 0 || word[15:0] > 80 || word[15:0] % 5 != 0 || word[19:16] != 0)
            fail($sformatf("bad records header %h", word));
          parse_state = PARSE_RECORDS;
          record_messages++;
        end else if (word[23:20] == MESSAGE_READ_RESPONSE) begin
          take_other_header();
          if (read_expect.size() == 0) begin
            fail("read response with no read outstanding");
            response_expect.address = 0;
            response_expect.count = 0;
          end else begin
            response_expect = read_expect.pop_front();
          end
          if (int'(word[15:0]) != response_expect.count + 1)
            fail($sformatf("read response length %0d for a read of %0d", word[15:0], response_expect.count));
          response_refused = word[19:16] == 1;
          if (word[19:16] > 1) fail($sformatf("bad response status %h", word));
          if (response_refused && response_expect.core_resets_at_send == core_resets && !core_in_reset)
            fail("read refused with no core reset");
          parse_state = PARSE_RESPONSE;
          responses_received++;
        end else if (word[23:20] == MESSAGE_TRACE) begin
          take_other_header();
          if (word[15:0] < 2 || word[15:0] > 65 || word[19:16] > 1)
            fail($sformatf("bad trace message header %h", word));
          trace_message_length = int'(word[15:0]) - 1;
          trace_message_last   = word[19:16] == 1;
          parse_state = PARSE_TRACE;
          trace_messages++;
        end else begin
          fail($sformatf("unknown message kind %h", word));
        end
        if (parse_left == 0) parse_state = PARSE_HEADER;
      end
      PARSE_RECORDS: begin
        record_words[parse_index % 5] = word;
        parse_index++;
        if (parse_index % 5 == 0) begin
          record_t value;
          value = {record_words[4], record_words[3], record_words[2], record_words[1], record_words[0]};
          if (value != make_record(value.crc)) fail($sformatf("torn record %h", value));
          if (value.crc <= last_record)
            fail($sformatf("record %0d after %0d", value.crc, last_record));
          else if (value.crc != last_record + 1 && value.crc - 1 >= lossy_below)
            fail($sformatf("record %0d after %0d, lost with no reset", value.crc, last_record));
          last_record = value.crc;
          records_received++;
        end
        if (--parse_left == 0) parse_state = PARSE_HEADER;
      end
      PARSE_RESPONSE: begin
        if (parse_index == 0) begin
          if (word != 32'(response_expect.address))
            fail($sformatf("read response address %h, expected %h", word, response_expect.address));
        end else begin
          logic [15:0] address;
          address = response_expect.address + 16'(parse_index - 1);
          if (!response_refused && address < WRITE_BASE && word != read_value(address))
            fail($sformatf("read of %h returned %h", address, word));
          response_words_received++;
        end
        parse_index++;
        if (--parse_left == 0) parse_state = PARSE_HEADER;
      end
      PARSE_TRACE: begin
        if (parse_index == 0) begin
          if (word[31:24] != 0) fail($sformatf("trace address word %h has bits 31:24 set", word));
          trace_message_address = int'(word[23:0]);
        end else begin
          logic [23:0] address;
          address = 24'(trace_message_address + parse_index - 1);
          if (word != trace_value(address))
            fail($sformatf("trace word %h in a message from %h, expected the word of %h",
                           word, trace_message_address, address));
          trace_words_received++;
        end
        parse_index++;
        if (--parse_left == 0) begin
          take_trace_message();
          parse_state = PARSE_HEADER;
        end
      end
      default: ;
    endcase
  endtask

  // BRIDGE MODEL: PINS
  // The pins are sampled in mid-cycle, which is what the bridge takes at the
  // next rising edge. The bridge answers 1 ns after that edge.

  logic  oe_n_before = 1;
  logic  write_now = 0, read_now = 0;
  int    bridge_block_left = 0;       // words of the block that TXE_N committed
  real   bridge_fill = 0.0;           // words in the bridge on their way to the host
  int    txe_hold = 0;
  logic  rxf_word = 0;                // RXF_N is low for a word
  real   bridge_reset_at = -1.0;      // time of the last bridge reset, for writes still on their way
  int    bridge_resets_mid_message = 0, bridge_resets_mid_readback = 0, time_resets_mid_readback = 0;
  int    bridge_resets_queue_full = 0;
  int    writes_in_port_reset = 0;

  always @(negedge clk_bridge) begin
    // The bridge is held in reset with the board.
    write_now = !br_wr_n && rst_link_n;
    read_now  = !br_rd_n && rst_link_n;
    if (rst_link_n) begin
      if (write_now && read_now) fail("read and write at one edge");
      if (write_now && br_txe_n) fail("write at an edge where TXE_N is high");
      if (read_now && br_rxf_n) fail("read at an edge where RXF_N is high");
      if (read_now && (br_oe_n || oe_n_before)) fail("read without OE_N low at the edge before");
      if (!br_oe_n && lane_released != '1) fail("DATA driven while OE_N is low");
      if (write_now && lane_released != '0) fail("write with DATA not driven");
      if (write_now && br_be !== 4'hF) fail("BE not 1111 on a write");
      if (br_siwu_n !== 1'b1) fail("SIWU_N not held high");
      if ((write_now || read_now) && !rst_bridge_n && $realtime - bridge_reset_at > reset_grace * bridge_period) begin
        fail("read or write while the bridge domain is in reset");
        writes_in_port_reset++;
      end
    end
    oe_n_before = br_oe_n;

    if (write_now) begin
      if (parse_state != PARSE_DISCARD && $realtime - bridge_reset_at < reset_grace * bridge_period) parse_state = PARSE_DISCARD;
      take_upstream(br_data);
    end
    if (parse_state == PARSE_DISCARD && rst_bridge_n && $realtime - bridge_reset_at >= reset_grace * bridge_period)
      parse_state = PARSE_HEADER;
  end

  always @(posedge clk_bridge) begin
    #(bridge_period / 10);
    if (read_now) begin
      if (core_reset_cycles > 8) fail("downstream word read while the core is in reset");
      void'(down_queue.pop_front());
      words_moved_down++;
      rxf_word = 0;
    end
    if (write_now) begin
      bridge_block_left--;
      bridge_fill += 1.0;
    end
    bridge_fill = bridge_fill > drain_rate ? bridge_fill - drain_rate : 0.0;

    // TXE_N commits a block of 64 words and stays low until all of them are written.
    if (bridge_block_left == 0) begin
      if (txe_hold > 0) begin
        txe_hold--;
      end else if (bridge_fill + UPSTREAM_BLOCK <= real'(bridge_room)) begin
        if ($urandom_range(0, 99) < txe_stall) txe_hold = int'($urandom_range(1, 12));
        else bridge_block_left = UPSTREAM_BLOCK;
      end
    end
    br_txe_n <= bridge_block_left == 0;

    // RXF_N stays low for a word until that word is read.
    if (!rxf_word && down_queue.size() != 0 && $urandom_range(0, 99) >= rxf_stall) rxf_word = 1;
    br_rxf_n <= !rxf_word;
  end

  // RECORDS FIRST
  // Records messages started while a read response or trace data waits are
  // counted at the composer. Whether records waited when one of those was
  // decided comes from the record source and the pins. A record waits at a
  // decision if it went into the record FIFO at least record_visible before it,
  // after the last reset that may lose it, and is not in a records message
  // decided earlier. Messages leave in the order decided, so the records that
  // have reached the pins ahead of its header are exactly those.
  int  records_messages_while_waiting = 0, most_while_waiting = 0, other_messages = 0;
  int  other_with_records_waiting = 0;   // decisions that the check below could fault
  real record_visible;                   // longest write to port view of the record FIFO
  logic [31:0] newest_visible = 0;       // newest record that the port sees for certain, 0 for none

  typedef struct {
    logic [31:0] newest_waiting;
    int          records_messages;
  } other_decision_t;

  other_decision_t other_decisions [$];  // decided, header not yet at the pins

  // Write pointer one core cycle behind, two synchronizer flops, the binary
  // pointer and the output register, with one cycle of each clock to spare.
  initial record_visible = 2.0 * core_period + 6.0 * bridge_period;

  always @(posedge clk_bridge) begin
    if (record_link_unsure) newest_visible = 0;
    while (record_writes.size() != 0 && record_writes[0].written_at <= $realtime - record_visible)
      newest_visible = record_writes.pop_front().sequence_number;
    if (rst_bridge_n) begin
      if (dut.u_port.message_start && dut.u_port.other_pending) records_messages_while_waiting++;
      if (dut.u_port.issue && dut.u_port.compose_state == 0 && !dut.u_port.message_start) begin
        other_decision_t decision;
        other_messages++;
        if (records_messages_while_waiting > RECORDS_IN_ROW)
          fail($sformatf("read response or trace data waited for %0d records messages", records_messages_while_waiting));
        decision.newest_waiting   = newest_visible;
        decision.records_messages = records_messages_while_waiting;
        other_decisions.push_back(decision);
        if (records_messages_while_waiting > most_while_waiting) most_while_waiting = records_messages_while_waiting;
        records_messages_while_waiting = 0;
      end
    end else begin
      records_messages_while_waiting = 0;
    end
  end

  task automatic take_other_header();
    other_decision_t decision;
    if (other_decisions.size() == 0) begin
      fail("read response or trace data header at the pins with no decision for it at the composer");
      return;
    end
    decision = other_decisions.pop_front();
    if (decision.newest_waiting > last_record) other_with_records_waiting++;
    if (decision.newest_waiting > last_record && decision.records_messages < RECORDS_IN_ROW)
      fail($sformatf("read response or trace data sent after %0d records messages with records waiting (record %0d, %0d sent)",
                     decision.records_messages, decision.newest_waiting, last_record));
  endtask

  // SCENARIO

  task automatic wait_bridge(input int cycles);
    repeat (cycles) @(posedge clk_bridge);
  endtask

  // Records written before the last reset may never arrive, so the drain
  // accepts their loss once the port has been empty for a while.
  function automatic logic port_empty();
    return !dut.record_valid && dut.u_port.staged_records == 0 && dut.u_port.copy_word == 0 &&
           dut.u_port.compose_state == 0 && dut.u_port.up_count == 0 && dut.u_port.slot_full == 0 &&
           dut.u_port.fill_count == 0;
  endfunction

  function automatic logic trace_open();
    logic open = trace_active || trace_valid || trace_request;
    foreach (readback_done[index]) if (!readback_done[index] && !readback_gaps[index]) open = 1;
    return open;
  endfunction

  task automatic drain(input int limit, input string phase);
    int waited = 0, empty_cycles = 0;
    records_on = 0;
    while ((down_queue.size() != 0 || read_expect.size() != 0 || parse_state != PARSE_HEADER ||
            dut.u_port.decode_state != 0 || trace_open() || !port_empty() ||
            (last_record + 1 != record_sequence && !(record_sequence - 1 < lossy_below && empty_cycles > 200)))
           && waited < limit) begin
      @(posedge clk_bridge);
      empty_cycles = port_empty() ? empty_cycles + 1 : 0;
      waited++;
    end
    if (waited == limit) begin
      $display("trace source active %0d valid %0d ready %0d cursor %h end %h", trace_active, trace_valid, trace_ready,
               trace_cursor, trace_end);
      foreach (readback_done[index])
        $display("readback %0d from %h to %h next %h gaps %0d done %0d", index, readback_start[index],
                 readback_end[index], readback_next[index], readback_gaps[index], readback_done[index]);
    end
    if (waited == limit)
      fail($sformatf("%s: not drained (queue %0d, reads %0d, last record %0d of %0d, trace open %0d)", phase,
                     down_queue.size(), read_expect.size(), last_record, record_sequence - 1, trace_open()));
    foreach (readback_done[index])
      if (!readback_gaps[index] && readback_next[index] != readback_end[index])
        fail($sformatf("%s: readback %0d delivered up to %h of %h", phase, index, readback_next[index],
                       readback_end[index]));
    wait_bridge(200);
    records_on = 1;
  endtask

  task automatic check_writes(input string phase);
    if (last_write != write_sequence - 1)
      fail($sformatf("%s: last write carried out %0d of %0d", phase, last_write, write_sequence - 1));
  endtask

  task automatic reset_core_in_traffic();
    repeat (int'($urandom_range(2, 6))) send_random_command();
    wait_bridge(int'($urandom_range(20, 400)));
    @(posedge clk_core);
    #(core_period / 4);
    rst_core_n    = 0;
    core_in_reset = 1;
    core_resets++;
    repeat (int'($urandom_range(1, 10))) @(posedge clk_core);
    // commands offered while the core is in reset wait in the bridge
    send_read(16'h0777, 4);
    repeat (int'($urandom_range(8, 20))) @(posedge clk_core);
    #(core_period / 10);
    rst_core_n = 1;
    core_in_reset = 0;
    lossy_below = record_sequence;
    if (trace) $display("%t core reset ends, records from %0d kept", $time, lossy_below);
    // a command waiting in the first cycle after the reset ends
    send_read(16'h0123, 3);
    send_write(WRITE_BASE + 16'h0100, 2);
  endtask

  task automatic assert_bridge_reset();
    #(bridge_period / 3);
    if (parse_state != PARSE_HEADER) bridge_resets_mid_message++;
    if (trace_active || dut.u_port.fill_count != 0 || dut.u_port.slot_full != 0) bridge_resets_mid_readback++;
    rst_bridge_n    = 0;
    bridge_reset_at = $realtime;
    parse_state     = PARSE_DISCARD;
    other_decisions.delete();
    bridge_resets++;
    allow_trace_gaps();
  endtask

  task automatic release_bridge_reset();
    #(bridge_period / 10);
    read_expect.delete();
    rst_bridge_n = 1;
  endtask

  task automatic reset_bridge_in_traffic();
    // The host stops sending while it resets its side of the bridge, so the
    // commands read by the port before the reset are the ones lost.
    send_write(WRITE_BASE + 16'($urandom_range(0, 4000)), int'($urandom_range(20, 40)));
    send_read(16'($urandom_range(0, 16'h7000)), int'($urandom_range(1, 40)));
    while (down_queue.size() != 0) @(posedge clk_bridge);
    wait_bridge(int'($urandom_range(0, 60)));
    assert_bridge_reset();
    repeat (int'($urandom_range(1, 8))) @(posedge clk_bridge);
    release_bridge_reset();
    send_read(16'h0456, 2);
    // The record FIFO drops what the core writes before it notices the read
    // side went through reset, which can be after a short reset has ended.
    repeat (6) @(posedge clk_core);
    lossy_below = record_sequence;
    if (trace) $display("%t bridge reset ends, records from %0d kept", $time, lossy_below);
  endtask

  // TXE_N is held high with records flowing, so the reset finds the upstream
  // queue full. In other bridge resets the pins have drained it to two words or
  // fewer, and a queue kept over the reset would rarely show.
  task automatic reset_bridge_in_stall();
    int waited = 0;
    txe_stall = 100;
    while (!(bridge_block_left == 0 && br_txe_n && int'(dut.u_port.up_count) == UPSTREAM_QUEUE) && waited < 4000) begin
      @(posedge clk_bridge);
      waited++;
    end
    wait_bridge(int'($urandom_range(0, 40)));
    #(bridge_period / 3);
    if (int'(dut.u_port.up_count) == UPSTREAM_QUEUE) bridge_resets_queue_full++;
    else fail($sformatf("upstream queue holds %0d words at a bridge reset with TXE_N high", dut.u_port.up_count));
    assert_bridge_reset();
    repeat (int'($urandom_range(1, 8))) @(posedge clk_bridge);
    release_bridge_reset();

    // The first word written after the reset must start a message.
    wait_bridge(reset_grace + int'($urandom_range(2, 50)));
    if (parse_state != PARSE_HEADER) fail("bridge model not waiting for a message header when TXE_N falls after a reset");
    txe_stall = 30;
    repeat (6) @(posedge clk_core);
    lossy_below = record_sequence;
    if (trace) $display("%t stalled bridge reset ends, records from %0d kept", $time, lossy_below);
  endtask

  // Every other readback is slow, so that the reset finds a trace message half gathered.
  task automatic reset_time_in_readback();
    int rate = trace_rate;
    if (time_resets % 2 == 0) trace_rate = 4;
    start_readback(int'($urandom_range(2000, 6000)));
    wait_bridge(int'($urandom_range(200, 1500)));
    @(posedge clk_time);
    #(time_period / 4);
    if (trace_active) time_resets_mid_readback++;
    rst_time_n = 0;
    time_resets++;
    allow_trace_gaps();
    repeat (int'($urandom_range(2, 12))) @(posedge clk_time);
    #(time_period / 10);
    rst_time_n = 1;
    trace_rate = rate;
    // a readback that starts in the first cycle after the reset ends
    start_readback(int'($urandom_range(100, 700)));
  endtask

  // The board reset takes every domain and the bridge itself.
  task automatic reset_board_in_traffic();
    start_readback(int'($urandom_range(1000, 4000)));
    repeat (int'($urandom_range(2, 6))) send_random_command();
    wait_bridge(int'($urandom_range(100, 2000)));
    #(bridge_period / 3);
    {rst_link_n, rst_bridge_n, rst_core_n, rst_time_n} = 4'b0000;
    core_in_reset     = 1;
    bridge_reset_at   = $realtime;
    parse_state       = PARSE_DISCARD;
    other_decisions.delete();
    board_resets++;
    allow_trace_gaps();
    down_queue.delete();
    read_expect.delete();
    bridge_block_left = 0;
    bridge_fill       = 0.0;
    txe_hold          = 0;
    rxf_word          = 0;
    br_txe_n         <= 1;
    br_rxf_n         <= 1;
    wait_bridge(int'($urandom_range(1, 20)));
    start_link();
    lossy_below = record_sequence;
    send_read(16'h0321, 5);
    send_write(WRITE_BASE + 16'h0200, 3);
  endtask

  task automatic start_link();
    fork
      begin repeat (5) @(posedge clk_core); #1 rst_core_n = 1; core_in_reset = 0; end
      begin repeat (4) @(posedge clk_time); #1 rst_time_n = 1; end
      begin repeat (4) @(posedge clk_bridge); #1 rst_link_n = 1; repeat (4) @(posedge clk_bridge); #1 rst_bridge_n = 1; end
    join
  endtask

  initial begin
    int phase_cycles = 60000;
    int rate_cycles  = 100000;
    void'($value$plusargs("phase_cycles=%d", phase_cycles));
    void'($value$plusargs("rate_cycles=%d", rate_cycles));
    start_link();

    // normal traffic with stalls, one long read and two readbacks
    send_read(16'h0000, 1100);
    start_readback(3000);
    for (int i = 0; i < phase_cycles / 200; i++) begin
      send_random_command();
      if (i == phase_cycles / 400) start_readback(int'($urandom_range(1, 64)));
      wait_bridge(int'($urandom_range(50, 350)));
    end
    drain(400000, "normal traffic");
    check_writes("normal traffic");
    $display("normal traffic: %0d commands, %0d records in %0d messages, %0d read responses, %0d trace words in %0d messages, most records messages before a waiting message %0d",
             commands_sent, records_received, record_messages, responses_received, trace_words_received,
             trace_messages, most_while_waiting);

    // core reset alone, bridge reset alone and time reset alone, in mid-traffic
    for (int i = 0; i < 12; i++) reset_core_in_traffic();
    drain(400000, "core resets");
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 0) start_readback(int'($urandom_range(500, 5000)));
      reset_bridge_in_traffic();
    end
    drain(400000, "bridge resets");
    for (int i = 0; i < 8; i++) reset_bridge_in_stall();
    drain(400000, "bridge resets with upstream stalled");
    for (int i = 0; i < 6; i++) reset_time_in_readback();
    drain(400000, "time resets");
    for (int i = 0; i < 20; i++) send_random_command();
    start_readback(777);
    drain(400000, "after resets");
    check_writes("after resets");
    if (bridge_resets_mid_message == 0 || bridge_resets_mid_readback == 0 || time_resets_mid_readback == 0)
      fail($sformatf("resets missed their traffic: bridge mid-message %0d, bridge mid-readback %0d, time mid-readback %0d",
                     bridge_resets_mid_message, bridge_resets_mid_readback, time_resets_mid_readback));

    for (int i = 0; i < 4; i++) reset_board_in_traffic();
    for (int i = 0; i < 10; i++) send_random_command();
    drain(400000, "board resets");
    check_writes("board resets");

    // the host stops reading: records back up into the record FIFO
    txe_stall = 100;
    wait_bridge(40000);
    if (rec_free > 12'd8) fail($sformatf("record FIFO did not fill while upstream stalled (%0d free)", rec_free));
    txe_stall = 30;
    records_on = 0;
    drain(400000, "upstream stall");

    // upstream rate with records offered on every core cycle and a bridge that is always ready
    begin
      int words_before;
      txe_stall   = 0;
      drain_rate  = 2.0;
      record_rate = 100;
      records_on  = 1;
      wait_bridge(2000);
      words_before = words_moved_up;
      wait_bridge(20000);
      $display("saturated upstream: %0.3f words per bridge cycle", (words_moved_up - words_before) / 20000.0);
      if (words_moved_up - words_before < 18600) fail("upstream below 0.93 words per cycle with the bridge always ready");
      records_on = 0;
      drain(400000, "saturated upstream");
      record_rate = 25;
    end

    // downstream rate, with words that the decoder discards at once
    begin
      int words_before;
      rxf_stall  = 0;
      records_on = 0;
      repeat (4000) send_junk();
      wait_bridge(200);
      words_before = words_moved_down;
      wait_bridge(8000);
      $display("downstream: %0.3f words per bridge cycle", (words_moved_down - words_before) / 8000.0);
      if (words_moved_down - words_before < 1990) fail("downstream below one word in four cycles");
      drain(400000, "downstream rate");
      rxf_stall = 20;
    end

    // Records at the full rate, read responses and a readback together, against a
    // bridge that passes 300 MB/s to the host. The full rate is eight taps of minimum
    // frames at an 8-byte gap with the SFD alone, 73 bytes on the line each.
    begin
      int   words_before, records_before, trace_before, response_before;
      real  seconds, record_words_rate, trace_words_rate, response_words_rate, link_rate;
      txe_stall    = 0;
      rxf_stall    = 0;
      trace_rate   = full_trace;
      drain_rate   = full_drain;
      record_mrate = 8.0e9 / 584.0 * 1.0e-6;
      records_on   = 1;
      start_readback(40000);
      wait_bridge(5000);
      words_before    = words_moved_up;
      records_before  = records_received;
      trace_before    = trace_words_received;
      response_before = response_words_received;
      record_fifo_low = RECORD_FIFO_DEPTH;
      for (int cycle = 0; cycle < rate_cycles; cycle += 100) begin
        if (read_expect.size() < 2) send_read(16'($urandom_range(0, 16'h7000)), 16);
        wait_bridge(100);
      end
      seconds             = rate_cycles * bridge_period * 1.0e-9;
      link_rate           = 4.0 * (words_moved_up - words_before) / seconds * 1.0e-6;
      record_words_rate   = (records_received - records_before) / seconds * 1.0e-6;
      trace_words_rate    = 4.0 * (trace_words_received - trace_before) / seconds * 1.0e-6;
      response_words_rate = 4.0 * (response_words_received - response_before) / seconds * 1.0e-6;
      $display("full rate: link %0.1f MB/s, records %0.2f million a second (%0.1f MB/s with headers), read data %0.1f MB/s, trace %0.1f MB/s, fewest free record entries %0d",
               link_rate, record_words_rate, record_words_rate * 81.0 / 16.0 * 4.0, response_words_rate,
               trace_words_rate, record_fifo_low);
      if (record_words_rate < 0.98 * record_mrate) fail("records below the full rate");
      if (record_fifo_low < RECORD_FIFO_DEPTH / 2) fail("record FIFO more than half full at the full record rate");
      if (link_rate < 0.99 * 400.0 * full_drain) fail("upstream below what the bridge passes on");
      if (trace_words_rate < 10.0 || response_words_rate < 1.0) fail("read responses or trace starved at the full record rate");
      record_mrate = 0.0;
      records_on   = 0;
      drain(1000000, "full rate");
    end

    if (trace_last_messages == 0 || other_messages == 0) fail("no last trace message or no read response seen");
    if (other_with_records_waiting == 0) fail("no read response or trace data decided while records waited");
    $display("core resets %0d, bridge resets %0d (%0d mid-message, %0d mid-readback, %0d with the upstream queue full), time resets %0d (%0d mid-readback), board resets %0d",
             core_resets, bridge_resets, bridge_resets_mid_message, bridge_resets_mid_readback, bridge_resets_queue_full,
             time_resets, time_resets_mid_readback, board_resets);
    $display("writes carried out %0d, reads carried out %0d, readbacks %0d, read responses or trace data decided with records waiting %0d",
             writes_done, reads_done, readbacks, other_with_records_waiting);
    $display("records %0d in %0d messages, read responses %0d, trace words %0d in %0d messages, words up %0d, words down %0d",
             records_received, record_messages, responses_received, trace_words_received, trace_messages,
             words_moved_up, words_moved_down);
    $display("tb_host_shell: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $fatal(1, "tb_host_shell failed");
    $finish;
  end

endmodule
