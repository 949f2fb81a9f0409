// Flop chain that brings independent level signals into the clk domain.
module sync_bits #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2,
  parameter bit RESET  = 1'b1   // 0 for a pin whose level is filtered behind the chain
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst_n,         // unused with RESET 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  if (RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= '0;
      end else begin
        stage[0] <= d;
        for (int i = 1; i < STAGES; i++) stage[i] <= stage[i-1];
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      stage[0] <= d;
      for (int i = 1; i < STAGES; i++) stage[i] <= stage[i-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
