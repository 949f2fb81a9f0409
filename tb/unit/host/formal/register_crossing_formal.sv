// Formal harness for the register crossing with free clocks and resets of either end.
module register_crossing_formal (
  input logic clk_bridge,
  input logic clk_core,
  input logic bridge_reset_request_n,
  input logic core_reset_request_n,
  input logic request_offered,
  input logic ready_offered,
  input logic answer_now,
  input logic answer_refused
);

  logic rst_bridge_n, rst_core_n;

  reset_sync u_bridge_reset (.clk(clk_bridge), .rst_in_n(bridge_reset_request_n), .rst_n(rst_bridge_n));
  reset_sync u_core_reset   (.clk(clk_core),   .rst_in_n(core_reset_request_n),   .rst_n(rst_core_n));

  logic        request_valid, request_ready, request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        request_burst_start;
  logic [12:0] request_burst_count;
  logic        response_valid, response_refused;
  logic [31:0] response_data;
  logic        core_down;
  logic        reg_request_valid, reg_request_ready, reg_request_write;
  logic [15:0] reg_request_address;
  logic [31:0] reg_request_data;
  logic        reg_request_burst_start;
  logic [12:0] reg_request_burst_count;
  logic        reg_response_valid, reg_response_refused;
  logic [31:0] reg_response_data;

  register_crossing dut (.*);

  // POWER-UP
  // Both ends start in reset and stay there for a few edges of each clock, as
  // the board reset does.
  logic [1:0] bridge_edges = 0, core_edges = 0;

  always @(posedge clk_bridge) if (bridge_edges != 3) bridge_edges <= bridge_edges + 1;
  always @(posedge clk_core)   if (core_edges != 3)   core_edges   <= core_edges + 1;

  always @(*) begin
    if ($initstate) assume (!rst_bridge_n && !rst_core_n);
    if (bridge_edges != 3 || core_edges != 3) assume (!bridge_reset_request_n && !core_reset_request_n);
  end

  // BRIDGE SIDE
  // Every request carries a new number, so a repeat or a stale answer shows.
  logic [31:0] next_number = 1;
  logic [31:0] open_number;
  logic        open;

  assign request_valid       = request_offered;
  assign request_data        = next_number;
  assign request_address     = next_number[15:0];
  assign request_write       = next_number[1];
  assign request_burst_start = next_number[2];
  assign request_burst_count = next_number[15:3];

  always @(posedge clk_bridge) if (request_valid && request_ready) next_number <= next_number + 1;

  always @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      open <= 0;
    end else begin
      if (request_valid && request_ready) begin
        open        <= 1;
        open_number <= next_number;
      end
      if (response_valid) open <= 0;
    end
  end

  always @(*) begin
    if (rst_bridge_n && response_valid) begin
      assert (open);
      if (!response_refused) assert (response_data == open_number);
    end
    if (rst_bridge_n && request_ready) assert (!response_valid);
  end

  // CORE SIDE
  logic        busy;
  logic [31:0] taken;
  logic [31:0] last_carried_out = 0;

  assign reg_request_ready = ready_offered && !busy;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy               <= 0;
      reg_response_valid <= 0;
    end else begin
      reg_response_valid <= 0;
      if (reg_request_valid && reg_request_ready) begin
        busy  <= 1;
        taken <= reg_request_data;
      end else if (busy && answer_now) begin
        busy                 <= 0;
        reg_response_valid   <= 1;
        reg_response_data    <= taken;
        reg_response_refused <= answer_refused;
      end
    end
  end

  always @(posedge clk_core)
    if (rst_core_n && reg_request_valid && reg_request_ready) last_carried_out <= reg_request_data;

  always @(*) begin
    if (!rst_core_n) assert (!reg_request_valid);
    if (rst_core_n && reg_request_valid && reg_request_ready) begin
      carried_out_once: assert (reg_request_data > last_carried_out);
      assert (reg_request_address == reg_request_data[15:0]);
      assert (reg_request_write == reg_request_data[1]);
      assert (reg_request_burst_start == reg_request_data[2] && reg_request_burst_count == reg_request_data[15:3]);
    end
  end

  // RESPONSE
  // Each leg of the handshake raises its level at the source edge after the one
  // that takes the request or answer, and the far side acts on it by the third
  // destination edge after that: two synchronizer flops and the state that
  // reacts. The edges are counted on the global clock, so both clocks can be
  // counted in one place. An edge counts only after the step at which the level
  // rose, because a flop clocked in that step still takes the old level.
  localparam int LEG_EDGES = 3;

  typedef enum logic [2:0] {
    LEG_NONE,
    LEG_TO_CORE,        // accepted, not yet at the core port
    LEG_AT_CORE,        // with the harness core, which takes as long as it likes
    LEG_TO_BRIDGE,      // answered by the harness core, not yet at the bridge port
    LEG_AFTER_RESET     // the core end was reset with the request open
  } leg_t;

  leg_t       leg = LEG_NONE;
  logic       bridge_clock_last = 1'b1, core_clock_last = 1'b1;
  logic       open_last = 1'b0;
  logic       core_running_last = 1'b0;
  logic       level_up = 1'b0;          // a bridge edge has passed since acceptance
  logic [1:0] core_settled = 0;         // core edges since the core reset ended, up to 2
  logic [1:0] source_edges = 0;
  logic [2:0] destination_edges = 0;
  logic       bridge_edge, core_edge, core_running_edge;
  logic       answer_up;
  logic [2:0] to_core_now, to_bridge_now, refusal_now;
  logic [1:0] refusal_core_now;

  assign bridge_edge       = clk_bridge && !bridge_clock_last;
  assign core_edge         = clk_core && !core_clock_last;
  assign core_running_edge = core_edge && rst_core_n && core_running_last;
  assign answer_up         = source_edges == 2;
  assign to_core_now       = destination_edges + 3'(core_edge && level_up);
  assign to_bridge_now     = destination_edges + 3'(bridge_edge && answer_up);

  // After a core reset the core edges run first, then the bridge edges of a refusal.
  assign refusal_core_now = source_edges + 2'(core_running_edge && level_up && source_edges != 3);
  assign refusal_now      = destination_edges + 3'(bridge_edge && source_edges >= 2);

  always @(*) begin
    if (rst_bridge_n && open && rst_core_n && leg == LEG_TO_CORE)
      response_to_core: assert (to_core_now < LEG_EDGES || reg_request_valid);
    if (rst_bridge_n && open && leg == LEG_TO_BRIDGE)
      response_to_bridge: assert (to_bridge_now < LEG_EDGES || response_valid);
    if (rst_bridge_n && open && leg == LEG_AFTER_RESET)
      response_after_reset: assert (refusal_core_now < LEG_EDGES || refusal_now < LEG_EDGES || response_valid || reg_request_valid);
  end

  always @($global_clock) begin
    bridge_clock_last <= clk_bridge;
    core_clock_last   <= clk_core;
    open_last         <= open && rst_bridge_n;
    core_running_last <= rst_core_n;

    if (!rst_core_n)                              core_settled <= 0;
    else if (core_running_edge && core_settled != 2) core_settled <= core_settled + 1;

    if (!(open && rst_bridge_n) || response_valid) begin
      leg               <= LEG_NONE;
      level_up          <= 1'b0;
      source_edges      <= 0;
      destination_edges <= 0;
    end else begin
      if (leg != LEG_NONE && bridge_edge) level_up <= 1'b1;
      case (leg)
        LEG_NONE:
          if (!open_last) leg <= LEG_TO_CORE;
        LEG_TO_CORE:
          // A core that leaves reset as the level rises may take the request
          // for one left open by its reset and refuse it.
          if (!rst_core_n || (level_up && core_settled != 2)) begin
            leg               <= LEG_AFTER_RESET;
            source_edges      <= 0;
            destination_edges <= 0;
          end else if (reg_request_valid) begin
            leg <= LEG_AT_CORE;
          end else begin
            destination_edges <= to_core_now;
          end
        LEG_AT_CORE:
          if (!rst_core_n) begin
            leg               <= LEG_AFTER_RESET;
            source_edges      <= 0;
            destination_edges <= 0;
          end else if (reg_response_valid) begin
            leg               <= LEG_TO_BRIDGE;
            source_edges      <= 0;
            destination_edges <= 0;
          end
        LEG_TO_BRIDGE:
          // The answer is lost if the reset comes before its level rises.
          if (!rst_core_n && source_edges + 2'(core_edge) < 2) begin
            leg               <= LEG_AFTER_RESET;
            source_edges      <= 0;
            destination_edges <= 0;
          end else begin
            if (core_edge && source_edges != 2) source_edges <= source_edges + 1;
            destination_edges <= to_bridge_now;
          end
        LEG_AFTER_RESET:
          if (!rst_core_n) begin
            source_edges      <= 0;
            destination_edges <= 0;
          end else if (reg_request_valid) begin
            leg <= LEG_AT_CORE;
          end else begin
            source_edges      <= refusal_core_now;
            destination_edges <= refusal_now;
          end
        default: leg <= LEG_NONE;
      endcase
    end
  end

  // COVER
  logic [1:0] core_resets = 0, bridge_resets = 0;

  always @(negedge rst_core_n)   if (core_resets != 3)   core_resets   <= core_resets + 1;
  always @(negedge rst_bridge_n) if (bridge_resets != 3) bridge_resets <= bridge_resets + 1;

  always @(*) begin
    cover (response_valid && !response_refused && core_resets == 2);
    cover (response_valid && !response_refused && bridge_resets == 2);
    cover (response_valid && response_refused && !answer_refused && core_resets == 2);
    cover (response_valid && leg == LEG_TO_BRIDGE && core_resets == 1 && bridge_resets == 1);
    cover (response_valid && leg == LEG_AFTER_RESET && core_resets == 2);
  end

endmodule
