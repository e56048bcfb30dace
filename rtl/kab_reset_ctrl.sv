// Reset synchronizers and the reset handshake between the two domains
//
// Each pin is synchronized in its own domain. Either request first stops the
// stream on the fabric side (fabric_stopped), and the core side enters reset
// only once it has seen that. The fabric side keeps the stream stopped until
// the core side has seen it, and then until the core side has left reset, so
// a request of any length runs the whole sequence and no beat is accepted
// while either side is held.
module kab_reset_ctrl (
  input  logic fabric_clk,
  input  logic core_clk,
  input  logic fabric_rst_n,
  input  logic core_rst_n,
  output logic fabric_position_reset,
  output logic fabric_hold,
  output logic stream_enable,
  output logic core_hold
);

  logic fabric_pin_n;
  logic core_pin_n;
  logic core_request;
  logic core_request_seen;
  logic core_hold_seen;
  logic fabric_stopped;
  logic fabric_stopped_seen;
  logic fabric_request;

  // pin synchronizers
  kab_sync2 u_fabric_pin_sync (
    .clk(fabric_clk),
    .d(fabric_rst_n),
    .q(fabric_pin_n)
  );

  kab_sync2 u_core_pin_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_pin_n)
  );

  // core to fabric
  kab_sync2 u_core_request_sync (
    .clk(fabric_clk),
    .d(core_request),
    .q(core_request_seen)
  );

  kab_sync2 u_core_hold_sync (
    .clk(fabric_clk),
    .d(core_hold),
    .q(core_hold_seen)
  );

  // fabric to core
  kab_sync2 u_fabric_stopped_sync (
    .clk(core_clk),
    .d(fabric_stopped),
    .q(fabric_stopped_seen)
  );

  // fabric side
  assign fabric_request = !fabric_pin_n || core_request_seen;

  always_ff @(posedge fabric_clk) begin
    fabric_position_reset <= !fabric_pin_n;
    fabric_stopped <= fabric_request || (fabric_stopped && !core_hold_seen);
  end

  assign fabric_hold = fabric_stopped || core_hold_seen;
  assign stream_enable = !fabric_request && !fabric_stopped && !core_hold_seen;

  // core side
  // The request stays up until the core side is in reset, so that a pin
  // pulse shorter than the fabric synchronizer's sampling window is not lost.
  always_ff @(posedge core_clk) begin
    core_request <= !core_pin_n || (core_request && !core_hold);
    core_hold <= fabric_stopped_seen || (core_hold && !core_pin_n);
  end

endmodule
