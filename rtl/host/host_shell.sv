// Host shell with the bridge port, the record and trace FIFOs and the register crossing.
module host_shell
  import ipd_pkg::*;
(
  input  logic        clk_bridge,
  input  logic        rst_bridge_n,
  input  logic        rst_link_n,           // board reset only, for the pin stage
  input  logic [31:0] br_data_in,
  output logic [31:0] br_data_out,
  output logic        br_data_oe,
  input  logic [3:0]  br_be_in,
  output logic [3:0]  br_be_out,
  input  logic        br_txe_n,
  input  logic        br_rxf_n,
  output logic        br_wr_n,
  output logic        br_rd_n,
  output logic        br_oe_n,
  output logic        br_siwu_n,

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        reg_request_valid,
  input  logic        reg_request_ready,
  output logic        reg_request_write,
  output logic [15:0] reg_request_address,
  output logic [31:0] reg_request_data,
  input  logic        reg_response_valid,
  input  logic [31:0] reg_response_data,
  input  logic        reg_response_refused,
  input  record_t     rec_data,
  input  logic        rec_write,
  output logic [11:0] rec_free,

  output logic        reg_request_burst_start,
  output logic [12:0] reg_request_burst_count,

  input  logic        clk_time,
  input  logic        rst_time_n,
  input  logic [31:0] trace_data,
  input  logic [23:0] trace_address,
  input  logic        trace_last,
  input  logic        trace_valid,
  output logic        trace_ready
);

  // RECORD FIFO

  record_t record;
  logic    record_valid, record_read, record_flush;
  logic    unused_record_ready;

  async_fifo #(.WIDTH(RECORD_BITS), .DEPTH_LOG2($clog2(RECORD_FIFO_DEPTH))) u_record_fifo (
    .wr_clk      (clk_core),
    .wr_rst_n    (rst_core_n),
    .wr_en       (rec_write),
    .wr_data     (rec_data),
    .wr_ready    (unused_record_ready),
    .wr_free     (rec_free),
    .rd_clk      (clk_bridge),
    .rd_rst_n    (rst_bridge_n),
    .rd_en       (record_read),
    .rd_data     (record),
    .rd_valid    (record_valid),
    .rd_in_reset (record_flush)
  );

  // TRACE FIFO
  // Trace readback crosses with the address of every word, so that a message
  // started after a reset of either side names its own first word.

  typedef struct packed {
    logic        last;
    logic [23:0] address;
    logic [31:0] data;
  } trace_word_t;

  trace_word_t trace_in, trace_out;
  logic        trace_out_valid, trace_out_read;
  logic        unused_trace_flush;
  logic [4:0]  unused_trace_free;

  always_comb begin
    trace_in.last    = trace_last;
    trace_in.address = trace_address;
    trace_in.data    = trace_data;
  end

  // The port reads whenever its own trace queue has room, so the read enable
  // depends on flops alone and needs no stage here.
  async_fifo #(.WIDTH($bits(trace_word_t)), .DEPTH_LOG2(4)) u_trace_fifo (
    .wr_clk      (clk_time),
    .wr_rst_n    (rst_time_n),
    .wr_en       (trace_valid),
    .wr_data     (trace_in),
    .wr_ready    (trace_ready),
    .wr_free     (unused_trace_free),
    .rd_clk      (clk_bridge),
    .rd_rst_n    (rst_bridge_n),
    .rd_en       (trace_out_read),
    .rd_data     (trace_out),
    .rd_valid    (trace_out_valid),
    .rd_in_reset (unused_trace_flush)
  );

  // HOST PORT

  logic        request_valid, request_ready, request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        request_burst_start;
  logic [12:0] request_burst_count;
  logic        response_valid, response_refused;
  logic [31:0] response_data;
  logic        core_down;

  host_port u_port (
    .clk_bridge          (clk_bridge),
    .rst_bridge_n        (rst_bridge_n),
    .rst_link_n          (rst_link_n),
    .br_data_in          (br_data_in),
    .br_data_out         (br_data_out),
    .br_data_oe          (br_data_oe),
    .br_be_in            (br_be_in),
    .br_be_out           (br_be_out),
    .br_txe_n            (br_txe_n),
    .br_rxf_n            (br_rxf_n),
    .br_wr_n             (br_wr_n),
    .br_rd_n             (br_rd_n),
    .br_oe_n             (br_oe_n),
    .br_siwu_n           (br_siwu_n),
    .record              (record),
    .record_valid        (record_valid),
    .record_flush        (record_flush),
    .record_read         (record_read),
    .trace_data          (trace_out.data),
    .trace_address       (trace_out.address),
    .trace_last          (trace_out.last),
    .trace_valid         (trace_out_valid),
    .trace_read          (trace_out_read),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_burst_start (request_burst_start),
    .request_burst_count (request_burst_count),
    .response_valid      (response_valid),
    .response_data       (response_data),
    .response_refused    (response_refused),
    .core_down           (core_down)
  );

  // REGISTER CROSSING

  register_crossing u_crossing (
    .clk_bridge              (clk_bridge),
    .rst_bridge_n            (rst_bridge_n),
    .request_valid           (request_valid),
    .request_ready           (request_ready),
    .request_write           (request_write),
    .request_address         (request_address),
    .request_data            (request_data),
    .request_burst_start     (request_burst_start),
    .request_burst_count     (request_burst_count),
    .response_valid          (response_valid),
    .response_data           (response_data),
    .response_refused        (response_refused),
    .core_down               (core_down),
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_n),
    .reg_request_valid       (reg_request_valid),
    .reg_request_ready       (reg_request_ready),
    .reg_request_write       (reg_request_write),
    .reg_request_address     (reg_request_address),
    .reg_request_data        (reg_request_data),
    .reg_request_burst_start (reg_request_burst_start),
    .reg_request_burst_count (reg_request_burst_count),
    .reg_response_valid      (reg_response_valid),
    .reg_response_data       (reg_response_data),
    .reg_response_refused    (reg_response_refused)
  );

endmodule
