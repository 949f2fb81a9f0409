// Turns of the view that the proof must be able to reach.
module parser_cover (
  input logic clk,
  input logic enable,
  input logic turn,
  input logic vxlan,
  input logic gre,
  input logic geneve,
  input logic align_two
);

  always @(posedge clk) begin
    if (enable) begin
      vxlan_turn:  cover (turn && vxlan);
      gre_turn:    cover (turn && gre);
      geneve_turn: cover (turn && geneve);
      second_turn: cover (turn && !align_two);
    end
  end

endmodule

bind engine_parser parser_cover cover_turns (
  .clk       (clk),
  .enable    (clock_enable),
  .turn      (walk && toggle),
  .vxlan     (step == STEP_TRANSPORT && layer == LAYER_UDP),
  .gre       (step == STEP_TRANSPORT && layer == LAYER_GRE),
  .geneve    (step == STEP_GENEVE),
  .align_two (align_two)
);
