// Distance scale factor from a reciprocal and the target distance
module mvm_scale_factor (
  input  logic [14:0] reciprocal,
  input  logic        negative,
  input  logic [7:0]  target,
  output logic [12:0] factor
);

  logic signed [8:0]  target_signed;
  logic signed [8:0]  multiplier;
  logic signed [24:0] product;
  logic signed [18:0] shifted;

  // The reciprocal is a magnitude, so the sign of td moves onto tb
  assign target_signed = 9'(signed'(target));
  assign multiplier = negative ? -target_signed : target_signed;
  assign product = multiplier * signed'({10'd0, reciprocal});
  assign shifted = 19'((product + 25'sd32) >>> 6);

  always_comb begin
    if (shifted < -19'sd4096) begin
      factor = 13'h1000;
    end else if (shifted > 19'sd4095) begin
      factor = 13'h0FFF;
    end else begin
      factor = shifted[12:0];
    end
  end

endmodule
