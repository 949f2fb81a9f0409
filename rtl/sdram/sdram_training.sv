// Read clock training: sweeps clk_read through one cycle, centres it in the passing run and measures the read latency.
module sdram_training #(
  parameter bit TRAINING      = 1'b1,
  parameter int FIXED_PHASE   = 2,       // without training, 0.5 ns behind clk_time
  parameter int FIXED_LATENCY = 9,       // without training, if the probe finds no pattern
  parameter int SETTLE_CYCLES = 32,      // after each PLL phase step
  parameter int VERIFY_ROUNDS = 2,
  parameter int MINIMUM_RUN   = 5        // passing phases in a row that cover the drift allowance
) (
  input  logic        clk,
  input  logic        rst_n,

  // CONTROLLER PORT
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [2:0]  request_address,   // the pattern sits at the start of the SDRAM
  output logic [31:0] request_data,
  input  logic        read_issued,
  input  logic [31:0] read_word,         // crossing output, every cycle
  input  logic        read_valid,        // read return at read_latency
  input  logic [31:0] read_data,
  output logic [3:0]  read_latency,

  // READ CROSSING
  output logic        crossing_restart,
  input  logic        crossing_running,

  // CORE PLL
  output logic [1:0]  phase_select,
  output logic        phase_direction,   // 0 delays clk_read by one step, 1 advances it
  output logic        phase_step,
  output logic        phase_load,

  // RESULT
  output logic        trained,
  output logic        failed,
  output logic [4:0]  phase,
  output logic [4:0]  passing
);

  // Consecutive words complement each other, so every DQ line changes on
  // every word of a burst.
  function automatic logic [31:0] pattern(logic [2:0] index);
    case (index)
      3'd0:    return 32'h5A5AA5A5;
      3'd1:    return 32'hA5A55A5A;
      3'd2:    return 32'h3C3CC3C3;
      3'd3:    return 32'hC3C33C3C;
      3'd4:    return 32'h0FF00FF0;
      3'd5:    return 32'hF00FF00F;
      3'd6:    return 32'h69969669;
      default: return 32'h96696996;
    endcase
  endfunction
  localparam int VERIFY_READS = 8 * VERIFY_ROUNDS;
  localparam int SEARCH_LIMIT = 15;
  localparam int DRAIN_LIMIT  = 32;

  typedef enum logic [3:0] {
    STATE_WAIT,
    STATE_WRITE,
    STATE_SETTLE,
    STATE_RESTART,
    STATE_PROBE,
    STATE_VERIFY,
    STATE_RECORD,
    STATE_STEP,
    STATE_CHOOSE,
    STATE_MOVE,
    STATE_DONE,
    STATE_FAILED
  } state_t;

  state_t      state;
  logic [7:0]  timer;
  logic        final_check;              // the measurement at the chosen phase
  logic        approach;                 // stepping towards the chosen phase
  logic        sweep_done;
  logic        result;
  logic [31:0] passed;                   // one bit per phase
  logic [4:0]  target;

  logic [2:0]  word_index;               // pattern writes
  logic        probe_sent, searching, probe_hit;
  logic [3:0]  search_count;
  logic [4:0]  verify_sent, verify_received;
  logic        verify_armed, verify_error, check_valid, check_bad;

  logic [5:0]  scan, run_length, best_length, passing_count;
  logic [4:0]  best_end;
  logic        scan_done;

  // The core PLL selects CLKOS2 with 01.
  assign phase_select = 2'b01;

  // REQUESTS
  always_comb begin
    request_valid   = 1'b0;
    request_write   = 1'b0;
    request_address = '0;
    request_data    = pattern(word_index);
    case (state)
      STATE_WAIT,
      STATE_WRITE: begin
        request_valid   = 1'b1;
        request_write   = 1'b1;
        request_address = word_index;
      end
      STATE_PROBE:  request_valid = !probe_sent;
      STATE_VERIFY: begin
        request_valid   = verify_armed && verify_sent != 5'(VERIFY_READS);
        request_address = verify_sent[2:0];
      end
      default: ;
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= STATE_WAIT;
      timer            <= '0;
      final_check      <= 1'b0;
      approach         <= 1'b0;
      sweep_done       <= 1'b0;
      result           <= 1'b0;
      passed           <= '0;
      target           <= '0;
      word_index       <= '0;
      probe_sent       <= 1'b0;
      searching        <= 1'b0;
      search_count     <= '0;
      verify_sent      <= '0;
      verify_received  <= '0;
      verify_armed     <= 1'b0;
      verify_error     <= 1'b0;
      probe_hit        <= 1'b0;
      check_valid      <= 1'b0;
      check_bad        <= 1'b0;
      scan             <= '0;
      run_length       <= '0;
      best_length      <= '0;
      best_end         <= '0;
      passing_count    <= '0;
      scan_done        <= 1'b0;
      read_latency     <= 4'(FIXED_LATENCY);
      crossing_restart <= 1'b0;
      phase_direction  <= 1'b0;
      phase_step       <= 1'b0;
      phase_load       <= 1'b0;
      trained          <= 1'b0;
      failed           <= 1'b0;
      phase            <= '0;
      passing          <= '0;
    end else begin
      timer <= timer + 1'b1;

      // Both data compares are registered, so each result is one cycle late.
      probe_hit   <= read_word == pattern(3'd0);
      check_valid <= read_valid && verify_armed;
      check_bad   <= read_data != pattern(verify_received[2:0]);

      case (state)
        // The first pattern write waits for the controller to finish its
        // initialization. PHASELOADREG then returns CLKOS2 to its static
        // phase, that of clk_time, and is held for two cycles.
        STATE_WAIT: if (request_ready) begin
          word_index <= word_index + 1'b1;
          state      <= STATE_WRITE;
          timer      <= '0;
          phase_load <= 1'b1;
        end

        STATE_WRITE: begin
          if (timer == 8'd1) phase_load <= 1'b0;
          if (request_ready) word_index <= word_index + 1'b1;
          if (request_ready && word_index == 3'd7) begin
            timer    <= '0;
            state    <= TRAINING ? STATE_SETTLE : STATE_MOVE;
            target   <= 5'(FIXED_PHASE);
            approach <= !TRAINING;
          end
        end

        STATE_SETTLE: if (timer == 8'(SETTLE_CYCLES)) begin
          state <= STATE_RESTART;
          timer <= '0;
        end

        // Each measurement starts from a fresh crossing.
        STATE_RESTART: begin
          crossing_restart <= timer < 8'd2;
          if (timer > 8'd3 && crossing_running) begin
            state        <= STATE_PROBE;
            probe_sent   <= 1'b0;
            searching    <= 1'b0;
            search_count <= '0;
          end
        end

        // One read of the first word finds the latency at this phase.
        STATE_PROBE: begin
          if (request_ready) probe_sent <= 1'b1;
          if (read_issued) begin
            searching    <= 1'b1;
            search_count <= '0;
          end else if (searching) begin
            search_count <= search_count + 1'b1;
            if (probe_hit && search_count != '0) begin
              searching       <= 1'b0;
              read_latency    <= search_count;
              verify_sent     <= '0;
              verify_received <= '0;
              verify_armed    <= 1'b0;
              verify_error    <= 1'b0;
              timer           <= '0;
              state           <= TRAINING ? STATE_VERIFY : STATE_DONE;
            end else if (search_count == 4'(SEARCH_LIMIT)) begin
              searching <= 1'b0;
              result    <= 1'b0;
              state     <= TRAINING ? STATE_RECORD : STATE_DONE;
            end
          end
        end

        // Bursts of the whole pattern come back through the read return. They
        // start once the probe read has left the return pipeline, which still
        // delivered it at the latency it had before.
        STATE_VERIFY: begin
          if (!verify_armed) begin
            verify_armed <= timer == 8'd17;
            if (timer == 8'd17) timer <= '0;
          end
          if (request_valid && request_ready) verify_sent <= verify_sent + 1'b1;
          if (request_valid) timer <= '0;
          if (read_valid && verify_armed) verify_received <= verify_received + 1'b1;
          if (check_valid && check_bad) verify_error <= 1'b1;
          if (verify_received == 5'(VERIFY_READS) && !check_valid) begin
            result <= !verify_error;
            state  <= STATE_RECORD;
          end else if (verify_armed && timer == 8'(DRAIN_LIMIT)) begin
            result <= 1'b0;
            state  <= STATE_RECORD;
          end
        end

        STATE_RECORD: begin
          timer <= '0;
          if (final_check && result) begin
            state <= STATE_DONE;
          end else if (final_check) begin
            state <= STATE_FAILED;
          end else begin
            passed[phase]   <= result;
            sweep_done      <= phase == 5'd31;
            phase_direction <= 1'b0;
            state           <= STATE_STEP;
          end
        end

        // PHASESTEP is held for two cycles and takes effect at its falling
        // edge, with PHASESEL and PHASEDIR set at least a cycle before.
        STATE_STEP: begin
          phase_step <= timer < 8'd2;
          if (timer == 8'd2) begin
            phase <= phase_direction ? phase - 1'b1 : phase + 1'b1;
            timer <= '0;
            if (approach)        state <= STATE_MOVE;
            else if (sweep_done) state <= STATE_CHOOSE;
            else                 state <= STATE_SETTLE;
          end
        end

        // Longest circular run of passing phases, over two turns. A run
        // shorter than MINIMUM_RUN fails, because the phase chosen in it can
        // sit one step or less from the edge of a bit's window, and the drift
        // allowed after training is 0.3 ns.
        STATE_CHOOSE: begin
          if (!scan_done) begin
            scan <= scan + 1'b1;
            if (scan == 6'd63) scan_done <= 1'b1;
            if (passed[scan[4:0]]) begin
              run_length <= run_length == 6'd32 ? run_length : run_length + 1'b1;
              if (run_length >= best_length && run_length != 6'd32) begin
                best_length <= run_length + 1'b1;
                best_end    <= scan[4:0];
              end
              if (!scan[5]) passing_count <= passing_count + 1'b1;
            end else begin
              run_length <= '0;
            end
          end else begin
            passing  <= passing_count[5] ? 5'd31 : passing_count[4:0];
            target   <= best_end - 5'((best_length - 1'b1) >> 1);
            approach <= 1'b1;
            if (best_length < 6'(MINIMUM_RUN)) state <= STATE_FAILED;
            else                               state <= STATE_MOVE;
          end
        end

        STATE_MOVE: begin
          timer <= '0;
          if (phase == target) begin
            approach    <= 1'b0;
            final_check <= 1'b1;
            state       <= STATE_SETTLE;
          end else begin
            phase_direction <= target > 5'd16;
            state           <= STATE_STEP;
          end
        end

        STATE_DONE:   trained <= 1'b1;
        STATE_FAILED: failed  <= 1'b1;
        default:      state   <= STATE_WAIT;
      endcase
    end
  end

endmodule
