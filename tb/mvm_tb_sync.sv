// Two-stage synchronizer of the testbench, which can resolve one cycle late
`timescale 1ns / 1ps

// With +sync_jitter (or +sync_jitter=PERCENT, 50 by default) every change of d
// reaches the first stage one clock edge late with that chance, drawn per
// instance and per change, as when the first flop resolves to the old value.
// The draw is seeded from +seed and the instance path, so a run repeats.
// +sync_late_edges=N holds a late change for N edges instead, which no
// synchronizer of the specification does, and the benches must fail on it.
module mvm_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);
  import mvm_tb_pkg::*;

  logic meta;
  int held;
  int late_edges = 1;
  int unsigned percent = 0;
  int unsigned state = 1;

  initial begin
    string path = $sformatf("%m");
    int unsigned seed = 1;
    if (!$value$plusargs("sync_jitter=%d", percent) && $test$plusargs("sync_jitter"))
      percent = 50;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sync_late_edges=%d", late_edges));
    state = (seed + 32'h9E37_79B9) * 32'h0100_0193;
    foreach (path[i])
      state = (state ^ 32'(path[i])) * 32'h0100_0193;
    if (state == 0)
      state = 1;
  end

  function automatic bit late();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % 100 < percent;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 0;
      q <= 1'b0;
    end else begin
      if (held > 1) begin
        held <= held - 1;
      end else if (d !== meta && held == 0) begin
        sync_events++;
        if (percent > 0 && late()) begin
          sync_late++;
          held <= late_edges;
        end else begin
          meta <= d;
        end
      end else begin
        meta <= d;
        held <= 0;
      end
      q <= meta;
    end
  end

endmodule
