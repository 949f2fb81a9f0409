// Checks that the rule broadcast sends the active bank alone unless a swap is pending.
module rotor_mode
  import ipd_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic            active_bank,
  input logic            swap_pending,
  input rule_broadcast_t rule
);

  import "DPI-C" function void watch_rotor_block(input int bank, input int alternating);
  import "DPI-C" function void watch_swap_pending(input int level);
  import "DPI-C" function void watch_error(input string kind, input string text);

  // HISTORY
  // The bank of the next 16 entries is chosen a few cycles before the first of them leaves
  // the table, so the state of the last six cycles is kept. A decision is checked only
  // where that state stood still, so the exact cycle of the choice is left to the design.
  localparam int HISTORY = 6;

  logic [HISTORY-1:0] pending_history, active_history;
  logic               seen_block, block_bank, pending_before;
  logic [3:0]         last_index;
  logic               last_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_history <= '0;
      active_history  <= '0;
      seen_block      <= 1'b0;
      last_valid      <= 1'b0;
      pending_before  <= 1'b0;
    end else begin
      pending_history <= {pending_history[HISTORY-2:0], swap_pending};
      active_history  <= {active_history[HISTORY-2:0], active_bank};
      last_valid      <= rule.valid;
      last_index      <= rule.index;
      pending_before  <= swap_pending;
      if (rule.valid && rule.index == 4'd0) begin
        seen_block <= 1'b1;
        block_bank <= rule.bank;
      end
    end
  end

  // RULES
  logic alternating;

  assign alternating = seen_block && rule.bank != block_bank;

  always @(posedge clk) begin
    if (rst_n) begin
      if (swap_pending != pending_before) watch_swap_pending(int'(swap_pending));

      if (rule.valid && last_valid) begin
        assert (rule.index == last_index + 4'd1)
          else watch_error("rotor order", $sformatf("rotor: entry %0d follows entry %0d", rule.index, last_index));
        assert (rule.index == 4'd0 || rule.bank == block_bank)
          else watch_error("rotor order", $sformatf("rotor: the bank changed at entry %0d", rule.index));
      end

      if (rule.valid && rule.index == 4'd0) begin
        if (seen_block) watch_rotor_block(int'(rule.bank), int'(alternating));
        assert (!seen_block || pending_history != '0 || rule.bank == active_history[0])
          else watch_error("rotor idle", $sformatf("rotor: bank %0d is sent while no swap is pending, bank %0d active",
                                                   rule.bank, active_history[0]));
        assert (!seen_block || pending_history != '1 || alternating)
          else watch_error("rotor swap", $sformatf("rotor: bank %0d is sent twice in a row while a swap is pending",
                                                   rule.bank));
      end
    end
  end

endmodule

// Bound at the subsystem, whose nets are the same in every release of the rule table.
bind ipd_subsystem rotor_mode rotor_check (
  .clk          (clk_core),
  .rst_n        (rst_core_n),
  .active_bank  (active_bank),
  .swap_pending (u_registers.swap_pending),
  .rule         (rule)
);
