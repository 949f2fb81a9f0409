// Turns of the view, and the labels after GRE, that the proof must be able to reach.
module parser_cover (
  input logic clk,
  input logic enable,
  input logic walk,
  input logic turn,
  input logic vxlan,
  input logic gre,
  input logic geneve,
  input logic control_word,
  input logic ethernet_ip,
  input logic gre_labels,      // GRE with an MPLS type, decapsulated
  input logic align_two
);

  always @(posedge clk) begin
    if (enable) begin
      vxlan_turn:        cover (turn && vxlan);
      gre_turn:          cover (turn && gre);
      geneve_turn:       cover (turn && geneve);
      control_word_turn: cover (turn && control_word);
      ethernet_ip_turn:  cover (turn && ethernet_ip);
      second_turn:       cover (turn && !align_two);
      gre_mpls:          cover (walk && gre_labels);
    end
  end

endmodule

bind engine_parser parser_cover cover_turns (
  .clk          (clk),
  .enable       (clock_enable),
  .walk         (walk),
  .turn         (walk && toggle),
  .vxlan        (step == STEP_TRANSPORT && layer == LAYER_UDP),
  .gre          (step == STEP_TRANSPORT && layer == LAYER_GRE),
  .geneve       (step == STEP_GENEVE),
  .control_word (step == STEP_IP),
  .ethernet_ip  (step == STEP_TRANSPORT && layer == LAYER_ETHERNET),
  .gre_labels   (step == STEP_TRANSPORT && layer == LAYER_GRE && tunnel && is_mpls_type),
  .align_two    (align_two)
);
