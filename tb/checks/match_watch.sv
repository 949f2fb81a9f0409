// Reports every rule match of an engine to the testbench and checks that it ends in time.
module match_watch
  import ipd_pkg::*;
#(
  parameter int TAP = 0
) (
  input logic            clk,
  input logic            rst_n,
  input logic            clock_enable,
  input logic            start,
  input logic            bank,
  input logic            done,
  input logic            hit,
  input logic [3:0]      hit_rule,
  input rule_broadcast_t rule_delayed
);

  import "DPI-C" function void watch_match_start(input int tap, input int bank, input int entry);
  import "DPI-C" function void watch_match_done(input int tap, input int hit, input int rule, input int cycles);
  import "DPI-C" function void watch_engine_reset(input int tap);
  import "DPI-C" function void watch_gate(input int tap, input int open);
  import "DPI-C" function void watch_error(input string kind, input string text);

  // Its own 16 rules, at most 16 of the other bank between them while a swap is pending,
  // and the two stages of the broadcast and the compare
  localparam int LONGEST = 36;

  logic        busy, enable_before;
  int unsigned cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      cycles        <= 0;
      enable_before <= 1'b1;
    end else begin
      enable_before <= clock_enable;
      if (clock_enable && start) begin
        busy   <= 1'b1;
        cycles <= 0;
      end else if (clock_enable && done) begin
        busy <= 1'b0;
      end else if (clock_enable && busy) begin
        cycles <= cycles + 1;
      end
    end
  end

  always @(negedge rst_n) watch_engine_reset(TAP);

  always @(posedge clk) begin
    if (rst_n) begin
      if (clock_enable != enable_before) watch_gate(TAP, int'(clock_enable));
      assert (clock_enable || !busy)
        else watch_error("match gate", $sformatf("rule match %0d: the engine gate closed during a match", TAP));
      if (clock_enable && start) begin
        assert (!busy)
          else watch_error("match start", $sformatf("rule match %0d: a match started while one was running", TAP));
        watch_match_start(TAP, int'(bank), rule_delayed.valid ? int'(rule_delayed.index) : -1);
      end
      if (clock_enable && busy && !done)
        assert (cycles < LONGEST)
          else watch_error("match length", $sformatf("rule match %0d: a match of bank %0d has run %0d cycles", TAP,
                                                     bank, cycles + 1));
      if (clock_enable && done && busy) watch_match_done(TAP, int'(hit), int'(hit_rule), int'(cycles + 1));
    end
  end

endmodule

// Reports each tap receive reset and each TAP_ENABLE bit as it changes.
module tap_watch (
  input logic       clk,
  input logic [7:0] in_reset,
  input logic [7:0] enable
);

  import "DPI-C" function void watch_tap_reset(input int tap, input int level);
  import "DPI-C" function void watch_tap_enable(input int tap, input int level);

  logic [7:0] reset_before = '0, enable_before = '1;

  always @(posedge clk) begin
    reset_before  <= in_reset;
    enable_before <= enable;
    for (int tap = 0; tap < 8; tap++) begin
      if (in_reset[tap] != reset_before[tap]) watch_tap_reset(tap, int'(in_reset[tap]));
      if (enable[tap] != enable_before[tap]) watch_tap_enable(tap, int'(enable[tap]));
    end
  end

endmodule

bind rule_match match_watch #(.TAP(TAP)) match_report (
  .clk          (clk),
  .rst_n        (rst_n),
  .clock_enable (clock_enable),
  .start        (start),
  .bank         (bank),
  .done         (done),
  .hit          (hit),
  .hit_rule     (hit_rule),
  .rule_delayed (rule_delayed)
);

bind ipd_subsystem tap_watch tap_report (
  .clk      (clk_core),
  .in_reset (tap_in_reset),
  .enable   (tap_enable)
);
