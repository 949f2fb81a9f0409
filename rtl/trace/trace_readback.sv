// Reads a range of trace words from the pre-trigger ring and the SDRAM, in trace order.
module trace_readback (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,                   // one cycle
  input  logic [23:0] request_address,           // first trace word
  input  logic [23:0] request_count,             // words, at least one
  input  logic [12:0] request_base,              // ring entry of the oldest pre-trigger sample
  output logic        busy,

  output logic        ring_read,
  output logic [12:0] ring_read_address,
  input  logic [47:0] ring_read_data,            // the cycle after ring_read

  output logic        memory_valid,
  input  logic        memory_ready,
  output logic [22:0] memory_address,
  input  logic        memory_read_valid,
  input  logic [31:0] memory_read_data,

  output logic [31:0] out_data,
  output logic [23:0] out_address,               // trace word of out_data
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last
);

  // The trace is one stream of 48-bit samples packed into 32-bit words, two
  // samples in three words. Words 0 to 12287 hold the 8192 ring samples,
  // oldest first, the SDRAM words follow, and words past the end read as 0.
  localparam logic [23:0] RING_WORDS = 24'd12288;
  localparam int          DEPTH      = 16;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_START,
    STATE_DIVIDE,
    STATE_RING,
    STATE_MEMORY,
    STATE_ZERO,
    STATE_DRAIN
  } state_t;

  state_t      state;
  logic [23:0] left;                           // words still to issue
  logic        left_small;                     // left below 8 in the previous cycle
  logic        left_final;                     // one word left
  logic        final_issued;                   // the last read is in flight
  logic [12:0] base;
  logic [23:0] memory_word;                    // bit 23 set past the end of the SDRAM
  logic        memory_top;                     // memory_word within 0x7FFFF8 to 0x7FFFFF in the previous cycle
  logic        start_ring, start_memory;

  logic [13:0] dividend;
  logic [3:0]  divide_step;
  logic [1:0]  remainder;
  logic [2:0]  partial;
  logic [11:0] pair;
  logic        pair_last;                      // pair 4095 in the previous cycle
  logic [1:0]  phase;
  logic [5:0]  ring_step;                      // 0 even read, 1 odd read, 4 even data, 5 odd data
  logic        ring_full;                      // both samples of the pair are loaded
  logic [47:0] even_sample, odd_sample, ring_data_near, ring_data;

  logic        ring_emit, zero_emit, read_issue, issue;
  logic        spare_read_valid;
  logic [22:0] spare_read_address;

  logic [32:0] storage [DEPTH];
  logic [4:0]  write_index, read_index;
  logic [4:0]  reserved, reserved_next, in_flight;
  logic        room, no_reads;                 // flags of the counts
  logic        push, push_last, pop, release_word, issued, released, written;
  logic [31:0] push_data;
  logic [32:0] written_word;

  // ISSUE
  // Every word is given an output entry when it is issued, because SDRAM
  // read data cannot wait. The count of given entries covers the storage,
  // the output register and the reads in flight. It is kept one cycle late
  // to stay off the issue logic, so one entry is held back for the cycle
  // not yet counted.
  assign partial    = {remainder, dividend[13]};
  assign ring_emit  = state == STATE_RING && ring_full && room && no_reads;
  assign zero_emit  = state == STATE_ZERO && room && no_reads;
  assign read_issue = state == STATE_MEMORY && room && !spare_read_valid;
  assign issue      = ring_emit || zero_emit || read_issue;

  assign reserved_next = reserved + 5'(issued) - 5'(released);

  // The end tests use the high bits of a counter from the previous cycle.
  // The counters move by one a cycle, so those bits cannot have changed by
  // the time the low bits reach the end, and each test is a single LUT.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      busy         <= 1'b0;
      left         <= '0;
      left_small   <= 1'b0;
      left_final   <= 1'b0;
      final_issued <= 1'b0;
      base         <= '0;
      memory_word  <= '0;
      memory_top   <= 1'b0;
      start_ring   <= 1'b0;
      start_memory <= 1'b0;
      dividend     <= '0;
      divide_step  <= '0;
      remainder    <= '0;
      pair         <= '0;
      pair_last    <= 1'b0;
      phase        <= '0;
      ring_step    <= '0;
      ring_full    <= 1'b0;
      even_sample  <= '0;
      odd_sample   <= '0;
      in_flight    <= '0;
      no_reads     <= 1'b1;
    end else begin
      if (issue) begin
        left       <= left - 1'b1;
        left_final <= left_small && left[2:0] == 3'd2;
      end
      left_small <= left[23:3] == '0;
      memory_top <= memory_word[23:3] == 21'h0FFFFF;
      pair_last  <= pair == 12'hFFF;
      if (read_issue && left_final) final_issued <= 1'b1;
      in_flight <= in_flight + 5'(read_issue) - 5'(memory_read_valid);

      // A ring or zero word waits until every SDRAM read is back. The state
      // test covers a read issued in the last MEMORY cycle, which the count
      // shows only one cycle later.
      no_reads <= in_flight == '0 && state != STATE_MEMORY;

      ring_step <= ring_step << 1;
      if (ring_step[4]) even_sample <= ring_data;
      if (ring_step[5]) odd_sample  <= ring_data;
      if (ring_step[5]) ring_full   <= 1'b1;

      case (state)
        // The request fields are held by the crossing until the next
        // request, so they are decoded one cycle after the request.
        STATE_IDLE:
          if (request) begin
            busy  <= 1'b1;
            state <= STATE_LOAD;
          end

        STATE_LOAD: begin
          left         <= request_count;
          left_final   <= request_count == 24'd1;
          final_issued <= 1'b0;
          base         <= request_base;
          memory_word  <= request_address - RING_WORDS;
          start_ring   <= request_address < RING_WORDS;
          start_memory <= request_address < RING_WORDS + 24'h800000;
          dividend     <= request_address[13:0];
          divide_step  <= '0;
          remainder    <= '0;
          if (request_count != '0) state <= STATE_START;
          else                     state <= STATE_DRAIN;
        end

        STATE_START: begin
          if (start_ring) memory_word <= '0;
          if (start_ring)        state <= STATE_DIVIDE;
          else if (start_memory) state <= STATE_MEMORY;
          else                   state <= STATE_ZERO;
        end

        // The first ring word is split into pair and phase by a restoring
        // division by three, one quotient bit a cycle.
        STATE_DIVIDE: begin
          dividend    <= dividend << 1;
          remainder   <= partial >= 3'd3 ? 2'(partial - 3'd3) : partial[1:0];
          pair        <= {pair[10:0], partial >= 3'd3};
          divide_step <= divide_step + 1'b1;
          if (divide_step == 4'd13) begin
            phase     <= partial >= 3'd3 ? 2'(partial - 3'd3) : partial[1:0];
            ring_step <= 6'b000001;
            ring_full <= 1'b0;
            state     <= STATE_RING;
          end
        end

        // Both samples of a pair are read, even then odd, before its words
        // are sent, also when the first word needs the odd one alone.
        STATE_RING:
          if (ring_emit) begin
            phase <= phase == 2'd2 ? 2'd0 : phase + 1'b1;
            if (phase == 2'd2) begin
              pair      <= pair + 1'b1;
              ring_full <= 1'b0;
              if (!left_final && !pair_last) ring_step <= 6'b000001;
            end
            if (left_final)                      state <= STATE_DRAIN;
            else if (phase == 2'd2 && pair_last) state <= STATE_MEMORY;
          end

        STATE_MEMORY:
          if (read_issue) begin
            memory_word <= memory_word + 1'b1;
            if (left_final)                                   state <= STATE_DRAIN;
            else if (memory_top && memory_word[2:0] == 3'd7) state <= STATE_ZERO;
          end

        STATE_ZERO:
          if (zero_emit && left_final) state <= STATE_DRAIN;

        STATE_DRAIN:
          if (reserved == '0 && !issued) begin
            busy  <= 1'b0;
            state <= STATE_IDLE;
          end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // RING READS
  // The address is registered in front of the RAM. The RAM output is slow and
  // spread over 24 blocks, so it is registered twice, and each first register
  // can sit beside its block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ring_read <= 1'b0;
    else        ring_read <= ring_step[0] || ring_step[1];
  end

  always_ff @(posedge clk) begin
    ring_read_address <= base + {pair, ring_step[1]};
    ring_data_near    <= ring_read_data;
    ring_data         <= ring_data_near;
  end

  // SDRAM READS
  // Reads are issued into a two-entry queue, so the counts never wait for
  // the memory port's ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_valid     <= 1'b0;
      spare_read_valid <= 1'b0;
    end else if (!memory_valid || memory_ready) begin
      memory_valid     <= spare_read_valid || read_issue;
      spare_read_valid <= 1'b0;
    end else if (read_issue) begin
      spare_read_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!memory_valid || memory_ready)               memory_address     <= spare_read_valid ? spare_read_address
                                                                                            : memory_word[22:0];
    if (read_issue && memory_valid && !memory_ready) spare_read_address <= memory_word[22:0];
  end

  // OUTPUT FIFO
  always_comb begin
    case (phase)
      2'd0:    push_data = even_sample[47:16];
      2'd1:    push_data = {even_sample[15:0], odd_sample[47:32]};
      default: push_data = odd_sample[31:0];
    endcase
    if (state == STATE_ZERO) push_data = '0;
    if (memory_read_valid)   push_data = memory_read_data;
  end

  assign push         = ring_emit || zero_emit || memory_read_valid;
  assign push_last    = memory_read_valid ? final_issued && in_flight == 5'd1 : left_final;
  assign pop          = write_index != read_index && (!out_valid || out_ready);
  assign release_word = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written     <= 1'b0;
      write_index <= '0;
      read_index  <= '0;
      issued      <= 1'b0;
      released    <= 1'b0;
      reserved    <= '0;
      room        <= 1'b1;
      out_valid   <= 1'b0;
    end else begin
      written  <= push;
      issued   <= issue;
      released <= release_word;
      reserved <= reserved_next;
      room     <= reserved_next < 5'(DEPTH - 1);
      if (written) write_index <= write_index + 1'b1;
      if (pop)     read_index  <= read_index + 1'b1;
      if (pop)            out_valid <= 1'b1;
      else if (out_ready) out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                           out_address <= '0;
    else if (state == STATE_IDLE)         out_address <= request_address;
    else if (release_word)                out_address <= out_address + 1'b1;
  end

  always_ff @(posedge clk) begin
    written_word <= {push_last, push_data};
    if (written) storage[write_index[3:0]] <= written_word;
    if (pop)     {out_last, out_data}      <= storage[read_index[3:0]];
  end

endmodule
