// Memory instances whose mapping to block RAM is checked after synthesis.
module sram_map_512x36 (
  input  logic        clk, wr_en, rd_en,
  input  logic [8:0]  wr_address, rd_address,
  input  logic [35:0] wr_data,
  output logic [35:0] rd_data
);
  ipd_sram_sdp #(.WIDTH(36), .DEPTH_LOG2(9)) memory (.*);
endmodule

module sram_map_2048x36 (
  input  logic        wr_clk, rd_clk, wr_en, rd_en,
  input  logic [10:0] wr_address, rd_address,
  input  logic [35:0] wr_data,
  output logic [35:0] rd_data
);
  ipd_sram_sdp_2clk #(.WIDTH(36), .DEPTH_LOG2(11)) memory (.*);
endmodule

module sram_map_2048x160 (
  input  logic         wr_clk, rd_clk, wr_en, rd_en,
  input  logic [10:0]  wr_address, rd_address,
  input  logic [159:0] wr_data,
  output logic [159:0] rd_data
);
  ipd_sram_sdp_2clk #(.WIDTH(160), .DEPTH_LOG2(11)) memory (.*);
endmodule

module sram_map_16x36 (
  input  logic        clk, wr_en, rd_en,
  input  logic [3:0]  wr_address, rd_address,
  input  logic [35:0] wr_data,
  output logic [35:0] rd_data
);
  ipd_sram_sdp #(.WIDTH(36), .DEPTH_LOG2(4)) memory (.*);
endmodule
