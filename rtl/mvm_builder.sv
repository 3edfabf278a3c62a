// Candidate builder: merge and AMVP lists of block P + 1
//
// A build fetches the block's neighbours, keeps them with the POC distances of
// their references, and lets LANES lanes build the 15 lists into the list buffer.
// Merge lists are kept as source codes and rebuilt on read. The four AMVP lists
// of PU 2 and PU 4 wait in the completion stage for the first PU's motion.
module mvm_builder #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // build
  input  logic         build_start,
  input  logic [6:0]   build_x,
  input  logic [6:0]   build_y,
  input  logic [29:0]  build_refs,
  input  logic [255:0] build_left,
  input  logic [63:0]  build_corner,
  output logic         build_busy,

  // above neighbours
  output logic         nb_req,
  input  logic         nb_grant,
  input  logic         nb_valid,
  input  logic [319:0] nb_above,

  // collocated blocks
  output logic         bcol_req,
  output logic [6:0]   bcol_x,
  output logic [6:0]   bcol_y,
  input  logic         bcol_grant,
  input  logic [63:0]  bcol_data,

  // active configuration
  input  logic         act_bslice,
  input  logic [2:0]   act_nref0,
  input  logic [2:0]   act_nref1,
  input  logic         act_col_l0,
  input  logic         act_nobwd,
  input  logic         act_tmvp,
  input  logic [55:0]  act_dist0,
  input  logic [55:0]  act_dist1,
  input  logic [119:0] act_cdist0,
  input  logic [119:0] act_cdist1,

  // list reads
  output logic [14:0]  list_ready,
  input  logic         list_issue,
  input  logic [2:0]   list_kind,
  input  logic [2:0]   list_pu,
  input  logic         list_list,
  input  logic [2:0]   list_ref,
  input  logic         list_beat,
  input  logic [63:0]  list_motion,
  output logic [255:0] list_data
);

  localparam logic [79:0] UNAVAILABLE_COL = {16'd0, 32'hF000_0000, 32'hF000_0000};

  // distance tables, padded so that index 7 (or 15) reads 0
  logic [63:0]  distances0;
  logic [63:0]  distances1;
  logic [127:0] col_distances0;
  logic [127:0] col_distances1;

  assign distances0 = {8'd0, act_dist0};
  assign distances1 = {8'd0, act_dist1};
  assign col_distances0 = {8'd0, act_cdist0};
  assign col_distances1 = {8'd0, act_cdist1};

  // entry with its reference distances
  function automatic logic [69:0] annotate(input logic [63:0] entry, input logic [63:0] table0, input logic [63:0] table1);
    return {table1[8*entry[53:51] +: 8], table0[8*entry[50:48] +: 8], entry[53:0]};
  endfunction

  // collocated entries with their distances
  function automatic logic [79:0] annotate_col(input logic [63:0] entries, input logic [127:0] table0, input logic [127:0] table1);
    return {table1[8*entries[63:60] +: 8], table0[8*entries[31:28] +: 8], entries};
  endfunction

  // Neighbour codes 0 to 2 are L[1] to L[3], 3 is T[-1] and 4 to 7 are T[1] to T[4].
  // L[0] and T[0] are no PU's neighbour and are not kept. Code 15 is unavailable
  // and stands for Q as well. Each PU lists its A0, A1, B0, B1 and B2.
  localparam logic [99:0] ROLES = {4'd4, 4'd6, 4'd7, 4'd15, 4'd15,
                                   4'd3, 4'd4, 4'd5, 4'd2, 4'd15,
                                   4'd0, 4'd15, 4'd15, 4'd2, 4'd15,
                                   4'd3, 4'd6, 4'd7, 4'd0, 4'd1,
                                   4'd3, 4'd6, 4'd7, 4'd2, 4'd15};

  // Lists by position, position p on lane p mod LANES. No merge list may take
  // slot 0, where the merge temporal candidates are not ready yet, and the last
  // two are merge lists, which finish a slot earlier than AMVP lists.
  localparam logic [59:0] ORDER = {4'd4, 4'd2, 4'd14, 4'd13, 4'd10, 4'd9, 4'd3, 4'd12, 4'd11,
                                   4'd1, 4'd0, 4'd8, 4'd7, 4'd6, 4'd5};

  function automatic int lane_of(input int list);
    int lane;
    lane = 0;
    for (int position = 0; position < 15; position++) begin
      if (ORDER[4*position +: 4] == 4'(list)) begin
        lane = position % LANES;
      end
    end
    return lane;
  endfunction

  function automatic logic [31:0] sequence_of(input int lane);
    logic [31:0] lists;
    lists = '0;
    for (int slot = 0; lane + LANES * slot < 15; slot++) begin
      lists[4*slot +: 4] = ORDER[4*(lane + LANES * slot) +: 4];
    end
    return lists;
  endfunction

  // block and targets
  logic        start_clock;
  logic [6:0]  block_x;
  logic [29:0] refs;

  mvm_clock_gate start_gate (
    .clk        (clk),
    .enable     (build_start),
    .test_enable(test_mode),
    .gclk       (start_clock)
  );

  always_ff @(posedge start_clock or negedge rst_n) begin
    if (!rst_n) begin
      block_x <= '0;
      refs <= '0;
    end else begin
      block_x <= build_x;
      refs <= build_refs;
    end
  end

  // Above entries. A read granted before a new build_start is dropped when its
  // data arrives. nb_above comes straight from the bank select, so the entries
  // get their distances a cycle after they are taken.
  logic         above_taken;
  logic         above_raw;
  logic [1:0]   above_pending;
  logic [559:0] neighbours;
  logic         neighbours_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_req <= 1'b0;
      above_pending <= '0;
      above_raw <= 1'b0;
      above_taken <= 1'b0;
    end else begin
      above_pending <= {above_pending[0] && !build_start, nb_req && nb_grant && !build_start};
      above_raw <= nb_valid && above_pending[1] && !build_start;
      if (build_start) begin
        nb_req <= 1'b1;
        above_taken <= 1'b0;
      end else begin
        if (nb_grant) begin
          nb_req <= 1'b0;
        end
        if (above_raw) begin
          above_taken <= 1'b1;
        end
      end
    end
  end

  // Left column and corner are taken at build_start, because write-back
  // overwrites them. Above entries arrive later.
  mvm_clock_gate neighbours_gate (
    .clk        (clk),
    .enable     (build_start || (nb_valid && above_pending[1]) || above_raw),
    .test_enable(test_mode),
    .gclk       (neighbours_clock)
  );

  always_ff @(posedge neighbours_clock or negedge rst_n) begin
    if (!rst_n) begin
      neighbours <= '0;
    end else if (build_start) begin
      for (int row = 1; row < 4; row++) begin
        neighbours[70*(row - 1) +: 70] <= annotate(build_left[64*row +: 64], distances0, distances1);
      end
      neighbours[210 +: 70] <= annotate(build_corner, distances0, distances1);
    end else begin
      if (nb_valid && above_pending[1]) begin
        for (int column = 1; column < 5; column++) begin
          neighbours[70*(column + 3) +: 54] <= nb_above[64*column +: 54];
        end
      end
      if (above_raw) begin
        for (int column = 4; column < 8; column++) begin
          neighbours[70*column +: 70] <= annotate({10'd0, neighbours[70*column +: 54]}, distances0, distances1);
        end
      end
    end
  end

  // collocated blocks (x, y) and (x + 1, y)
  logic         col_second;
  logic [1:0]   col_pending;
  logic [1:0]   col_pending_second;
  logic [1:0]   col_taken;
  logic [159:0] col;
  logic         fetch_clock;
  logic         col_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcol_req <= 1'b0;
      col_second <= 1'b0;
      col_pending <= '0;
      col_pending_second <= '0;
      col_taken <= '0;
    end else begin
      col_pending <= {col_pending[0] && !build_start, bcol_req && bcol_grant && !build_start};
      col_pending_second <= {col_pending_second[0], col_second};
      if (build_start) begin
        bcol_req <= 1'b1;
        col_second <= 1'b0;
        col_taken <= {build_x == 7'd119, 1'b0};
      end else begin
        if (bcol_req && bcol_grant) begin
          if (!col_second && block_x != 7'd119) begin
            col_second <= 1'b1;
          end else begin
            bcol_req <= 1'b0;
          end
        end
        if (col_pending[1] && !col_pending_second[1]) begin
          col_taken[0] <= 1'b1;
        end
        if (col_pending[1] && col_pending_second[1]) begin
          col_taken[1] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge start_clock or negedge rst_n) begin
    if (!rst_n) begin
      bcol_y <= '0;
    end else begin
      bcol_y <= build_y;
    end
  end

  // fetch address
  mvm_clock_gate fetch_gate (
    .clk        (clk),
    .enable     (build_start || (bcol_req && bcol_grant)),
    .test_enable(test_mode),
    .gclk       (fetch_clock)
  );

  always_ff @(posedge fetch_clock or negedge rst_n) begin
    if (!rst_n) begin
      bcol_x <= '0;
    end else if (build_start) begin
      bcol_x <= build_x;
    end else if (!col_second && block_x != 7'd119) begin
      bcol_x <= block_x + 7'd1;
    end
  end

  // collocated entries
  mvm_clock_gate col_gate (
    .clk        (clk),
    .enable     (build_start || col_pending[1]),
    .test_enable(test_mode),
    .gclk       (col_clock)
  );

  always_ff @(posedge col_clock or negedge rst_n) begin
    if (!rst_n) begin
      col <= '0;
    end else if (build_start) begin
      col[159:80] <= UNAVAILABLE_COL;
    end else begin
      // Write each half under its own condition. A netlist of this write at
      // a variable offset selects past the end of its source, and the
      // simulator reads that select wrongly.
      if (!col_pending_second[1]) begin
        col[79:0] <= annotate_col(bcol_data, col_distances0, col_distances1);
      end
      if (col_pending_second[1]) begin
        col[159:80] <= annotate_col(bcol_data, col_distances0, col_distances1);
      end
    end
  end

  // Neighbours complete. The merge temporal jobs go to scaler 0 as their blocks
  // arrive, one per cycle, and go waits until at most two are left, so that they
  // are issued before the first lane job, two cycles after go.
  logic       fetching;
  logic       go;
  logic [3:0] prologue_waiting;
  logic [3:0] prologue_issue;
  logic [1:0] prologue_job;
  logic [2:0] prologue_left;

  always_comb begin
    prologue_issue = '0;
    prologue_job = '0;
    for (int job = 3; job >= 0; job--) begin
      if (prologue_waiting[job]) begin
        prologue_issue = 4'b0001 << job;
        prologue_job = 2'(job);
      end
    end
  end

  assign prologue_left = 3'(prologue_waiting[0]) + 3'(prologue_waiting[1]) + 3'(prologue_waiting[2]) + 3'(prologue_waiting[3]);
  assign go = fetching && above_taken && (&col_taken) && prologue_left <= 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      prologue_waiting <= '0;
    end else if (build_start) begin
      fetching <= 1'b1;
      prologue_waiting <= '0;
    end else begin
      if (go) begin
        fetching <= 1'b0;
      end
      if (col_pending[1]) begin
        prologue_waiting <= (prologue_waiting & ~prologue_issue) | (col_pending_second[1] ? 4'b1100 : 4'b0011);
      end else begin
        prologue_waiting <= prologue_waiting & ~prologue_issue;
      end
    end
  end

  // merge pruning flags (A1, B1, B0, A0, B2) of every PU
  function automatic logic [69:0] entry_of(input logic [559:0] entries, input int pu, input int role);
    logic [3:0] code;
    code = ROLES[20*pu + 4*role +: 4];
    return (code == 4'hF) ? {16'd0, 3'd7, 3'd7, 48'd0} : entries[70*code +: 70];
  endfunction

  function automatic logic available(input logic [69:0] entry);
    return (entry[50:48] != 3'd7) || (entry[53:51] != 3'd7);
  endfunction

  function automatic logic same(input logic [69:0] first, input logic [69:0] second);
    return available(first) && available(second) && (first[53:0] == second[53:0]);
  endfunction

  logic [24:0] pruned;
  logic [24:0] merge_flags;
  logic        flags_clock;

  always_comb begin
    logic [69:0] a0;
    logic [69:0] a1;
    logic [69:0] b0;
    logic [69:0] b1;
    logic [69:0] b2;
    for (int pu = 0; pu < 5; pu++) begin
      a0 = entry_of(neighbours, pu, 0);
      a1 = entry_of(neighbours, pu, 1);
      b0 = entry_of(neighbours, pu, 2);
      b1 = entry_of(neighbours, pu, 3);
      b2 = entry_of(neighbours, pu, 4);
      pruned[5*pu] = available(a1);
      pruned[5*pu + 1] = available(b1) && !same(a1, b1);
      pruned[5*pu + 2] = available(b0) && !same(b1, b0);
      pruned[5*pu + 3] = available(a0) && !same(a1, a0);
      pruned[5*pu + 4] = available(b2) && !same(a1, b2) && !same(b1, b2) && !(&pruned[5*pu +: 4]);
    end
  end

  mvm_clock_gate flags_gate (
    .clk        (clk),
    .enable     (go),
    .test_enable(test_mode),
    .gclk       (flags_clock)
  );

  always_ff @(posedge flags_clock or negedge rst_n) begin
    if (!rst_n) begin
      merge_flags <= '0;
    end else begin
      merge_flags <= pruned;
    end
  end

  // Lanes 2s and 2s + 1 share scaler s three cycles apart, and pair s starts s
  // cycles after pair 0, so that lanes meet the merge unit in different cycles.
  // Scaler 0 also takes the four merge temporal jobs, L0 and L1 of the centre
  // block and then of the bottom-right block.
  localparam int PAIRS = (LANES + 1) / 2;

  // merge temporal jobs in flight as {valid, job}, back after five cycles
  logic       go_delayed;
  logic [2:0] prologue_back [5];
  logic       prologue_moving;
  logic       prologue_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_delayed <= 1'b0;
    end else if (build_start) begin
      go_delayed <= 1'b0;
    end else begin
      go_delayed <= go;
    end
  end

  // The stages shift zeros while no job waits, so the gate opens only while a
  // job waits or a stage holds anything.
  always_comb begin
    prologue_moving = build_start || (|prologue_waiting);
    for (int stage = 0; stage < 5; stage++) begin
      prologue_moving = prologue_moving || (|prologue_back[stage]);
    end
  end

  mvm_clock_gate prologue_gate (
    .clk        (clk),
    .enable     (prologue_moving),
    .test_enable(test_mode),
    .gclk       (prologue_clock)
  );

  always_ff @(posedge prologue_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 5; stage++) begin
        prologue_back[stage] <= '0;
      end
    end else if (build_start) begin
      for (int stage = 0; stage < 5; stage++) begin
        prologue_back[stage] <= '0;
      end
    end else begin
      prologue_back[0] <= {|prologue_issue, prologue_job};
      for (int stage = 1; stage < 5; stage++) begin
        prologue_back[stage] <= prologue_back[stage - 1];
      end
    end
  end

  // collocated candidate {found, distance, vector} for list X
  function automatic logic [36:0] collocated(input logic [79:0] block, input logic list, input logic nobwd,
                                             input logic from_l0);
    logic used0;
    logic used1;
    logic chosen;
    used0 = block[31:28] != 4'hF;
    used1 = block[63:60] != 4'hF;
    chosen = !used0 || (used1 && (nobwd ? list : from_l0));
    return {used0 || used1, chosen ? block[79:72] : block[71:64], chosen ? block[59:32] : block[27:0]};
  endfunction

  logic [36:0] prologue_source;

  assign prologue_source = collocated(prologue_job[1] ? col[159:80] : col[79:0], prologue_job[0], act_nobwd, act_col_l0);

  logic [7:0]  job_distance [PAIRS];
  logic [7:0]  job_target [PAIRS];
  logic [27:0] job_vector [PAIRS];
  logic [31:0] scaled [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : scalers
    logic        prologue;
    logic [7:0]  distance;
    logic [7:0]  target;
    logic [27:0] vector;

    assign prologue = (pair == 0) && (|prologue_issue);
    assign distance = prologue ? prologue_source[35:28] : job_distance[pair];
    assign target = prologue ? (prologue_job[0] ? act_dist1[7:0] : act_dist0[7:0]) : job_target[pair];
    assign vector = prologue ? prologue_source[27:0] : job_vector[pair];

    mvm_scale scale (
      .clk      (clk),
      .rst_n    (rst_n),
      .distance (distance),
      .target   (target),
      .vector_x (vector[13:0]),
      .vector_y (vector[27:14]),
      .scaled_x (scaled[pair][15:0]),
      .scaled_y (scaled[pair][31:16])
    );
  end

  // merge temporal candidates, L1 halves in B frames only
  function automatic logic outside(input logic [15:0] component);
    return (component[15:11] != 5'b00000) && (component[15:11] != 5'b11111);
  endfunction

  logic [99:0] temporal;
  logic [1:0]  temporal_found;
  logic        temporal_clock;

  assign temporal_found[0] = (col[31:28] != 4'hF) || (col[63:60] != 4'hF);
  assign temporal_found[1] = (col[111:108] != 4'hF) || (col[143:140] != 4'hF);

  mvm_clock_gate temporal_gate (
    .clk        (clk),
    .enable     (prologue_back[4][2]),
    .test_enable(test_mode),
    .gclk       (temporal_clock)
  );

  always_ff @(posedge temporal_clock or negedge rst_n) begin
    if (!rst_n) begin
      temporal <= '0;
    end else begin
      for (int job = 0; job < 4; job++) begin
        if (prologue_back[4] == {1'b1, 2'(job)}) begin
          temporal[25*job +: 25] <= ((job % 2 == 1) && !act_bslice) ? 25'd0
                                  : {outside(scaled[0][15:0]) || outside(scaled[0][31:16]), scaled[0][27:16], scaled[0][11:0]};
        end
      end
    end
  end

  // lanes, in pairs
  logic [PAIRS-1:0] amvp_valid;
  logic [3:0]       amvp_list [PAIRS];
  logic [63:0]      amvp_data [PAIRS];
  logic [103:0]     amvp_record [PAIRS];
  logic [PAIRS-1:0] merge_request;
  logic [2:0]       merge_pu [PAIRS];
  logic [349:0]     merge_entries [PAIRS];
  logic [19:0]      merge_sources [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : lanes
    mvm_builder_lane #(
      .COUNT       ((2*pair + 1 < LANES) ? 2 : 1),
      .SLOTS0      ((15 - 2*pair + LANES - 1) / LANES),
      .SLOTS1      ((15 - 2*pair - 1 + LANES - 1) / LANES),
      .SEQUENCE0   (sequence_of(2*pair)),
      .SEQUENCE1   (sequence_of(2*pair + 1)),
      .ROLES       (ROLES)
    ) unit (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .start          (build_start),
      .go             ((pair == 0) ? go : go_delayed),
      .refs           (refs),
      .nref0          (act_nref0),
      .nref1          (act_nref1),
      .col_l0         (act_col_l0),
      .nobwd          (act_nobwd),
      .tmvp           (act_tmvp),
      .dist0          (act_dist0),
      .dist1          (act_dist1),
      .neighbours     (neighbours),
      .col            (col),
      .bottom_right   (temporal_found[1]),
      .job_distance   (job_distance[pair]),
      .job_target     (job_target[pair]),
      .job_vector     (job_vector[pair]),
      .scaled         (scaled[pair]),
      .amvp_valid     (amvp_valid[pair]),
      .amvp_list      (amvp_list[pair]),
      .amvp_data      (amvp_data[pair]),
      .amvp_record    (amvp_record[pair]),
      .merge_request  (merge_request[pair]),
      .merge_pu       (merge_pu[pair]),
      .merge_entries  (merge_entries[pair]),
      .merge_sources  (merge_sources[pair])
    );
  end

  // shared merge unit
  logic [2:0]   placing_pu;
  logic [4:0]   placing;
  logic [4:0]   placing_flags;
  logic [349:0] placing_entries;
  logic [19:0]  placing_sources;
  logic         temporal_bottom_right;
  logic         temporal_present;
  logic [49:0]  temporal_chosen;
  logic [2:0]   merge_count;
  logic         placed;
  logic [2:0]   placed_pu;
  logic [39:0]  placed_codes;

  always_comb begin
    placing_pu = merge_pu[0];
    placing_entries = merge_entries[0];
    placing_sources = merge_sources[0];
    for (int pair = 1; pair < PAIRS; pair++) begin
      if (merge_request[pair]) begin
        placing_pu = merge_pu[pair];
        placing_entries = merge_entries[pair];
        placing_sources = merge_sources[pair];
      end
    end
    placing = 5'b00001 << placing_pu;
    placing_flags = '0;
    for (int pu = 0; pu < 5; pu++) begin
      if (placing[pu]) begin
        placing_flags = merge_flags[5*pu +: 5];
      end
    end
  end

  function automatic logic [33:0] spatial_half(input logic [69:0] entry, input logic list);
    return list ? {entry[53:51] != 3'd7, entry[69:62], 1'b0, entry[47:24]}
                : {entry[50:48] != 3'd7, entry[61:54], 1'b0, entry[23:0]};
  endfunction

  function automatic logic [69:0] role(input logic [349:0] entries, input int index);
    return entries[70*index +: 70];
  endfunction

  // bottom-right block for PU 1
  assign temporal_bottom_right = placing[1] && temporal_found[1];
  assign temporal_present = act_tmvp && (temporal_bottom_right || temporal_found[0]);
  assign temporal_chosen = temporal_bottom_right ? temporal[99:50] : temporal[49:0];
  assign merge_count = (act_bslice && act_nref1 < act_nref0) ? act_nref1 : act_nref0;

  mvm_builder_merge merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .capture         (|merge_request),
    .present         ({temporal_present, placing_flags}),
    .codes           ({temporal_bottom_right ? 4'd9 : 4'd8,
                       placing_sources[16 +: 4], placing_sources[0 +: 4], placing_sources[8 +: 4],
                       placing_sources[12 +: 4], placing_sources[4 +: 4]}),
    .halves0         ({1'b1, act_dist0[7:0], temporal_chosen[24:0],
                       spatial_half(role(placing_entries, 4), 1'b0), spatial_half(role(placing_entries, 0), 1'b0),
                       spatial_half(role(placing_entries, 2), 1'b0), spatial_half(role(placing_entries, 3), 1'b0),
                       spatial_half(role(placing_entries, 1), 1'b0)}),
    .halves1         ({act_bslice, act_dist1[7:0], temporal_chosen[49:25],
                       spatial_half(role(placing_entries, 4), 1'b1), spatial_half(role(placing_entries, 0), 1'b1),
                       spatial_half(role(placing_entries, 2), 1'b1), spatial_half(role(placing_entries, 3), 1'b1),
                       spatial_half(role(placing_entries, 1), 1'b1)}),
    .bslice          (act_bslice),
    .reference_count (merge_count),
    .candidates      (placed_codes)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placed <= 1'b0;
      placed_pu <= '0;
    end else begin
      placed <= (|merge_request) && !build_start;
      placed_pu <= placing_pu;
    end
  end

  // list buffer
  localparam int AMVP_BUFFERED [6] = '{5, 6, 7, 8, 11, 12};
  localparam int COMPLETED [4] = '{9, 10, 13, 14};

  logic [39:0] merge_buffer [5];
  logic [63:0] amvp_buffer [6];
  logic [4:0]  merge_written;
  logic [5:0]  amvp_written;

  always_comb begin
    for (int pu = 0; pu < 5; pu++) begin
      merge_written[pu] = placed && placed_pu == 3'(pu);
    end
    for (int index = 0; index < 6; index++) begin
      amvp_written[index] = amvp_valid[lane_of(AMVP_BUFFERED[index]) / 2]
                         && amvp_list[lane_of(AMVP_BUFFERED[index]) / 2] == 4'(AMVP_BUFFERED[index]);
    end
  end

  logic        merge_buffer_clock;
  logic        amvp_buffer_clock;

  mvm_clock_gate merge_buffer_gate (
    .clk        (clk),
    .enable     (|merge_written),
    .test_enable(test_mode),
    .gclk       (merge_buffer_clock)
  );

  always_ff @(posedge merge_buffer_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int pu = 0; pu < 5; pu++) begin
        merge_buffer[pu] <= '0;
      end
    end else begin
      for (int pu = 0; pu < 5; pu++) begin
        if (merge_written[pu]) begin
          merge_buffer[pu] <= placed_codes;
        end
      end
    end
  end

  mvm_clock_gate amvp_buffer_gate (
    .clk        (clk),
    .enable     (|amvp_written),
    .test_enable(test_mode),
    .gclk       (amvp_buffer_clock)
  );

  always_ff @(posedge amvp_buffer_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 6; index++) begin
        amvp_buffer[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 6; index++) begin
        if (amvp_written[index]) begin
          amvp_buffer[index] <= amvp_data[lane_of(AMVP_BUFFERED[index]) / 2];
        end
      end
    end
  end

  // completion stage
  logic [3:0]   record_write;
  logic [415:0] record_data;
  logic         table_done;
  logic         complete_request;
  logic [63:0]  completed;

  always_comb begin
    for (int list = 0; list < 4; list++) begin
      record_write[list] = amvp_valid[lane_of(COMPLETED[list]) / 2] && amvp_list[lane_of(COMPLETED[list]) / 2] == 4'(COMPLETED[list]);
      record_data[104*list +: 104] = amvp_record[lane_of(COMPLETED[list]) / 2];
    end
  end

  assign complete_request = list_issue && list_kind == 3'd4 && (list_pu == 3'd2 || list_pu == 3'd4);

  mvm_builder_complete complete (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .start          (build_start),
    .refs           (refs),
    .nref0          (act_nref0),
    .nref1          (act_nref1),
    .dist0          (act_dist0),
    .dist1          (act_dist1),
    .neighbours     (neighbours),
    .record_write   (record_write),
    .record_data    (record_data),
    .table_done     (table_done),
    .request        (complete_request),
    .request_pu     (list_pu),
    .request_list   (list_list),
    .request_motion (list_motion),
    .completed      (completed)
  );

  // ready bits
  logic [3:0]  record_taken;
  logic [14:0] ready_next;

  always_comb begin
    ready_next = list_ready;
    for (int pu = 0; pu < 5; pu++) begin
      ready_next[pu] = list_ready[pu] || merge_written[pu];
    end
    for (int index = 0; index < 6; index++) begin
      ready_next[AMVP_BUFFERED[index]] = list_ready[AMVP_BUFFERED[index]] || amvp_written[index];
    end
    for (int list = 0; list < 4; list++) begin
      ready_next[COMPLETED[list]] = record_taken[list] && table_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_taken <= '0;
      list_ready <= '0;
      build_busy <= 1'b0;
    end else if (build_start) begin
      record_taken <= '0;
      list_ready <= '0;
      build_busy <= 1'b1;
    end else begin
      record_taken <= record_taken | record_write;
      list_ready <= ready_next;
      build_busy <= build_busy && !(&ready_next);
    end
  end

  // List reads. The xbar answers mismatches itself, so list_ref is not needed here.
  logic       read_amvp;
  logic       read_complete;
  logic [2:0] read_pu;
  logic       read_list;
  logic       read_beat;
  logic       read_clock;

  mvm_clock_gate read_gate (
    .clk        (clk),
    .enable     (list_issue),
    .test_enable(test_mode),
    .gclk       (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_amvp <= 1'b0;
      read_complete <= 1'b0;
      read_pu <= '0;
      read_list <= 1'b0;
      read_beat <= 1'b0;
    end else begin
      read_amvp <= list_kind == 3'd4;
      read_complete <= complete_request;
      read_pu <= list_pu;
      read_list <= list_list;
      read_beat <= list_beat;
    end
  end

  // merge candidate half {overflow, index, y, x} from its code, with a zero vector in an unused list
  function automatic logic [27:0] merge_half(input logic [3:0] code, input logic list, input logic [559:0] entries,
                                             input logic [49:0] centre, input logic [49:0] bottom_right, input logic bslice);
    logic [69:0] entry;
    logic [24:0] vector;
    logic [2:0]  index;
    entry = entries[70*code[2:0] +: 70];
    vector = code[0] ? bottom_right[25*list +: 25] : centre[25*list +: 25];
    index = 3'(code - 4'd10);
    if (code < 4'd8) begin
      return list ? {1'b0, entry[53:51], (entry[53:51] == 3'd7) ? 24'd0 : entry[47:24]}
                  : {1'b0, entry[50:48], (entry[50:48] == 3'd7) ? 24'd0 : entry[23:0]};
    end else if (code < 4'd10) begin
      return {vector[24], (list && !bslice) ? 3'd7 : 3'd0, vector[23:0]};
    end else begin
      return {1'b0, (list && !bslice) ? 3'd7 : index, 24'd0};
    end
  endfunction

  function automatic logic [63:0] merge_slot(input logic [7:0] codes, input logic [559:0] entries,
                                             input logic [49:0] centre, input logic [49:0] bottom_right, input logic bslice);
    logic [27:0] half0;
    logic [27:0] half1;
    half0 = merge_half(codes[3:0], 1'b0, entries, centre, bottom_right, bslice);
    half1 = merge_half(codes[7:4], 1'b1, entries, centre, bottom_right, bslice);
    return {9'd0, half0[27] || half1[27], half1[26:24], half0[26:24], half1[23:0], half0[23:0]};
  endfunction

  logic [255:0] beat;

  always_comb begin
    logic [39:0] merge_list;
    logic [63:0] amvp_list_data;
    merge_list = '0;
    amvp_list_data = '0;
    for (int pu = 0; pu < 5; pu++) begin
      if (read_pu == 3'(pu)) begin
        merge_list = merge_buffer[pu];
      end
    end
    for (int index = 0; index < 6; index++) begin
      if ({read_pu[1], read_pu[0] && !read_pu[1], read_list} == 3'(index)) begin
        amvp_list_data = amvp_buffer[index];
      end
    end
    if (read_amvp) begin
      if (read_complete) begin
        amvp_list_data = completed;
      end
      beat = {128'd0, 32'd0, amvp_list_data[63:32], 32'd0, amvp_list_data[31:0]};
    end else if (read_beat) begin
      beat = {192'd0, merge_slot(merge_list[39:32], neighbours, temporal[49:0], temporal[99:50], act_bslice)};
    end else begin
      beat = {merge_slot(merge_list[31:24], neighbours, temporal[49:0], temporal[99:50], act_bslice),
              merge_slot(merge_list[23:16], neighbours, temporal[49:0], temporal[99:50], act_bslice),
              merge_slot(merge_list[15:8], neighbours, temporal[49:0], temporal[99:50], act_bslice),
              merge_slot(merge_list[7:0], neighbours, temporal[49:0], temporal[99:50], act_bslice)};
    end
  end

  // list_data is read only two cycles after list_issue, so it loads every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_data <= '0;
    end else begin
      list_data <= beat;
    end
  end

endmodule
