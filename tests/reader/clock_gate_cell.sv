// Behaviour of the kit's latch-based clock gate, read by both sides of the reader check
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open <= GATE | SCE;
    end
  end

  assign GCLK = CLK & open;

endmodule
