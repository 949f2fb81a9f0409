// Reset of every clock domain from the board reset, PLL lock and RESET register.
module ipd_resets (
  input  logic board_reset_n,
  input  logic core_locked,
  input  logic bridge_locked,
  input  logic clk_core,
  input  logic clk_time,
  input  logic clk_bridge,
  input  logic reset_core_pulse,
  input  logic reset_time_pulse,
  input  logic reset_bridge_pulse,
  output logic rst_core_n,
  output logic rst_time_n,
  output logic rst_bridge_n,
  output logic rst_link_n,           // bridge pin stage, board reset and lock only
  output logic rst_por_n
);

  logic core_board_rst_n;
  logic bridge_board_rst_n;
  logic rst_control_n;
  logic core_request_n, time_request_n, bridge_request_n;

  // These run as always_comb, which a simulator evaluates once at time zero
  // after every flop process has started. The synchronizers then see the
  // reset fall at time zero and hold every domain in reset from
  // configuration, as the device does, instead of waiting for a first clock.
  always_comb begin
    core_board_rst_n = board_reset_n & core_locked;
    bridge_board_rst_n = board_reset_n & bridge_locked;
  end

  // REGISTER PULSES
  reset_sync control_sync (
    .clk      (clk_core),
    .rst_in_n (core_board_rst_n),
    .rst_n    (rst_control_n)
  );

  reset_control control (
    .clk                (clk_core),
    .rst_n              (rst_control_n),
    .reset_core_pulse   (reset_core_pulse),
    .reset_time_pulse   (reset_time_pulse),
    .reset_bridge_pulse (reset_bridge_pulse),
    .core_request_n     (core_request_n),
    .time_request_n     (time_request_n),
    .bridge_request_n   (bridge_request_n)
  );

  // DOMAIN RESETS
  reset_sync core_sync (
    .clk      (clk_core),
    .rst_in_n (core_board_rst_n & core_request_n),
    .rst_n    (rst_core_n)
  );

  reset_sync time_sync (
    .clk      (clk_time),
    .rst_in_n (core_board_rst_n & time_request_n),
    .rst_n    (rst_time_n)
  );

  reset_sync bridge_sync (
    .clk      (clk_bridge),
    .rst_in_n (bridge_board_rst_n & bridge_request_n),
    .rst_n    (rst_bridge_n)
  );

  // The pin stage follows the state of the bridge itself, which a bridge-domain
  // reset of the image leaves alone, so only the board reset clears it.
  reset_sync link_sync (
    .clk      (clk_bridge),
    .rst_in_n (bridge_board_rst_n),
    .rst_n    (rst_link_n)
  );

  // TIMEBASE
  power_on_reset por (
    .clk         (clk_time),
    .core_locked (core_locked),
    .rst_por_n   (rst_por_n)
  );

endmodule
