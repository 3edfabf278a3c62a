// Merge list assembly: spatial and temporal candidates, combined bi-predictive and zero candidates
module mvm_builder_merge (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           capture,
  input  logic [515:0]   sources,
  input  logic [5:0]     present,
  input  logic           bslice,
  input  logic [2:0]     reference_count,
  output logic [274:0]   candidates
);

  // The sources are A1, B1, B0, A0, B2 and the temporal candidate, 86 bits each:
  // four 16-bit components, ref0, ref1, and the distances of ref0 and ref1. They
  // must stay unchanged in the cycle after capture, when the list is read out.

  localparam logic [47:0] FIRST_OF_PAIR  = {4'd3, 4'd2, 4'd3, 4'd1, 4'd3, 4'd0, 4'd2, 4'd1, 4'd2, 4'd0, 4'd1, 4'd0};
  localparam logic [47:0] SECOND_OF_PAIR = {4'd2, 4'd3, 4'd1, 4'd3, 4'd0, 4'd3, 4'd1, 4'd2, 4'd0, 4'd2, 4'd0, 4'd1};

  function automatic logic [85:0] source_at(input logic [515:0] all, input int index);
    return all[86*index +: 86];
  endfunction

  // original list positions
  logic [5:0]  select [5];
  logic [2:0]  count;
  logic [85:0] original [4];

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

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      original[position] = '0;
      for (int index = 0; index < 6; index++) begin
        if (select[position][index]) begin
          original[position] = original[position] | source_at(sources, index);
        end
      end
    end
  end

  // combined pairs, in combIdx order
  logic [11:0] pair_valid;

  always_comb begin
    logic [85:0] first;
    logic [85:0] second;
    for (int pair = 0; pair < 12; pair++) begin
      first = original[FIRST_OF_PAIR[4*pair +: 2]];
      second = original[SECOND_OF_PAIR[4*pair +: 2]];
      pair_valid[pair] = (first[66:64] != 3'd7)
                       && (second[69:67] != 3'd7)
                       && ((first[77:70] != second[85:78]) || (first[31:0] != second[63:32]));
    end
  end

  logic [5:0]  select_q [5];
  logic [2:0]  count_q;
  logic [11:0] pair_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < 5; position++) begin
        select_q[position] <= '0;
      end
      count_q <= '0;
      pair_valid_q <= '0;
    end else if (capture) begin
      select_q <= select;
      count_q <= count;
      pair_valid_q <= pair_valid;
    end
  end

  // second cycle: pick combined pairs
  logic [11:0] pair_limit;
  logic [11:0] pair_allowed;
  logic [3:0]  pair_first;
  logic [3:0]  pair_second;
  logic        found_first;
  logic        found_second;
  logic [1:0]  combined_count;

  always_comb begin
    case (count_q)
      3'd2: pair_limit = 12'h003;
      3'd3: pair_limit = 12'h03F;
      3'd4: pair_limit = 12'hFFF;
      default: pair_limit = 12'h000;
    endcase
  end

  assign pair_allowed = bslice ? (pair_valid_q & pair_limit) : 12'h000;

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

  // original candidates again, from the held sources
  logic [85:0] held [5];

  always_comb begin
    for (int position = 0; position < 5; position++) begin
      held[position] = '0;
      for (int index = 0; index < 6; index++) begin
        if (select_q[position][index]) begin
          held[position] = held[position] | source_at(sources, index);
        end
      end
    end
  end

  logic [85:0] combined [2];

  always_comb begin
    logic [85:0] first;
    logic [85:0] second;
    logic [3:0]  pair;
    for (int extra = 0; extra < 2; extra++) begin
      pair = (extra == 0) ? pair_first : pair_second;
      first = held[FIRST_OF_PAIR[4*pair +: 2]];
      second = held[SECOND_OF_PAIR[4*pair +: 2]];
      combined[extra] = {16'd0, second[69:67], first[66:64], second[63:32], first[31:0]};
    end
  end

  // final list with zero candidates, packed as merge candidates
  function automatic logic outside(input logic [15:0] component);
    return (component[15:11] != 5'b00000) && (component[15:11] != 5'b11111);
  endfunction

  function automatic logic [54:0] pack(input logic [85:0] candidate);
    logic overflow;
    overflow = ((candidate[66:64] != 3'd7) && (outside(candidate[15:0]) || outside(candidate[31:16])))
            || ((candidate[69:67] != 3'd7) && (outside(candidate[47:32]) || outside(candidate[63:48])));
    return {overflow, candidate[69:64], candidate[59:48], candidate[43:32], candidate[27:16], candidate[11:0]};
  endfunction

  always_comb begin
    int         extra;
    int         zero;
    logic [2:0] index;
    logic [85:0] candidate;
    for (int position = 0; position < 5; position++) begin
      extra = position - int'(count_q);
      zero = extra - int'(combined_count);
      index = (zero < int'(reference_count)) ? 3'(zero) : 3'd0;
      if (position < int'(count_q)) begin
        candidate = held[position];
      end else if (extra < int'(combined_count)) begin
        candidate = (extra == 0) ? combined[0] : combined[1];
      end else begin
        candidate = {16'd0, bslice ? index : 3'd7, index, 64'd0};
      end
      candidates[55*position +: 55] = pack(candidate);
    end
  end

endmodule
