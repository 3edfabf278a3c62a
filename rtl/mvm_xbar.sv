// Client arbiter, bank crossbar and line store
//
// Three client ports queue their requests in order and issue at most one
// request each per cycle. Every cycle the arbiter hands the eight banks and
// the collocated read port first to the write-back, then to the builder,
// then to the clients in round-robin order. Every source returns its data
// at the same depth, so a beat reaches the port output register on the
// fourth edge after the request is taken. A collocated read whose row is
// not yet filled is dropped in the cycle after issue and tried again later.
module mvm_xbar (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,

  // coarse search
  input  logic           cs_req_valid,
  output logic           cs_req_ready,
  input  logic [2:0]     cs_req_kind,
  input  logic [1:0]     cs_req_stream,
  input  logic           cs_req_parity,
  input  logic [6:0]     cs_req_x,
  input  logic [6:0]     cs_req_y,
  output logic           cs_resp_valid,
  input  logic           cs_resp_ready,
  output logic           cs_resp_last,
  output logic [255:0]   cs_resp_data,

  // fine search
  input  logic           fs_req_valid,
  output logic           fs_req_ready,
  input  logic [2:0]     fs_req_kind,
  input  logic [1:0]     fs_req_stream,
  input  logic           fs_req_parity,
  input  logic [6:0]     fs_req_x,
  input  logic [6:0]     fs_req_y,
  output logic           fs_resp_valid,
  input  logic           fs_resp_ready,
  output logic           fs_resp_last,
  output logic [255:0]   fs_resp_data,

  // mode decision
  input  logic           md_req_valid,
  output logic           md_req_ready,
  input  logic [2:0]     md_req_kind,
  input  logic [1:0]     md_req_stream,
  input  logic           md_req_parity,
  input  logic [6:0]     md_req_x,
  input  logic [6:0]     md_req_y,
  input  logic [2:0]     md_req_pu,
  input  logic           md_req_list,
  input  logic [2:0]     md_req_ref,
  input  logic [63:0]    md_req_motion,
  input  logic [29:0]    md_req_refs,
  output logic           md_resp_valid,
  input  logic           md_resp_ready,
  output logic           md_resp_last,
  output logic [255:0]   md_resp_data,

  // mode decision write-back
  input  logic           md_wb_valid,
  output logic           md_wb_ready,
  input  logic [1:0]     md_wb_stream,
  input  logic           md_wb_parity,
  input  logic [6:0]     md_wb_x,
  input  logic [6:0]     md_wb_y,
  input  logic [1:0]     md_wb_row,
  input  logic [29:0]    md_wb_refs,
  input  logic [255:0]   md_wb_data,

  // candidate builder
  output logic           build_start,
  output logic [6:0]     build_x,
  output logic [6:0]     build_y,
  output logic [29:0]    build_refs,
  output logic [255:0]   build_left,
  output logic [63:0]    build_corner,
  input  logic           build_busy,
  input  logic           nb_req,
  output logic           nb_grant,
  output logic           nb_valid,
  output logic [319:0]   nb_above,
  input  logic [14:0]    list_ready,
  output logic           list_issue,
  output logic [2:0]     list_kind,
  output logic [2:0]     list_pu,
  output logic           list_list,
  output logic [2:0]     list_ref,
  output logic           list_beat,
  output logic [63:0]    list_motion,
  input  logic [255:0]   list_data,
  input  logic           bcol_req,
  input  logic [6:0]     bcol_x,
  input  logic [6:0]     bcol_y,
  output logic           bcol_grant,
  output logic [63:0]    bcol_data,

  // collocated fetch
  output logic           col_rd,
  output logic [6:0]     col_x,
  output logic [6:0]     col_y,
  input  logic           col_hit,
  input  logic           col_gone,
  input  logic [63:0]    col_data,
  input  logic           fill0_done,
  output logic           frame_start,
  output logic [1:0]     frame_stream,
  output logic           row_done,
  output logic [6:0]     row_done_y,

  // collocated compressor
  output logic           comp_valid,
  input  logic           comp_ready,
  output logic [6:0]     comp_x,
  output logic [6:0]     comp_y,
  output logic [63:0]    comp_entry,

  // control
  input  logic [3:0]     cfg_committed,
  input  logic           act_bslice,
  input  logic [2:0]     act_nref0,
  input  logic [2:0]     act_nref1,
  output logic           wb_dropped,

  // memory BIST
  input  logic           bist_en,
  input  logic           bist_access,
  input  logic           bist_write,
  input  logic [7:0]     bist_addr,
  input  logic           bist_data,
  input  logic           bist_check,
  input  logic           bist_expect,
  input  logic           bist_clear,
  output logic [7:0]     bist_fail
);

  localparam int PORTS = 3;
  localparam int MD = 2;
  localparam int CREDITS = 5;
  localparam logic [2:0] SRC_LIST = 3'd4;
  localparam logic [2:0] KIND_MERGE = 3'd3;
  localparam logic [2:0] KIND_FRAME = 3'd5;
  localparam logic [63:0] UNAVAILABLE = 64'h003F_0000_0000_0000;

  // ports accept nothing for two cycles after reset
  logic [1:0] wake_count;
  logic       awake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_count <= '0;
    end else if (wake_count != 2'd3) begin
      wake_count <= wake_count + 2'd1;
    end
  end

  assign awake = wake_count == 2'd3;

  // request ports
  logic [PORTS-1:0]  head_valid;
  logic [PORTS-1:0]  pop;
  logic [19:0]       search_head [2];
  logic [120:0]      md_head;
  logic              start_behind;
  logic [120:0]      start_request;

  mvm_port_request #(.WIDTH(20)) u_cs_request (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .awake       (awake),
    .pin_valid   (cs_req_valid),
    .pin_payload ({cs_req_y, cs_req_x, cs_req_parity, cs_req_stream, cs_req_kind}),
    .pin_ready   (cs_req_ready),
    .head_valid  (head_valid[0]),
    .head_payload(search_head[0]),
    .behind_valid(),
    .behind_payload(),
    .pop         (pop[0])
  );

  mvm_port_request #(.WIDTH(20)) u_fs_request (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .awake       (awake),
    .pin_valid   (fs_req_valid),
    .pin_payload ({fs_req_y, fs_req_x, fs_req_parity, fs_req_stream, fs_req_kind}),
    .pin_ready   (fs_req_ready),
    .head_valid  (head_valid[1]),
    .head_payload(search_head[1]),
    .behind_valid(),
    .behind_payload(),
    .pop         (pop[1])
  );

  mvm_port_request #(.WIDTH(121), .BEHIND_KIND(KIND_FRAME)) u_md_request (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .awake       (awake),
    .pin_valid   (md_req_valid),
    .pin_payload ({md_req_refs, md_req_motion, md_req_ref, md_req_list, md_req_pu,
                   md_req_y, md_req_x, md_req_parity, md_req_stream, md_req_kind}),
    .pin_ready   (md_req_ready),
    .head_valid  (head_valid[MD]),
    .head_payload(md_head),
    .behind_valid(start_behind),
    .behind_payload(start_request),
    .pop         (pop[MD])
  );

  logic [PORTS-1:0][19:0] head;

  assign head[0] = search_head[0];
  assign head[1] = search_head[1];
  assign head[MD] = md_head[19:0];

  // a frame start at the head, or else the first one behind it
  logic [120:0] frame_source;

  assign frame_source = (md_head[2:0] == KIND_FRAME) ? md_head : start_request;

  // frame state and write-back
  logic           frame_valid;
  logic [1:0]     current_stream;
  logic           current_parity;
  logic           fill_ready;
  logic [12:0]    next_index;
  logic           left_bottom_valid;
  logic           corner_valid;
  logic [63:0]    left_bottom;
  logic [63:0]    corner;
  logic           lists_ok;
  logic [7:0]     wb_mask;
  logic           wb_write;
  logic [5:0]     wb_addr;
  logic [255:0]   write_data;
  logic [7:0][63:0] capture;
  logic           build_row_ready;
  logic           frame_request;
  logic           frame_grant;
  logic           frame_taken;

  mvm_xbar_writeback u_writeback (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .awake               (awake),
    .md_wb_valid         (md_wb_valid),
    .md_wb_ready         (md_wb_ready),
    .md_wb_stream        (md_wb_stream),
    .md_wb_parity        (md_wb_parity),
    .md_wb_x             (md_wb_x),
    .md_wb_y             (md_wb_y),
    .md_wb_row           (md_wb_row),
    .md_wb_refs          (md_wb_refs),
    .md_wb_data          (md_wb_data),
    .frame_request       (frame_request),
    .frame_request_stream(frame_source[4:3]),
    .frame_request_parity(frame_source[5]),
    .frame_request_refs  (frame_source[120:91]),
    .frame_grant         (frame_grant),
    .cfg_committed       (cfg_committed),
    .fill0_done          (fill0_done),
    .frame_valid         (frame_valid),
    .frame_stream        (current_stream),
    .frame_parity        (current_parity),
    .fill_ready          (fill_ready),
    .next_index          (next_index),
    .left_bottom_valid   (left_bottom_valid),
    .corner_valid        (corner_valid),
    .left_bottom         (left_bottom),
    .corner              (corner),
    .lists_ok            (lists_ok),
    .bank_mask           (wb_mask),
    .bank_write          (wb_write),
    .bank_addr           (wb_addr),
    .write_data          (write_data),
    .capture_low         (capture[3]),
    .capture_high        (capture[7]),
    .build_busy          (build_busy),
    .build_row_ready     (build_row_ready),
    .build_start         (build_start),
    .build_x             (build_x),
    .build_y             (build_y),
    .build_refs          (build_refs),
    .build_left          (build_left),
    .build_corner        (build_corner),
    .comp_valid          (comp_valid),
    .comp_ready          (comp_ready),
    .comp_x              (comp_x),
    .comp_y              (comp_y),
    .comp_entry          (comp_entry),
    .frame_start         (frame_start),
    .frame_start_stream  (frame_stream),
    .row_done            (row_done),
    .row_done_y          (row_done_y),
    .wb_dropped          (wb_dropped)
  );

  // request decode
  logic [PORTS-1:0]             want;
  logic [PORTS-1:0]             want_frame;
  logic [PORTS-1:0]             two_beats;
  logic [PORTS-1:0][7:0]        need_banks;
  logic [PORTS-1:0][7:0][5:0]   need_addr;
  logic [PORTS-1:0]             need_col;
  logic [PORTS-1:0]             need_list;
  logic [PORTS-1:0][15:0]       record_first;
  logic [PORTS-1:0][15:0]       record_second;

  for (genvar p = 0; p < PORTS; p++) begin : g_issue
    mvm_port_issue #(.MODE_DECISION(p == MD)) u_issue (
      .head_valid   (head_valid[p]),
      .kind         (head[p][2:0]),
      .stream       (head[p][4:3]),
      .parity       (head[p][5]),
      .x            (head[p][12:6]),
      .y            (head[p][19:13]),
      .pu           ((p == MD) ? md_head[22:20] : 3'd0),
      .list         ((p == MD) ? md_head[23] : 1'b0),
      .ref_index    ((p == MD) ? md_head[26:24] : 3'd0),
      .frame_valid  (frame_valid),
      .frame_stream (current_stream),
      .frame_parity (current_parity),
      .fill_ready   (fill_ready),
      .next_index   (next_index),
      .next_y       (build_y),
      .left_valid   (left_bottom_valid),
      .corner_valid (corner_valid),
      .lists_ok     (lists_ok),
      .list_ready   (list_ready),
      .build_refs   (build_refs),
      .bslice       (act_bslice),
      .nref0        (act_nref0),
      .nref1        (act_nref1),
      .frame_taken  ((p == MD) ? frame_taken : 1'b0),
      .start_behind ((p == MD) ? start_behind : 1'b0),
      .start_stream ((p == MD) ? start_request[4:3] : 2'd0),
      .start_parity ((p == MD) ? start_request[5] : 1'b0),
      .want         (want[p]),
      .want_frame   (want_frame[p]),
      .two_beats    (two_beats[p]),
      .bank_mask    (need_banks[p]),
      .bank_addr    (need_addr[p]),
      .col_need     (need_col[p]),
      .list_need    (need_list[p]),
      .record_first (record_first[p]),
      .record_second(record_second[p])
    );
  end

  assign frame_request = want_frame[MD];

  // A frame start taken from behind the head stays marked until it leaves
  // the queue itself, so that it does not take effect again at the head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_taken <= 1'b0;
    end else if (frame_grant) begin
      frame_taken <= 1'b1;
    end else if (pop[MD] & frame_taken & (md_head[2:0] == KIND_FRAME)) begin
      frame_taken <= 1'b0;
    end
  end

  // pipeline state per port
  logic [PORTS-1:0]       s1_valid;
  logic [PORTS-1:0]       s2_valid;
  logic [PORTS-1:0]       s3_valid;
  logic [PORTS-1:0][15:0] s1_record;
  logic [PORTS-1:0][15:0] s2_record;
  logic [PORTS-1:0][15:0] s3_record;
  logic [PORTS-1:0]       second_pending;
  logic [PORTS-1:0][15:0] second_record;
  logic [PORTS-1:0]       confirming;
  logic [PORTS-1:0][2:0]  backoff;
  logic [PORTS-1:0][2:0]  occupancy;
  logic [1:0]             round_robin;

  // collocated read check, one cycle after issue
  logic [1:0] col_owner;
  logic       col_probe;
  logic [PORTS-1:0] checking;
  logic [PORTS-1:0] miss;
  logic [PORTS-1:0] late_gone;

  for (genvar p = 0; p < PORTS; p++) begin : g_check
    assign checking[p] = col_rd & (col_owner == 2'(p));
    assign miss[p] = checking[p] & ~col_hit & ~col_gone;
    assign late_gone[p] = checking[p] & ~col_hit & col_gone;
  end

  assign build_row_ready = col_probe & ~col_rd & (col_y == build_y) & col_hit;

  // builder neighbour read
  logic       nb_take;
  logic [7:0] nb_mask;
  logic       nb_upper;
  logic       nb_right;
  logic [5:0] nb_base;

  assign nb_upper = build_y != 7'd0;
  assign nb_right = nb_upper & (build_x != 7'd119);
  assign nb_base = build_x[6:1];
  assign nb_mask = (nb_upper ? (build_x[0] ? 8'hF0 : 8'h0F) : 8'h00) | (nb_right ? (build_x[0] ? 8'h01 : 8'h10) : 8'h00);
  assign nb_take = nb_req & ~nb_grant & ((nb_mask & wb_mask) == 8'h00);

  // builder collocated read goes ahead of the clients
  logic bcol_take;

  assign bcol_take = bcol_req & ~bcol_grant;

  // arbitration
  logic [PORTS-1:0] busy;
  logic [PORTS-1:0] room;
  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] grant;
  logic [7:0]       banks_fixed;
  logic [1:0]       round_robin_next;
  logic [1:0]       col_winner;
  logic             col_granted;

  for (genvar p = 0; p < PORTS; p++) begin : g_room
    logic [3:0] in_flight;

    assign in_flight = 4'(s1_valid[p]) + 4'(s2_valid[p]) + 4'(s3_valid[p]) + 4'(second_pending[p]);
    assign room[p] = 4'(occupancy[p]) + in_flight + (two_beats[p] ? 4'd2 : 4'd1) <= 4'(CREDITS);
    assign busy[p] = second_pending[p] | confirming[p] | (backoff[p] != 3'd0);
  end

  // ports that could go, against the write-back and the builder
  assign banks_fixed = wb_mask | (nb_take ? nb_mask : 8'h00);

  for (genvar p = 0; p < PORTS; p++) begin : g_eligible
    assign eligible[p] = want[p] & ~busy[p] & room[p] & ((need_banks[p] & banks_fixed) == 8'h00) & ~(need_col[p] & bcol_take);
  end

  // The grants of all three round-robin orders are worked out side by side
  // and the register picks one at the end, which keeps the round-robin
  // state off the front of the bank address path.
  logic [PORTS-1:0][PORTS-1:0] clash;
  logic [PORTS-1:0][PORTS-1:0] ordered;
  logic [PORTS-1:0][1:0]       ordered_next;
  logic [1:0]                  order;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        clash[p][q] = ((need_banks[p] & need_banks[q]) != 8'h00) | (need_col[p] & need_col[q]);
      end
    end

    for (int r = 0; r < PORTS; r++) begin
      ordered[r] = '0;
      ordered_next[r] = 2'(r);
      for (int k = 0; k < PORTS; k++) begin
        int p;
        p = (r + k) % PORTS;
        ordered[r][p] = eligible[p];
        for (int j = 0; j < k; j++) begin
          ordered[r][p] = ordered[r][p] & ~(ordered[r][(r+j)%PORTS] & clash[(r+j)%PORTS][p]);
        end
      end
      for (int k = PORTS - 1; k >= 0; k--) begin
        if (ordered[r][(r+k)%PORTS]) begin
          ordered_next[r] = 2'((r + k + 1) % PORTS);
        end
      end
    end
  end

  assign order = (round_robin == 2'd1 || round_robin == 2'd2) ? round_robin : 2'd0;

  always_comb begin
    grant = '0;
    round_robin_next = round_robin;
    for (int r = 0; r < PORTS; r++) begin
      if (order == 2'(r)) begin
        grant = ordered[r];
        if (ordered[r] != '0) begin
          round_robin_next = ordered_next[r];
        end
      end
    end
    col_granted = (grant & need_col) != '0;
    col_winner = {grant[2] & need_col[2], grant[1] & need_col[1]};
  end

  // a request leaves its queue at issue, or at the check of its collocated read
  for (genvar p = 0; p < PORTS; p++) begin : g_pop
    assign pop[p] = (grant[p] & ~need_col[p]) | (confirming[p] & ~miss[p]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else begin
      round_robin <= round_robin_next;
    end
  end

  // collocated read port; an idle cycle checks the row of the next build
  logic [6:0] col_x_next;
  logic [6:0] col_y_next;

  always_comb begin
    {col_y_next, col_x_next} = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p] & need_col[p]) begin
        {col_y_next, col_x_next} = {col_y_next, col_x_next} | head[p][19:6];
      end
    end
    if (bcol_take) begin
      col_x_next = bcol_x;
      col_y_next = bcol_y;
    end else if (~col_granted) begin
      col_x_next = build_x;
      col_y_next = build_y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_rd <= 1'b0;
      col_x <= '0;
      col_y <= '0;
      col_owner <= '0;
      col_probe <= 1'b0;
      bcol_grant <= 1'b0;
    end else begin
      col_rd <= bcol_take | col_granted;
      col_x <= col_x_next;
      col_y <= col_y_next;
      col_owner <= bcol_take ? 2'd3 : col_winner;
      col_probe <= ~bcol_take & ~col_granted;
      bcol_grant <= bcol_take;
    end
  end

  assign bcol_data = col_data;

  // port pipelines
  logic [PORTS-1:0] issue_clk;

  for (genvar p = 0; p < PORTS; p++) begin : g_pipe
    // The grant is the latest signal of the block, so the issue records are
    // gated on a head request or a second beat instead. Both come from
    // registers, and the grant still picks the next value inside.
    mvm_clock_gate u_issue_gate (
      .clk        (clk),
      .enable     (head_valid[p] | second_pending[p]),
      .test_enable(test_mode),
      .gclk       (issue_clk[p])
    );

    always_ff @(posedge issue_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        s1_record[p] <= '0;
        second_record[p] <= '0;
      end else begin
        if (grant[p]) begin
          s1_record[p] <= record_first[p];
        end else if (second_pending[p]) begin
          s1_record[p] <= second_record[p] | {5'd0, late_gone[p], 10'd0};
        end
        if (grant[p]) begin
          second_record[p] <= record_second[p];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s1_valid[p] <= 1'b0;
        s2_valid[p] <= 1'b0;
        s3_valid[p] <= 1'b0;
        s2_record[p] <= '0;
        s3_record[p] <= '0;
        second_pending[p] <= 1'b0;
        confirming[p] <= 1'b0;
        backoff[p] <= '0;
      end else begin
        s1_valid[p] <= grant[p] | (second_pending[p] & ~miss[p]);
        s2_valid[p] <= s1_valid[p] & ~miss[p];
        s2_record[p] <= s1_record[p] | {5'd0, late_gone[p], 10'd0};
        s3_valid[p] <= s2_valid[p];
        s3_record[p] <= s2_record[p];
        second_pending[p] <= grant[p] & two_beats[p];
        confirming[p] <= grant[p] & need_col[p];
        if (miss[p]) begin
          backoff[p] <= 3'd7;
        end else if (backoff[p] != 3'd0) begin
          backoff[p] <= backoff[p] - 3'd1;
        end
      end
    end
  end

  // List reads go out with the first pipeline stage of mode decision. These
  // registers stay on the free-running clock because they launch the
  // builder's tightest paths, and a gated launch would come later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_kind <= '0;
      list_pu <= '0;
      list_list <= 1'b0;
      list_ref <= '0;
      list_beat <= 1'b0;
      list_motion <= '0;
    end else if (grant[MD] & need_list[MD]) begin
      list_kind <= md_head[2:0];
      list_pu <= md_head[22:20];
      list_list <= md_head[23];
      list_ref <= md_head[26:24];
      list_beat <= 1'b0;
      list_motion <= md_head[90:27];
    end else if (second_pending[MD] & (list_kind == KIND_MERGE)) begin
      list_beat <= 1'b1;
    end
  end

  assign list_issue = s1_valid[MD] & (s1_record[MD][3:1] == SRC_LIST);

  // neighbour read pipeline for the builder
  logic [1:0] nb_stage;
  logic [2:0] nb_flags [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_grant <= 1'b0;
      nb_stage <= '0;
      nb_flags[0] <= '0;
      nb_flags[1] <= '0;
      nb_flags[2] <= '0;
    end else begin
      nb_grant <= nb_take;
      nb_stage <= {nb_stage[0], nb_grant};
      nb_flags[0] <= {nb_right, nb_upper, build_x[0]};
      nb_flags[1] <= nb_flags[0];
      nb_flags[2] <= nb_flags[1];
    end
  end

  assign nb_valid = nb_stage[1];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      nb_above[64*s +: 64] = nb_flags[2][1] ? (nb_flags[2][0] ? capture[s+4] : capture[s]) : UNAVAILABLE;
    end
    nb_above[319:256] = nb_flags[2][2] ? (nb_flags[2][0] ? capture[0] : capture[4]) : UNAVAILABLE;
  end

  // banks
  logic [7:0]       bank_access;
  logic [7:0]       bank_write;
  logic [7:0][5:0]  bank_addr;

  // The write-back, the builder and the granted ports never share a bank in
  // one cycle, so each bank's address is an AND-OR of one-hot selects. The
  // addresses are ready long before the grants, which arrive last.
  logic [7:0]            nb_select;
  logic [PORTS-1:0][7:0] port_select;
  logic [7:0][5:0]       nb_addr;

  assign nb_select = nb_take ? nb_mask : 8'h00;

  for (genvar p = 0; p < PORTS; p++) begin : g_select
    assign port_select[p] = grant[p] ? need_banks[p] : 8'h00;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      nb_addr[b] = (b == 0) ? nb_base + 6'd1 : nb_base;
      bank_access[b] = wb_mask[b] | nb_select[b];
      bank_write[b] = wb_mask[b] & wb_write;
      bank_addr[b] = ({6{wb_mask[b]}} & wb_addr) | ({6{nb_select[b]}} & nb_addr[b]);
      for (int p = 0; p < PORTS; p++) begin
        bank_access[b] = bank_access[b] | port_select[p][b];
        bank_addr[b] = bank_addr[b] | ({6{port_select[p][b]}} & need_addr[p][b]);
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    mvm_line_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .access     (bank_access[b]),
      .write      (bank_write[b]),
      .addr       (bank_addr[b]),
      .wdata      (write_data[64*(b%4) +: 64]),
      .capture    (capture[b]),
      .bist_en    (bist_en),
      .bist_access(bist_access),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_check (bist_check),
      .bist_expect(bist_expect),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[b])
    );
  end

  // second collocated beat of a seed
  logic [63:0] col_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_hold <= '0;
    end else begin
      col_hold <= col_data;
    end
  end

  // response ports
  logic [PORTS-1:0]         beat_last;
  logic [PORTS-1:0][255:0]  beat_data;
  logic [PORTS-1:0]         resp_ready;
  logic [PORTS-1:0]         resp_valid;
  logic [PORTS-1:0]         resp_last;
  logic [PORTS-1:0][255:0]  resp_data;

  assign resp_ready = {md_resp_ready, fs_resp_ready, cs_resp_ready};

  for (genvar p = 0; p < PORTS; p++) begin : g_response
    mvm_port_beat u_beat (
      .record   (s3_record[p]),
      .capture  (capture),
      .col_data (col_data),
      .col_hold (col_hold),
      .list_data(list_data),
      .left     (left_bottom),
      .corner   (corner),
      .last     (beat_last[p]),
      .data     (beat_data[p])
    );

    mvm_port_response u_response (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .in_valid  (s3_valid[p]),
      .in_last   (beat_last[p]),
      .in_data   (beat_data[p]),
      .resp_valid(resp_valid[p]),
      .resp_ready(resp_ready[p]),
      .resp_last (resp_last[p]),
      .resp_data (resp_data[p]),
      .occupancy (occupancy[p])
    );
  end

  assign cs_resp_valid = resp_valid[0];
  assign cs_resp_last = resp_last[0];
  assign cs_resp_data = resp_data[0];
  assign fs_resp_valid = resp_valid[1];
  assign fs_resp_last = resp_last[1];
  assign fs_resp_data = resp_data[1];
  assign md_resp_valid = resp_valid[MD];
  assign md_resp_last = resp_last[MD];
  assign md_resp_data = resp_data[MD];

endmodule
