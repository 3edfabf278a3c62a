// Stuck bit in the array of one SRAM model, bound into every macro
`timescale 1ns / 1ps

module mvm_tb_stuck_bit (
  input logic clock
);
  import mvm_tb_pkg::*;

  int macro = -1;
  string scope;
  int last;

  // the macro is the scope above this instance
  initial begin
    scope = $sformatf("%m");
    last = scope.len() - 1;
    while (last > 0 && scope[last] != ".")
      last--;
    macro = macro_of_scope(scope.substr(0, last - 1));
    if (macro >= 0)
      stuck_sites[macro]++;
  end

  // A force of one bit of an array word does not build in Verilator, so the
  // bit is written again after every edge of the macro clock, before the next read.
  always @(negedge clock)
    if (macro >= 0 && macro == stuck_macro)
      i_SRAM_1P_behavioral_bm_bist.memory[stuck_word][stuck_bit] = stuck_value;

endmodule

bind RM_IHPSG13_1P_64x64_c2_bm_bist mvm_tb_stuck_bit u_stuck_bit (.clock(A_CLK));
bind RM_IHPSG13_1P_256x32_c2_bm_bist mvm_tb_stuck_bit u_stuck_bit (.clock(A_CLK));
