// Match one frame key against the rules of its bank as they pass on the broadcast.
module rule_match
  import ipd_pkg::*;
#(
  parameter int TAP = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clock_enable = 1'b1,
  input  logic            start,
  input  logic [319:0]    key,              // held from start until done
  input  logic            bank,
  input  rule_broadcast_t rule_delayed,     // the broadcast a cycle late, from a register shared by the engines
  output logic            done,
  output logic            hit,
  output logic [3:0]      hit_rule,         // lowest rule that hit, with hit, else 0
  output logic            exempt            // some rule that hit is exempt from sampling, with done
);

  logic            rule_valid, rule_bank, rule_enable, rule_exempt, rule_tap;
  logic [3:0]      rule_index;
  logic [319:0]    rule_value, rule_mask;

  assign rule_valid  = rule_delayed.valid;
  assign rule_bank   = rule_delayed.bank;
  assign rule_index  = rule_delayed.index;
  assign rule_enable = rule_delayed.enable;
  assign rule_exempt = rule_delayed.exempt;
  assign rule_tap    = rule_delayed.taps[TAP];
  assign rule_value  = rule_delayed.value;
  assign rule_mask   = rule_delayed.mask;

  logic            busy;
  logic [15:0]     seen;
  logic            hit_so_far, exempt_so_far;
  logic [3:0]      lowest_so_far;

  // COMPARE
  // The mismatch pairs and the equal flag are kept as nets so that each first-level LUT
  // takes one key bit and its neighbour's result. Without them the mapper spends about
  // fifty more LUTs on the 320 bits.
  (* keep *) logic [159:0] mismatch_low, mismatch_pair;

  for (genvar i = 0; i < 160; i++) begin : compare_pair
    assign mismatch_low[i]  = (key[2*i] ^ rule_value[2*i]) & rule_mask[2*i];
    assign mismatch_pair[i] = mismatch_low[i] | ((key[2*i+1] ^ rule_value[2*i+1]) & rule_mask[2*i+1]);
  end

  (* keep *) logic rule_equal;

  assign rule_equal = mismatch_pair == '0;

  logic counted, rule_hit, complete, rule_lowest;

  assign counted  = busy && rule_valid && rule_bank == bank;
  assign rule_hit = counted && rule_enable && rule_tap && rule_equal;
  assign complete = counted && (seen | (16'b1 << rule_index)) == 16'hffff;

  // A match can start at any entry of the broadcast, so the lowest hit is kept by
  // comparing indices.
  assign rule_lowest = rule_hit && (!hit_so_far || rule_index < lowest_so_far);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      seen          <= '0;
      hit_so_far    <= 1'b0;
      exempt_so_far <= 1'b0;
      lowest_so_far <= '0;
      done          <= 1'b0;
      hit           <= 1'b0;
      hit_rule      <= '0;
      exempt        <= 1'b0;
    end else if (clock_enable) begin
      done         <= complete;
      if (complete) begin
        hit      <= hit_so_far || rule_hit;
        hit_rule <= rule_lowest ? rule_index : hit_so_far ? lowest_so_far : 4'd0;
        exempt   <= exempt_so_far || (rule_hit && rule_exempt);
      end

      if (start) begin
        busy          <= 1'b1;
        seen          <= '0;
        hit_so_far    <= 1'b0;
        exempt_so_far <= 1'b0;
      end else if (complete) begin
        busy <= 1'b0;
      end else if (counted) begin
        seen[rule_index] <= 1'b1;
        if (rule_hit)
          hit_so_far <= 1'b1;
        if (rule_hit && rule_exempt)
          exempt_so_far <= 1'b1;
        if (rule_lowest)
          lowest_so_far <= rule_index;
      end
    end
  end

endmodule
