// One list lane of the candidate builder
//
// A lane builds one list every six cycles, in a fixed order of list indices. In
// cycle 0 of an AMVP slot it picks the neighbours of the prediction unit and
// finds the match and any candidates of both sides and the temporal candidate.
// Cycles 1 to 3 hand three scaling jobs to the scaler, which two lanes share
// three cycles apart, and the list is assembled in cycle 2 of the next slot. A
// merge list needs no scaling: the lane hands it to the shared merge unit in
// cycle MERGE_PHASE of the slot.
module mvm_builder_lane #(
  parameter int           MERGE_PHASE = 0,
  parameter int           SLOTS       = 8,
  parameter logic [31:0]  SEQUENCE    = '0,
  parameter logic [99:0]  ROLES       = '0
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

  // neighbour entries with their distances and the collocated blocks
  input  logic [559:0]   neighbours,
  input  logic [159:0]   col,

  // the centre and bottom-right collocated blocks have a used entry
  input  logic [1:0]     temporal_found,

  // scaling jobs: distance and target while job_issue, vector two cycles later while job_feed
  output logic           job_issue,
  output logic [7:0]     job_distance,
  output logic [7:0]     job_target,
  output logic           job_feed,
  output logic [27:0]    job_vector,
  input  logic [31:0]    scaled,

  // finished lists
  output logic           amvp_valid,
  output logic [3:0]     amvp_list,
  output logic [63:0]    amvp_data,
  output logic [123:0]   amvp_record,
  output logic           merge_request,
  output logic [2:0]     merge_pu
);

  localparam logic [69:0] UNAVAILABLE = {16'd0, 3'd7, 3'd7, 48'd0};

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
  assign decode_list = SEQUENCE[4*decode_slot[2:0] +: 4];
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

  // neighbours of a PU by role (A0, A1, B0, B1, B2); code 15, and the first PU's motion, are unavailable here
  function automatic logic [3:0] role_code(input int pu, input int role);
    return ROLES[20*pu + 4*role +: 4];
  endfunction

  function automatic logic [69:0] role_entry(input logic [4:0] pu, input int role, input logic [559:0] entries);
    logic [69:0] entry;
    entry = '0;
    for (int index = 0; index < 5; index++) begin
      if (pu[index]) begin
        entry = entry | ((role_code(index, role) == 4'hF) ? UNAVAILABLE : entries[70*role_code(index, role) +: 70]);
      end
    end
    return entry;
  endfunction

  logic [69:0] a0;
  logic [69:0] a1;
  logic [69:0] b0;
  logic [69:0] b1;
  logic [69:0] b2;

  assign a0 = role_entry(current_pu, 0, neighbours);
  assign a1 = role_entry(current_pu, 1, neighbours);
  assign b0 = role_entry(current_pu, 2, neighbours);
  assign b1 = role_entry(current_pu, 3, neighbours);
  assign b2 = role_entry(current_pu, 4, neighbours);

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

  // temporal candidate of a collocated block for list X: {found, distance, vector}
  function automatic logic [36:0] collocated(input logic [79:0] block, input logic list);
    logic used0;
    logic used1;
    logic chosen;
    used0 = block[31:28] != 4'hF;
    used1 = block[63:60] != 4'hF;
    chosen = !used0 || (used1 && (nobwd ? list : col_l0));
    return {used0 || used1, chosen ? block[79:72] : block[71:64], chosen ? block[59:32] : block[27:0]};
  endfunction

  // AMVP temporal candidate: bottom-right block for PU 1, else the centre block
  logic [79:0] centre;
  logic [79:0] bottom_right;
  logic [36:0] amvp_collocated;

  assign centre = col[79:0];
  assign bottom_right = col[159:80];
  assign amvp_collocated = collocated((current_pu[1] && temporal_found[1]) ? bottom_right : centre, current_x);

  // slot context
  logic        first_valid;
  logic [3:0]  first_list;
  logic        first_merge;
  logic [7:0]  first_target;
  logic        first_a_match;
  logic [23:0] first_a_match_vector;
  logic        first_a_any;
  logic [23:0] first_a_any_vector;
  logic [7:0]  first_a_any_distance;
  logic        first_b_match;
  logic [23:0] first_b_match_vector;
  logic        first_b_any;
  logic [23:0] first_b_any_vector;
  logic [7:0]  first_b_any_distance;
  logic        first_col_available;
  logic [27:0] first_col_vector;
  logic [7:0]  first_col_distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_list <= '0;
      first_merge <= 1'b0;
      first_target <= '0;
      first_a_match <= 1'b0;
      first_a_match_vector <= '0;
      first_a_any <= 1'b0;
      first_a_any_vector <= '0;
      first_a_any_distance <= '0;
      first_b_match <= 1'b0;
      first_b_match_vector <= '0;
      first_b_any <= 1'b0;
      first_b_any_vector <= '0;
      first_b_any_distance <= '0;
      first_col_available <= 1'b0;
      first_col_vector <= '0;
      first_col_distance <= '0;
    end else if (start) begin
      first_valid <= 1'b0;
    end else if (running && phase == 3'd0) begin
      first_valid <= current_valid;
      first_list <= current_list;
      first_merge <= current_merge;
      first_target <= current_target;
      first_a_match <= side_a_match[57];
      first_a_match_vector <= side_a_match[56:33];
      first_a_any <= side_a_any[32];
      first_a_any_vector <= side_a_any[31:8];
      first_a_any_distance <= side_a_any[7:0];
      first_b_match <= side_b_match[57];
      first_b_match_vector <= side_b_match[56:33];
      first_b_any <= side_b_any[32];
      first_b_any_vector <= side_b_any[31:8];
      first_b_any_distance <= side_b_any[7:0];
      first_col_available <= tmvp && amvp_collocated[36];
      first_col_vector <= amvp_collocated[27:0];
      first_col_distance <= amvp_collocated[35:28];
    end
  end

  // scaling jobs: A, B and temporal distances in cycles 1 to 3, their vectors in cycles 3 to 5
  function automatic logic [27:0] widen_job(input logic [23:0] vector);
    return {{2{vector[23]}}, vector[23:12], {2{vector[11]}}, vector[11:0]};
  endfunction

  assign job_issue = running && (phase == 3'd1 || phase == 3'd2 || phase == 3'd3);
  assign job_feed = running && (phase == 3'd3 || phase == 3'd4 || phase == 3'd5);
  assign job_target = first_target;

  always_comb begin
    case (phase)
      3'd1: job_distance = first_a_any_distance;
      3'd2: job_distance = first_b_any_distance;
      default: job_distance = first_col_distance;
    endcase
    case (phase)
      3'd3: job_vector = widen_job(first_a_any_vector);
      3'd4: job_vector = widen_job(first_b_any_vector);
      default: job_vector = first_col_vector;
    endcase
  end

  logic [31:0] result_a;
  logic [31:0] result_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_a <= '0;
      result_b <= '0;
    end else begin
      if (phase == 3'd0) begin
        result_a <= scaled;
      end
      if (phase == 3'd1) begin
        result_b <= scaled;
      end
    end
  end

  // assembly context, held through cycle 2 of the next slot
  logic        second_valid;
  logic [3:0]  second_list;
  logic        second_merge;
  logic        second_a_match;
  logic [23:0] second_a_vector;
  logic        second_a_any;
  logic        second_b_match;
  logic [23:0] second_b_vector;
  logic        second_b_any;
  logic        second_col_available;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_list <= '0;
      second_merge <= 1'b0;
      second_a_match <= 1'b0;
      second_a_vector <= '0;
      second_a_any <= 1'b0;
      second_b_match <= 1'b0;
      second_b_vector <= '0;
      second_b_any <= 1'b0;
      second_col_available <= 1'b0;
    end else if (start) begin
      second_valid <= 1'b0;
    end else if (running && phase == 3'd0) begin
      second_valid <= first_valid;
      second_list <= first_list;
      second_merge <= first_merge;
      second_a_match <= first_a_match;
      second_a_vector <= first_a_match_vector;
      second_a_any <= first_a_any;
      second_b_match <= first_b_match;
      second_b_vector <= first_b_match_vector;
      second_b_any <= first_b_any;
      second_col_available <= first_col_available;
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
  assign list_col = scaled;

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

  assign amvp_valid = running && phase == 3'd2 && second_valid && !second_merge;
  assign amvp_list = second_list;
  assign amvp_record = {second_a_any, a_vector,
                        second_b_match, second_b_vector,
                        second_b_any, result_b,
                        second_col_available, list_col};

  // merge lists go to the shared merge unit
  assign merge_request = running && phase == 3'(MERGE_PHASE) && current_valid && current_merge;
  assign merge_pu = current_list[2:0];

endmodule
