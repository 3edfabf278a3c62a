// Port header of the small mvm
module mvm (clk,
    data_in,
    data_out);
 input clk;
 input [3:0] data_in;
 output [3:0] data_out;

endmodule
