// SDRAM port of the trace memory: controller, read clock training, read crossing and I/O cells.
module sdram_interface #(
  parameter bit TRAINING = 1'b1          // 0 holds clk_read at a fixed phase
) (
  input  logic        clk_time,
  input  logic        rst_time_n,
  input  logic        clk_read,          // core PLL CLKOS2, phase stepped by the training

  // REQUEST PORT, open once the training has ended
  input  logic        request_valid,
  output logic        request_ready,
  input  logic        request_write,
  input  logic [22:0] request_address,   // {row, bank, column}
  input  logic [31:0] request_data,
  output logic        read_valid,        // in request order, never stalled
  output logic [31:0] read_data,
  output logic [18:0] status,            // TRACE_MEMORY bits 18:0

  // CORE PLL PHASE CONTROL
  output logic [1:0]  phase_select,
  output logic        phase_direction,
  output logic        phase_step,
  output logic        phase_load,

  // PINS
  output logic        sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [11:0] sd_a,
  output logic [1:0]  sd_ba,
  output logic [3:0]  sd_dqm,
  inout  wire  [31:0] sd_dq
);

  // The latency field of TRACE_MEMORY has three bits, and the read path
  // always takes at least this many cycles, so the field holds the rest.
  localparam int LATENCY_BASE = 8;

  logic        trained, failed;
  logic [4:0]  phase, passing;
  logic [3:0]  read_latency;

  logic        controller_valid, controller_ready, controller_write;
  logic [22:0] controller_address;
  logic [31:0] controller_data;
  logic        controller_read_valid;
  logic [31:0] controller_read_data;
  logic        read_issued;
  logic        failed_read;

  logic        training_valid, training_write;
  logic [2:0]  training_address;
  logic [31:0] training_data;

  logic        crossing_restart, crossing_running;
  logic [31:0] captured, read_word;

  logic        cke, cs_n, ras_n, cas_n, we_n;
  logic [11:0] address;
  logic [1:0]  bank;
  logic [3:0]  mask;
  logic [31:0] write_data;
  logic        write_drive;

  // PORT
  // The training owns the controller until it passes. After a failure the
  // port takes every request at once, drops writes and returns reads as 0
  // without a command to the SDRAM, so a readback of the SDRAM words still
  // ends. The trace capture starts no capture until the training passes.
  assign controller_valid   = trained ? request_valid : training_valid;
  assign controller_write   = trained ? request_write : training_write;
  assign controller_address = trained ? request_address : {20'd0, training_address};
  assign controller_data    = trained ? request_data : training_data;
  assign request_ready      = trained ? controller_ready : failed;
  assign read_valid         = trained ? controller_read_valid : failed_read;
  assign read_data          = trained ? controller_read_data : '0;

  always_ff @(posedge clk_time or negedge rst_time_n) begin
    if (!rst_time_n) failed_read <= 1'b0;
    else             failed_read <= failed && request_valid && request_ready && !request_write;
  end

  // STATUS
  logic [2:0] latency_field;

  assign latency_field = read_latency < 4'(LATENCY_BASE) ? 3'd0 : 3'(read_latency - 4'(LATENCY_BASE));

  assign status = {latency_field, 3'd0, passing, 1'b0, phase, failed, trained};

  // CONTROLLER
  sdram_controller controller (
    .clk             (clk_time),
    .rst_n           (rst_time_n),
    .request_valid   (controller_valid),
    .request_ready   (controller_ready),
    .request_write   (controller_write),
    .request_address (controller_address),
    .request_data    (controller_data),
    .read_valid      (controller_read_valid),
    .read_data       (controller_read_data),
    .read_issued     (read_issued),
    .read_latency    (read_latency),
    .read_in         (read_word),
    .sd_cke          (cke),
    .sd_cs_n         (cs_n),
    .sd_ras_n        (ras_n),
    .sd_cas_n        (cas_n),
    .sd_we_n         (we_n),
    .sd_a            (address),
    .sd_ba           (bank),
    .sd_dqm          (mask),
    .sd_dq_out       (write_data),
    .sd_dq_oe        (write_drive)
  );

  // TRAINING
  sdram_training #(.TRAINING(TRAINING)) training (
    .clk              (clk_time),
    .rst_n            (rst_time_n),
    .request_valid    (training_valid),
    .request_ready    (controller_ready),
    .request_write    (training_write),
    .request_address  (training_address),
    .request_data     (training_data),
    .read_issued      (read_issued),
    .read_word        (read_word),
    .read_valid       (controller_read_valid),
    .read_data        (controller_read_data),
    .read_latency     (read_latency),
    .crossing_restart (crossing_restart),
    .crossing_running (crossing_running),
    .phase_select     (phase_select),
    .phase_direction  (phase_direction),
    .phase_step       (phase_step),
    .phase_load       (phase_load),
    .trained          (trained),
    .failed           (failed),
    .phase            (phase),
    .passing          (passing)
  );

  // READ CROSSING
  sdram_read_crossing read_crossing (
    .clk_read   (clk_read),
    .read_in    (captured),
    .clk_time   (clk_time),
    .rst_time_n (rst_time_n),
    .restart    (crossing_restart),
    .read_out   (read_word),
    .running    (crossing_running)
  );

  // I/O CELLS
  sdram_io io (
    .clk_time    (clk_time),
    .clk_read    (clk_read),
    .cke         (cke),
    .cs_n        (cs_n),
    .ras_n       (ras_n),
    .cas_n       (cas_n),
    .we_n        (we_n),
    .address     (address),
    .bank        (bank),
    .mask        (mask),
    .write_data  (write_data),
    .write_drive (write_drive),
    .read_data   (captured),
    .sd_clk      (sd_clk),
    .sd_cke      (sd_cke),
    .sd_cs_n     (sd_cs_n),
    .sd_ras_n    (sd_ras_n),
    .sd_cas_n    (sd_cas_n),
    .sd_we_n     (sd_we_n),
    .sd_a        (sd_a),
    .sd_ba       (sd_ba),
    .sd_dqm      (sd_dqm),
    .sd_dq       (sd_dq)
  );

endmodule
