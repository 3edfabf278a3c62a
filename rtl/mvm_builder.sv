// Candidate builder: merge and AMVP lists of block P + 1
//
// A build starts with the fetch of the block's neighbours: the above entries
// through the line store read port, the collocated blocks (x, y) and (x + 1, y)
// through the collocated read port, and the left column and corner as the xbar
// holds them at build_start. Each entry is stored with the POC distances of its
// references. LANES lanes then build the 15 lists into the list buffer, and the
// completion stage keeps what the four AMVP lists of PU 2 and PU 4 need to add
// the first PU's motion when mode decision asks for them.
module mvm_builder #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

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

  // Distance tables padded to a power of two, so that the unused index (7 or 15) reads 0
  logic [63:0]  distances0;
  logic [63:0]  distances1;
  logic [127:0] col_distances0;
  logic [127:0] col_distances1;

  assign distances0 = {8'd0, act_dist0};
  assign distances1 = {8'd0, act_dist1};
  assign col_distances0 = {8'd0, act_cdist0};
  assign col_distances1 = {8'd0, act_cdist1};

  // motion entry with the distances of its two references appended
  function automatic logic [69:0] annotate(input logic [63:0] entry, input logic [63:0] table0, input logic [63:0] table1);
    return {table1[8*entry[53:51] +: 8], table0[8*entry[50:48] +: 8], entry[53:0]};
  endfunction

  // collocated L0 and L1 entries with the collocated picture's distances
  function automatic logic [79:0] annotate_col(input logic [63:0] entries, input logic [127:0] table0, input logic [127:0] table1);
    return {table1[8*entries[63:60] +: 8], table0[8*entries[31:28] +: 8], entries};
  endfunction

  // block and targets
  logic [6:0]  block_x;
  logic [29:0] refs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_x <= '0;
      refs <= '0;
    end else if (build_start) begin
      block_x <= build_x;
      refs <= build_refs;
    end
  end

  // left column and corner, taken at build_start because write-back of the block overwrites them
  logic [279:0] left;
  logic [69:0]  corner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left <= '0;
      corner <= '0;
    end else if (build_start) begin
      for (int row = 0; row < 4; row++) begin
        left[70*row +: 70] <= annotate(build_left[64*row +: 64], distances0, distances1);
      end
      corner <= annotate(build_corner, distances0, distances1);
    end
  end

  // above entries. A read granted before a new build_start is dropped when its data arrives.
  logic         above_taken;
  logic [1:0]   above_pending;
  logic [349:0] above;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_req <= 1'b0;
      above_pending <= '0;
      above_taken <= 1'b0;
      above <= '0;
    end else begin
      above_pending <= {above_pending[0] && !build_start, nb_req && nb_grant && !build_start};
      if (build_start) begin
        nb_req <= 1'b1;
        above_taken <= 1'b0;
      end else begin
        if (nb_grant) begin
          nb_req <= 1'b0;
        end
        if (nb_valid && above_pending[1]) begin
          above_taken <= 1'b1;
          for (int column = 0; column < 5; column++) begin
            above[70*column +: 70] <= annotate(nb_above[64*column +: 64], distances0, distances1);
          end
        end
      end
    end
  end

  // collocated blocks (x, y) and (x + 1, y); the second is unavailable at x = 119
  logic         col_second;
  logic [1:0]   col_pending;
  logic [1:0]   col_pending_second;
  logic [1:0]   col_taken;
  logic [159:0] col;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcol_req <= 1'b0;
      bcol_x <= '0;
      bcol_y <= '0;
      col_second <= 1'b0;
      col_pending <= '0;
      col_pending_second <= '0;
      col_taken <= '0;
      col <= '0;
    end else begin
      col_pending <= {col_pending[0] && !build_start, bcol_req && bcol_grant && !build_start};
      col_pending_second <= {col_pending_second[0], col_second};
      if (build_start) begin
        bcol_req <= 1'b1;
        bcol_x <= build_x;
        bcol_y <= build_y;
        col_second <= 1'b0;
        col_taken <= {build_x == 7'd119, 1'b0};
        col[159:80] <= UNAVAILABLE_COL;
      end else begin
        if (bcol_req && bcol_grant) begin
          if (!col_second && block_x != 7'd119) begin
            col_second <= 1'b1;
            bcol_x <= block_x + 7'd1;
          end else begin
            bcol_req <= 1'b0;
          end
        end
        if (col_pending[1]) begin
          col_taken[col_pending_second[1]] <= 1'b1;
          col[80*col_pending_second[1] +: 80] <= annotate_col(bcol_data, col_distances0, col_distances1);
        end
      end
    end
  end

  // lanes start once every neighbour is in
  logic fetching;
  logic go;

  assign go = fetching && above_taken && (&col_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
    end else if (build_start) begin
      fetching <= 1'b1;
    end else if (go) begin
      fetching <= 1'b0;
    end
  end

  // lanes
  logic [LANES-1:0]   amvp_valid;
  logic [3:0]         amvp_list [LANES];
  logic [63:0]        amvp_data [LANES];
  logic [123:0]       amvp_record [LANES];
  logic [LANES-1:0]   merge_valid;
  logic [2:0]         merge_pu [LANES];
  logic [274:0]       merge_data [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    mvm_builder_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) unit (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (build_start),
      .go          (go),
      .refs        (refs),
      .bslice      (act_bslice),
      .nref0       (act_nref0),
      .nref1       (act_nref1),
      .col_l0      (act_col_l0),
      .nobwd       (act_nobwd),
      .tmvp        (act_tmvp),
      .dist0       (act_dist0),
      .dist1       (act_dist1),
      .left        (left),
      .above       (above),
      .corner      (corner),
      .col         (col),
      .amvp_valid  (amvp_valid[lane]),
      .amvp_list   (amvp_list[lane]),
      .amvp_data   (amvp_data[lane]),
      .amvp_record (amvp_record[lane]),
      .merge_valid (merge_valid[lane]),
      .merge_pu    (merge_pu[lane]),
      .merge_data  (merge_data[lane])
    );
  end

  // list buffer: merge lists by PU, and the AMVP lists of PUs 0, 1 and 3
  function automatic logic [2:0] amvp_slot(input logic [3:0] list);
    return (list > 4'd10) ? 3'(list - 4'd7) : 3'(list - 4'd5);
  endfunction

  function automatic logic completion(input logic [3:0] list);
    return (list == 4'd9) || (list == 4'd10) || (list == 4'd13) || (list == 4'd14);
  endfunction

  logic [274:0] merge_buffer [5];
  logic [63:0]  amvp_buffer [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pu = 0; pu < 5; pu++) begin
        merge_buffer[pu] <= '0;
      end
      for (int index = 0; index < 6; index++) begin
        amvp_buffer[index] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (merge_valid[lane]) begin
          merge_buffer[merge_pu[lane]] <= merge_data[lane];
        end
        if (amvp_valid[lane] && !completion(amvp_list[lane])) begin
          amvp_buffer[amvp_slot(amvp_list[lane])] <= amvp_data[lane];
        end
      end
    end
  end

  // completion stage
  logic [3:0]   record_write;
  logic [495:0] record_data;
  logic         table_done;
  logic         complete_request;
  logic [63:0]  completed;

  always_comb begin
    record_write = '0;
    record_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int list = 0; list < 4; list++) begin
        if (amvp_valid[lane] && amvp_list[lane] == 4'(9 + (list / 2) * 4 + (list % 2))) begin
          record_write[list] = 1'b1;
          record_data[124*list +: 124] = amvp_record[lane];
        end
      end
    end
  end

  assign complete_request = list_issue && list_kind == 3'd4 && (list_pu == 3'd2 || list_pu == 3'd4);

  mvm_builder_complete complete (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (build_start),
    .refs           (refs),
    .nref0          (act_nref0),
    .nref1          (act_nref1),
    .dist0          (act_dist0),
    .dist1          (act_dist1),
    .record_write   (record_write),
    .record_data    (record_data),
    .table_done     (table_done),
    .request        (complete_request),
    .request_pu     (list_pu),
    .request_list   (list_list),
    .request_motion (list_motion),
    .completed      (completed)
  );

  // ready bits: merge of PU p is bit p, AMVP of PU p list l is bit 5 + 2p + l
  logic [3:0]  record_taken;
  logic [14:0] ready_next;

  always_comb begin
    ready_next = list_ready;
    for (int lane = 0; lane < LANES; lane++) begin
      if (merge_valid[lane]) begin
        ready_next[4'(merge_pu[lane])] = 1'b1;
      end
      if (amvp_valid[lane] && !completion(amvp_list[lane])) begin
        ready_next[amvp_list[lane]] = 1'b1;
      end
    end
    ready_next[9] = record_taken[0] && table_done;
    ready_next[10] = record_taken[1] && table_done;
    ready_next[13] = record_taken[2] && table_done;
    ready_next[14] = record_taken[3] && table_done;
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

  // list reads: request in cycle t, data in cycle t + 2
  logic       read_valid;
  logic       read_amvp;
  logic       read_complete;
  logic       read_mismatch;
  logic [2:0] read_pu;
  logic       read_list;
  logic       read_beat;
  logic [47:0] refs_padded;
  logic [2:0]  announced;
  logic [2:0]  announced_count;

  assign refs_padded = {18'd0, refs};
  assign announced = refs_padded[3*(2*list_pu + {2'd0, list_list}) +: 3];
  assign announced_count = list_list ? act_nref1 : act_nref0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_amvp <= 1'b0;
      read_complete <= 1'b0;
      read_mismatch <= 1'b0;
      read_pu <= '0;
      read_list <= 1'b0;
      read_beat <= 1'b0;
    end else begin
      read_valid <= list_issue;
      if (list_issue) begin
        read_amvp <= list_kind == 3'd4;
        read_complete <= complete_request;
        read_mismatch <= (list_kind == 3'd4)
                      && ((list_ref != announced) || (announced >= announced_count) || (list_list && !act_bslice));
        read_pu <= list_pu;
        read_list <= list_list;
        read_beat <= list_beat;
      end
    end
  end

  function automatic logic [63:0] merge_slot(input logic [274:0] list, input int index);
    return {9'd0, list[55*index +: 55]};
  endfunction

  logic [255:0] beat;

  always_comb begin
    logic [274:0] merge_list;
    logic [63:0]  amvp_list_data;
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
      if (read_mismatch) begin
        beat = {63'd0, 1'b1, 192'd0};
      end else begin
        if (read_complete) begin
          amvp_list_data = completed;
        end
        beat = {128'd0, 32'd0, amvp_list_data[63:32], 32'd0, amvp_list_data[31:0]};
      end
    end else if (read_beat) begin
      beat = {192'd0, merge_slot(merge_list, 4)};
    end else begin
      beat = {merge_slot(merge_list, 3), merge_slot(merge_list, 2), merge_slot(merge_list, 1), merge_slot(merge_list, 0)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_data <= '0;
    end else if (read_valid) begin
      list_data <= beat;
    end
  end

endmodule
