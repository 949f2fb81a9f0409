// Sample the Gray-coded timebase through a single flop and convert it to binary.
module timebase_sample (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] time_gray,
  output logic [47:0] time_now
);

  logic [47:0] gray;

  sync_bits #(.WIDTH(48), .STAGES(1)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (time_gray),
    .q     (gray)
  );

  // GRAY TO BINARY
  logic [47:0] binary;

  always_comb
    for (int i = 0; i < 48; i++)
      binary[i] = ^(gray >> i);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      time_now <= '0;
    else
      time_now <= binary;
  end

endmodule
