// Trace capture of one engine probe bus into the pre-trigger ring and the SDRAM, with readback.
module trace_capture (
  // CORE DOMAIN
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic [7:0][47:0] probe,              // registered at each engine
  input  logic             trigger_in,         // record FIFO started dropping, with the probe of its cycle
  input  logic             reg_write,
  input  logic [3:0]       reg_address,        // register 0x0020 + reg_address
  input  logic [31:0]      reg_write_data,
  output logic [31:0]      reg_read_data,      // the cycle after reg_address

  // TIME DOMAIN
  input  logic             clk_time,
  input  logic             rst_time_n,
  output logic             memory_valid,       // to the SDRAM controller request port
  input  logic             memory_ready,
  output logic             memory_write,
  output logic [22:0]      memory_address,
  output logic [31:0]      memory_data,
  input  logic             memory_read_valid,
  input  logic [31:0]      memory_read_data,
  input  logic [18:0]      memory_status,      // as TRACE_MEMORY, bit 0 ready
  output logic [31:0]      readback_data,
  output logic [23:0]      readback_address,   // trace word of readback_data
  output logic             readback_valid,
  input  logic             readback_ready,
  output logic             readback_last
);

  // A refresh just after a row change stops SDRAM writes for about 26 time
  // cycles, in which 10.4 samples arrive. The write FIFO and the 11 samples
  // held between it and the SDRAM pins cover that four times over, and at
  // 32 entries the FIFO fits LUT RAM, so the ring alone takes EBR.
  localparam int FIFO_DEPTH_LOG2 = 5;

  logic [2:0]  probe_select;
  logic [47:0] sample;
  logic        sample_trigger;
  logic        ring_write;
  logic [12:0] ring_write_address;
  logic [47:0] ring_write_data;
  logic        fifo_write, fifo_ready;
  logic [49:0] fifo_write_data;
  logic [FIFO_DEPTH_LOG2:0] fifo_free;
  logic        report;
  logic [26:0] report_data;
  logic        read_start, read_crossing_busy, readback_busy_seen;
  logic [18:0] memory_status_seen;
  logic [60:0] read_request;
  logic        ring_read;
  logic [12:0] ring_read_address;
  logic [47:0] ring_read_data;
  logic        fifo_take, fifo_valid, fifo_flushing;
  logic [49:0] fifo_data;
  logic        report_start, report_busy;
  logic [26:0] report_start_data;
  logic        readback_request, readback_busy;
  logic [60:0] readback_request_data;
  logic        store_valid, store_ready;
  logic [22:0] store_address, read_address;
  logic [31:0] store_data;
  logic        read_valid, read_ready;

  // CORE SIDE
  trace_probe_mux probe_mux (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .probe         (probe),
    .trigger_in    (trigger_in),
    .select        (probe_select),
    .sample        (sample),
    .sample_trigger(sample_trigger)
  );

  trace_control #(.FIFO_DEPTH_LOG2(FIFO_DEPTH_LOG2)) control (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .probe_select      (probe_select),
    .sample            (sample),
    .sample_trigger    (sample_trigger),
    .ring_write        (ring_write),
    .ring_write_address(ring_write_address),
    .ring_write_data   (ring_write_data),
    .fifo_write        (fifo_write),
    .fifo_write_data   (fifo_write_data),
    .fifo_ready        (fifo_ready),
    .fifo_free         (fifo_free),
    .memory_status     (memory_status_seen),
    .report            (report),
    .report_data       (report_data),
    .read_start        (read_start),
    .read_request      (read_request),
    .read_crossing_busy(read_crossing_busy),
    .readback_busy     (readback_busy_seen)
  );

  // CROSSINGS
  // The ring is written in the core domain and read in the time domain.
  // Readback requests are refused while a capture runs, and ARM while a
  // readback runs, so no entry is read while it is written.
  ipd_sram_sdp_2clk #(.WIDTH(48), .DEPTH_LOG2(13)) ring (
    .wr_clk    (clk_core),
    .wr_en     (ring_write),
    .wr_address(ring_write_address),
    .wr_data   (ring_write_data),
    .rd_clk    (clk_time),
    .rd_en     (ring_read),
    .rd_address(ring_read_address),
    .rd_data   (ring_read_data)
  );

  async_fifo #(.WIDTH(50), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) write_fifo (
    .wr_clk     (clk_core),
    .wr_rst_n   (rst_core_n),
    .wr_en      (fifo_write),
    .wr_data    (fifo_write_data),
    .wr_ready   (fifo_ready),
    .wr_free    (fifo_free),
    .rd_clk     (clk_time),
    .rd_rst_n   (rst_time_n),
    .rd_en      (fifo_take),
    .rd_data    (fifo_data),
    .rd_valid   (fifo_valid),
    .rd_in_reset(fifo_flushing)
  );

  hold_crossing #(.WIDTH(27)) report_crossing (
    .source_clk  (clk_time),
    .source_rst_n(rst_time_n),
    .start       (report_start),
    .start_data  (report_start_data),
    .busy        (report_busy),
    .target_clk  (clk_core),
    .target_rst_n(rst_core_n),
    .request     (report),
    .request_data(report_data)
  );

  hold_crossing #(.WIDTH(61)) read_crossing (
    .source_clk  (clk_core),
    .source_rst_n(rst_core_n),
    .start       (read_start),
    .start_data  (read_request),
    .busy        (read_crossing_busy),
    .target_clk  (clk_time),
    .target_rst_n(rst_time_n),
    .request     (readback_request),
    .request_data(readback_request_data)
  );

  sync_bits #(.WIDTH(1)) readback_busy_sync (
    .clk(clk_core), .rst_n(rst_core_n), .d(readback_busy), .q(readback_busy_seen)
  );

  // Bits 18:2 of the memory status change only while bits 1:0 are both
  // clear, or all at once with them at a time reset. The control holds
  // bits 18:2 while a flag is set and shows them only then, so every bit
  // crosses alone and no bus synchronizer is needed.
  sync_bits #(.WIDTH(19)) memory_status_sync (
    .clk(clk_core), .rst_n(rst_core_n), .d(memory_status), .q(memory_status_seen)
  );

  // TIME SIDE
  trace_store store (
    .clk          (clk_time),
    .rst_n        (rst_time_n),
    .fifo_data    (fifo_data),
    .fifo_valid   (fifo_valid),
    .fifo_take    (fifo_take),
    .fifo_flushing(fifo_flushing),
    .report_start (report_start),
    .report_data  (report_start_data),
    .report_busy  (report_busy),
    .write_valid  (store_valid),
    .write_ready  (store_ready),
    .write_address(store_address),
    .write_data   (store_data)
  );

  trace_readback readback (
    .clk              (clk_time),
    .rst_n            (rst_time_n),
    .request          (readback_request),
    .request_address  (readback_request_data[23:0]),
    .request_count    (readback_request_data[47:24]),
    .request_base     (readback_request_data[60:48]),
    .busy             (readback_busy),
    .ring_read        (ring_read),
    .ring_read_address(ring_read_address),
    .ring_read_data   (ring_read_data),
    .memory_valid     (read_valid),
    .memory_ready     (read_ready),
    .memory_address   (read_address),
    .memory_read_valid(memory_read_valid),
    .memory_read_data (memory_read_data),
    .out_data         (readback_data),
    .out_address      (readback_address),
    .out_valid        (readback_valid),
    .out_ready        (readback_ready),
    .out_last         (readback_last)
  );

  // MEMORY PORT
  // Stored trace goes first, so a readback never delays capture. The port
  // is driven from registers, and memory_ready only enables them.
  logic port_advance;

  assign port_advance = !memory_valid || memory_ready;
  assign store_ready  = port_advance;
  assign read_ready   = port_advance && !store_valid;

  always_ff @(posedge clk_time or negedge rst_time_n) begin
    if (!rst_time_n)       memory_valid <= 1'b0;
    else if (port_advance) memory_valid <= store_valid || read_valid;
  end

  always_ff @(posedge clk_time) begin
    if (port_advance) begin
      memory_write   <= store_valid;
      memory_address <= store_valid ? store_address : read_address;
      memory_data    <= store_data;
    end
  end

endmodule
