// Array of a single-port SRAM macro with its BIST port, for the macro models
`timescale 1ns / 1ps

module mvm_tb_sram_array #(
  parameter int ADDR_BITS = 6,
  parameter int WIDTH = 64
) (
  input  logic                 A_CLK,
  input  logic                 A_MEN,
  input  logic                 A_WEN,
  input  logic                 A_REN,
  input  logic [ADDR_BITS-1:0] A_ADDR,
  input  logic [WIDTH-1:0]     A_DIN,
  input  logic [WIDTH-1:0]     A_BM,
  output logic [WIDTH-1:0]     A_DOUT,
  input  logic                 A_BIST_CLK,
  input  logic                 A_BIST_EN,
  input  logic                 A_BIST_MEN,
  input  logic                 A_BIST_WEN,
  input  logic                 A_BIST_REN,
  input  logic [ADDR_BITS-1:0] A_BIST_ADDR,
  input  logic [WIDTH-1:0]     A_BIST_DIN,
  input  logic [WIDTH-1:0]     A_BIST_BM
);
  import mvm_tb_sram_pkg::*;

  logic [WIDTH-1:0] memory [2**ADDR_BITS];
  logic [WIDTH-1:0] read_data;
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

  // BIST port mux
  logic                 clock;
  logic                 enable;
  logic                 write;
  logic                 read;
  logic [ADDR_BITS-1:0] address;
  logic [WIDTH-1:0]     data;
  logic [WIDTH-1:0]     mask;

  assign clock = A_BIST_EN == 1'b1 ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN == 1'b1 ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN == 1'b1 ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN == 1'b1 ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN == 1'b1 ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN == 1'b1 ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN == 1'b1 ? A_BIST_BM : A_BM;

  // A stuck cell reads its stuck value, whatever was written. A write with
  // read enable returns the written bits of the word from the data input, as
  // the kit's model does, and the unwritten ones from the array.
  function automatic logic [WIDTH-1:0] stored();
    logic [WIDTH-1:0] word = memory[address];
    if (macro >= 0 && macro == stuck_macro && int'(address) == stuck_word)
      word[stuck_bit] = stuck_value;
    return word;
  endfunction

  // the output holds the last word read while the macro is idle or only writes
  always @(posedge clock) begin
    if (enable == 1'b1 && write == 1'b1) begin
      memory[address] <= (memory[address] & ~mask) | (data & mask);
      if (read == 1'b1)
        read_data <= (stored() & ~mask) | (data & mask);
    end else if (enable == 1'b1 && read == 1'b1) begin
      read_data <= stored();
    end
  end

  assign A_DOUT = read_data;

  // The specification's rule for the BIST port: no access in the macro cycle
  // before or after A_BIST_EN changes, except when a core reset ends a run.
  // The first macro edge with A_BIST_EN high and the last one before it falls
  // take no BIST access.
  logic bist_en_at_edge = 1'b0;
  logic bist_access_at_edge = 1'b0;

  always @(posedge clock) begin
    if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && bist_en_at_edge !== 1'b1) begin
      bist_rule_misses++;
      if (bist_rule_misses <= 10)
        $display("BIST access rule: %s accessed at the first edge after A_BIST_EN rose, at %0t", scope, $time);
    end
    bist_access_at_edge = A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1;
    bist_en_at_edge = A_BIST_EN === 1'b1;
  end

  always @(negedge A_BIST_EN) begin
    if (bist_access_at_edge && !core_reset_low) begin
      bist_rule_misses++;
      if (bist_rule_misses <= 10)
        $display("BIST access rule: %s accessed at the last edge before A_BIST_EN fell, at %0t", scope, $time);
    end
    bist_access_at_edge = 1'b0;
    bist_en_at_edge = 1'b0;
  end

endmodule
