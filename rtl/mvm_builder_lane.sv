// One list lane of the candidate builder
//
// A lane builds one list every six cycles, in a fixed order of list indices. In
// the first cycle of a slot it picks the neighbours of the prediction unit and
// finds the AMVP match and any candidates, the merge pruning and the temporal
// candidate. The next three cycles feed up to three scaling jobs into the lane's
// scaler, and the list is assembled one slot later, when the scaled vectors are
// back. AMVP lists are written in cycle 1 of the next slot, merge lists in cycle 2.
module mvm_builder_lane #(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           start,
  input  logic           go,

  // configuration
  input  logic [29:0]    refs,
  input  logic           bslice,
  input  logic [2:0]     nref0,
  input  logic [2:0]     nref1,
  input  logic           col_l0,
  input  logic           nobwd,
  input  logic           tmvp,
  input  logic [55:0]    dist0,
  input  logic [55:0]    dist1,

  // neighbours with their distances, and the collocated blocks
  input  logic [279:0]   left,
  input  logic [349:0]   above,
  input  logic [69:0]    corner,
  input  logic [159:0]   col,

  // finished lists
  output logic           amvp_valid,
  output logic [3:0]     amvp_list,
  output logic [63:0]    amvp_data,
  output logic [123:0]   amvp_record,
  output logic           merge_valid,
  output logic [2:0]     merge_pu,
  output logic [274:0]   merge_data
);

  localparam int SLOTS = (15 - LANE + LANES - 1) / LANES;
  localparam logic [69:0] UNAVAILABLE = {16'd0, 3'd7, 3'd7, 48'd0};

  // Lists by PU: 2Nx2N first, then the first PUs of the splits before the PUs that depend on them
  function automatic logic [3:0] list_at(input int position);
    case (position)
      0: return 4'd0;
      1: return 4'd5;
      2: return 4'd6;
      3: return 4'd1;
      4: return 4'd7;
      5: return 4'd8;
      6: return 4'd3;
      7: return 4'd11;
      8: return 4'd12;
      9: return 4'd2;
      10: return 4'd9;
      11: return 4'd10;
      12: return 4'd4;
      13: return 4'd13;
      14: return 4'd14;
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic available(input logic [69:0] entry);
    return (entry[50:48] != 3'd7) || (entry[53:51] != 3'd7);
  endfunction

  // {match, match vector, any, any vector, any distance} of one neighbour for list X
  function automatic logic [57:0] probe(input logic [69:0] entry, input logic list, input logic [7:0] target);
    logic        use_x;
    logic        use_y;
    logic [23:0] vector_x;
    logic [23:0] vector_y;
    logic [7:0]  distance_x;
    logic [7:0]  distance_y;
    logic        match_x;
    logic        match_y;
    use_x = list ? (entry[53:51] != 3'd7) : (entry[50:48] != 3'd7);
    use_y = list ? (entry[50:48] != 3'd7) : (entry[53:51] != 3'd7);
    vector_x = list ? entry[47:24] : entry[23:0];
    vector_y = list ? entry[23:0] : entry[47:24];
    distance_x = list ? entry[69:62] : entry[61:54];
    distance_y = list ? entry[61:54] : entry[69:62];
    match_x = use_x && (distance_x == target);
    match_y = use_y && (distance_y == target);
    return {match_x || match_y,
            match_x ? vector_x : vector_y,
            use_x || use_y,
            use_x ? vector_x : vector_y,
            use_x ? distance_x : distance_y};
  endfunction

  function automatic logic [31:0] widen(input logic [23:0] vector);
    return {{4{vector[23]}}, vector[23:12], {4{vector[11]}}, vector[11:0]};
  endfunction

  function automatic logic [27:0] widen_job(input logic [23:0] vector);
    return {{2{vector[23]}}, vector[23:12], {2{vector[11]}}, vector[11:0]};
  endfunction

  // slot sequencer
  logic       running;
  logic [2:0] phase;
  logic [3:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= '0;
      slot <= '0;
    end else if (start) begin
      running <= 1'b0;
    end else if (go) begin
      running <= 1'b1;
      phase <= '0;
      slot <= '0;
    end else if (running) begin
      if (phase == 3'd5) begin
        phase <= '0;
        slot <= slot + 4'd1;
      end else begin
        phase <= phase + 3'd1;
      end
      if (slot == 4'(SLOTS) && phase == 3'd2) begin
        running <= 1'b0;
      end
    end
  end

  // list decode, one cycle ahead of the slot
  logic [47:0] refs_padded;
  logic [63:0] distances0;
  logic [63:0] distances1;

  assign refs_padded = {18'd0, refs};
  assign distances0 = {8'd0, dist0};
  assign distances1 = {8'd0, dist1};

  logic [3:0] decode_slot;
  logic [3:0] decode_list;
  logic [3:0] decode_index;
  logic [2:0] decode_pu;
  logic       decode_x;
  logic [2:0] decode_ref;
  logic [2:0] decode_count;
  logic [2:0] decode_use;

  assign decode_slot = go ? 4'd0 : slot + 4'd1;
  assign decode_list = list_at(LANE + LANES * int'(decode_slot));
  assign decode_index = decode_list - 4'd5;
  assign decode_pu = (decode_list < 4'd5) ? decode_list[2:0] : decode_index[3:1];
  assign decode_x = decode_index[0];
  assign decode_ref = refs_padded[3*decode_index +: 3];
  assign decode_count = decode_x ? nref1 : nref0;
  assign decode_use = (decode_ref < decode_count) ? decode_ref : 3'd0;

  logic       current_valid;
  logic [3:0] current_list;
  logic       current_merge;
  logic [4:0] current_pu;
  logic       current_x;
  logic [7:0] current_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_list <= '0;
      current_merge <= 1'b0;
      current_pu <= '0;
      current_x <= 1'b0;
      current_target <= '0;
    end else if (start) begin
      current_valid <= 1'b0;
    end else if (go || (running && phase == 3'd5)) begin
      current_valid <= (int'(decode_slot) < SLOTS);
      current_list <= decode_list;
      current_merge <= (decode_list < 4'd5);
      current_pu <= 5'b00001 << decode_pu;
      current_x <= decode_x;
      current_target <= decode_x ? distances1[8*decode_use +: 8] : distances0[8*decode_use +: 8];
    end
  end

  // neighbours of the current PU; the first PU's motion counts as unavailable here
  function automatic logic [349:0] neighbours(input logic [4:0] pu, input logic [279:0] column, input logic [349:0] row,
                                               input logic [69:0] diagonal);
    logic [69:0] a0;
    logic [69:0] a1;
    logic [69:0] b0;
    logic [69:0] b1;
    logic [69:0] b2;
    a0 = pu[1] ? column[140 +: 70] : UNAVAILABLE;
    a1 = pu[1] ? column[70 +: 70] : pu[4] ? UNAVAILABLE : column[210 +: 70];
    b0 = pu[3] ? row[140 +: 70] : pu[2] ? UNAVAILABLE : row[280 +: 70];
    b1 = pu[3] ? row[70 +: 70] : pu[2] ? UNAVAILABLE : row[210 +: 70];
    b2 = pu[2] ? column[70 +: 70] : pu[4] ? row[70 +: 70] : diagonal;
    return {b2, b1, b0, a1, a0};
  endfunction

  logic [69:0] a0;
  logic [69:0] a1;
  logic [69:0] b0;
  logic [69:0] b1;
  logic [69:0] b2;

  assign {b2, b1, b0, a1, a0} = neighbours(current_pu, left, above, corner);

  // AMVP spatial candidates
  logic [57:0] probe_a0;
  logic [57:0] probe_a1;
  logic [57:0] probe_b0;
  logic [57:0] probe_b1;
  logic [57:0] probe_b2;

  assign probe_a0 = probe(a0, current_x, current_target);
  assign probe_a1 = probe(a1, current_x, current_target);
  assign probe_b0 = probe(b0, current_x, current_target);
  assign probe_b1 = probe(b1, current_x, current_target);
  assign probe_b2 = probe(b2, current_x, current_target);

  logic [57:0] side_a_match;
  logic [57:0] side_a_any;
  logic [57:0] side_b_match;
  logic [57:0] side_b_any;

  assign side_a_match = probe_a0[57] ? probe_a0 : probe_a1;
  assign side_a_any = probe_a0[32] ? probe_a0 : probe_a1;
  assign side_b_match = probe_b0[57] ? probe_b0 : probe_b1[57] ? probe_b1 : probe_b2;
  assign side_b_any = probe_b0[32] ? probe_b0 : probe_b1[32] ? probe_b1 : probe_b2;

  // temporal candidate: bottom-right block for PU 1, else the centre block
  logic [79:0] centre;
  logic [79:0] bottom_right;
  logic        bottom_right_used;
  logic [79:0] collocated;
  logic        used0;
  logic        used1;
  logic        list_for0;
  logic        list_for1;

  assign centre = col[79:0];
  assign bottom_right = col[159:80];
  assign bottom_right_used = (bottom_right[31:28] != 4'hF) || (bottom_right[63:60] != 4'hF);
  assign collocated = (current_pu[1] && bottom_right_used) ? bottom_right : centre;
  assign used0 = collocated[31:28] != 4'hF;
  assign used1 = collocated[63:60] != 4'hF;
  assign list_for0 = !used0 || (used1 && (nobwd ? 1'b0 : col_l0));
  assign list_for1 = !used0 || (used1 && (nobwd ? 1'b1 : col_l0));

  // merge pruning
  logic [4:0] merge_flags;

  always_comb begin
    logic same_a1_b1;
    logic same_b1_b0;
    logic same_a1_a0;
    logic same_a1_b2;
    logic same_b1_b2;
    same_a1_b1 = available(a1) && available(b1) && (a1[53:0] == b1[53:0]);
    same_b1_b0 = available(b1) && available(b0) && (b1[53:0] == b0[53:0]);
    same_a1_a0 = available(a1) && available(a0) && (a1[53:0] == a0[53:0]);
    same_a1_b2 = available(a1) && available(b2) && (a1[53:0] == b2[53:0]);
    same_b1_b2 = available(b1) && available(b2) && (b1[53:0] == b2[53:0]);
    merge_flags[0] = available(a1);
    merge_flags[1] = available(b1) && !same_a1_b1;
    merge_flags[2] = available(b0) && !same_b1_b0;
    merge_flags[3] = available(a0) && !same_a1_a0;
    merge_flags[4] = available(b2) && !same_a1_b2 && !same_b1_b2 && !(&merge_flags[3:0]);
  end

  // slot context
  logic        first_valid;
  logic [3:0]  first_list;
  logic        first_merge;
  logic [4:0]  first_pu;
  logic        first_x;
  logic [7:0]  first_target;
  logic [57:0] first_a_match;
  logic [57:0] first_a_any;
  logic [57:0] first_b_match;
  logic [57:0] first_b_any;
  logic        first_col_available;
  logic [27:0] first_col_vector0;
  logic [27:0] first_col_vector1;
  logic [7:0]  first_col_distance0;
  logic [7:0]  first_col_distance1;
  logic [4:0]  first_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_list <= '0;
      first_merge <= 1'b0;
      first_pu <= '0;
      first_x <= 1'b0;
      first_target <= '0;
      first_a_match <= '0;
      first_a_any <= '0;
      first_b_match <= '0;
      first_b_any <= '0;
      first_col_available <= 1'b0;
      first_col_vector0 <= '0;
      first_col_vector1 <= '0;
      first_col_distance0 <= '0;
      first_col_distance1 <= '0;
      first_flags <= '0;
    end else if (start) begin
      first_valid <= 1'b0;
    end else if (running && phase == 3'd0) begin
      first_valid <= current_valid;
      first_list <= current_list;
      first_merge <= current_merge;
      first_pu <= current_pu;
      first_x <= current_x;
      first_target <= current_target;
      first_a_match <= side_a_match;
      first_a_any <= side_a_any;
      first_b_match <= side_b_match;
      first_b_any <= side_b_any;
      first_col_available <= tmvp && (used0 || used1);
      first_col_vector0 <= list_for0 ? collocated[59:32] : collocated[27:0];
      first_col_vector1 <= list_for1 ? collocated[59:32] : collocated[27:0];
      first_col_distance0 <= list_for0 ? collocated[79:72] : collocated[71:64];
      first_col_distance1 <= list_for1 ? collocated[79:72] : collocated[71:64];
      first_flags <= merge_flags;
    end
  end

  // scaling jobs: distances in cycles 1 to 3, vectors in cycles 3 to 5
  logic [7:0]  job_distance;
  logic [7:0]  job_target;
  logic [27:0] job_vector;
  logic [15:0] scaled_x;
  logic [15:0] scaled_y;

  always_comb begin
    job_distance = first_x ? first_col_distance1 : first_col_distance0;
    job_target = first_target;
    job_vector = first_x ? first_col_vector1 : first_col_vector0;
    case (phase)
      3'd1: begin
        job_distance = first_merge ? first_col_distance0 : first_a_any[7:0];
        job_target = first_merge ? dist0[7:0] : first_target;
      end
      3'd2: begin
        job_distance = first_merge ? first_col_distance1 : first_b_any[7:0];
        job_target = first_merge ? dist1[7:0] : first_target;
      end
      3'd3: begin
        job_vector = first_merge ? first_col_vector0 : widen_job(first_a_any[31:8]);
      end
      3'd4: begin
        job_vector = first_merge ? first_col_vector1 : widen_job(first_b_any[31:8]);
      end
      default: begin
      end
    endcase
  end

  mvm_scale scale (
    .clk      (clk),
    .rst_n    (rst_n),
    .distance (job_distance),
    .target   (job_target),
    .vector_x (job_vector[13:0]),
    .vector_y (job_vector[27:14]),
    .scaled_x (scaled_x),
    .scaled_y (scaled_y)
  );

  logic [31:0] result_a;
  logic [31:0] result_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_a <= '0;
      result_b <= '0;
    end else begin
      if (phase == 3'd5) begin
        result_a <= {scaled_y, scaled_x};
      end
      if (phase == 3'd0) begin
        result_b <= {scaled_y, scaled_x};
      end
    end
  end

  // assembly context, held through cycle 2 of the next slot
  logic        second_valid;
  logic [3:0]  second_list;
  logic        second_merge;
  logic [4:0]  second_pu;
  logic        second_a_match;
  logic [23:0] second_a_vector;
  logic        second_a_any;
  logic        second_b_match;
  logic [23:0] second_b_vector;
  logic        second_b_any;
  logic        second_col_available;
  logic [4:0]  second_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_list <= '0;
      second_merge <= 1'b0;
      second_pu <= '0;
      second_a_match <= 1'b0;
      second_a_vector <= '0;
      second_a_any <= 1'b0;
      second_b_match <= 1'b0;
      second_b_vector <= '0;
      second_b_any <= 1'b0;
      second_col_available <= 1'b0;
      second_flags <= '0;
    end else if (start) begin
      second_valid <= 1'b0;
    end else if (running && phase == 3'd0) begin
      second_valid <= first_valid;
      second_list <= first_list;
      second_merge <= first_merge;
      second_pu <= first_pu;
      second_a_match <= first_a_match[57];
      second_a_vector <= first_a_match[56:33];
      second_a_any <= first_a_any[32];
      second_b_match <= first_b_match[57];
      second_b_vector <= first_b_match[56:33];
      second_b_any <= first_b_any[32];
      second_col_available <= first_col_available;
      second_flags <= first_flags;
    end
  end

  // AMVP assembly
  logic [31:0] a_vector;
  logic        list_a_available;
  logic [31:0] list_a;
  logic        list_b_available;
  logic [31:0] list_b;
  logic [31:0] list_col;
  logic        keep_b;

  assign a_vector = second_a_match ? widen(second_a_vector) : result_a;
  assign list_col = {scaled_y, scaled_x};

  // without an A neighbour (isScaled 0) the B match moves to A and B is scaled
  always_comb begin
    if (second_a_any) begin
      list_a_available = 1'b1;
      list_a = a_vector;
      list_b_available = second_b_match;
      list_b = widen(second_b_vector);
    end else begin
      list_a_available = second_b_match;
      list_a = widen(second_b_vector);
      list_b_available = second_b_any;
      list_b = result_b;
    end
  end

  assign keep_b = list_b_available && !(list_a_available && (list_a == list_b));

  always_comb begin
    if (list_a_available) begin
      amvp_data[31:0] = list_a;
    end else if (keep_b) begin
      amvp_data[31:0] = list_b;
    end else if (second_col_available) begin
      amvp_data[31:0] = list_col;
    end else begin
      amvp_data[31:0] = '0;
    end
    if (list_a_available && keep_b) begin
      amvp_data[63:32] = list_b;
    end else if ((list_a_available || keep_b) && second_col_available) begin
      amvp_data[63:32] = list_col;
    end else begin
      amvp_data[63:32] = '0;
    end
  end

  assign amvp_valid = running && phase == 3'd1 && second_valid && !second_merge;
  assign amvp_list = second_list;
  assign amvp_record = {second_a_any, a_vector,
                        second_b_match, second_b_vector,
                        second_b_any, result_b,
                        second_col_available, list_col};

  // merge assembly
  function automatic logic [85:0] merge_source(input logic [69:0] entry);
    return {entry[69:54], entry[53:48], widen(entry[47:24]), widen(entry[23:0])};
  endfunction

  logic [69:0] merge_a0;
  logic [69:0] merge_a1;
  logic [69:0] merge_b0;
  logic [69:0] merge_b1;
  logic [69:0] merge_b2;
  logic [85:0] merge_temporal;
  logic [2:0]  merge_count;

  assign {merge_b2, merge_b1, merge_b0, merge_a1, merge_a0} = neighbours(second_pu, left, above, corner);
  assign merge_temporal = {dist1[7:0], dist0[7:0],
                           bslice ? 3'd0 : 3'd7, 3'd0,
                           bslice ? result_b : 32'd0, result_a};
  assign merge_count = (bslice && nref1 < nref0) ? nref1 : nref0;

  mvm_builder_merge merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .capture         (running && phase == 3'd1 && second_valid && second_merge),
    .sources         ({merge_temporal, merge_source(merge_b2), merge_source(merge_a0),
                       merge_source(merge_b0), merge_source(merge_b1), merge_source(merge_a1)}),
    .present         ({second_col_available, second_flags}),
    .bslice          (bslice),
    .reference_count (merge_count),
    .candidates      (merge_data)
  );

  assign merge_valid = running && phase == 3'd2 && second_valid && second_merge;
  assign merge_pu = second_list[2:0];

endmodule
