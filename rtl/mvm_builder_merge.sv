// Merge list placement with combined bi-predictive and zero candidates
//
// A list is kept as two 4-bit source codes per candidate, one for its L0 half
// and one for its L1 half. Codes 0 to 7 are neighbour entries, 8 and 9 the
// temporal candidates and 10 to 14 the zero candidates with index 0 to 4. The
// first cycle places the candidates and checks the combined pairs, the second
// picks the pairs and fills up with zero candidates.
module mvm_builder_merge (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           capture,
  input  logic [5:0]     present,
  input  logic [23:0]    codes,
  input  logic [203:0]   halves0,
  input  logic [203:0]   halves1,
  input  logic           bslice,
  input  logic [2:0]     reference_count,
  output logic [39:0]    candidates
);

  // Sources are A1, B1, B0, A0, B2 and the temporal candidate, each half as
  // {used, distance, overflow, y, x}. A half with overflow set differs from every
  // 12-bit vector, so halves compare exactly on these bits.

  localparam logic [23:0] FIRST_OF_PAIR  = {2'd3, 2'd2, 2'd3, 2'd1, 2'd3, 2'd0, 2'd2, 2'd1, 2'd2, 2'd0, 2'd1, 2'd0};
  localparam logic [23:0] SECOND_OF_PAIR = {2'd2, 2'd3, 2'd1, 2'd3, 2'd0, 2'd3, 2'd1, 2'd2, 2'd0, 2'd2, 2'd0, 2'd1};

  // list positions
  logic [5:0] select [5];
  logic [2:0] count;

  always_comb begin
    int taken;
    taken = 0;
    for (int position = 0; position < 5; position++) begin
      select[position] = '0;
    end
    for (int index = 0; index < 6; index++) begin
      if (present[index] && taken < 5) begin
        select[taken][index] = 1'b1;
        taken = taken + 1;
      end
    end
    count = 3'(taken);
  end

  logic [3:0]  placed_code [5];
  logic [33:0] placed_half0 [4];
  logic [33:0] placed_half1 [4];

  always_comb begin
    for (int position = 0; position < 5; position++) begin
      placed_code[position] = '0;
      for (int index = 0; index < 6; index++) begin
        if (select[position][index]) begin
          placed_code[position] = placed_code[position] | codes[4*index +: 4];
        end
      end
    end
    for (int position = 0; position < 4; position++) begin
      placed_half0[position] = '0;
      placed_half1[position] = '0;
      for (int index = 0; index < 6; index++) begin
        if (select[position][index]) begin
          placed_half0[position] = placed_half0[position] | halves0[34*index +: 34];
          placed_half1[position] = placed_half1[position] | halves1[34*index +: 34];
        end
      end
    end
  end

  // combined pairs in combIdx order
  logic [11:0] pair_valid;

  always_comb begin
    logic [33:0] first;
    logic [33:0] second;
    for (int pair = 0; pair < 12; pair++) begin
      first = placed_half0[FIRST_OF_PAIR[2*pair +: 2]];
      second = placed_half1[SECOND_OF_PAIR[2*pair +: 2]];
      pair_valid[pair] = first[33] && second[33] && (first[32:0] != second[32:0]);
    end
  end

  logic [11:0] pair_limit;

  always_comb begin
    case (count)
      3'd2: pair_limit = 12'h003;
      3'd3: pair_limit = 12'h03F;
      3'd4: pair_limit = 12'hFFF;
      default: pair_limit = 12'h000;
    endcase
  end

  logic [3:0]  code_q [5];
  logic [2:0]  count_q;
  logic [11:0] pair_allowed;
  logic        capture_clock;

  mvm_clock_gate capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(test_mode),
    .gclk       (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < 5; position++) begin
        code_q[position] <= '0;
      end
      count_q <= '0;
      pair_allowed <= '0;
    end else begin
      code_q <= placed_code;
      count_q <= count;
      pair_allowed <= bslice ? (pair_valid & pair_limit) : 12'h000;
    end
  end

  // first two allowed pairs
  logic [3:0]  pair_first;
  logic [3:0]  pair_second;
  logic        found_first;
  logic        found_second;
  logic [1:0]  combined_count;

  always_comb begin
    pair_first = '0;
    pair_second = '0;
    found_first = 1'b0;
    found_second = 1'b0;
    for (int pair = 0; pair < 12; pair++) begin
      if (pair_allowed[pair]) begin
        if (!found_first) begin
          pair_first = 4'(pair);
          found_first = 1'b1;
        end else if (!found_second) begin
          pair_second = 4'(pair);
          found_second = 1'b1;
        end
      end
    end
    combined_count = 2'(found_first) + 2'(found_second);
  end

  // final codes {L1, L0}
  always_comb begin
    logic [2:0] filled;
    logic [2:0] zero;
    logic [3:0] zero_code;
    for (int position = 0; position < 5; position++) begin
      filled = count_q + 3'(combined_count);
      zero = 3'(position) - filled;
      zero_code = (zero < reference_count) ? 4'd10 + 4'(zero) : 4'd10;
      if (3'(position) < count_q) begin
        candidates[8*position +: 8] = {code_q[position], code_q[position]};
      end else if (3'(position) == count_q && found_first) begin
        candidates[8*position +: 8] = {code_q[{1'b0, SECOND_OF_PAIR[2*pair_first +: 2]}], code_q[{1'b0, FIRST_OF_PAIR[2*pair_first +: 2]}]};
      end else if (3'(position) < filled) begin
        candidates[8*position +: 8] = {code_q[{1'b0, SECOND_OF_PAIR[2*pair_second +: 2]}], code_q[{1'b0, FIRST_OF_PAIR[2*pair_second +: 2]}]};
      end else begin
        candidates[8*position +: 8] = {zero_code, zero_code};
      end
    end
  end

endmodule
