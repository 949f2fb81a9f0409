// Asynchronous FIFO with Gray-coded pointers that is reset as a unit.
module async_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 11
) (
  input  logic                wr_clk,
  input  logic                wr_rst_n,
  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,
  output logic                wr_ready,
  output logic [DEPTH_LOG2:0] wr_free,
  input  logic                rd_clk,
  input  logic                rd_rst_n,
  input  logic                rd_en,
  output logic [WIDTH-1:0]    rd_data,
  output logic                rd_valid,
  output logic                rd_in_reset
);

  localparam int PW = DEPTH_LOG2 + 1;

  typedef logic [PW-1:0] pointer_t;

  localparam pointer_t DEPTH = pointer_t'(2**DEPTH_LOG2);

  function automatic pointer_t to_gray(pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic pointer_t to_binary(pointer_t gray);
    pointer_t binary;
    binary[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // LINK PROTOCOL
  // A reset of one end never clears a pointer, because the other side would
  // see the Gray code jump. The pointers are cleared only while both ends are
  // in reset, as at power-on. A reset of either end breaks the link instead,
  // and the ends rebuild it by handshake:
  //
  //   writer  WAIT     hold high, until the reader shows FLUSH
  //           REQUEST  hold low, until the reader shows OPEN (CLOSED: back to WAIT)
  //           LINKED   writes, until the reader shows FLUSH or CLOSED
  //   reader  CLOSED   after its own reset, until the writer shows WAIT
  //           FLUSH    drops every word, until the FIFO is empty and the
  //                    writer has shown REQUEST on two samples running
  //           OPEN     reads, until the writer shows WAIT
  //
  // The writer stops at WAIT, so the pointer the reader drains to is final.
  // Both pointers cross one cycle behind their masters and freeze outside the
  // link, so a transfer cut short by an asynchronous reset is never published.
  // Words written in the last cycles before the writer notices a read-side
  // reset are dropped with the flush.

  logic pointer_rst_n;

  assign pointer_rst_n = wr_rst_n | rd_rst_n;  // both ends in reset

  // WRITE SIDE
  typedef enum logic [1:0] {
    WRITE_WAIT    = 2'd0,
    WRITE_REQUEST = 2'd1,
    WRITE_LINKED  = 2'd2
  } write_state_t;

  write_state_t write_state, write_next;
  logic         wr_hold;
  logic [1:0]   read_status_seen, read_status;  // {closed, hold} of the reader
  pointer_t     rd_gray_seen, rd_binary_seen;
  pointer_t     wr_binary, wr_binary_plus, wr_gray, used;
  logic         write;
  logic         rd_hold, rd_closed;
  pointer_t     rd_gray;

  sync_bits #(.WIDTH(2)) read_status_sync (
    .clk(wr_clk), .rst_n(wr_rst_n), .d({rd_closed, rd_hold}), .q(read_status_seen)
  );

  sync_bits #(.WIDTH(PW)) read_pointer_sync (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_seen)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      read_status    <= '0;
      rd_binary_seen <= '0;
    end else begin
      read_status    <= read_status_seen;
      rd_binary_seen <= to_binary(rd_gray_seen);
    end
  end

  always_comb begin
    write_next = write_state;
    case (write_state)
      WRITE_WAIT:    if (read_status == 2'b01) write_next = WRITE_REQUEST;
      WRITE_REQUEST: if (read_status[1])       write_next = WRITE_WAIT;
                     else if (!read_status[0]) write_next = WRITE_LINKED;
      WRITE_LINKED:  if (read_status != 2'b00) write_next = WRITE_WAIT;
      default:       write_next = WRITE_WAIT;
    endcase
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_state <= WRITE_WAIT;
      wr_hold     <= 1'b1;
    end else begin
      write_state <= write_next;
      wr_hold     <= write_next == WRITE_WAIT;
    end
  end

  // write pointer
  assign write          = wr_en && wr_ready;
  assign wr_binary_plus = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (write_state == WRITE_LINKED) begin
      if (write) wr_binary <= wr_binary_plus;
      wr_gray <= to_gray(wr_binary);
    end else begin
      wr_binary <= to_binary(wr_gray);
    end
  end

  // free entries
  // Both outcomes are prepared from registers, and the write only selects.
  logic full_after, full_after_write;

  assign used             = wr_binary - rd_binary_seen;
  assign full_after       = used >= DEPTH;
  assign full_after_write = used >= DEPTH - 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_free  <= '0;
      wr_ready <= 1'b0;
    end else if (write_next != WRITE_LINKED || (write ? full_after_write : full_after)) begin
      wr_free  <= '0;
      wr_ready <= 1'b0;
    end else begin
      wr_free  <= write ? DEPTH - used - 1'b1 : DEPTH - used;
      wr_ready <= 1'b1;
    end
  end

  // READ SIDE
  typedef enum logic [1:0] {
    READ_CLOSED = 2'd0,
    READ_FLUSH  = 2'd1,
    READ_OPEN   = 2'd2
  } read_state_t;

  read_state_t read_state, read_next;
  logic        write_hold_seen, write_hold, write_hold_last;
  pointer_t    wr_gray_seen;
  pointer_t    rd_binary;
  logic        empty, fetch, drain;

  sync_bits #(.WIDTH(1)) write_status_sync (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_hold), .q(write_hold_seen)
  );

  sync_bits #(.WIDTH(PW)) write_pointer_sync (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_seen)
  );

  // The hold bit and the empty flag take the same path, so a pointer that
  // changed before the hold bit is never seen later than one cycle after it.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      write_hold      <= 1'b0;
      write_hold_last <= 1'b0;
    end else begin
      write_hold      <= write_hold_seen;
      write_hold_last <= write_hold;
    end
  end

  // EMPTY FLAG
  // The flag is registered, with the compare taken for each way the read pointer can
  // move, so that a read only selects the result. Compared after the read, the
  // pointer compare and the fetch that fans out to every block of a deep FIFO formed
  // one path and missed clk_bridge with 2,048 records. The flag is defined from the
  // first edge after a read-side reset, and the reader uses it only from READ_FLUSH on,
  // several cycles later.
  pointer_t wr_binary_seen;
  logic     step;

  assign wr_binary_seen = to_binary(wr_gray_seen);
  assign step           = fetch || drain;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)
      empty <= 1'b1;
    else if (read_state == READ_CLOSED)
      empty <= wr_binary_seen == to_binary(rd_gray);
    else if (step)
      empty <= wr_binary_seen == rd_binary + 1'b1;
    else
      empty <= wr_binary_seen == rd_binary;
  end

  assign fetch = read_state == READ_OPEN && !write_hold && !empty && (!rd_valid || rd_en);
  assign drain = read_state == READ_FLUSH && !empty;

  always_comb begin
    read_next = read_state;
    case (read_state)
      READ_CLOSED: if (write_hold) read_next = READ_FLUSH;
      READ_FLUSH:  if (!write_hold && !write_hold_last && empty) read_next = READ_OPEN;
      READ_OPEN:   if (write_hold) read_next = READ_FLUSH;
      default:     read_next = READ_CLOSED;
    endcase
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_state <= READ_CLOSED;
      rd_hold    <= 1'b1;
      rd_closed  <= 1'b1;
      rd_valid   <= 1'b0;
    end else begin
      read_state <= read_next;
      rd_hold    <= read_next != READ_OPEN;
      rd_closed  <= read_next == READ_CLOSED;
      rd_valid   <= read_next == READ_OPEN && (fetch || (rd_valid && !rd_en));
    end
  end

  assign rd_in_reset = rd_hold;

  // read pointer
  always_ff @(posedge rd_clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (read_state == READ_CLOSED) begin
      rd_binary <= to_binary(rd_gray);
    end else begin
      rd_binary <= rd_binary + pointer_t'(step);
      rd_gray   <= to_gray(rd_binary);
    end
  end

  // STORAGE
  ipd_sram_sdp_2clk #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) storage (
    .wr_clk    (wr_clk),
    .wr_en     (write),
    .wr_address(wr_binary[DEPTH_LOG2-1:0]),
    .wr_data   (wr_data),
    .rd_clk    (rd_clk),
    .rd_en     (fetch),
    .rd_address(rd_binary[DEPTH_LOG2-1:0]),
    .rd_data   (rd_data)
  );

endmodule
