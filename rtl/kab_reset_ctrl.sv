// Reset synchronizers and the reset handshake between the two domains
//
// Each pin is synchronized in its own domain. Either request first stops the
// stream on the fabric side, and fabric_stopped and core_hold then run a
// four-phase handshake: the core side enters reset when it sees
// fabric_stopped and leaves it when fabric_stopped has fallen and its own pin
// is released. The fabric side keeps the port closed until it sees core_hold
// fall, so no beat is accepted while either side is held.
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
  logic fabric_stopped_next;
  logic fabric_stopped_seen;
  logic fabric_request;
  logic request_pending;
  logic raise;
  logic pin_held;
  logic pin_settled;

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
  // fabric_stopped rises only once core_hold is seen low, so a core_hold
  // still high from the previous reset is never taken as the answer to a new
  // request. A request that comes meanwhile waits in request_pending with the
  // port closed.
  assign fabric_request = !fabric_pin_n || core_request_seen;
  assign raise = pin_held || ((fabric_request || request_pending) && !fabric_stopped && !core_hold_seen);
  assign fabric_stopped_next = raise || (fabric_stopped && (!core_hold_seen || fabric_request || !pin_settled));

  always_ff @(posedge fabric_clk) begin
    fabric_stopped <= fabric_stopped_next;
    request_pending <= !fabric_stopped_next && (fabric_request || request_pending);
  end

  assign fabric_hold = fabric_stopped || core_hold_seen || request_pending;
  assign stream_enable = !fabric_request && !fabric_hold;

  // fabric pin history
  // A pin held for PIN_HOLD_CYCLES raises fabric_stopped whatever the
  // handshake's state, which is what sets it at power-up. The stop then
  // lasts until the pin has been gone as long, which covers the round trip
  // to the core side, so the forced stop never takes a stale core_hold.
  localparam int PIN_HOLD_CYCLES = 8;

  logic [PIN_HOLD_CYCLES-1:0] pin_history;

  always_ff @(posedge fabric_clk) begin
    pin_history <= {pin_history[PIN_HOLD_CYCLES-2:0], !fabric_pin_n};
  end

  assign pin_held = &pin_history;
  assign pin_settled = !(|pin_history);
  assign fabric_position_reset = pin_history[0];

  // core side
  // A request is raised only from outside reset and stays up until the core
  // side is in reset, so a pin pulse shorter than the fabric synchronizer's
  // sampling window is not lost. A pin pulse during the reset only extends it.
  always_ff @(posedge core_clk) begin
    core_request <= !core_hold && (!core_pin_n || core_request);
    core_hold <= fabric_stopped_seen || (core_hold && !core_pin_n);
  end

endmodule
