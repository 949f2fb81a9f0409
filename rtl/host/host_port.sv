// Host port on the 32-bit synchronous FIFO bridge, in the bridge clock.
module host_port
  import ipd_pkg::*;
(
  input  logic        clk_bridge,
  input  logic        rst_bridge_n,
  input  logic        rst_link_n,

  // BRIDGE I/O CELLS
  input  logic [31:0] br_data_in,
  output logic [31:0] br_data_out,
  output logic        br_data_oe,
  input  logic [3:0]  br_be_in,
  output logic [3:0]  br_be_out,
  input  logic        br_txe_n,
  input  logic        br_rxf_n,
  output logic        br_wr_n,
  output logic        br_rd_n,
  output logic        br_oe_n,
  output logic        br_siwu_n,

  // RECORD FIFO READ SIDE
  input  record_t     record,
  input  logic        record_valid,
  input  logic        record_flush,
  output logic        record_read,

  // TRACE FIFO READ SIDE
  input  logic [31:0] trace_data,
  input  logic [23:0] trace_address,
  input  logic        trace_last,
  input  logic        trace_valid,
  output logic        trace_read,

  // REGISTER CROSSING
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic        request_burst_start,
  output logic [12:0] request_burst_count,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  input  logic        response_refused,
  input  logic        core_down
);

  localparam int QUEUE_LOG2     = 2;    // four words each way
  localparam int QUEUE_DEPTH    = 2**QUEUE_LOG2;
  localparam int UPSTREAM_BLOCK = 64;   // words that a low TXE_N commits the bridge to take
  localparam int BLOCK_PAUSE    = 4;    // cycles from the last write of a block to a fresh TXE_N
  localparam int READ_PAUSE     = 3;    // cycles from a read to a fresh RXF_N
  localparam int WRITE_SLICE    = 64;   // bridge cycles of upstream before a waiting read
  localparam int READ_SLICE     = 16;
  localparam int STAGE_LOG2     = 7;    // record staging, 25 records
  localparam int STAGE_WORDS    = 2**STAGE_LOG2;
  localparam int RECORD_WORDS   = RECORD_BITS / 32;
  localparam int HOLD_LOG2      = 7;    // wait for more records or trace before a short message
  localparam int TRACE_WORDS    = 64;   // trace words in a full message
  localparam int RECORDS_IN_ROW = 16;   // records messages before a waiting read response or trace

  assign br_be_out = 4'b1111;
  assign br_siwu_n = 1'b1;

  // Downstream byte enables carry nothing, because every command word is whole.
  logic unused_be;
  assign unused_be = ^br_be_in;

  // LINK STATE
  // The pin stage follows the bridge, so only the board reset clears it. It takes
  // the bridge reset through two flops, and every decision that changes its own
  // state uses flops of its own, so a bridge reset that lands next to a clock edge
  // cannot leave the block count half updated.
  logic port_up_meta, port_up;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_bridge or negedge rst_link_n) begin
    if (!rst_link_n) {port_up, port_up_meta} <= 2'b00;
    else             {port_up, port_up_meta} <= {port_up_meta, rst_bridge_n};
  end
  /* verilator lint_on SYNCASYNCNET */

  // DOWNSTREAM QUEUE

  logic [31:0]         queue_head;
  logic [QUEUE_LOG2:0] down_count;
  logic                down_push, down_pop;

  word_queue #(.WIDTH(32), .DEPTH_LOG2(QUEUE_LOG2)) u_down_queue (
    .clk       (clk_bridge),
    .rst_n     (rst_bridge_n),
    .flush     (1'b0),
    .push      (down_push),
    .push_data (br_data_in),
    .pop       (down_pop),
    .head      (queue_head),
    .count     (down_count)
  );

  // UPSTREAM QUEUE
  // The queue belongs to the pin stage and is emptied while the port is down.

  logic [31:0]         up_head, up_push_word;
  logic [QUEUE_LOG2:0] up_count;
  logic                up_push;
  logic                write_go;

  word_queue #(.WIDTH(32), .DEPTH_LOG2(QUEUE_LOG2)) u_up_queue (
    .clk       (clk_bridge),
    .rst_n     (rst_link_n),
    .flush     (!port_up),
    .push      (up_push),
    .push_data (up_push_word),
    .pop       (write_go),
    .head      (up_head),
    .count     (up_count)
  );

  // PIN STAGE
  // The I/O cells add two edges before TXE_N and RXF_N are seen and one edge
  // after every output, so a write decided here reaches the pins four edges
  // after the TXE_N sample it rests on. Writes therefore follow the block rule:
  // a low TXE_N commits the bridge to UPSTREAM_BLOCK words, and a new block
  // starts only on a TXE_N sample taken after the last write of the old one.

  typedef enum logic [1:0] {
    BUS_TURN_READ  = 2'b00,   // released by both sides, OE_N high
    BUS_READ       = 2'b01,
    BUS_TURN_WRITE = 2'b11,
    BUS_WRITE      = 2'b10
  } bus_mode_t;

  bus_mode_t  bus_mode, bus_mode_next;
  logic [6:0] slice_count;
  logic [6:0] block_left;      // words of the open block not yet written
  logic [2:0] block_quiet;     // cycles since the last write, saturating
  logic       block_open;
  logic       write_ready;
  logic       read_allowed;    // room downstream and the core running, one cycle old
  logic       read_wanted;
  logic       read_ready;
  logic       read_go;
  logic [1:0] read_wait, read_wait_next;
  logic [2:0] read_pipe;       // reads on their way to the input cells

  assign block_open  = block_left != 0 || (block_quiet == 3'(BLOCK_PAUSE) && !br_txe_n);
  assign write_ready = port_up && up_count != 0 && block_open;
  assign write_go    = write_ready && bus_mode_next == BUS_WRITE;

  // A sample of RXF_N taken before the last read has landed says nothing, so the
  // mode holds until the first fresh one.
  assign read_wanted = read_allowed && (read_wait != 0 || !br_rxf_n);

  // RD_N is the one output decided in the cycle before its output cell, from the
  // captured RXF_N, so that a read takes four cycles and not five.
  assign read_go        = read_ready && !br_rxf_n;
  assign read_wait_next = read_go ? 2'(READ_PAUSE) : read_wait - 2'(read_wait != 0);
  assign down_push      = read_pipe[2] && port_up;

  always_comb begin
    bus_mode_next = bus_mode;
    case (bus_mode)
      BUS_WRITE:
        if (read_wanted && (!write_ready || slice_count >= 7'(WRITE_SLICE - 1)))
          bus_mode_next = BUS_TURN_READ;
      BUS_TURN_READ:
        bus_mode_next = BUS_READ;
      BUS_READ:
        if (write_ready && (!read_wanted || slice_count >= 7'(READ_SLICE - 1)))
          bus_mode_next = BUS_TURN_WRITE;
      BUS_TURN_WRITE:
        bus_mode_next = BUS_WRITE;
      default:
        bus_mode_next = BUS_TURN_READ;
    endcase
  end

  always_ff @(posedge clk_bridge or negedge rst_link_n) begin
    if (!rst_link_n) begin
      bus_mode     <= BUS_TURN_READ;
      slice_count  <= '0;
      block_left   <= '0;
      block_quiet  <= 3'(BLOCK_PAUSE);
      read_allowed <= 1'b0;
      read_ready   <= 1'b0;
      read_wait    <= '0;
      read_pipe    <= '0;
      br_wr_n      <= 1'b1;
      br_oe_n      <= 1'b1;
      br_data_oe   <= 1'b0;
    end else begin
      bus_mode    <= bus_mode_next;
      slice_count <= bus_mode_next != bus_mode ? '0 : slice_count + 7'(slice_count != 7'h7F);

      if (write_go) begin
        block_left  <= (block_left == 0 ? 7'(UPSTREAM_BLOCK) : block_left) - 7'd1;
        block_quiet <= '0;
      end else if (block_quiet != 3'(BLOCK_PAUSE)) begin
        block_quiet <= block_quiet + 3'd1;
      end

      // Pops are left out of the room, which only ever costs a read.
      read_allowed <= port_up && !core_down && down_count + 3'(read_pipe != 0) < 3'(QUEUE_DEPTH);
      read_ready   <= port_up && !core_down && down_count + 3'(read_pipe != 0) < 3'(QUEUE_DEPTH) &&
                      bus_mode == BUS_READ && bus_mode_next == BUS_READ && read_wait_next == 0;
      read_wait    <= read_wait_next;
      read_pipe    <= port_up ? {read_pipe[1:0], read_go} : '0;

      br_wr_n    <= !write_go;
      br_oe_n    <= bus_mode_next != BUS_READ;
      br_data_oe <= bus_mode_next == BUS_WRITE;
    end
  end

  assign br_rd_n = !read_go;

  always_ff @(posedge clk_bridge) begin
    if (write_go) br_data_out <= up_head;
  end

  // COMMAND REGISTER
  // The head of the downstream queue is decoded into a register that is
  // refilled only once it is empty, so every decoder decision starts from flops.
  // The decoder then takes at most one word in two cycles, twice the pin rate.

  logic [31:0] command_word;
  logic        command_valid;
  logic        command_read;       // opcode of command_word
  logic        command_write;
  logic [12:0] command_length;     // words of the command
  logic        command_take;

  assign down_pop = down_count != 0 && !command_valid;

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n)     command_valid <= 1'b0;
    else if (down_pop)     command_valid <= 1'b1;
    else if (command_take) command_valid <= 1'b0;
  end

  always_ff @(posedge clk_bridge) begin
    if (down_pop) begin
      command_word   <= queue_head;
      command_read   <= queue_head[31:28] == OPCODE_READ;
      command_write  <= queue_head[31:28] == OPCODE_WRITE;
      command_length <= 13'(queue_head[27:16]) + 13'd1;
    end
  end

  // COMMAND DECODER

  typedef enum logic [1:0] {
    DECODE_COMMAND,
    DECODE_WRITE,
    DECODE_READ
  } decode_state_t;

  decode_state_t decode_state;
  logic [15:0]   command_address;
  logic [12:0]   command_count;
  logic [12:0]   command_remaining;
  logic          command_more;          // command_remaining is not zero
  logic          command_first;
  logic          request_open;
  logic          request_accept;

  logic          response_pending;      // read response collected, not yet sent
  logic [15:0]   response_address;
  logic [12:0]   response_count;
  logic [15:0]   response_length;       // address word and data words
  logic          response_failed;
  logic          response_done;
  logic [11:0]   buffer_write_index;
  logic [11:0]   buffer_read_index;
  logic          buffer_read;
  logic [31:0]   buffer_data;

  assign request_valid       = !request_open && command_more &&
                               (decode_state == DECODE_READ || (decode_state == DECODE_WRITE && command_valid));
  assign request_write       = decode_state == DECODE_WRITE;
  assign request_address     = command_address;
  assign request_data        = command_word;
  assign request_burst_start = command_first;
  assign request_burst_count = command_count;
  assign request_accept      = request_valid && request_ready;

  always_comb begin
    command_take = 1'b0;
    if (decode_state == DECODE_COMMAND && command_valid && !request_open)
      command_take = !command_read || !response_pending;
    else if (decode_state == DECODE_WRITE)
      command_take = request_accept;
  end

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      decode_state       <= DECODE_COMMAND;
      command_address    <= '0;
      command_count      <= '0;
      command_remaining  <= '0;
      command_more       <= 1'b0;
      command_first      <= 1'b0;
      request_open       <= 1'b0;
      response_pending   <= 1'b0;
      response_address   <= '0;
      response_count     <= '0;
      response_length    <= '0;
      response_failed    <= 1'b0;
      buffer_write_index <= '0;
    end else begin
      if (request_accept) begin
        request_open      <= 1'b1;
        command_address   <= command_address + 16'd1;
        command_remaining <= command_remaining - 13'd1;
        command_more      <= command_remaining != 13'd1;
        command_first     <= 1'b0;
      end
      if (response_valid) request_open <= 1'b0;
      if (response_done)  response_pending <= 1'b0;

      case (decode_state)
        DECODE_COMMAND:
          if (command_take) begin
            command_address   <= command_word[15:0];
            command_count     <= command_length;
            command_remaining <= command_length;
            command_more      <= 1'b1;
            command_first     <= 1'b1;
            if (command_write) begin
              decode_state <= DECODE_WRITE;
            end else if (command_read) begin
              response_address   <= command_word[15:0];
              response_count     <= command_length;
              response_length    <= 16'(command_length) + 16'd1;
              response_failed    <= 1'b0;
              buffer_write_index <= '0;
              decode_state       <= DECODE_READ;
            end
          end
        DECODE_WRITE:
          if (!command_more && !request_open) decode_state <= DECODE_COMMAND;
        DECODE_READ: begin
          if (response_valid) begin
            buffer_write_index <= buffer_write_index + 12'd1;
            if (response_refused) response_failed <= 1'b1;
          end
          if (!command_more && !request_open) begin
            response_pending <= 1'b1;
            decode_state     <= DECODE_COMMAND;
          end
        end
        default: decode_state <= DECODE_COMMAND;
      endcase
    end
  end

  ipd_sram_sdp #(.WIDTH(32), .DEPTH_LOG2(12)) u_read_buffer (
    .clk        (clk_bridge),
    .wr_en      (decode_state == DECODE_READ && response_valid),
    .wr_address (buffer_write_index),
    .wr_data    (response_data),
    .rd_en      (buffer_read),
    .rd_address (buffer_read_index),
    .rd_data    (buffer_data)
  );

  // RECORD STAGING

  logic [STAGE_LOG2:0]   stage_write_pointer, stage_read_pointer, stage_record_start;
  logic [STAGE_LOG2:0]   stage_used;
  logic [2:0]            copy_word;
  logic                  copy_step;
  logic                  copy_abort;
  logic                  copy_done;         // last word of a record copied
  logic [4:0]            staged_records;
  logic                  records_held;      // a record staged or in copy
  logic [4:0]            message_records;
  logic [6:0]            message_words;
  logic                  message_start;
  logic                  stage_read;
  logic                  stage_reading;
  logic [31:0]           stage_data;

  // The room check uses last cycle's fill, one word short to cover the word
  // written since, which keeps the pointer subtract off the copy path.
  logic stage_room;

  assign stage_used  = stage_write_pointer - stage_read_pointer;
  assign copy_step   = record_valid && !record_flush && (copy_word != 0 || stage_room);
  assign copy_abort  = copy_word != 0 && !(record_valid && !record_flush);
  assign copy_done   = copy_step && copy_word == 3'(RECORD_WORDS - 1);

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      stage_write_pointer <= '0;
      stage_record_start  <= '0;
      stage_room          <= 1'b0;
      copy_word           <= '0;
      record_read         <= 1'b0;
      staged_records      <= '0;
      records_held        <= 1'b0;
    end else begin
      stage_room <= stage_used < (STAGE_LOG2+1)'(STAGE_WORDS - RECORD_WORDS);

      // The FIFO read is decided one word ahead, so that its read pointer
      // starts from a flop. Once started, a record is copied on consecutive
      // cycles, and a read left over by an abort finds the FIFO flushing.
      record_read <= copy_step && copy_word == 3'(RECORD_WORDS - 2);

      // A flush of the record FIFO in mid-copy drops the partial record.
      if (copy_abort) begin
        stage_write_pointer <= stage_record_start;
        copy_word           <= '0;
      end else if (copy_step) begin
        stage_write_pointer <= stage_write_pointer + 1'b1;
        if (copy_word == 3'(RECORD_WORDS - 1)) begin
          copy_word          <= '0;
          stage_record_start <= stage_write_pointer + 1'b1;
        end else begin
          copy_word <= copy_word + 3'd1;
        end
      end
      staged_records <= staged_records + 5'(copy_done) - (message_start ? message_records : 5'd0);

      // Taken from last cycle's counts to keep the pointer and copy logic off
      // the composer decision. It stays set for one cycle after a message takes
      // the last staged record, while the composer is busy with that message.
      records_held <= staged_records != 0 || copy_step;
    end
  end

  // The record FIFO RAM has no output register and its clock-to-out is about
  // 4.3 ns, so the whole record is flopped before the word select, and the
  // select is flopped again before the staging write. Each word still lands in
  // the staging RAM four cycles before the composer can first read it.
  record_t               record_hold;
  logic [2:0]            hold_word;
  logic                  hold_write;
  logic [STAGE_LOG2-1:0] hold_address;
  logic                  stage_write;
  logic [STAGE_LOG2-1:0] stage_write_address;
  logic [31:0]           stage_write_data;

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      hold_write  <= 1'b0;
      stage_write <= 1'b0;
    end else begin
      hold_write  <= copy_step;
      stage_write <= hold_write;
    end
  end

  always_ff @(posedge clk_bridge) begin
    record_hold         <= record;
    hold_word           <= copy_word;
    hold_address        <= stage_write_pointer[STAGE_LOG2-1:0];
    stage_write_address <= hold_address;
    stage_write_data    <= record_hold[32*hold_word +: 32];
  end

  ipd_sram_sdp #(.WIDTH(32), .DEPTH_LOG2(STAGE_LOG2)) u_stage (
    .clk        (clk_bridge),
    .wr_en      (stage_write),
    .wr_address (stage_write_address),
    .wr_data    (stage_write_data),
    .rd_en      (stage_reading),
    .rd_address (stage_read_pointer[STAGE_LOG2-1:0]),
    .rd_data    (stage_data)
  );

  // TRACE INPUT QUEUE
  // Trace words are read whenever this queue has room, so the read enable of
  // the trace FIFO in the shell depends on flops alone. Whether a word follows
  // the one before it is worked out on its way in.

  typedef struct packed {
    logic        follows;
    logic        last;
    logic [23:0] address;
    logic [31:0] data;
  } trace_entry_t;

  trace_entry_t trace_entry, trace_head;
  logic [23:0]  trace_expected;   // address after the last word queued
  logic [1:0]   trace_queued;
  logic         trace_take;

  assign trace_read  = trace_valid && trace_queued != 2'd2;
  always_comb begin
    trace_entry.follows = trace_address == trace_expected;
    trace_entry.last    = trace_last;
    trace_entry.address = trace_address;
    trace_entry.data    = trace_data;
  end

  word_queue #(.WIDTH($bits(trace_entry_t)), .DEPTH_LOG2(1)) u_trace_queue (
    .clk       (clk_bridge),
    .rst_n     (rst_bridge_n),
    .flush     (1'b0),
    .push      (trace_read),
    .push_data (trace_entry),
    .pop       (trace_take),
    .head      (trace_head),
    .count     (trace_queued)
  );

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n)   trace_expected <= '0;
    else if (trace_read) trace_expected <= trace_address + 24'd1;
  end

  // TRACE STAGING
  // Trace words gather in two slots of TRACE_WORDS, so that a message is whole
  // before its header goes out, even if the time domain is reset under it. A slot
  // closes when it is full, after the last word of a readback, ahead of a word
  // whose address does not follow, or when no word has come for a while.

  logic                 fill_slot;
  logic [6:0]           fill_count;
  logic [HOLD_LOG2:0]   fill_hold;
  logic                 trace_gap;
  logic                 take_closes;
  logic                 idle_closes;
  logic [1:0]           slot_full;
  logic [1:0][23:0]     slot_address;
  logic [1:0][6:0]      slot_count;
  logic [1:0]           slot_last;
  logic                 send_slot;
  logic                 trace_sent;
  logic                 trace_stage_read;
  logic [5:0]           trace_read_index;
  logic [31:0]          trace_stage_data;

  assign trace_gap   = fill_count != 0 && !trace_head.follows;
  assign trace_take  = trace_queued != 0 && !slot_full[fill_slot] && !trace_gap;
  assign take_closes = trace_take && (trace_head.last || fill_count == 7'(TRACE_WORDS - 1));
  assign idle_closes = !trace_take && fill_count != 0 && (trace_gap || fill_hold[HOLD_LOG2]);

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      fill_slot         <= 1'b0;
      fill_count        <= '0;
      fill_hold         <= '0;
      slot_full         <= '0;
      slot_address      <= '0;
      slot_count        <= '0;
      slot_last         <= '0;
    end else begin
      if (trace_take || fill_count == 0) fill_hold <= '0;
      else if (!fill_hold[HOLD_LOG2])    fill_hold <= fill_hold + 1'b1;

      if (trace_take) begin
        fill_count        <= fill_count + 7'd1;
        if (fill_count == 0) slot_address[fill_slot] <= trace_head.address;
      end

      if (take_closes || idle_closes) begin
        fill_slot             <= !fill_slot;
        fill_count            <= '0;
        slot_full[fill_slot]  <= 1'b1;
        slot_count[fill_slot] <= fill_count + 7'(trace_take);
        slot_last[fill_slot]  <= take_closes && trace_head.last;
      end

      if (trace_sent) slot_full[send_slot] <= 1'b0;
    end
  end

  ipd_sram_sdp #(.WIDTH(32), .DEPTH_LOG2(7)) u_trace_stage (
    .clk        (clk_bridge),
    .wr_en      (trace_take),
    .wr_address ({fill_slot, fill_count[5:0]}),
    .wr_data    (trace_head.data),
    .rd_en      (trace_stage_read),
    .rd_address ({send_slot, trace_read_index}),
    .rd_data    (trace_stage_data)
  );

  // MESSAGE COMPOSER
  // Records go first. A read response or trace data goes out when no record is
  // waiting, or after RECORDS_IN_ROW records messages in a row. When both wait,
  // they take turns.

  typedef enum logic [2:0] {
    COMPOSE_IDLE,
    COMPOSE_RECORDS,
    COMPOSE_ADDRESS,
    COMPOSE_RESPONSE,
    COMPOSE_TRACE_ADDRESS,
    COMPOSE_TRACE
  } compose_state_t;

  typedef enum logic [1:0] {
    SOURCE_WORD,
    SOURCE_STAGE,
    SOURCE_BUFFER,
    SOURCE_TRACE
  } source_t;

  compose_state_t     compose_state;
  logic               issue_room;
  logic               records_waiting;
  logic               trace_pending;
  logic               other_pending;
  logic               send_other;
  logic               send_trace;
  logic               send_records;
  logic               trace_turn;       // trace goes next if a read response waits too
  logic [4:0]         records_in_row;
  logic [HOLD_LOG2:0] hold_count;
  logic [12:0]        compose_remaining;
  logic               issue;
  source_t            issue_source;
  logic [31:0]        issue_word;
  logic               push_valid;
  source_t            push_source;
  logic [31:0]        push_word;

  assign issue_room      = port_up && up_count + (QUEUE_LOG2+1)'(push_valid) < (QUEUE_LOG2+1)'(QUEUE_DEPTH);
  assign records_waiting = records_held || (record_valid && !record_flush);
  assign trace_pending   = slot_full[send_slot];
  assign other_pending   = response_pending || trace_pending;
  assign send_other      = other_pending && (!records_waiting || records_in_row == 5'(RECORDS_IN_ROW));
  assign send_trace      = trace_pending && (!response_pending || trace_turn);
  assign send_records    = staged_records != 0 &&
                           (other_pending || staged_records >= 5'(RECORDS_PER_MESSAGE) || hold_count[HOLD_LOG2]);
  assign message_records = staged_records >= 5'(RECORDS_PER_MESSAGE) ? 5'(RECORDS_PER_MESSAGE) : staged_records;
  assign message_words   = {message_records, 2'b00} + 7'(message_records);   // five words a record

  // The staging RAMs are read in every cycle of their message state, not only
  // in cycles that issue, to keep the issue decision off their enables. Only
  // the word read in an issuing cycle is pushed, in the cycle after it.
  assign stage_reading    = compose_state == COMPOSE_RECORDS;
  assign buffer_read      = compose_state == COMPOSE_RESPONSE;
  assign trace_stage_read = compose_state == COMPOSE_TRACE;

  always_comb begin
    issue            = 1'b0;
    issue_source     = SOURCE_WORD;
    issue_word       = '0;
    message_start    = 1'b0;
    response_done    = 1'b0;
    trace_sent       = 1'b0;
    stage_read       = 1'b0;
    if (issue_room) begin
      case (compose_state)
        COMPOSE_IDLE:
          if (send_other && send_trace) begin
            issue      = 1'b1;
            issue_word = {MESSAGE_SYNC, MESSAGE_TRACE, 3'b000, slot_last[send_slot],
                          16'(slot_count[send_slot]) + 16'd1};
          end else if (send_other) begin
            issue      = 1'b1;
            issue_word = {MESSAGE_SYNC, MESSAGE_READ_RESPONSE, 3'b000, response_failed, response_length};
          end else if (send_records) begin
            issue         = 1'b1;
            message_start = 1'b1;
            issue_word    = {MESSAGE_SYNC, MESSAGE_RECORDS, 4'b0000, 16'(message_words)};
          end
        COMPOSE_RECORDS: begin
          issue        = 1'b1;
          issue_source = SOURCE_STAGE;
          stage_read   = 1'b1;
        end
        COMPOSE_ADDRESS: begin
          issue      = 1'b1;
          issue_word = {16'b0, response_address};
        end
        COMPOSE_RESPONSE: begin
          issue         = 1'b1;
          issue_source  = SOURCE_BUFFER;
          response_done = compose_remaining == 13'd1;
        end
        COMPOSE_TRACE_ADDRESS: begin
          issue      = 1'b1;
          issue_word = {8'b0, slot_address[send_slot]};
        end
        COMPOSE_TRACE: begin
          issue            = 1'b1;
          issue_source     = SOURCE_TRACE;
          trace_sent       = compose_remaining == 13'd1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      compose_state      <= COMPOSE_IDLE;
      compose_remaining  <= '0;
      records_in_row     <= '0;
      hold_count         <= '0;
      trace_turn         <= 1'b0;
      send_slot          <= 1'b0;
      stage_read_pointer <= '0;
      buffer_read_index  <= '0;
      trace_read_index   <= '0;
      push_valid         <= 1'b0;
      push_source        <= SOURCE_WORD;
    end else begin
      push_valid  <= issue;
      push_source <= issue_source;

      if (message_start || staged_records == 0) hold_count <= '0;
      else if (!hold_count[HOLD_LOG2])          hold_count <= hold_count + 1'b1;

      if (stage_read) stage_read_pointer <= stage_read_pointer + 1'b1;

      case (compose_state)
        COMPOSE_IDLE:
          if (message_start) begin
            compose_remaining <= 13'(message_words);
            if (other_pending && records_in_row != 5'(RECORDS_IN_ROW)) records_in_row <= records_in_row + 5'd1;
            compose_state     <= COMPOSE_RECORDS;
          end else if (issue && send_trace) begin
            compose_remaining <= 13'(slot_count[send_slot]);
            compose_state     <= COMPOSE_TRACE_ADDRESS;
          end else if (issue) begin
            compose_remaining <= response_count;
            compose_state     <= COMPOSE_ADDRESS;
          end
        COMPOSE_RECORDS:
          if (issue) begin
            compose_remaining <= compose_remaining - 13'd1;
            if (compose_remaining == 13'd1) compose_state <= COMPOSE_IDLE;
          end
        COMPOSE_ADDRESS:
          if (issue) compose_state <= COMPOSE_RESPONSE;
        COMPOSE_RESPONSE:
          if (issue) begin
            buffer_read_index <= response_done ? '0 : buffer_read_index + 12'd1;
            compose_remaining <= compose_remaining - 13'd1;
            if (response_done) begin
              records_in_row <= '0;
              trace_turn     <= 1'b1;
              compose_state  <= COMPOSE_IDLE;
            end
          end
        COMPOSE_TRACE_ADDRESS:
          if (issue) compose_state <= COMPOSE_TRACE;
        COMPOSE_TRACE:
          if (issue) begin
            trace_read_index  <= trace_sent ? '0 : trace_read_index + 6'd1;
            compose_remaining <= compose_remaining - 13'd1;
            if (trace_sent) begin
              records_in_row <= '0;
              trace_turn     <= 1'b0;
              send_slot      <= !send_slot;
              compose_state  <= COMPOSE_IDLE;
            end
          end
        default: compose_state <= COMPOSE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_bridge) begin
    if (issue) push_word <= issue_word;
  end

  assign up_push = push_valid;
  always_comb begin
    case (push_source)
      SOURCE_STAGE:  up_push_word = stage_data;
      SOURCE_BUFFER: up_push_word = buffer_data;
      SOURCE_TRACE:  up_push_word = trace_stage_data;
      default:       up_push_word = push_word;
    endcase
  end

endmodule
