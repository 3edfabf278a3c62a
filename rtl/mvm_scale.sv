// Pipelined scaling of one motion vector from distance td to distance tb
module mvm_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  distance,
  input  logic [7:0]  target,
  input  logic [13:0] vector_x,
  input  logic [13:0] vector_y,
  output logic [15:0] scaled_x,
  output logic [15:0] scaled_y
);

  // A job taken in cycle c is scaled by cycle c + 5.

  // Reciprocal. The ROM holds magnitudes, so the sign of td moves onto tb.
  logic [14:0]       reciprocal;
  logic              negative;
  logic signed [8:0] target_signed;
  logic [14:0]       reciprocal_q;
  logic [8:0]        multiplier_q;
  logic              equal_q;

  mvm_scale_rom rom (
    .distance   (distance),
    .reciprocal (reciprocal),
    .negative   (negative)
  );

  assign target_signed = 9'(signed'(target));

  // the vector waits two cycles for its factor
  logic [27:0] vector_early;
  logic [27:0] vector_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal_q <= '0;
      multiplier_q <= '0;
      equal_q <= 1'b0;
      vector_early <= '0;
    end else begin
      reciprocal_q <= reciprocal;
      multiplier_q <= negative ? -target_signed : target_signed;
      equal_q <= distance == target;
      vector_early <= {vector_y, vector_x};
    end
  end

  // tb * tx
  logic [23:0] product_q;
  logic        equal_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
      equal_late <= 1'b0;
      vector_late <= '0;
    end else begin
      product_q <= 24'(signed'(multiplier_q) * signed'({9'd0, reciprocal_q}));
      equal_late <= equal_q;
      vector_late <= vector_early;
    end
  end

  // A vector whose distance equals the target's stays unscaled. The formula can
  // give 255 or 257 there, so the factor is forced to 256, which rounds back to the vector.
  logic [12:0] factor;
  logic [12:0] factor_q;
  logic [13:0] vector_x_q;
  logic [13:0] vector_y_q;

  mvm_scale_factor scale_factor (
    .product (product_q),
    .factor  (factor)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_q <= '0;
      vector_x_q <= '0;
      vector_y_q <= '0;
    end else begin
      factor_q <= equal_late ? 13'd256 : factor;
      vector_x_q <= vector_late[13:0];
      vector_y_q <= vector_late[27:14];
    end
  end

  // products
  logic [26:0] product_x_q;
  logic [26:0] product_y_q;
  logic        negative_x_q;
  logic        negative_y_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_x_q <= '0;
      product_y_q <= '0;
      negative_x_q <= 1'b0;
      negative_y_q <= 1'b0;
    end else begin
      product_x_q <= 27'(signed'(factor_q) * signed'(vector_x_q));
      product_y_q <= 27'(signed'(factor_q) * signed'(vector_y_q));
      negative_x_q <= factor_q[12] ^ vector_x_q[13];
      negative_y_q <= factor_q[12] ^ vector_y_q[13];
    end
  end

  // rounding
  logic [15:0] rounded_x;
  logic [15:0] rounded_y;

  mvm_scale_round round_x (
    .product   (product_x_q),
    .negative  (negative_x_q),
    .component (rounded_x)
  );

  mvm_scale_round round_y (
    .product   (product_y_q),
    .negative  (negative_y_q),
    .component (rounded_y)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_x <= '0;
      scaled_y <= '0;
    end else begin
      scaled_x <= rounded_x;
      scaled_y <= rounded_y;
    end
  end

endmodule
