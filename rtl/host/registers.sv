// Register map, configuration banks and domain reset requests.
module registers
  import ipd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // REGISTER PORT
  input  logic                  reg_request_valid,
  output logic                  reg_request_ready,
  input  logic                  reg_request_write,
  input  logic [15:0]           reg_request_address,
  input  logic [31:0]           reg_request_data,
  input  logic                  reg_request_burst_start,
  input  logic [12:0]           reg_request_burst_count,
  output logic                  reg_response_valid,
  output logic [31:0]           reg_response_data,
  output logic                  reg_response_refused,

  // STATUS INPUTS
  input  logic [7:0]            tap_link_up,
  input  logic [7:0]            tap_in_reset,
  input  logic [7:0]            engine_running,       // gate of engine n open
  input  logic                  record_overflow,
  input  logic [1:0]            bank_busy,            // any engine
  input  logic [47:0]           time_now,
  input  logic                  pps_lost,
  input  logic [47:0]           pps_capture,          // of the last PPS record the merge took
  input  logic [31:0]           pps_edges,
  input  logic [31:0]           pps_refused,

  // COUNTER READ PORT
  output logic [3:0]            counter_offset,
  output logic [7:0]            counter_strobe,
  input  logic [7:0][31:0]      counter_data,

  // BANKS
  output logic                  active_bank,
  output logic                  active_valid,
  output logic                  swap_pending,         // until no engine holds a frame of the old bank
  output logic [1:0][127:0]     bank_key,
  output logic [1:0][8:0]       bank_prefix,
  output logic [1:0][15:0]      bank_vxlan_port,
  output logic [1:0][16:0]      bank_geneve,          // bit 16 enable, port in 15:0
  output logic [1:0][SERVICES-1:0] bank_services,
  output logic [1:0][31:0]      bank_threshold,
  output logic                  template_write,
  output logic [8:0]            template_address,
  output logic [31:0]           template_data,
  output logic                  rule_write,
  output logic [9:0]            rule_address,         // {bank, rule, word}
  output logic [31:0]           rule_data,

  // TAP ENABLE
  output logic [7:0]            tap_enable,

  // MERGE SETTINGS
  output logic [31:0]           timebase_interval,
  output logic [11:0]           drop_resume,

  // PPS LIMITS
  output logic [31:0]           pps_period,
  output logic [31:0]           pps_window,
  output logic [31:0]           pps_timeout,
  output logic                  pps_limits_write,     // a limit was written

  // DOMAIN RESETS
  output logic                  reset_core_pulse,
  output logic                  reset_time_pulse,
  output logic                  reset_bridge_pulse,
  output logic [7:0]            reset_tap_pulse,

  // TRACE WINDOW
  output logic                  trace_reg_write,      // the cycle after the access
  output logic [3:0]            trace_reg_address,    // from the access cycle until the next access
  output logic [31:0]           trace_reg_write_data,
  input  logic [31:0]           trace_reg_read_data   // the cycle after trace_reg_address
);

  localparam logic [31:0] INTERVAL_MIN  = 32'h0000_0400;
  localparam logic [31:0] INTERVAL_MAX  = 32'h4000_0000;
  localparam logic [31:0] INTERVAL_INIT = 32'h0100_0000;
  localparam logic [11:0] RESUME_INIT   = 12'd512;
  localparam logic [31:0] RESUME_MIN    = 32'd4;     // the drop record and a timebase and PPS record after it
  localparam logic [31:0] PERIOD_INIT   = 32'd125_000_000;
  localparam logic [31:0] PERIOD_MIN    = 32'h0000_1000;
  localparam logic [31:0] PERIOD_MAX    = 32'h4000_0000;
  localparam logic [31:0] WINDOW_INIT   = 32'd12_500;
  localparam logic [31:0] WINDOW_MIN    = 32'h0000_0010;
  localparam logic [31:0] WINDOW_MAX    = 32'h1000_0000;
  localparam logic [31:0] TIMEOUT_INIT  = 32'd137_500_000;
  localparam logic [31:0] TIMEOUT_MIN   = 32'h0000_1000;
  localparam logic [31:0] TIMEOUT_MAX   = 32'h8000_0000;
  localparam int          SWAP_SETTLE   = 8;     // engines show bank_busy for a START that met the swap by then
  localparam int          SWAP_SPACING  = 8192;  // core cycles from the clear of a swap to the next one accepted
  localparam logic [15:0] REG_TRACE     = 16'h0020;  // 16 trace capture registers

  // REQUEST DECODE

  logic        accept;
  logic        read_stage;
  logic        is_bank, is_counter, is_trace;
  logic [9:0]  bank_offset;
  logic        bank_store;
  logic        bank_refused;
  logic        swap_request, swap_refused;
  logic [31:0] store_data;

  assign reg_request_ready = !read_stage && !reg_response_valid;
  assign accept            = reg_request_valid && reg_request_ready;

  assign is_bank      = reg_request_address[15:10] == REG_BANK[15:10];
  assign is_counter   = reg_request_address[15:7] == REG_TAP_COUNTERS[15:7];
  assign is_trace     = reg_request_address[15:4] == REG_TRACE[15:4];
  assign bank_offset  = reg_request_address[9:0];

  logic [1:0]  bank_loaded;
  logic        shadow_bank;
  logic [$clog2(SWAP_SPACING)-1:0] spacing_count;
  logic        spacing_running;                      // STATUS bit 6

  assign shadow_bank     = !active_bank;
  assign spacing_running = spacing_count != '0;
  assign bank_store   = accept && reg_request_write && is_bank && !swap_pending;
  assign bank_refused = accept && reg_request_write && is_bank && swap_pending;
  assign swap_request = accept && reg_request_write && reg_request_address == REG_SWAP && reg_request_data[0];
  assign swap_refused = swap_request && (swap_pending || spacing_count != '0 || !bank_loaded[shadow_bank]);

  // A prefix length above the limit is stored as the limit, in the copy too.
  assign store_data = bank_offset == BANK_PREFIX && reg_request_data > 32'(PREFIX_MAX) ?
                      32'(PREFIX_MAX) : reg_request_data;

  // SWAP AND STATUS
  // Swaps back to back would keep the rotor sending both banks, so a swap is refused
  // until SWAP_SPACING cycles after the previous one cleared. The count starts one short,
  // because a request is decided in the cycle before the edge that accepts it. A core
  // reset clears it, so the first swap after a reset is not held back.

  logic       refused_flag;
  logic [2:0] settle_count;
  logic [1:0] bank_busy_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank    <= 1'b0;
      active_valid   <= 1'b0;
      swap_pending   <= 1'b0;
      settle_count   <= '0;
      spacing_count  <= '0;
      bank_busy_seen <= '0;
      refused_flag   <= 1'b0;
    end else begin
      bank_busy_seen <= bank_busy;

      if (swap_request && !swap_refused) begin
        active_bank  <= shadow_bank;
        active_valid <= 1'b1;
        swap_pending <= 1'b1;
        settle_count <= 3'(SWAP_SETTLE - 1);
      end else if (swap_pending) begin
        if (settle_count != 0) begin
          settle_count <= settle_count - 3'd1;
        end else if (!bank_busy_seen[shadow_bank]) begin
          swap_pending  <= 1'b0;
          spacing_count <= $bits(spacing_count)'(SWAP_SPACING - 1);
        end
      end

      if (!swap_pending && spacing_count != '0) spacing_count <= spacing_count - 1'b1;

      if (swap_refused || bank_refused) refused_flag <= 1'b1;
      else if (accept && reg_request_write && reg_request_address == REG_STATUS_CLEAR && reg_request_data[4])
        refused_flag <= 1'b0;
    end
  end

  // BANK LOAD TRACKING

  // Only one write command of the whole bank, with every word stored, marks the
  // shadow bank loaded. Anything else that arrives ends the tracking.
  logic       load_active;
  logic [9:0] load_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_next   <= '0;
      bank_loaded <= '0;
    end else if (accept) begin
      load_active <= 1'b0;
      if (bank_store && reg_request_burst_start) begin
        load_active <= bank_offset == 10'd0 && reg_request_burst_count == 13'(BANK_WORDS);
        load_next   <= 10'd1;
      end else if (bank_store && load_active && bank_offset == load_next) begin
        load_next <= load_next + 10'd1;
        if (load_next == 10'(BANK_WORDS - 1)) bank_loaded[shadow_bank] <= 1'b1;
        else                                  load_active <= 1'b1;
      end
    end
  end

  // BANK COPIES

  logic [31:0] key_word [2][4];
  logic [8:0]  prefix [2];
  logic [15:0] vxlan_port [2];
  logic [16:0] geneve [2];
  logic [SERVICES-1:0] services [2];
  logic [31:0] threshold [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        for (int i = 0; i < 4; i++) key_word[b][i] <= '0;
        prefix[b]     <= '0;
        vxlan_port[b] <= '0;
        geneve[b]     <= '0;
        services[b]   <= '0;
        threshold[b]  <= '0;
      end
    end else if (bank_store) begin
      if (bank_offset[9:2] == BANK_KEY[9:2]) key_word[shadow_bank][bank_offset[1:0]] <= store_data;
      if (bank_offset == BANK_PREFIX)        prefix[shadow_bank]                     <= store_data[8:0];
      if (bank_offset == BANK_VXLAN_PORT)    vxlan_port[shadow_bank]                 <= store_data[15:0];
      if (bank_offset == BANK_GENEVE)        geneve[shadow_bank]                     <= store_data[16:0];
      if (bank_offset == BANK_SERVICES)      services[shadow_bank]                   <= store_data[SERVICES-1:0];
      if (bank_offset == BANK_THRESHOLD)     threshold[shadow_bank]                  <= store_data;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_key[b]        = {key_word[b][3], key_word[b][2], key_word[b][1], key_word[b][0]};
    assign bank_prefix[b]     = prefix[b];
    assign bank_vxlan_port[b] = vxlan_port[b];
    assign bank_geneve[b]     = geneve[b];
    assign bank_services[b]   = services[b];
    assign bank_threshold[b]  = threshold[b];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_write <= 1'b0;
      rule_write     <= 1'b0;
    end else begin
      template_write <= bank_store && bank_offset[9:8] == BANK_TEMPLATES[9:8];
      rule_write     <= bank_store && (bank_offset[9:8] == 2'b01 || bank_offset[9:8] == 2'b10);
    end
  end

  always_ff @(posedge clk) begin
    if (bank_store) begin
      template_address <= {shadow_bank, bank_offset[7:0]};
      template_data    <= store_data;
      rule_address     <= {shadow_bank, bank_offset[8:0] - 9'h100};
      rule_data        <= store_data;
    end
  end

  // Host reads of the shadow bank come from this copy.
  logic [31:0] bank_read_data;

  ipd_sram_sdp #(.WIDTH(32), .DEPTH_LOG2(11)) u_bank_copy (
    .clk        (clk),
    .wr_en      (bank_store),
    .wr_address ({shadow_bank, bank_offset}),
    .wr_data    (store_data),
    .rd_en      (accept && !reg_request_write && is_bank),
    .rd_address ({shadow_bank, bank_offset}),
    .rd_data    (bank_read_data)
  );

  // PLAIN REGISTERS

  logic [15:0] time_high, pps_high;

  function automatic logic [31:0] clamp(input logic [31:0] value, input logic [31:0] low, input logic [31:0] high);
    return value < low ? low : value > high ? high : value;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timebase_interval  <= INTERVAL_INIT;
      drop_resume        <= RESUME_INIT;
      time_high          <= '0;
      pps_high           <= '0;
      pps_period         <= PERIOD_INIT;
      pps_window         <= WINDOW_INIT;
      pps_timeout        <= TIMEOUT_INIT;
      pps_limits_write   <= 1'b0;
      tap_enable         <= 8'hFF;
      reset_core_pulse   <= 1'b0;
      reset_time_pulse   <= 1'b0;
      reset_bridge_pulse <= 1'b0;
      reset_tap_pulse    <= '0;
    end else begin
      reset_core_pulse   <= 1'b0;
      reset_time_pulse   <= 1'b0;
      reset_bridge_pulse <= 1'b0;
      reset_tap_pulse    <= '0;
      pps_limits_write   <= 1'b0;
      if (accept && reg_request_write) begin
        case (reg_request_address)
          REG_TIMEBASE_INTERVAL:
            timebase_interval <= clamp(reg_request_data, INTERVAL_MIN, INTERVAL_MAX);
          REG_PPS_PERIOD: begin
            pps_period       <= clamp(reg_request_data, PERIOD_MIN, PERIOD_MAX);
            pps_limits_write <= 1'b1;
          end
          REG_PPS_WINDOW: begin
            pps_window       <= clamp(reg_request_data, WINDOW_MIN, WINDOW_MAX);
            pps_limits_write <= 1'b1;
          end
          REG_PPS_TIMEOUT: begin
            pps_timeout      <= clamp(reg_request_data, TIMEOUT_MIN, TIMEOUT_MAX);
            pps_limits_write <= 1'b1;
          end
          REG_DROP_RESUME:
            drop_resume <= 12'(clamp(reg_request_data, RESUME_MIN, 32'(RECORD_FIFO_DEPTH)));
          REG_TAP_ENABLE:
            tap_enable <= reg_request_data[7:0];
          REG_RESET: begin
            reset_core_pulse   <= reg_request_data[0];
            reset_time_pulse   <= reg_request_data[1];
            reset_bridge_pulse <= reg_request_data[2];
            reset_tap_pulse    <= reg_request_data[15:8];
          end
          default: ;
        endcase
      end
      if (accept && !reg_request_write && reg_request_address == REG_TIME_LO) time_high <= time_now[47:32];
      if (accept && !reg_request_write && reg_request_address == REG_PPS_CAPTURE_LO) pps_high <= pps_capture[47:32];
    end
  end

  // TRACE WINDOW
  // The address is passed on in the access cycle, so the trace unit answers in time for
  // the read stage, and is then held. Only one access is in flight, so the write pulse
  // of the next cycle still sees it.
  logic [3:0] trace_address_held;

  assign trace_reg_address = accept ? reg_request_address[3:0] : trace_address_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_address_held   <= '0;
      trace_reg_write      <= 1'b0;
      trace_reg_write_data <= '0;
    end else begin
      trace_reg_write <= accept && reg_request_write && is_trace;
      if (accept) begin
        trace_address_held   <= reg_request_address[3:0];
        trace_reg_write_data <= reg_request_data;
      end
    end
  end

  // READ MUX

  typedef enum logic [1:0] {
    SOURCE_PLAIN,
    SOURCE_BANK,
    SOURCE_COUNTER,
    SOURCE_TRACE
  } read_source_t;

  read_source_t read_source;
  logic [31:0]  plain_data, plain_data_held;
  logic [2:0]   counter_tap;
  logic         read_refused;

  assign counter_offset = reg_request_address[3:0];
  always_comb begin
    counter_strobe = '0;
    if (accept && !reg_request_write && is_counter && reg_request_address[3:0] <= 4'(COUNTER_SAMPLED_OUT))
      counter_strobe[reg_request_address[6:4]] = 1'b1;
  end

  always_comb begin
    plain_data = '0;
    if (!reg_request_write) begin
      case (reg_request_address)
        REG_ID:                plain_data = ID_VALUE;
        REG_VERSION:           plain_data = VERSION_VALUE;
        REG_STATUS:            plain_data = {engine_running, tap_in_reset, tap_link_up, pps_lost, spacing_running,
                                             record_overflow, refused_flag, bank_loaded[shadow_bank], swap_pending,
                                             active_valid, active_bank};
        REG_TIMEBASE_INTERVAL: plain_data = timebase_interval;
        REG_DROP_RESUME:       plain_data = 32'(drop_resume);
        REG_RECORD_FIFO_DEPTH: plain_data = 32'(RECORD_FIFO_DEPTH);
        REG_TAP_ENABLE:        plain_data = 32'(tap_enable);
        REG_TIME_LO:           plain_data = time_now[31:0];
        REG_TIME_HI:           plain_data = 32'(time_high);
        REG_PPS_CAPTURE_LO:    plain_data = pps_capture[31:0];
        REG_PPS_CAPTURE_HI:    plain_data = 32'(pps_high);
        REG_PPS_PERIOD:        plain_data = pps_period;
        REG_PPS_WINDOW:        plain_data = pps_window;
        REG_PPS_TIMEOUT:       plain_data = pps_timeout;
        REG_PPS_EDGES:         plain_data = pps_edges;
        REG_PPS_REFUSED:       plain_data = pps_refused;
        default:               plain_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage           <= 1'b0;
      read_source          <= SOURCE_PLAIN;
      read_refused         <= 1'b0;
      reg_response_valid   <= 1'b0;
      reg_response_refused <= 1'b0;
    end else begin
      read_stage         <= accept;
      reg_response_valid <= read_stage;
      if (accept) begin
        if (!reg_request_write && is_bank)       read_source <= SOURCE_BANK;
        else if (counter_strobe != 0)            read_source <= SOURCE_COUNTER;
        else if (!reg_request_write && is_trace) read_source <= SOURCE_TRACE;
        else                                     read_source <= SOURCE_PLAIN;
        read_refused <= swap_refused || bank_refused;
      end
      if (read_stage) reg_response_refused <= read_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      plain_data_held <= plain_data;
      counter_tap     <= reg_request_address[6:4];
    end
    if (read_stage) begin
      case (read_source)
        SOURCE_BANK:    reg_response_data <= bank_read_data;
        SOURCE_COUNTER: reg_response_data <= counter_data[counter_tap];
        SOURCE_TRACE:   reg_response_data <= trace_reg_read_data;
        default:        reg_response_data <= plain_data_held;
      endcase
    end
  end

endmodule
