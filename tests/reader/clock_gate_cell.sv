// Behaviour of the kit's clock gate cell for the reader check
// The enable is taken at the falling edge, which equals the cell's latch in a
// simulation without delays, where every enable settles right after the rising
// edge. A latch model made the netlist as read and the RTL race in the simulator.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_sampled;

  always_ff @(negedge CLK) begin
    open_sampled <= GATE | SCE;
  end

  assign GCLK = CLK & open_sampled;

endmodule
