// Merge the records of eight engines, timebase, PPS and drop records into the record FIFO.
module record_merge
  import ipd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  record_t [7:0]     in_record,
  input  logic [7:0]        in_valid,
  output logic [7:0]        in_ready,
  input  logic [47:0]       time_now,
  input  logic [31:0]       timebase_interval,
  input  logic [11:0]       drop_resume,
  input  logic              pps_write,        // a PPS record for the slot
  input  logic [47:0]       pps_capture,
  input  logic [31:0]       pps_interval,
  input  logic [31:0]       pps_count,
  output logic              pps_free,
  output record_t           out_record,
  output logic              out_write,
  input  logic [11:0]       out_free,
  output logic [7:0]        record_dropped,
  output logic              drop_start,       // with the first record_dropped of a gap
  output logic              overflow
);

  // The writes decided in the last FREE_LAG cycles are taken off out_free, so the FIFO
  // may count a write as late as the fourth cycle after out_write.
  localparam int FREE_LAG      = 4;
  localparam int START_DELAY   = 3;  // cycles until time_now is valid after reset
  localparam int INTERVAL_MIN  = 1 << 10;
  localparam int INTERVAL_MAX  = 1 << 30;
  localparam int RESUME_MIN    = 4;  // the drop record and the timebase and PPS records after it
  localparam int REQUESTERS    = 10;
  localparam int TIMEBASE      = 8;
  localparam int PPS           = 9;

  // STATE
  logic [FREE_LAG-1:0] issued;       // writes decided in the last FREE_LAG cycles
  logic                room;         // at least two entries free before this cycle's write
  logic                resume;       // drop_resume entries free, nothing in flight
  logic [1:0]          start_count;
  logic                first_pending;
  logic                timebase_due;
  logic [47:0]         last_timebase;  // time of the last timebase record written or lost
  logic [3:0]          pointer;      // round-robin start, 8 is the timebase, 9 the PPS slot
  logic                pps_due;
  logic [47:0]         pps_capture_held;
  logic [31:0]         pps_interval_held, pps_count_held;
  logic [7:0][7:0]     tap_drops;
  logic [31:0]         total_drops;

  // DECISION
  logic       starting, drop_all, write_drop, write_first, write_granted;
  logic [REQUESTERS-1:0] request, grant;
  logic       issue;

  assign starting    = start_count != 2'(START_DELAY);
  assign drop_all    = overflow ? !resume : !room && !starting;
  assign write_drop  = overflow && resume;
  assign write_first = !overflow && room && first_pending && !starting;
  assign request     = {pps_due, timebase_due, in_valid};

  // round robin from pointer
  always_comb begin
    logic [2*REQUESTERS-1:0] doubled, masked;
    logic [REQUESTERS-1:0]   pick;
    doubled = {request, request} & ({2*REQUESTERS{1'b1}} << pointer);
    masked  = doubled & -doubled;
    pick    = masked[REQUESTERS-1:0] | masked[2*REQUESTERS-1:REQUESTERS];
    grant   = (!overflow && room && !first_pending) ? pick : '0;
  end

  assign write_granted = |grant;
  assign issue         = write_drop || write_first || write_granted;
  assign in_ready      = drop_all ? in_valid : grant[7:0];

  // FREE SPACE
  logic [12:0] free_seen;
  logic [11:0] resume_level;

  always_comb begin
    free_seen = {1'b0, out_free};
    for (int i = 0; i < FREE_LAG; i++)
      free_seen -= 13'(issued[i]);
    if (drop_resume < 12'(RESUME_MIN))
      resume_level = 12'(RESUME_MIN);
    else if (drop_resume > 12'(RECORD_FIFO_DEPTH))
      resume_level = 12'(RECORD_FIFO_DEPTH);
    else
      resume_level = drop_resume;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      room   <= 1'b0;
      resume <= 1'b0;
    end else begin
      issued <= {issued[FREE_LAG-2:0], issue};
      room   <= !free_seen[12] && free_seen >= (issue ? 13'd3 : 13'd2);
      resume <= !free_seen[12] && !issue && free_seen >= {1'b0, resume_level};
    end
  end

  // TIMEBASE SCHEDULE
  logic [31:0] interval;
  logic        due_reached;

  always_comb begin
    if (timebase_interval < 32'(INTERVAL_MIN))
      interval = 32'(INTERVAL_MIN);
    else if (timebase_interval > 32'(INTERVAL_MAX))
      interval = 32'(INTERVAL_MAX);
    else
      interval = timebase_interval;
    due_reached = time_now - last_timebase >= 48'(interval);  // a new interval applies at once
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count   <= '0;
      first_pending <= 1'b1;
      timebase_due  <= 1'b0;
      last_timebase <= '0;
    end else begin
      if (starting)
        start_count <= start_count + 2'd1;

      if (write_first)
        first_pending <= 1'b0;

      // A timebase record that falls due in a gap stays due, so it follows the drop
      // record at once and the host never extends across a long gap blind.
      if (write_first || grant[TIMEBASE]) begin
        last_timebase <= time_now;
        timebase_due  <= 1'b0;
      end else begin
        timebase_due <= !first_pending && due_reached;
      end
    end
  end

  // PPS SLOT
  // The slot is filled only while it is empty, so the crossing holds the next record.
  assign pps_free = !pps_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pps_due <= 1'b0;
    else if (pps_write)
      pps_due <= 1'b1;
    else if (grant[PPS])
      pps_due <= 1'b0;
  end

  always_ff @(posedge clk)
    if (pps_write) begin
      pps_capture_held  <= pps_capture;
      pps_interval_held <= pps_interval;
      pps_count_held    <= pps_count;
    end

  // ARBITRATION AND OVERFLOW
  logic [7:0]  dropped;
  logic [32:0] total_sum;

  assign dropped   = drop_all ? in_valid : 8'b0;
  assign total_sum = {1'b0, total_drops} + 33'($countones(dropped));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer        <= '0;
      overflow       <= 1'b0;
      tap_drops      <= '0;
      total_drops    <= '0;
      record_dropped <= '0;
      drop_start     <= 1'b0;
    end else begin
      record_dropped <= dropped;
      drop_start     <= !overflow && |dropped;

      // After a drop record the timebase and PPS records go first, so a due one is never
      // held back by a load that fills the FIFO again.
      if (write_drop)
        pointer <= 4'(TIMEBASE);
      else if (write_first)
        pointer <= '0;
      else
        for (int i = 0; i < REQUESTERS; i++)
          if (grant[i])
            pointer <= i == REQUESTERS - 1 ? 4'd0 : 4'(i + 1);

      if (write_drop)
        overflow <= 1'b0;
      else if (!overflow && |dropped)
        overflow <= 1'b1;

      if (write_drop) begin
        tap_drops   <= '0;
        total_drops <= '0;
      end else begin
        for (int i = 0; i < 8; i++)
          if (dropped[i] && tap_drops[i] != 8'hff)
            tap_drops[i] <= tap_drops[i] + 8'd1;
        total_drops <= total_sum[32] ? 32'hffff_ffff : total_sum[31:0];
      end
    end
  end

  // OUTPUT
  // The grant is one-hot, so the record is selected by AND-OR. A priority mux maps to
  // twice the LUTs.
  record_t tap_record, special_record;

  always_comb begin
    tap_record = '0;
    for (int i = 0; i < 8; i++)
      tap_record |= in_record[i] & {RECORD_BITS{grant[i]}};

    special_record = '0;
    special_record.timestamp = time_now[31:0];
    if (write_drop) begin
      special_record.info.kind = RECORD_DROP;
      special_record.crc       = tap_drops[3:0];
      special_record.hash      = {total_drops, tap_drops[7:4]};
    end else if (grant[PPS]) begin
      special_record.info.kind = RECORD_PPS;
      special_record.crc       = pps_count_held;
      special_record.hash      = {pps_interval_held, 16'b0, pps_capture_held[47:32]};
      special_record.timestamp = pps_capture_held[31:0];
    end else begin
      special_record.info.kind = RECORD_TIMEBASE;
      special_record.crc       = time_now[31:0];
      special_record.hash      = {48'b0, time_now[47:32]};
    end
  end

  always_ff @(posedge clk)
    if (issue)
      out_record <= tap_record | (special_record & {RECORD_BITS{!(|grant[7:0])}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_write <= 1'b0;
    else
      out_write <= issue;
  end

endmodule
