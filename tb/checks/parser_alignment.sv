// Checks the alignment rule that the parser's early bound checks rest on.
module parser_alignment (
  input logic       clk,
  input logic       rst_n,
  input logic       enable,        // the parser's flops update on this cycle
  input logic       walk,
  input logic       align_two,
  input logic       skipping,      // the step is a skip
  input logic [1:0] overrun_seen,
  input logic       finish,
  input logic       deep
);

  // HISTORY
  // Both are sampled only on enabled cycles, so a held cycle is not seen as a step.
  logic        walk_before, align_before;
  logic        turned;
  int unsigned turns, skips;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_before <= 1'b0;
    end else if (enable) begin
      walk_before <= walk;
    end
  end

  always_ff @(posedge clk) begin
    if (enable)
      align_before <= align_two;
  end

  // A change at frame start is not a walk step and needs no skip.
  assign turned = walk_before && align_two != align_before;

  // RULES
  initial begin
    turns = 0;
    skips = 0;
  end

  // The parser's reset clears walk and walk_before, which keeps both rules quiet while it lasts.
  always @(posedge clk) begin
    if (enable) begin
      if (turned) begin
        turns <= turns + 1;
        assert (walk && skipping)
          else $error("parser alignment: the view was turned and the next step is not a skip");
      end

      if (walk && skipping) begin
        skips <= skips + 1;
        assert (overrun_seen == 2'b00 && !finish && !deep)
          else $error("parser alignment: a skip step set a flag or ended the walk");
      end
    end
  end

  // COUNTS
  // The unit testbench defines ALIGNMENT_COUNTS, so that a run in which no turn was seen is
  // not taken as a pass. It is a define and not a plusarg because the top-level testbench
  // passes no plusargs to its simulation context.
`ifdef ALIGNMENT_COUNTS
  final $display("parser alignment: %0d turns and %0d skip steps checked in %m", turns, skips);
`endif

endmodule

bind engine_parser parser_alignment alignment (
  .clk          (clk),
  .rst_n        (rst_n),
  .enable       (clock_enable),
  .walk         (walk),
  .align_two    (align_two),
  .skipping     (step == STEP_SKIP),
  .overrun_seen (overrun_seen),
  .finish       (finish),
  .deep         (deep)
);
