// out_valid comes from a flop whose reset pin is tied high, so it stays unknown
// after reset. out_ready has a proper reset.
module mvm (core_clk, core_rst_n, ring_clk, ring_rst_n, in_valid, out_valid, out_ready);
  input core_clk;
  input core_rst_n;
  input ring_clk;
  input ring_rst_n;
  input in_valid;
  output out_valid;
  output out_ready;
  wire held_high;
  wire next_valid;

  sg13g2_tiehi tie (.L_HI(held_high));
  sg13g2_xor2_1 toggle (.X(next_valid), .A(out_valid), .B(in_valid));
  sg13g2_dfrbpq_1 valid_reg (.Q(out_valid), .CLK(core_clk), .RESET_B(held_high), .D(next_valid));
  sg13g2_dfrbpq_1 ready_reg (.Q(out_ready), .CLK(core_clk), .RESET_B(core_rst_n), .D(held_high));
endmodule
