// Completion of the AMVP lists of PU 2 and PU 4 with the first PU's motion Q
//
// The lanes build these lists with Q unavailable and leave their A, B and
// temporal candidates here. At build time a sequencer also fills, for each list,
// the scale factor of every distance that Q's reference can have. A request then
// needs a table read, one multiply per component and the selection, in the two
// cycles of every list response.
module mvm_builder_complete (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           start,

  // configuration and neighbours
  input  logic [29:0]    refs,
  input  logic [2:0]     nref0,
  input  logic [2:0]     nref1,
  input  logic [55:0]    dist0,
  input  logic [55:0]    dist1,
  input  logic [559:0]   neighbours,

  // records of PU 2 L0, PU 2 L1, PU 4 L0 and PU 4 L1
  input  logic [3:0]     record_write,
  input  logic [415:0]   record_data,
  output logic           table_done,

  // request and result
  input  logic           request,
  input  logic [2:0]     request_pu,
  input  logic           request_list,
  input  logic [63:0]    request_motion,
  output logic [63:0]    completed
);

  // targets of the four lists
  logic [63:0] distances0;
  logic [63:0] distances1;
  logic [7:0]  target [4];
  logic [7:0]  target_next [4];
  logic        target_enable;
  logic        target_clock;

  assign distances0 = {8'd0, dist0};
  assign distances1 = {8'd0, dist1};

  always_comb begin
    for (int list = 0; list < 4; list++) begin
      logic [2:0] index;
      logic [2:0] count;
      logic [2:0] use_index;
      index = refs[3*(4 + (list / 2) * 4 + (list % 2)) +: 3];
      count = (list % 2 == 1) ? nref1 : nref0;
      use_index = (index < count) ? index : 3'd0;
      target_next[list] = (list % 2 == 1) ? distances1[8*use_index +: 8] : distances0[8*use_index +: 8];
    end
  end

  // The targets follow the active configuration, which changes on a frame
  // start that this stage does not see. Their gate opens on any difference.
  assign target_enable = (target_next[0] != target[0]) || (target_next[1] != target[1])
                      || (target_next[2] != target[2]) || (target_next[3] != target[3]);

  mvm_clock_gate target_gate (
    .clk        (clk),
    .enable     (target_enable),
    .test_enable(test_mode),
    .gclk       (target_clock)
  );

  always_ff @(posedge target_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int list = 0; list < 4; list++) begin
        target[list] <= '0;
      end
    end else begin
      for (int list = 0; list < 4; list++) begin
        target[list] <= target_next[list];
      end
    end
  end

  // Factor table fill over the 14 distances (L0, then L1), two lists per pass.
  // It waits a cycle after build_start for the new block's targets.
  logic       waiting;
  logic       filling;
  logic [3:0] fill_index;
  logic       fill_pass;
  logic       product_valid;
  logic       write_valid;

  // The fill control, the valid of both pipeline stages and table_done change
  // only from start to the last table write, so they share one clock that runs
  // over that window.
  logic sequence_enable;
  logic sequence_clock;

  assign sequence_enable = start || waiting || filling || product_valid || write_valid;

  mvm_clock_gate sequence_gate (
    .clk        (clk),
    .enable     (sequence_enable),
    .test_enable(test_mode),
    .gclk       (sequence_clock)
  );

  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      filling <= 1'b0;
      fill_index <= '0;
      fill_pass <= 1'b0;
    end else if (start) begin
      waiting <= 1'b1;
      filling <= 1'b0;
      fill_index <= '0;
      fill_pass <= 1'b0;
    end else if (waiting) begin
      waiting <= 1'b0;
      filling <= 1'b1;
    end else if (filling) begin
      if (fill_index == 4'd13) begin
        fill_index <= '0;
        fill_pass <= 1'b1;
        if (fill_pass) begin
          filling <= 1'b0;
        end
      end else begin
        fill_index <= fill_index + 4'd1;
      end
    end
  end

  logic [7:0]  fill_distance;
  logic [14:0] reciprocal;
  logic        negative;

  assign fill_distance = (fill_index < 4'd7) ? distances0[8*fill_index[2:0] +: 8] : distances1[8*3'(fill_index - 4'd7) +: 8];

  mvm_scale_rom rom (
    .distance   (fill_distance),
    .reciprocal (reciprocal),
    .negative   (negative)
  );

  // reciprocal and signed targets
  logic [3:0]        product_index;
  logic              product_pass;
  logic [14:0]       product_reciprocal;
  logic [8:0]        product_multiplier [2];
  logic [1:0]        product_equal;

  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= filling && !start;
    end
  end

  // The stage indices follow the fill index on every edge, idle or not, so they
  // stay on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_index <= '0;
      product_pass <= 1'b0;
    end else begin
      product_index <= fill_index;
      product_pass <= fill_pass;
    end
  end

  // Reciprocals and products stay on the free clock, because in idle they
  // follow the configuration through distance 0 and the targets.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_reciprocal <= '0;
      product_multiplier[0] <= '0;
      product_multiplier[1] <= '0;
      product_equal <= '0;
    end else begin
      product_reciprocal <= reciprocal;
      for (int half = 0; half < 2; half++) begin
        logic signed [8:0] target_signed;
        target_signed = 9'(signed'(target[2*int'(fill_pass) + half]));
        product_multiplier[half] <= negative ? -target_signed : target_signed;
        product_equal[half] <= fill_distance == target[2*int'(fill_pass) + half];
      end
    end
  end

  // products
  logic [3:0]  write_index;
  logic        write_pass;
  logic [23:0] write_product [2];
  logic [1:0]  write_equal;

  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= product_valid && !start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      write_pass <= 1'b0;
    end else begin
      write_index <= product_index;
      write_pass <= product_pass;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_product[0] <= '0;
      write_product[1] <= '0;
      write_equal <= '0;
    end else begin
      write_equal <= product_equal;
      for (int half = 0; half < 2; half++) begin
        write_product[half] <= 24'(signed'(product_multiplier[half]) * signed'({9'd0, product_reciprocal}));
      end
    end
  end

  // factors into the table, 256 where the distance equals the target
  logic [12:0] write_factor [2];

  for (genvar half = 0; half < 2; half++) begin : factor_units
    mvm_scale_factor unit (
      .product (write_product[half]),
      .factor  (write_factor[half])
    );
  end

  // Each list's rows are written on their own clock, so the table and the
  // records have four driving blocks, one for each list.
  /* verilator lint_off MULTIDRIVEN */
  logic [12:0] factor_table [4][14];
  logic [103:0] record [4];
  /* verilator lint_on MULTIDRIVEN */

  // one table clock per list
  for (genvar list = 0; list < 4; list++) begin : table_lists
    logic table_clock;

    mvm_clock_gate table_gate (
      .clk        (clk),
      .enable     (write_valid && write_pass == 1'(list / 2)),
      .test_enable(test_mode),
      .gclk       (table_clock)
    );

    always_ff @(posedge table_clock or negedge rst_n) begin
      if (!rst_n) begin
        for (int index = 0; index < 14; index++) begin
          factor_table[list][index] <= '0;
        end
      end else begin
        for (int index = 0; index < 14; index++) begin
          if (write_index == 4'(index)) begin
            factor_table[list][index] <= write_equal[list % 2] ? 13'd256 : write_factor[list % 2];
          end
        end
      end
    end
  end

  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_done <= 1'b0;
    end else if (start) begin
      table_done <= 1'b0;
    end else if (write_valid && write_pass && write_index == 4'd13) begin
      table_done <= 1'b1;
    end
  end

  // Records {A available, A, B match, B match code, B any, B scaled, temporal
  // available, temporal}. PU 4 keeps no A, as its only A neighbour is Q.
  for (genvar list = 0; list < 4; list++) begin : record_lists
    logic record_clock;

    mvm_clock_gate record_gate (
      .clk        (clk),
      .enable     (record_write[list]),
      .test_enable(test_mode),
      .gclk       (record_clock)
    );

    always_ff @(posedge record_clock or negedge rst_n) begin
      if (!rst_n) begin
        record[list] <= '0;
      end else begin
        record[list] <= (list < 2) ? record_data[104*list +: 104] : {33'd0, record_data[104*list +: 71]};
      end
    end
  end

  // request cycle
  logic [1:0]  list;
  logic        x;
  logic        use_x;
  logic        use_y;
  logic [2:0]  ref_x;
  logic [2:0]  ref_y;
  logic [23:0] vector_x;
  logic [23:0] vector_y;
  logic [3:0]  slot_x;
  logic [3:0]  slot_y;
  logic        match_x;
  logic        match_y;
  logic [12:0] factor;
  logic [23:0] vector_any;

  assign list = {request_pu[2], request_list};
  assign x = request_list;
  assign use_x = x ? (request_motion[53:51] != 3'd7) : (request_motion[50:48] != 3'd7);
  assign use_y = x ? (request_motion[50:48] != 3'd7) : (request_motion[53:51] != 3'd7);
  assign ref_x = x ? request_motion[53:51] : request_motion[50:48];
  assign ref_y = x ? request_motion[50:48] : request_motion[53:51];
  assign vector_x = x ? request_motion[47:24] : request_motion[23:0];
  assign vector_y = x ? request_motion[23:0] : request_motion[47:24];
  assign slot_x = x ? 4'd7 + 4'(ref_x) : 4'(ref_x);
  assign slot_y = x ? 4'(ref_y) : 4'd7 + 4'(ref_y);
  logic [12:0] factor_row [14];
  logic [7:0]  distance_x;
  logic [7:0]  distance_y;

  assign factor_row = factor_table[list];
  assign distance_x = x ? distances1[8*ref_x +: 8] : distances0[8*ref_x +: 8];
  assign distance_y = x ? distances0[8*ref_y +: 8] : distances1[8*ref_y +: 8];
  assign match_x = use_x && (distance_x == target[list]);
  assign match_y = use_y && (distance_y == target[list]);

  // Q's indices are 0 to 6 wherever they are used
  always_comb begin
    factor = '0;
    for (int index = 0; index < 14; index++) begin
      if ((use_x ? slot_x : slot_y) == 4'(index)) begin
        factor = factor_row[index];
      end
    end
  end
  assign vector_any = use_x ? vector_x : vector_y;

  logic [1:0]  held_list;
  logic        held_match;
  logic [23:0] held_match_vector;
  logic        held_any;
  logic [24:0] held_product_x;
  logic [24:0] held_product_y;
  logic        held_negative_x;
  logic        held_negative_y;

  // held request values
  logic held_clock;

  mvm_clock_gate held_gate (
    .clk        (clk),
    .enable     (request),
    .test_enable(test_mode),
    .gclk       (held_clock)
  );

  always_ff @(posedge held_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_list <= '0;
      held_match <= 1'b0;
      held_match_vector <= '0;
      held_any <= 1'b0;
      held_product_x <= '0;
      held_product_y <= '0;
      held_negative_x <= 1'b0;
      held_negative_y <= 1'b0;
    end else begin
      held_list <= list;
      held_match <= match_x || match_y;
      held_match_vector <= match_x ? vector_x : vector_y;
      held_any <= use_x || use_y;
      held_product_x <= 25'(signed'(factor) * signed'(vector_any[11:0]));
      held_product_y <= 25'(signed'(factor) * signed'(vector_any[23:12]));
      held_negative_x <= factor[12] ^ vector_any[11];
      held_negative_y <= factor[12] ^ vector_any[23];
    end
  end

  // response cycle
  logic [15:0] scaled_x;
  logic [15:0] scaled_y;

  mvm_scale_round round_x (
    .product   ({{2{held_product_x[24]}}, held_product_x}),
    .negative  (held_negative_x),
    .component (scaled_x)
  );

  mvm_scale_round round_y (
    .product   ({{2{held_product_y[24]}}, held_product_y}),
    .negative  (held_negative_y),
    .component (scaled_y)
  );

  function automatic logic [31:0] widen(input logic [23:0] vector);
    return {{4{vector[23]}}, vector[23:12], {4{vector[11]}}, vector[11:0]};
  endfunction

  logic [103:0] kept;
  logic [69:0]  b_entry;
  logic [31:0]  b_match;
  logic [31:0]  q_match;
  logic [31:0]  q_scaled;
  logic         list_a_available;
  logic [31:0]  list_a;
  logic         list_b_available;
  logic [31:0]  list_b;
  logic         col_available;
  logic [31:0]  list_col;
  logic         keep_b;

  assign kept = record[held_list];
  assign b_entry = neighbours[70*kept[69:67] +: 70];
  assign b_match = widen(kept[66] ? b_entry[47:24] : b_entry[23:0]);
  assign q_match = widen(held_match_vector);
  assign q_scaled = {scaled_y, scaled_x};
  assign col_available = kept[32];
  assign list_col = kept[31:0];

  // In PU 2, A1 (L[3]) is in the record and Q is B1, ahead of B2 (L[1]).
  // In PU 4, Q is A1 and B0, B1 and B2 are in the record.
  always_comb begin
    if (!held_list[1]) begin
      if (kept[103]) begin
        list_a_available = 1'b1;
        list_a = kept[102:71];
        list_b_available = held_match || kept[70];
        list_b = held_match ? q_match : b_match;
      end else begin
        list_a_available = held_match || kept[70];
        list_a = held_match ? q_match : b_match;
        list_b_available = held_any || kept[65];
        list_b = held_any ? q_scaled : kept[64:33];
      end
    end else begin
      if (held_any) begin
        list_a_available = 1'b1;
        list_a = held_match ? q_match : q_scaled;
        list_b_available = kept[70];
        list_b = b_match;
      end else begin
        list_a_available = kept[70];
        list_a = b_match;
        list_b_available = kept[65];
        list_b = kept[64:33];
      end
    end
  end

  assign keep_b = list_b_available && !(list_a_available && (list_a == list_b));

  always_comb begin
    if (list_a_available) begin
      completed[31:0] = list_a;
    end else if (keep_b) begin
      completed[31:0] = list_b;
    end else if (col_available) begin
      completed[31:0] = list_col;
    end else begin
      completed[31:0] = '0;
    end
    if (list_a_available && keep_b) begin
      completed[63:32] = list_b;
    end else if ((list_a_available || keep_b) && col_available) begin
      completed[63:32] = list_col;
    end else begin
      completed[63:32] = '0;
    end
  end

endmodule
