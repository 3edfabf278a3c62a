// One scan flop and one line store macro, for the power trace (constants come in on ports, which the timer needs)
module power_trace (
  input  wire        clk,
  input  wire        d,
  input  wire        reset_b,
  input  wire        scan_data,
  input  wire        scan_enable,
  output wire        q,
  input  wire        macro_clk,
  input  wire        macro_enable,
  input  wire        macro_write,
  input  wire        macro_read,
  input  wire [5:0]  macro_addr,
  input  wire [63:0] macro_wdata,
  output wire [63:0] macro_rdata,
  input  wire        tie_high,
  input  wire        tie_low
);

  sg13g2_sdfrbpq_1 u_flop (
    .CLK    (clk),
    .D      (d),
    .RESET_B(reset_b),
    .SCD    (scan_data),
    .SCE    (scan_enable),
    .Q      (q)
  );

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK      (macro_clk),
    .A_MEN      (macro_enable),
    .A_WEN      (macro_write),
    .A_REN      (macro_read),
    .A_ADDR     (macro_addr),
    .A_DIN      (macro_wdata),
    .A_DLY      (tie_high),
    .A_DOUT     (macro_rdata),
    .A_BM       (macro_wdata),
    .A_BIST_CLK (macro_clk),
    .A_BIST_EN  (tie_low),
    .A_BIST_MEN (tie_low),
    .A_BIST_WEN (tie_low),
    .A_BIST_REN (tie_low),
    .A_BIST_ADDR(macro_addr),
    .A_BIST_DIN (macro_wdata),
    .A_BIST_BM  (macro_wdata)
  );

endmodule
