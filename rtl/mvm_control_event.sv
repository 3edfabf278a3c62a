// Core-domain event pulse carried into a sticky ring-domain status bit.
// The core side collects events and raises a request, which the ring side
// acknowledges after setting its sticky bit. Events that arrive during a
// handshake wait in the core and are sent with the next one, so none is lost
// and a STATUS read clears the sticky bit in the ring domain alone.
module mvm_control_event (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic event_pulse,
  input  logic ring_clk,
  input  logic ring_clear_n,
  input  logic read_clear,
  output logic sticky
);

  logic waiting;
  logic request;
  logic raise;
  logic acknowledge;
  logic acknowledge_core;
  logic request_ring;

  // core side
  mvm_sync u_acknowledge_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_core)
  );

  assign raise = ~request & ~acknowledge_core & (waiting | event_pulse);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else begin
      if (raise) begin
        waiting <= 1'b0;
      end else if (event_pulse) begin
        waiting <= 1'b1;
      end
      if (raise) begin
        request <= 1'b1;
      end else if (acknowledge_core) begin
        request <= 1'b0;
      end
    end
  end

  // ring side
  // Not reset, so that an event raised during a ring reset is still seen.
  mvm_sync u_request_sync (
    .clk  (ring_clk),
    .rst_n(1'b1),
    .d    (request),
    .q    (request_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_clear_n) begin
      acknowledge <= 1'b0;
      sticky <= 1'b0;
    end else begin
      acknowledge <= request_ring;
      if (request_ring && !acknowledge) begin
        sticky <= 1'b1;
      end else if (read_clear) begin
        sticky <= 1'b0;
      end
    end
  end

endmodule
