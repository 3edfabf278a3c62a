// Rounding and clipping of a scaled motion vector component
module mvm_scale_round (
  input  logic [26:0] product,
  input  logic        negative,
  output logic [15:0] component
);

  // Sign(p) * ((|p| + 127) >> 8) equals (p + 127 + (p < 0)) >>> 8. The sign comes from
  // the operands, which is only wrong for p = 0, where both forms give 0.
  logic signed [27:0] sum;
  logic signed [19:0] shifted;

  assign sum = signed'({product[26], product}) + 28'sd127 + 28'(negative);
  assign shifted = 20'(sum >>> 8);

  always_comb begin
    if (shifted < -20'sd32768) begin
      component = 16'h8000;
    end else if (shifted > 20'sd32767) begin
      component = 16'h7FFF;
    end else begin
      component = shifted[15:0];
    end
  end

endmodule
