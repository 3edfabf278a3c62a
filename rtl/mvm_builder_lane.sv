// One or two list lanes of the candidate builder
//
// A lane builds one list every six cycles. For an AMVP list it finds the
// candidates in cycle 0, scales up to three of them in cycles 1 to 3 and
// assembles the list in cycle 2 of the next slot, and it hands a merge list to
// the shared merge unit in cycle 0. The second lane of a pair runs three cycles
// behind the first, so the two share the candidate logic, the scaler and the
// assembly and keep only their sequencers and assembly contexts apart.
module mvm_builder_lane #(
  parameter int          COUNT        = 2,
  parameter int          SLOTS0       = 8,
  parameter int          SLOTS1       = 7,
  parameter logic [31:0] SEQUENCE0    = '0,
  parameter logic [31:0] SEQUENCE1    = '0,
  parameter logic [99:0] ROLES        = '0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           start,
  input  logic           go,

  // configuration
  input  logic [29:0]    refs,
  input  logic [2:0]     nref0,
  input  logic [2:0]     nref1,
  input  logic           col_l0,
  input  logic           nobwd,
  input  logic           tmvp,
  input  logic [55:0]    dist0,
  input  logic [55:0]    dist1,

  // neighbours and collocated blocks
  input  logic [559:0]   neighbours,
  input  logic [159:0]   col,
  input  logic           bottom_right,

  // scaling jobs
  output logic [7:0]     job_distance,
  output logic [7:0]     job_target,
  output logic [27:0]    job_vector,
  input  logic [31:0]    scaled,

  // finished lists
  output logic           amvp_valid,
  output logic [3:0]     amvp_list,
  output logic [63:0]    amvp_data,
  output logic [103:0]   amvp_record,
  output logic           merge_request,
  output logic [2:0]     merge_pu,
  output logic [349:0]   merge_entries,
  output logic [19:0]    merge_sources
);

  localparam logic [69:0] UNAVAILABLE = {16'd0, 3'd7, 3'd7, 48'd0};

  // neighbour probe {any in LY, any, match in LY, match} for list X
  function automatic logic [3:0] probe(input logic [69:0] entry, input logic list, input logic [7:0] target);
    logic use_x;
    logic use_y;
    logic match_x;
    logic match_y;
    use_x = list ? (entry[53:51] != 3'd7) : (entry[50:48] != 3'd7);
    use_y = list ? (entry[50:48] != 3'd7) : (entry[53:51] != 3'd7);
    match_x = use_x && ((list ? entry[69:62] : entry[61:54]) == target);
    match_y = use_y && ((list ? entry[61:54] : entry[69:62]) == target);
    return {!use_x, use_x || use_y, !match_x, match_x || match_y};
  endfunction

  // L0 or L1 half of a neighbour entry, by {neighbour code, half}
  function automatic logic [23:0] half_vector(input logic [559:0] entries, input logic [3:0] source);
    logic [69:0] entry;
    entry = entries[70*source[3:1] +: 70];
    return source[0] ? entry[47:24] : entry[23:0];
  endfunction

  function automatic logic [7:0] half_distance(input logic [559:0] entries, input logic [3:0] source);
    logic [69:0] entry;
    entry = entries[70*source[3:1] +: 70];
    return source[0] ? entry[69:62] : entry[61:54];
  endfunction

  function automatic logic [31:0] widen(input logic [23:0] vector);
    return {{4{vector[23]}}, vector[23:12], {4{vector[11]}}, vector[11:0]};
  endfunction

  // lane sequencers
  logic [2:0] go_delayed;
  logic       running [2];
  logic [2:0] phase [2];
  logic       lane_valid [2];
  logic [3:0] lane_list [2];
  logic       lane_merge [2];
  logic [4:0] lane_pu [2];
  logic       lane_x [2];
  logic [7:0] lane_target [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_delayed <= '0;
    end else if (start) begin
      go_delayed <= '0;
    end else begin
      go_delayed <= {go_delayed[1:0], go};
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    if (lane < COUNT) begin : used
      mvm_builder_sequencer #(
        .SLOTS    ((lane == 0) ? SLOTS0 : SLOTS1),
        .SEQUENCE ((lane == 0) ? SEQUENCE0 : SEQUENCE1)
      ) sequencer (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .start          (start),
        .go             ((lane == 0) ? go : go_delayed[2]),
        .refs           (refs),
        .nref0          (nref0),
        .nref1          (nref1),
        .dist0          (dist0),
        .dist1          (dist1),
        .running        (running[lane]),
        .phase          (phase[lane]),
        .current_valid  (lane_valid[lane]),
        .current_list   (lane_list[lane]),
        .current_merge  (lane_merge[lane]),
        .current_pu     (lane_pu[lane]),
        .current_x      (lane_x[lane]),
        .current_target (lane_target[lane])
      );
    end else begin : unused
      assign running[lane] = 1'b0;
      assign phase[lane] = '0;
      assign lane_valid[lane] = 1'b0;
      assign lane_list[lane] = '0;
      assign lane_merge[lane] = 1'b0;
      assign lane_pu[lane] = '0;
      assign lane_x[lane] = 1'b0;
      assign lane_target[lane] = '0;
    end
  end

  // lane in cycle 0, cycles 1 to 3 and cycle 2
  function automatic logic in_phase(input logic lane_running, input logic [2:0] lane_phase, input int first, input int last);
    return lane_running && lane_phase >= 3'(first) && lane_phase <= 3'(last);
  endfunction

  logic deciding;
  logic decide_lane;
  logic job_lane;
  logic assemble_lane;

  assign deciding = in_phase(running[0], phase[0], 0, 0) || in_phase(running[1], phase[1], 0, 0);
  assign decide_lane = in_phase(running[1], phase[1], 0, 0);
  assign job_lane = in_phase(running[1], phase[1], 1, 3);
  assign assemble_lane = in_phase(running[1], phase[1], 2, 2);

  logic [4:0] current_pu;
  logic       current_x;
  logic [7:0] current_target;

  assign current_pu = lane_pu[decide_lane];
  assign current_x = lane_x[decide_lane];
  assign current_target = lane_target[decide_lane];

  // neighbours by role (A0, A1, B0, B1, B2), with Q unavailable
  function automatic logic [3:0] role_code(input int pu, input int role);
    return ROLES[20*pu + 4*role +: 4];
  endfunction

  function automatic logic [69:0] role_entry(input logic [4:0] pu, input int role, input logic [559:0] entries);
    logic [69:0] entry;
    logic [3:0]  code;
    entry = '0;
    for (int index = 0; index < 5; index++) begin
      // Keep the code in a variable. With line coverage on, the simulator
      // reads a part-select whose index calls a function at offset 0.
      code = role_code(index, role);
      if (pu[index]) begin
        entry = entry | ((code == 4'hF) ? UNAVAILABLE : entries[70*code +: 70]);
      end
    end
    return entry;
  endfunction

  function automatic logic [3:0] role_source(input logic [4:0] pu, input int role);
    logic [3:0] code;
    code = '0;
    for (int index = 0; index < 5; index++) begin
      if (pu[index]) begin
        code = code | role_code(index, role);
      end
    end
    return code;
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

  // AMVP spatial candidates, kept as {neighbour code, half}
  logic [3:0] probe_a0;
  logic [3:0] probe_a1;
  logic [3:0] probe_b0;
  logic [3:0] probe_b1;
  logic [3:0] probe_b2;

  assign probe_a0 = probe(a0, current_x, current_target);
  assign probe_a1 = probe(a1, current_x, current_target);
  assign probe_b0 = probe(b0, current_x, current_target);
  assign probe_b1 = probe(b1, current_x, current_target);
  assign probe_b2 = probe(b2, current_x, current_target);

  function automatic logic [3:0] source_of(input logic [4:0] pu, input int role, input logic other, input logic list);
    logic [3:0] code;
    code = role_source(pu, role);
    return {code[2:0], other ^ list};
  endfunction

  logic       a_match;
  logic [3:0] a_match_source;
  logic       a_any;
  logic [3:0] a_any_source;
  logic       b_match;
  logic [3:0] b_match_source;
  logic       b_any;
  logic [3:0] b_any_source;

  assign a_match = probe_a0[0] || probe_a1[0];
  assign a_match_source = probe_a0[0] ? source_of(current_pu, 0, probe_a0[1], current_x) : source_of(current_pu, 1, probe_a1[1], current_x);
  assign a_any = probe_a0[2] || probe_a1[2];
  assign a_any_source = probe_a0[2] ? source_of(current_pu, 0, probe_a0[3], current_x) : source_of(current_pu, 1, probe_a1[3], current_x);
  assign b_match = probe_b0[0] || probe_b1[0] || probe_b2[0];
  assign b_match_source = probe_b0[0] ? source_of(current_pu, 2, probe_b0[1], current_x)
                        : probe_b1[0] ? source_of(current_pu, 3, probe_b1[1], current_x) : source_of(current_pu, 4, probe_b2[1], current_x);
  assign b_any = probe_b0[2] || probe_b1[2] || probe_b2[2];
  assign b_any_source = probe_b0[2] ? source_of(current_pu, 2, probe_b0[3], current_x)
                      : probe_b1[2] ? source_of(current_pu, 3, probe_b1[3], current_x) : source_of(current_pu, 4, probe_b2[3], current_x);

  // collocated candidate {found, distance, vector} for list X
  function automatic logic [36:0] collocated(input logic [79:0] block, input logic list, input logic backward_none,
                                             input logic from_l0);
    logic used0;
    logic used1;
    logic chosen;
    used0 = block[31:28] != 4'hF;
    used1 = block[63:60] != 4'hF;
    chosen = !used0 || (used1 && (backward_none ? list : from_l0));
    return {used0 || used1, chosen ? block[79:72] : block[71:64], chosen ? block[59:32] : block[27:0]};
  endfunction

  // AMVP temporal candidate
  logic [36:0] amvp_collocated;

  assign amvp_collocated = collocated((current_pu[1] && bottom_right) ? col[159:80] : col[79:0], current_x, nobwd, col_l0);

  // job context
  logic        first_valid;
  logic [3:0]  first_list;
  logic        first_merge;
  logic [7:0]  first_target;
  logic        first_a_match;
  logic [3:0]  first_a_match_source;
  logic        first_a_any;
  logic [3:0]  first_a_any_source;
  logic        first_b_match;
  logic [3:0]  first_b_match_source;
  logic        first_b_any;
  logic [3:0]  first_b_any_source;
  logic        first_col_available;
  logic [27:0] first_col_vector;
  logic [7:0]  first_col_distance;
  logic        first_clock;

  mvm_clock_gate first_gate (
    .clk        (clk),
    .enable     (start || deciding),
    .test_enable(test_mode),
    .gclk       (first_clock)
  );

  always_ff @(posedge first_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_list <= '0;
      first_merge <= 1'b0;
      first_target <= '0;
      first_a_match <= 1'b0;
      first_a_match_source <= '0;
      first_a_any <= 1'b0;
      first_a_any_source <= '0;
      first_b_match <= 1'b0;
      first_b_match_source <= '0;
      first_b_any <= 1'b0;
      first_b_any_source <= '0;
      first_col_available <= 1'b0;
      first_col_vector <= '0;
      first_col_distance <= '0;
    end else if (start) begin
      first_valid <= 1'b0;
    end else if (deciding) begin
      first_valid <= lane_valid[decide_lane];
      first_list <= lane_list[decide_lane];
      first_merge <= lane_merge[decide_lane];
      first_target <= current_target;
      first_a_match <= a_match;
      first_a_match_source <= a_match_source;
      first_a_any <= a_any;
      first_a_any_source <= a_any_source;
      first_b_match <= b_match;
      first_b_match_source <= b_match_source;
      first_b_any <= b_any;
      first_b_any_source <= b_any_source;
      first_col_available <= tmvp && amvp_collocated[36];
      first_col_vector <= amvp_collocated[27:0];
      first_col_distance <= amvp_collocated[35:28];
    end
  end

  // scaling jobs A, B and temporal
  function automatic logic [27:0] widen_job(input logic [23:0] vector);
    return {{2{vector[23]}}, vector[23:12], {2{vector[11]}}, vector[11:0]};
  endfunction

  logic [3:0] job_source;

  assign job_target = first_target;
  assign job_source = (phase[job_lane] == 3'd1) ? first_a_any_source : first_b_any_source;

  always_comb begin
    if (phase[job_lane] == 3'd1 || phase[job_lane] == 3'd2) begin
      job_distance = half_distance(neighbours, job_source);
      job_vector = widen_job(half_vector(neighbours, job_source));
    end else begin
      job_distance = first_col_distance;
      job_vector = first_col_vector;
    end
  end

  // job results
  logic [31:0] result_a;
  logic [31:0] result_b;
  logic        result_a_clock;
  logic        result_b_clock;

  mvm_clock_gate result_a_gate (
    .clk        (clk),
    .enable     (in_phase(running[0], phase[0], 0, 0) || in_phase(running[1], phase[1], 0, 0)),
    .test_enable(test_mode),
    .gclk       (result_a_clock)
  );

  always_ff @(posedge result_a_clock or negedge rst_n) begin
    if (!rst_n) begin
      result_a <= '0;
    end else begin
      result_a <= scaled;
    end
  end

  mvm_clock_gate result_b_gate (
    .clk        (clk),
    .enable     (in_phase(running[0], phase[0], 1, 1) || in_phase(running[1], phase[1], 1, 1)),
    .test_enable(test_mode),
    .gclk       (result_b_clock)
  );

  always_ff @(posedge result_b_clock or negedge rst_n) begin
    if (!rst_n) begin
      result_b <= '0;
    end else begin
      result_b <= scaled;
    end
  end

  // assembly contexts
  logic        second_valid [2];
  logic [3:0]  second_list [2];
  logic        second_merge [2];
  logic        second_a_match [2];
  logic [3:0]  second_a_source [2];
  logic        second_a_any [2];
  logic        second_b_match [2];
  logic [3:0]  second_b_source [2];
  logic        second_b_any [2];
  logic        second_col_available [2];
  logic        second_clock;

  mvm_clock_gate second_gate (
    .clk        (clk),
    .enable     (start || in_phase(running[0], phase[0], 3, 3) || in_phase(running[1], phase[1], 3, 3)),
    .test_enable(test_mode),
    .gclk       (second_clock)
  );

  always_ff @(posedge second_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        second_valid[lane] <= 1'b0;
        second_list[lane] <= '0;
        second_merge[lane] <= 1'b0;
        second_a_match[lane] <= 1'b0;
        second_a_source[lane] <= '0;
        second_a_any[lane] <= 1'b0;
        second_b_match[lane] <= 1'b0;
        second_b_source[lane] <= '0;
        second_b_any[lane] <= 1'b0;
        second_col_available[lane] <= 1'b0;
      end
    end else begin
      for (int lane = 0; lane < COUNT; lane++) begin
        if (start) begin
          second_valid[lane] <= 1'b0;
        end else if (in_phase(running[lane], phase[lane], 3, 3)) begin
          second_valid[lane] <= first_valid;
          second_list[lane] <= first_list;
          second_merge[lane] <= first_merge;
          second_a_match[lane] <= first_a_match;
          second_a_source[lane] <= first_a_match_source;
          second_a_any[lane] <= first_a_any;
          second_b_match[lane] <= first_b_match;
          second_b_source[lane] <= first_b_match_source;
          second_b_any[lane] <= first_b_any;
          second_col_available[lane] <= first_col_available;
        end
      end
    end
  end

  logic        assemble_valid;
  logic [3:0]  assemble_list;
  logic        assemble_a_match;
  logic [3:0]  assemble_a_source;
  logic        assemble_a_any;
  logic        assemble_b_match;
  logic [3:0]  assemble_b_source;
  logic        assemble_b_any;
  logic        assemble_col_available;

  assign assemble_valid = in_phase(running[assemble_lane], phase[assemble_lane], 2, 2)
                       && second_valid[assemble_lane] && !second_merge[assemble_lane];
  assign assemble_list = second_list[assemble_lane];
  assign assemble_a_match = second_a_match[assemble_lane];
  assign assemble_a_source = second_a_source[assemble_lane];
  assign assemble_a_any = second_a_any[assemble_lane];
  assign assemble_b_match = second_b_match[assemble_lane];
  assign assemble_b_source = second_b_source[assemble_lane];
  assign assemble_b_any = second_b_any[assemble_lane];
  assign assemble_col_available = second_col_available[assemble_lane];

  // AMVP assembly
  logic [31:0] a_vector;
  logic        list_a_available;
  logic [31:0] list_a;
  logic        list_b_available;
  logic [31:0] list_b;
  logic [31:0] list_col;
  logic        keep_b;

  assign a_vector = assemble_a_match ? widen(half_vector(neighbours, assemble_a_source)) : result_a;
  assign list_col = scaled;

  // without an A neighbour (isScaled 0) the B match moves to A and B is scaled
  always_comb begin
    if (assemble_a_any) begin
      list_a_available = 1'b1;
      list_a = a_vector;
      list_b_available = assemble_b_match;
      list_b = widen(half_vector(neighbours, assemble_b_source));
    end else begin
      list_a_available = assemble_b_match;
      list_a = widen(half_vector(neighbours, assemble_b_source));
      list_b_available = assemble_b_any;
      list_b = result_b;
    end
  end

  assign keep_b = list_b_available && !(list_a_available && (list_a == list_b));

  always_comb begin
    if (list_a_available) begin
      amvp_data[31:0] = list_a;
    end else if (keep_b) begin
      amvp_data[31:0] = list_b;
    end else if (assemble_col_available) begin
      amvp_data[31:0] = list_col;
    end else begin
      amvp_data[31:0] = '0;
    end
    if (list_a_available && keep_b) begin
      amvp_data[63:32] = list_b;
    end else if ((list_a_available || keep_b) && assemble_col_available) begin
      amvp_data[63:32] = list_col;
    end else begin
      amvp_data[63:32] = '0;
    end
  end

  assign amvp_valid = assemble_valid;
  assign amvp_list = assemble_list;
  assign amvp_record = {assemble_a_any, a_vector,
                        assemble_b_match, assemble_b_source,
                        assemble_b_any, result_b,
                        assemble_col_available, list_col};

  // merge hand-over
  assign merge_request = deciding && lane_valid[decide_lane] && lane_merge[decide_lane];
  assign merge_pu = lane_list[decide_lane][2:0];
  assign merge_entries = {b2, b1, b0, a1, a0};
  assign merge_sources = {role_source(current_pu, 4), role_source(current_pu, 3), role_source(current_pu, 2),
                          role_source(current_pu, 1), role_source(current_pu, 0)};

endmodule
