// Checks that the registered empty flag of an asynchronous FIFO equals the compare of its pointers.
module fifo_empty #(
  parameter int PW = 12
) (
  input logic          rd_clk,
  input logic          rd_rst_n,
  input logic          empty,
  input logic [PW-1:0] wr_binary_seen,   // the write pointer as the flag register takes it
  input logic [PW-1:0] rd_binary
);

  // The write pointer a cycle later, as the flag sees it, and the flag's first defined edge
  logic [PW-1:0] write_pointer;
  logic          settled;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_pointer <= '0;
      settled       <= 1'b0;
    end else begin
      write_pointer <= wr_binary_seen;
      settled       <= 1'b1;
    end
  end

  always @(posedge rd_clk) begin
    if (rd_rst_n && settled)
      assert (empty == (write_pointer == rd_binary))
        else $error("fifo empty: the registered flag differs from the pointer compare");
  end

endmodule

bind async_fifo fifo_empty #(.PW(PW)) empty_check (
  .rd_clk         (rd_clk),
  .rd_rst_n       (rd_rst_n),
  .empty          (empty),
  .wr_binary_seen (wr_binary_seen),
  .rd_binary      (rd_binary)
);
