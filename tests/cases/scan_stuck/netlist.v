// Two chains of two scan flops. The second flop of chain 1 is held in reset by a
// tie cell, so chain 1 shifts only zeros.
module mvm (core_clk, core_rst_n, ring_clk, ring_rst_n, test_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input ring_clk;
  input ring_rst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire first_q;
  wire third_q;
  wire held_low;

  sg13g2_tielo tie (.L_LO(held_low));
  sg13g2_sdfrbpq_1 first (.Q(first_q), .CLK(core_clk), .RESET_B(core_rst_n), .D(first_q), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 second (.Q(scan_out[0]), .CLK(core_clk), .RESET_B(core_rst_n), .D(first_q), .SCD(first_q), .SCE(scan_en));
  sg13g2_sdfrbpq_1 third (.Q(third_q), .CLK(ring_clk), .RESET_B(ring_rst_n), .D(third_q), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 fourth (.Q(scan_out[1]), .CLK(ring_clk), .RESET_B(held_low), .D(third_q), .SCD(third_q), .SCE(scan_en));
endmodule
