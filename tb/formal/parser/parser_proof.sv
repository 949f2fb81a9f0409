// Formal harness for the parser alignment rule, with the parser's inputs left free.
module parser_proof
  import ipd_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        clock_enable,
  input logic        start,
  input logic [13:0] frame_end,
  input logic [15:0] vxlan_port,
  input logic [16:0] geneve,
  input logic [SERVICES-1:0] services,
  input logic [8:0]  prefix,
  input logic [31:0] read_data,
  input logic        result_taken
);

  // Every input but the reset is free on every cycle. A free read_data stands for any frame
  // and for whatever the slot returns on a cycle that the parser does not read, and a free
  // clock_enable for any pattern of the engine's clock gate. Free bank fields, frame_end
  // and result_taken cover every value and timing that the engine can give.
  logic          read_enable, ready, done;
  logic [6:0]    read_address;
  parse_result_t result;

  engine_parser parser (.*);

  // POWER-UP
  // The parser must start in reset, because only the reset gives its step and the checker's
  // history a known value. The engine's rst_n is the core reset, which is asserted from
  // power-up (specification, "Power-up"). After that the reset is free, so a core reset can
  // come in any cycle of a walk.
  logic powered = 1'b0;

  always_ff @(posedge clk)
    powered <= 1'b1;

  always_comb
    if (!powered) assume (!rst_n);

endmodule
