// Stuck bits of the macro models, set by the testbench
`timescale 1ns / 1ps
package mvm_tb_sram_pkg;

  // macros in BIST_FAIL bit order, named by the end of their instance path
  localparam int MACROS = 12;
  localparam string MACRO_SCOPES [MACROS] = '{
    "g_bank[0].u_bank.u_sram.u_macro", "g_bank[1].u_bank.u_sram.u_macro",
    "g_bank[2].u_bank.u_sram.u_macro", "g_bank[3].u_bank.u_sram.u_macro",
    "g_bank[4].u_bank.u_sram.u_macro", "g_bank[5].u_bank.u_sram.u_macro",
    "g_bank[6].u_bank.u_sram.u_macro", "g_bank[7].u_bank.u_sram.u_macro",
    "u_col_fetch.u_l0.u_macro", "u_col_fetch.u_l1.u_macro",
    "u_compressor.u_stage0.u_macro", "u_compressor.u_stage1.u_macro"
  };

  // no macro is faulted while stuck_macro is -1
  int stuck_macro = -1;
  int stuck_word = 0;
  int stuck_bit = 0;
  logic stuck_value = 0;
  int stuck_sites [MACROS] = '{default: 0};

  // Accesses of the BIST port in the macro cycle before or after A_BIST_EN
  // changes, which the specification rules out except when a core reset ends
  // a run. The testbench keeps core_reset_low and fails a run with a miss.
  logic core_reset_low = 0;
  int bist_rule_misses = 0;

  // A netlist flattens the path into one escaped name, which may have a prefix
  // and ends in a space.
  function automatic int macro_of_scope(string scope);
    int last = scope.len() - 1;
    while (last > 0 && scope[last] == " ")
      last--;
    scope = scope.substr(0, last);
    foreach (MACRO_SCOPES[i]) begin
      int length = MACRO_SCOPES[i].len();
      if (scope.len() >= length && scope.substr(scope.len() - length, scope.len() - 1) == MACRO_SCOPES[i])
        return i;
    end
    return -1;
  endfunction

endpackage
