// Clock edges of each SRAM macro and of the core, counted beside the testbench
`timescale 1ns / 1ps

module mvm_macro_access #(
  parameter string CELL = ""
) (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_EN
);

  // The window is taken as sign-off's activity count takes it: an edge at
  // from_ns is left out and one at to_ns is counted.
  real from_ns = 0.0;
  real to_ns = 1.0e30;

  longint unsigned edges = 0;
  longint unsigned idle = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned read_writes = 0;
  longint unsigned bist = 0;

  initial begin
    void'($value$plusargs("access_from_ns=%f", from_ns));
    void'($value$plusargs("access_to_ns=%f", to_ns));
  end

  always @(posedge A_CLK) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      edges++;
      if (A_BIST_EN === 1'b1)
        bist++;
      else if (A_MEN !== 1'b1)
        idle++;
      else if (A_WEN === 1'b1 && A_REN === 1'b1)
        read_writes++;
      else if (A_WEN === 1'b1)
        writes++;
      else if (A_REN === 1'b1)
        reads++;
      else
        idle++;
    end
  end

  final
    $display("ACCESS %m %s edges %0d reads %0d writes %0d read_writes %0d idle %0d bist %0d",
             CELL, edges, reads, writes, read_writes, idle, bist);

endmodule

module mvm_core_cycles (
  input logic core_clk
);

  real from_ns = 0.0;
  real to_ns = 1.0e30;
  longint unsigned cycles = 0;
  real first_ns = -1.0;
  real last_ns = 0.0;

  initial begin
    void'($value$plusargs("access_from_ns=%f", from_ns));
    void'($value$plusargs("access_to_ns=%f", to_ns));
  end

  always @(posedge core_clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      cycles++;
      if (first_ns < 0.0)
        first_ns = $realtime;
      last_ns = $realtime;
    end
  end

  final
    $display("CYCLES %m core_clk %0d first_ns %0.3f last_ns %0.3f from_ns %0.3f to_ns %0.3f end_ns %0.3f",
             cycles, first_ns, last_ns, from_ns, to_ns < $realtime ? to_ns : $realtime, $realtime);

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist mvm_macro_access #(.CELL("RM_IHPSG13_1P_64x64_c2_bm_bist")) u_access (.*);
bind RM_IHPSG13_1P_256x32_c2_bm_bist mvm_macro_access #(.CELL("RM_IHPSG13_1P_256x32_c2_bm_bist")) u_access (.*);
bind mvm mvm_core_cycles u_cycles (.*);
