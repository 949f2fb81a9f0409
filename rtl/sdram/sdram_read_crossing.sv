// Free-running elastic buffer that carries the captured read data from clk_read into clk_time.
module sdram_read_crossing (
  input  logic        clk_read,
  input  logic [31:0] read_in,           // IDDRX1F rising-edge output
  input  logic        clk_time,
  input  logic        rst_time_n,
  input  logic        restart,           // clk_time, after every phase change
  output logic [31:0] read_out,          // one word every clk_time cycle
  output logic        running
);

  // Both clocks come from one PLL, so the buffer neither fills nor drains
  // while the phase stands still. The reader starts two synchronizer cycles
  // after the first write and then reads every cycle without looking at the
  // writer again. An entry is read 2 to 3 cycles after it is written and
  // overwritten 1 to 2 cycles after it is read, at every phase.

  function automatic logic [1:0] to_gray(logic [1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // UNIT RESET
  // Each restart clears both ends, so the fill is set again at the new phase.
  logic crossing_rst_n, write_rst_n;

  always_ff @(posedge clk_time or negedge rst_time_n) begin
    if (!rst_time_n) crossing_rst_n <= 1'b0;
    else             crossing_rst_n <= !restart;
  end

  reset_sync write_reset (
    .clk      (clk_read),
    .rst_in_n (crossing_rst_n),
    .rst_n    (write_rst_n)
  );

  // WRITE SIDE
  // The entries are flops rather than LUT RAM, because nextpnr does not time a
  // LUT RAM from its write clock and the entry data would have no routed figure.
  logic [3:0][31:0] entry;
  logic [1:0]       write_pointer;
  logic [1:0]       write_pointer_gray;  // entries written, modulo 4

  always_ff @(posedge clk_read or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else begin
      write_pointer      <= write_pointer + 1'b1;
      write_pointer_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge clk_read) entry[write_pointer] <= read_in;

  // READ SIDE
  logic [1:0] write_pointer_seen, read_pointer;
  logic       start;

  sync_bits #(.WIDTH(2)) write_pointer_sync (
    .clk   (clk_time),
    .rst_n (crossing_rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_seen)
  );

  assign start = !running && write_pointer_seen != '0;

  always_ff @(posedge clk_time or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      running      <= 1'b0;
      read_pointer <= '0;
    end else begin
      running      <= running || start;
      read_pointer <= read_pointer + (running || start);
    end
  end

  always_ff @(posedge clk_time) read_out <= entry[read_pointer];

endmodule
