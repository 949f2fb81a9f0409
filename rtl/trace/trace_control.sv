// Trace registers, trigger, pre-trigger ring and post-trigger capture in the core domain.
module trace_control #(
  parameter int FIFO_DEPTH_LOG2 = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_write,
  input  logic [3:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,               // the cycle after reg_address

  output logic [2:0]  probe_select,
  input  logic [47:0] sample,
  input  logic        sample_trigger,

  output logic        ring_write,
  output logic [12:0] ring_write_address,
  output logic [47:0] ring_write_data,

  output logic        fifo_write,
  output logic [49:0] fifo_write_data,             // {end, first, sample}
  input  logic        fifo_ready,
  input  logic [FIFO_DEPTH_LOG2:0] fifo_free,
  input  logic [18:0] memory_status,               // synchronized from the SDRAM controller

  input  logic        report,                      // the time side has stored a capture
  input  logic [26:0] report_data,                 // {tag, samples stored}

  output logic        read_start,                  // one cycle, with read_request
  output logic [60:0] read_request,                // {ring base, count, address}
  input  logic        read_crossing_busy,
  input  logic        readback_busy                // synchronized from the time side
);

  localparam int          RING_SAMPLES = 8192;
  localparam int          ARM_WAIT     = 3;              // probe mux stages
  localparam int          FIFO_DEPTH   = 2**FIFO_DEPTH_LOG2;
  localparam logic [22:0] POST_MAX     = 23'd5592405;  // 2^23 words of 32 bits at 48 bits a sample

  // REGISTER OFFSETS
  localparam logic [3:0] TRACE_CONTROL          = 4'h0;
  localparam logic [3:0] TRACE_STATUS           = 4'h1;
  localparam logic [3:0] TRACE_TRIGGER_MASK_LO  = 4'h2;
  localparam logic [3:0] TRACE_TRIGGER_MASK_HI  = 4'h3;
  localparam logic [3:0] TRACE_TRIGGER_VALUE_LO = 4'h4;
  localparam logic [3:0] TRACE_TRIGGER_VALUE_HI = 4'h5;
  localparam logic [3:0] TRACE_POST_DEPTH       = 4'h6;
  localparam logic [3:0] TRACE_POST_COUNT       = 4'h7;
  localparam logic [3:0] TRACE_PRE_COUNT        = 4'h8;
  localparam logic [3:0] TRACE_READ_ADDRESS     = 4'h9;
  localparam logic [3:0] TRACE_READ_COUNT       = 4'hA;
  localparam logic [3:0] TRACE_FIFO_PEAK        = 4'hB;
  localparam logic [3:0] TRACE_PRE_DEPTH        = 4'hC;
  localparam logic [3:0] TRACE_MEMORY           = 4'hD;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PRE,
    STATE_POST,
    STATE_FLUSH
  } state_t;

  state_t      state;
  logic        pattern_enable, input_enable;
  logic [47:0] mask, value;
  logic [22:0] post_depth, post_count, taken;
  logic [13:0] pre_count, pre_depth;
  logic [FIFO_DEPTH_LOG2:0] fifo_low;           // fewest free write FIFO entries seen
  logic [23:0] read_address, read_count;
  logic        triggered, done, overflow, refused;
  logic        force_pending, stop_pending;
  logic [12:0] write_pointer, ring_base;
  logic [3:0]  tag;
  logic        end_pending;
  logic [11:0] resend_timer;
  logic        reading;

  // COMMANDS
  // For two cycles after a reset the synchronized readback state is not yet
  // known, so a write that comes then is held whole and carried out once it
  // is. A refused request drops the rest of its write, so a refused ARM
  // cannot change the engine or the sources of a capture. The register unit
  // sends at most one access in three cycles, so one held write is enough.
  // A capture also waits for the write FIFO and the SDRAM to be ready,
  // which after a time reset takes the SDRAM power-up wait.
  logic        write_held;
  logic [3:0]  held_address;
  logic [31:0] held_data;
  logic        command_write;
  logic [3:0]  command_address;
  logic [31:0] command_data;
  logic        control_write, status_write, count_write, control_taken, count_taken;
  logic        arm, stop, force_trigger, read_request_valid, request_blocked;
  logic [1:0]  settle;
  logic        settled, arm_asked, arm_force, read_asked, busy_seen, memory_up;
  logic [1:0]  arm_age;
  logic        begin_capture, arm_accepted, read_accepted;

  assign command_write      = settled && (write_held || reg_write);
  assign command_address    = write_held ? held_address : reg_address;
  assign command_data       = write_held ? held_data : reg_write_data;
  assign control_write      = command_write && command_address == TRACE_CONTROL;
  assign status_write       = command_write && command_address == TRACE_STATUS;
  assign count_write        = command_write && command_address == TRACE_READ_COUNT;
  assign settled            = settle[1];
  assign busy_seen          = settled && (read_crossing_busy || readback_busy);
  assign reading            = read_asked || busy_seen;
  assign request_blocked    = state != STATE_IDLE || arm_asked || read_asked || busy_seen;
  assign control_taken      = control_write && !(command_data[0] && request_blocked);
  assign count_taken        = count_write && !(command_data[23:0] != '0 && request_blocked);
  assign arm                = control_write && command_data[0];
  assign stop               = control_taken && command_data[1];
  assign force_trigger      = control_taken && command_data[2];
  assign read_request_valid = count_write && command_data[23:0] != '0;
  assign begin_capture      = arm_asked && arm_age == 2'(ARM_WAIT) && settled && !read_crossing_busy &&
                              !readback_busy && fifo_ready && memory_up;
  assign read_start         = read_asked && settled && !read_crossing_busy && !readback_busy;
  assign arm_accepted       = arm && !request_blocked;
  assign read_accepted      = read_request_valid && !request_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                     write_held <= 1'b0;
    else if (!settled && reg_write) write_held <= 1'b1;
    else if (settled)               write_held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!settled && reg_write) begin
      held_address <= reg_address;
      held_data    <= reg_write_data;
    end
  end

  // The engine written with ARM passes the probe mux and the sample stage
  // before it shows, so the capture waits as long, and its first ring
  // sample is already from that engine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                         arm_age <= '0;
    else if (!arm_asked)                arm_age <= '0;
    else if (arm_age != 2'(ARM_WAIT))   arm_age <= arm_age + 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle     <= '0;
      arm_asked  <= 1'b0;
      arm_force  <= 1'b0;
      read_asked <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (arm_accepted) begin
        arm_asked <= 1'b1;
        arm_force <= force_trigger;
      end else if (arm_asked && (begin_capture || stop)) begin
        arm_asked <= 1'b0;
      end
      if (read_accepted)   read_asked <= 1'b1;
      else if (read_start) read_asked <= 1'b0;
    end
  end

  // SAMPLE STAGE
  logic [47:0] sample_held;
  logic        match, trigger_input;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_held   <= '0;
      match         <= 1'b0;
      trigger_input <= 1'b0;
    end else begin
      sample_held   <= sample;
      match         <= ((sample ^ value) & mask) == '0;
      trigger_input <= sample_trigger;
    end
  end

  // CAPTURE
  logic pre_reached, trigger_now, ring_take, post_take, post_full, lost, report_match;

  assign pre_reached = pre_count >= pre_depth;
  assign trigger_now = state == STATE_PRE && pre_reached &&
                       (pattern_enable && match || input_enable && trigger_input || force_pending);
  assign ring_take   = state == STATE_PRE && !trigger_now && !stop_pending;
  assign post_full   = taken == post_depth;
  assign post_take   = (trigger_now || state == STATE_POST) && !stop_pending && !post_full;
  assign lost        = post_take && !fifo_ready;
  assign report_match = report && report_data[26:23] == tag;

  always_comb begin
    fifo_write      = 1'b0;
    fifo_write_data = {2'b00, sample_held};
    if (post_take) begin
      fifo_write      = 1'b1;
      fifo_write_data = {1'b0, taken == '0, sample_held};
    end else if (state == STATE_FLUSH && end_pending && !report_match) begin
      fifo_write      = 1'b1;
      fifo_write_data = {2'b10, 21'd0, tag, taken};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      triggered     <= 1'b0;
      done          <= 1'b0;
      overflow      <= 1'b0;
      force_pending <= 1'b0;
      stop_pending  <= 1'b0;
      taken         <= '0;
      post_count    <= '0;
      pre_count     <= '0;
      fifo_low      <= (FIFO_DEPTH_LOG2+1)'(FIFO_DEPTH);
      write_pointer <= '0;
      ring_base     <= '0;
      tag           <= '0;
      end_pending   <= 1'b0;
      resend_timer  <= '0;
    end else begin
      case (state)
        STATE_IDLE:
          if (begin_capture && !stop) begin
            state         <= STATE_PRE;
            force_pending <= arm_force;
            stop_pending  <= 1'b0;
            taken         <= '0;
            pre_count     <= '0;
            fifo_low      <= (FIFO_DEPTH_LOG2+1)'(FIFO_DEPTH);
            tag           <= tag + 1'b1;
          end

        STATE_PRE: begin
          if (ring_take) begin
            write_pointer <= write_pointer + 1'b1;
            if (pre_count != 14'(RING_SAMPLES)) pre_count <= pre_count + 1'b1;
          end
          if (stop_pending) begin
            ring_base   <= write_pointer;
            state       <= STATE_FLUSH;
            end_pending <= 1'b1;
          end else if (trigger_now) begin
            ring_base     <= write_pointer;
            triggered     <= 1'b1;
            force_pending <= 1'b0;
            state         <= STATE_POST;
          end
        end

        STATE_POST:
          if (stop_pending || post_full || lost) begin
            state       <= STATE_FLUSH;
            end_pending <= 1'b1;
          end

        default:
          // An END lost in a time reset is written again, because nothing
          // else would finish the capture. The time side reports each END,
          // and only the report with the capture's own tag is taken.
          if (report_match) begin
            post_count  <= report_data[22:0];
            overflow    <= overflow || report_data[22:0] != taken;
            done        <= 1'b1;
            end_pending <= 1'b0;
            state       <= STATE_IDLE;
          end else if (end_pending) begin
            if (fifo_ready) begin
              end_pending  <= 1'b0;
              resend_timer <= '0;
            end
          end else begin
            resend_timer <= resend_timer + 1'b1;
            if (resend_timer == '1) end_pending <= 1'b1;
          end
      endcase

      if (arm_accepted) begin
        triggered <= 1'b0;
        done      <= 1'b0;
        overflow  <= 1'b0;
      end
      if (post_take && fifo_ready) taken <= taken + 1'b1;
      if ((state == STATE_POST || state == STATE_FLUSH) && fifo_free < fifo_low) fifo_low <= fifo_free;
      if (lost) overflow <= 1'b1;
      if (state == STATE_PRE && force_trigger) force_pending <= 1'b1;
      if ((state == STATE_PRE || state == STATE_POST) && stop) stop_pending <= 1'b1;
    end
  end

  // RING WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ring_write <= 1'b0;
    else        ring_write <= ring_take;
  end

  always_ff @(posedge clk) begin
    ring_write_address <= write_pointer;
    ring_write_data    <= sample_held;
  end

  assign read_request = {ring_base, read_count, read_address};

  // MEMORY STATUS
  // Bits 1:0 rise one cycle after the bits they qualify, which may have
  // crossed one cycle later than them. A time reset clears every bit at
  // once, and the others may then cross a cycle ahead of bits 1:0, so they
  // are held from the second cycle with a flag set and read as 0 while both
  // flags are clear.
  logic [1:0]  memory_flags, memory_flags_last;
  logic        memory_held;
  logic [16:0] memory_fields, memory_fields_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_flags_last  <= '0;
      memory_held        <= 1'b0;
      memory_fields_held <= '0;
    end else begin
      memory_flags_last <= memory_status[1:0];
      memory_held       <= memory_flags != '0;
      if (!memory_held) memory_fields_held <= memory_status[18:2];
    end
  end

  assign memory_flags  = memory_status[1:0] & memory_flags_last;
  assign memory_up     = memory_flags[0];
  assign memory_fields = memory_flags == '0 ? '0 : memory_held ? memory_fields_held : memory_status[18:2];

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_enable <= 1'b0;
      input_enable   <= 1'b0;
      probe_select   <= '0;
      mask           <= '0;
      value          <= '0;
      post_depth     <= POST_MAX;
      pre_depth      <= '0;
      read_address   <= '0;
      read_count     <= '0;
      refused        <= 1'b0;
    end else begin
      if (control_taken) begin
        pattern_enable <= command_data[4];
        input_enable   <= command_data[5];
        probe_select   <= command_data[10:8];
      end
      if (count_taken) read_count <= command_data[23:0];

      if (command_write) begin
        case (command_address)
          TRACE_TRIGGER_MASK_LO:  mask[31:0]   <= command_data;
          TRACE_TRIGGER_MASK_HI:  mask[47:32]  <= command_data[15:0];
          TRACE_TRIGGER_VALUE_LO: value[31:0]  <= command_data;
          TRACE_TRIGGER_VALUE_HI: value[47:32] <= command_data[15:0];
          TRACE_POST_DEPTH:       post_depth   <= command_data > 32'(POST_MAX) ? POST_MAX : command_data[22:0];
          TRACE_READ_ADDRESS:     read_address <= command_data[23:0];
          TRACE_PRE_DEPTH:        pre_depth    <= command_data > 32'(RING_SAMPLES) ? 14'(RING_SAMPLES)
                                                                                 : command_data[13:0];
          default: ;
        endcase
      end

      if (status_write && command_data[5]) refused <= 1'b0;
      if ((arm || read_request_valid) && request_blocked) refused <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_data <= '0;
    end else begin
      case (reg_address)
        TRACE_CONTROL:          reg_read_data <= {21'd0, probe_select, 2'd0, input_enable, pattern_enable, 4'd0};
        TRACE_STATUS:           reg_read_data <= {26'd0, refused, reading, overflow, done, triggered,
                                                  arm_asked || state != STATE_IDLE};
        TRACE_TRIGGER_MASK_LO:  reg_read_data <= mask[31:0];
        TRACE_TRIGGER_MASK_HI:  reg_read_data <= {16'd0, mask[47:32]};
        TRACE_TRIGGER_VALUE_LO: reg_read_data <= value[31:0];
        TRACE_TRIGGER_VALUE_HI: reg_read_data <= {16'd0, value[47:32]};
        TRACE_POST_DEPTH:       reg_read_data <= {9'd0, post_depth};
        TRACE_POST_COUNT:       reg_read_data <= {9'd0, post_count};
        TRACE_PRE_COUNT:        reg_read_data <= {18'd0, pre_count};
        TRACE_READ_ADDRESS:     reg_read_data <= {8'd0, read_address};
        TRACE_READ_COUNT:       reg_read_data <= {8'd0, read_count};
        TRACE_FIFO_PEAK:        reg_read_data <= 32'(FIFO_DEPTH) - 32'(fifo_low);
        TRACE_PRE_DEPTH:        reg_read_data <= {18'd0, pre_depth};
        TRACE_MEMORY:           reg_read_data <= {13'd0, memory_fields, memory_flags};
        default:                reg_read_data <= '0;
      endcase
    end
  end

endmodule
