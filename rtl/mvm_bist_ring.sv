// Ring side of the memory BIST: start request and synchronized results
module mvm_bist_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_clear_n,
  input  logic        start,
  output logic        start_request,
  input  logic        start_acknowledge,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [11:0] core_fail,
  output logic        busy,
  output logic        done,
  output logic [11:0] fail
);

  logic acknowledge_ring;
  logic busy_ring;
  logic done_ring;
  logic done_seen;
  logic starting;

  // Not reset, so that after a ring reset the ring never sees the
  // acknowledge low before the core has dropped it.
  mvm_sync u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(1'b1),
    .d    (start_acknowledge),
    .q    (acknowledge_ring)
  );

  mvm_sync u_busy_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_busy),
    .q    (busy_ring)
  );

  mvm_sync u_done_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_done),
    .q    (done_ring)
  );

  // A start counts as busy until the core has taken it, so that software
  // polling right after the start never reads the previous run's done.
  assign starting = start_request | acknowledge_ring;
  assign busy = starting | busy_ring;
  assign done = done_ring & ~starting;

  // start request, reset synchronously like every ring-side handshake register
  always_ff @(posedge ring_clk) begin
    if (!ring_clear_n) begin
      start_request <= 1'b0;
    end else if (start_request) begin
      if (acknowledge_ring) begin
        start_request <= 1'b0;
      end
    end else if (start && !busy) begin
      start_request <= 1'b1;
    end
  end

  // The wrappers' fail bits are stable once done has risen, so they are
  // taken then and held.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      done_seen <= 1'b0;
      fail <= '0;
    end else begin
      done_seen <= done_ring;
      if (start && !busy) begin
        fail <= '0;
      end else if (done_ring && !done_seen) begin
        fail <= core_fail;
      end
    end
  end

endmodule
