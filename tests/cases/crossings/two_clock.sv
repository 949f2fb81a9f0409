// Two clocks joined by each kind of crossing that the crossing checks judge.
module two_clock (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        rst_n,
  input  logic [3:0]  data_a,
  output logic [3:0]  count_b,
  output logic [3:0]  entry_b,
  output logic [17:0] ring_b,
  output logic        reset_b_n,
  output logic [3:0]  word_a
);

`ifdef PLANT_ONE_FLOP
  localparam int STAGES = 1;
`else
  localparam int STAGES = 2;
`endif

  // GRAY COUNT
  logic [3:0] count_a, gray_a, gray_b;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      count_a <= '0;
      gray_a  <= '0;
    end else begin
      count_a <= count_a + 1'b1;
      gray_a  <= count_a ^ (count_a >> 1);
    end
  end

  sync_bits #(.WIDTH(4), .STAGES(STAGES)) count_sync (
    .clk(clk_b), .rst_n(rst_n), .d(gray_a), .q(gray_b)
  );

  always_ff @(posedge clk_b) count_b <= gray_b;

  // RESET REQUEST
  logic request_a;

  always_ff @(posedge clk_a) request_a <= data_a[0];

  reset_sync request_sync (
    .clk(clk_b), .rst_in_n(!request_a), .rst_n(reset_b_n)
  );

  // LUT RAM ENTRIES
  ipd_sram_sdp_2clk #(.WIDTH(4), .DEPTH_LOG2(4)) entries (
    .wr_clk(clk_a), .wr_en(data_a[1]), .wr_address(count_a), .wr_data(data_a),
    .rd_clk(clk_b), .rd_en(1'b1), .rd_address(gray_b), .rd_data(entry_b)
  );

  // BLOCK RAM RING
  logic [9:0] read_b;

  always_ff @(posedge clk_b) read_b <= read_b + 1'b1;

  ipd_sram_sdp_2clk #(.WIDTH(18), .DEPTH_LOG2(10)) ring (
    .wr_clk(clk_a), .wr_en(data_a[2]), .wr_address({count_a, count_a, data_a[3:2]}), .wr_data({4'd0, {data_a, count_a, data_a}, data_a[1:0]}),
`ifdef PLANT_RING_PATH
    .rd_clk(clk_b), .rd_en(1'b1), .rd_address({read_b[9:4], count_a}), .rd_data(ring_b)
`else
    .rd_clk(clk_b), .rd_en(1'b1), .rd_address(read_b), .rd_data(ring_b)
`endif
  );

  // HELD WORD BACK TO CLK_A
  logic       start_b, busy_b, taken_a;
  logic [3:0] word_b, held_a;

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      start_b <= 1'b0;
      word_b  <= '0;
    end else begin
      start_b <= !busy_b && !start_b;
      if (start_b)
        word_b <= word_b + 1'b1;
    end
  end

  hold_crossing #(.WIDTH(4)) word_crossing (
    .source_clk(clk_b), .source_rst_n(rst_n), .start(start_b), .start_data(word_b), .busy(busy_b),
    .target_clk(clk_a), .target_rst_n(rst_n), .request(taken_a), .request_data(held_a)
  );

  // The planted target takes the live source word in place of the held copy.
`ifdef PLANT_UNHELD
  always_ff @(posedge clk_a) if (taken_a) word_a <= word_b;
`else
  always_ff @(posedge clk_a) if (taken_a) word_a <= held_a;
`endif

endmodule
