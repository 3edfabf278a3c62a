// Distance scale factor from the product of tb and the reciprocal of td
module mvm_scale_factor (
  input  logic [23:0] product,
  output logic [12:0] factor
);

  logic signed [17:0] shifted;

  assign shifted = 18'((signed'(product) + 24'sd32) >>> 6);

  always_comb begin
    if (shifted < -18'sd4096) begin
      factor = 13'h1000;
    end else if (shifted > 18'sd4095) begin
      factor = 13'h0FFF;
    end else begin
      factor = shifted[12:0];
    end
  end

endmodule
