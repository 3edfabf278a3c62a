// Module header of the small model, for the chip-level check's bad cases
module mvm (
    core_clk,
    data_in,
    test_mode,
    data_out);
 input core_clk;
 input data_in;
 input test_mode;
 output data_out;
endmodule
