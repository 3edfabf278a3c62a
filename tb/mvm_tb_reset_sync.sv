// Reset synchronizer of the testbench, whose release can come one cycle late
`timescale 1ns / 1ps

// The reset still asserts at once. With +sync_jitter its release reaches the
// first stage one edge late with the chance that mvm_sync uses, or
// +sync_late_edges edges late.
module mvm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);
  import mvm_tb_pkg::*;

  logic meta;
  logic synced;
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
    state = (seed + 32'h7F4A_7C15) * 32'h0100_0193;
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

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      synced <= 1'b0;
      held <= 0;
    end else begin
      if (held > 1) begin
        held <= held - 1;
      end else if (!meta && held == 0) begin
        sync_events++;
        if (percent > 0 && late()) begin
          sync_late++;
          held <= late_edges;
        end else begin
          meta <= 1'b1;
        end
      end else begin
        meta <= 1'b1;
      end
      synced <= meta;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : synced;

endmodule
