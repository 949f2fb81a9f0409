// One engine held out of reset with its gate closed, for the structural check.
module engine_held
  import ipd_pkg::*;
(
  input  logic                 clk,
  input  frame_word_t          in_word,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic                 active_bank,
  input  logic                 active_valid,
  input  logic [1:0][127:0]    bank_key,
  input  logic [1:0][8:0]      bank_prefix,
  input  logic [1:0][15:0]     bank_vxlan_port,
  input  logic [1:0][31:0]     bank_threshold,
  input  logic                 template_write,
  input  logic [8:0]           template_address,
  input  logic [31:0]          template_data,
  input  rule_broadcast_t      rule,
  output logic [1:0]           bank_busy,
  output record_t              record,
  output logic                 record_valid,
  input  logic                 record_ready,
  output tap_events_t          events,
  input  logic                 record_dropped,
  output logic [47:0]          probe,
  output logic                 idle
);

  digest_engine #(.TAP(0)) engine (
    .clk              (clk),
    .rst_n            (1'b1),
    .gate_enable      (1'b0),
    .test_enable      (1'b0),
    .idle             (idle),
    .in_word          (in_word),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .active_bank      (active_bank),
    .active_valid     (active_valid),
    .bank_key         (bank_key),
    .bank_prefix      (bank_prefix),
    .bank_vxlan_port  (bank_vxlan_port),
    .bank_threshold   (bank_threshold),
    .template_write   (template_write),
    .template_address (template_address),
    .template_data    (template_data),
    .rule_delayed     (rule),
    .bank_busy        (bank_busy),
    .record           (record),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .events           (events),
    .record_dropped   (record_dropped),
    .probe            (probe)
  );

endmodule
