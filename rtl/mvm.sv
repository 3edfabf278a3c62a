// Sinter-MVM motion vector line manager, top level
module mvm #(
  parameter int LANES = 2
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // coarse search, west edge
  input  logic         cs_req_valid,
  output logic         cs_req_ready,
  input  logic [2:0]   cs_req_kind,
  input  logic [1:0]   cs_req_stream,
  input  logic         cs_req_parity,
  input  logic [6:0]   cs_req_x,
  input  logic [6:0]   cs_req_y,
  output logic         cs_resp_valid,
  input  logic         cs_resp_ready,
  output logic         cs_resp_last,
  output logic [255:0] cs_resp_data,

  // fine search, west edge
  input  logic         fs_req_valid,
  output logic         fs_req_ready,
  input  logic [2:0]   fs_req_kind,
  input  logic [1:0]   fs_req_stream,
  input  logic         fs_req_parity,
  input  logic [6:0]   fs_req_x,
  input  logic [6:0]   fs_req_y,
  output logic         fs_resp_valid,
  input  logic         fs_resp_ready,
  output logic         fs_resp_last,
  output logic [255:0] fs_resp_data,

  // mode decision requests and responses, east edge
  input  logic         md_req_valid,
  output logic         md_req_ready,
  input  logic [2:0]   md_req_kind,
  input  logic [1:0]   md_req_stream,
  input  logic         md_req_parity,
  input  logic [6:0]   md_req_x,
  input  logic [6:0]   md_req_y,
  input  logic [2:0]   md_req_pu,
  input  logic         md_req_list,
  input  logic [2:0]   md_req_ref,
  input  logic [63:0]  md_req_motion,
  input  logic [29:0]  md_req_refs,
  output logic         md_resp_valid,
  input  logic         md_resp_ready,
  output logic         md_resp_last,
  output logic [255:0] md_resp_data,

  // mode decision write-back, east edge
  input  logic         md_wb_valid,
  output logic         md_wb_ready,
  input  logic [1:0]   md_wb_stream,
  input  logic         md_wb_parity,
  input  logic [6:0]   md_wb_x,
  input  logic [6:0]   md_wb_y,
  input  logic [1:0]   md_wb_row,
  input  logic [29:0]  md_wb_refs,
  input  logic [255:0] md_wb_data,

  // AXI4 read master, south edge
  output logic         axr_arvalid,
  input  logic         axr_arready,
  output logic [31:0]  axr_araddr,
  output logic [7:0]   axr_arlen,
  output logic [2:0]   axr_arsize,
  output logic [1:0]   axr_arburst,
  input  logic         axr_rvalid,
  output logic         axr_rready,
  input  logic [127:0] axr_rdata,
  input  logic [1:0]   axr_rresp,
  input  logic         axr_rlast,

  // AXI4 write master, south edge
  output logic         axw_awvalid,
  input  logic         axw_awready,
  output logic [31:0]  axw_awaddr,
  output logic [7:0]   axw_awlen,
  output logic [2:0]   axw_awsize,
  output logic [1:0]   axw_awburst,
  output logic         axw_wvalid,
  input  logic         axw_wready,
  output logic [127:0] axw_wdata,
  output logic [15:0]  axw_wstrb,
  output logic         axw_wlast,
  input  logic         axw_bvalid,
  output logic         axw_bready,
  input  logic [1:0]   axw_bresp,

  // register ring, north edge
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,

  // test access port, north edge
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo
);

  // reset synchronizers
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  mvm_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  mvm_reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ring_rst_sync_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // builder
  logic         build_start;
  logic [6:0]   build_x;
  logic [6:0]   build_y;
  logic [29:0]  build_refs;
  logic [255:0] build_left;
  logic [63:0]  build_corner;
  logic         build_busy;
  logic         nb_req;
  logic         nb_grant;
  logic         nb_valid;
  logic [319:0] nb_above;
  logic [14:0]  list_ready;
  logic         list_issue;
  logic [2:0]   list_kind;
  logic [2:0]   list_pu;
  logic         list_list;
  logic [2:0]   list_ref;
  logic         list_beat;
  logic [63:0]  list_motion;
  logic [255:0] list_data;
  logic         bcol_req;
  logic [6:0]   bcol_x;
  logic [6:0]   bcol_y;
  logic         bcol_grant;
  logic [63:0]  bcol_data;

  // collocated fetch and compressor
  logic         col_rd;
  logic [6:0]   col_x;
  logic [6:0]   col_y;
  logic         col_hit;
  logic         col_gone;
  logic [63:0]  col_data;
  logic         fill0_done;
  logic         frame_start;
  logic [1:0]   frame_stream;
  logic         row_done;
  logic [6:0]   row_done_y;
  logic         comp_valid;
  logic         comp_ready;
  logic [6:0]   comp_x;
  logic [6:0]   comp_y;
  logic [63:0]  comp_entry;
  logic         axr_error;
  logic         axw_error;

  // control
  logic [3:0]   cfg_committed;
  logic         wb_dropped;
  logic         act_bslice;
  logic [2:0]   act_nref0;
  logic [2:0]   act_nref1;
  logic         act_col_l0;
  logic         act_nobwd;
  logic         act_tmvp;
  logic [55:0]  act_dist0;
  logic [55:0]  act_dist1;
  logic [119:0] act_cdist0;
  logic [119:0] act_cdist1;
  logic [21:0]  act_rbase;
  logic [21:0]  act_wbase;
  logic         bist_en;
  logic         bist_access;
  logic         bist_write;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic         bist_expect;
  logic         bist_clear;
  logic [11:0]  bist_fail;

  mvm_xbar u_xbar (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .cs_req_valid (cs_req_valid),
    .cs_req_ready (cs_req_ready),
    .cs_req_kind  (cs_req_kind),
    .cs_req_stream(cs_req_stream),
    .cs_req_parity(cs_req_parity),
    .cs_req_x     (cs_req_x),
    .cs_req_y     (cs_req_y),
    .cs_resp_valid(cs_resp_valid),
    .cs_resp_ready(cs_resp_ready),
    .cs_resp_last (cs_resp_last),
    .cs_resp_data (cs_resp_data),
    .fs_req_valid (fs_req_valid),
    .fs_req_ready (fs_req_ready),
    .fs_req_kind  (fs_req_kind),
    .fs_req_stream(fs_req_stream),
    .fs_req_parity(fs_req_parity),
    .fs_req_x     (fs_req_x),
    .fs_req_y     (fs_req_y),
    .fs_resp_valid(fs_resp_valid),
    .fs_resp_ready(fs_resp_ready),
    .fs_resp_last (fs_resp_last),
    .fs_resp_data (fs_resp_data),
    .md_req_valid (md_req_valid),
    .md_req_ready (md_req_ready),
    .md_req_kind  (md_req_kind),
    .md_req_stream(md_req_stream),
    .md_req_parity(md_req_parity),
    .md_req_x     (md_req_x),
    .md_req_y     (md_req_y),
    .md_req_pu    (md_req_pu),
    .md_req_list  (md_req_list),
    .md_req_ref   (md_req_ref),
    .md_req_motion(md_req_motion),
    .md_req_refs  (md_req_refs),
    .md_resp_valid(md_resp_valid),
    .md_resp_ready(md_resp_ready),
    .md_resp_last (md_resp_last),
    .md_resp_data (md_resp_data),
    .md_wb_valid  (md_wb_valid),
    .md_wb_ready  (md_wb_ready),
    .md_wb_stream (md_wb_stream),
    .md_wb_parity (md_wb_parity),
    .md_wb_x      (md_wb_x),
    .md_wb_y      (md_wb_y),
    .md_wb_row    (md_wb_row),
    .md_wb_refs   (md_wb_refs),
    .md_wb_data   (md_wb_data),
    .build_start  (build_start),
    .build_x      (build_x),
    .build_y      (build_y),
    .build_refs   (build_refs),
    .build_left   (build_left),
    .build_corner (build_corner),
    .build_busy   (build_busy),
    .nb_req       (nb_req),
    .nb_grant     (nb_grant),
    .nb_valid     (nb_valid),
    .nb_above     (nb_above),
    .list_ready   (list_ready),
    .list_issue   (list_issue),
    .list_kind    (list_kind),
    .list_pu      (list_pu),
    .list_list    (list_list),
    .list_ref     (list_ref),
    .list_beat    (list_beat),
    .list_motion  (list_motion),
    .list_data    (list_data),
    .bcol_req     (bcol_req),
    .bcol_x       (bcol_x),
    .bcol_y       (bcol_y),
    .bcol_grant   (bcol_grant),
    .bcol_data    (bcol_data),
    .col_rd       (col_rd),
    .col_x        (col_x),
    .col_y        (col_y),
    .col_hit      (col_hit),
    .col_gone     (col_gone),
    .col_data     (col_data),
    .fill0_done   (fill0_done),
    .frame_start  (frame_start),
    .frame_stream (frame_stream),
    .row_done     (row_done),
    .row_done_y   (row_done_y),
    .comp_valid   (comp_valid),
    .comp_ready   (comp_ready),
    .comp_x       (comp_x),
    .comp_y       (comp_y),
    .comp_entry   (comp_entry),
    .cfg_committed(cfg_committed),
    .act_bslice   (act_bslice),
    .act_nref0    (act_nref0),
    .act_nref1    (act_nref1),
    .wb_dropped   (wb_dropped),
    .bist_en      (bist_en),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7:0])
  );

  mvm_builder #(.LANES(LANES)) u_builder (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .build_start (build_start),
    .build_x     (build_x),
    .build_y     (build_y),
    .build_refs  (build_refs),
    .build_left  (build_left),
    .build_corner(build_corner),
    .build_busy  (build_busy),
    .nb_req      (nb_req),
    .nb_grant    (nb_grant),
    .nb_valid    (nb_valid),
    .nb_above    (nb_above),
    .bcol_req    (bcol_req),
    .bcol_x      (bcol_x),
    .bcol_y      (bcol_y),
    .bcol_grant  (bcol_grant),
    .bcol_data   (bcol_data),
    .act_bslice  (act_bslice),
    .act_nref0   (act_nref0),
    .act_nref1   (act_nref1),
    .act_col_l0  (act_col_l0),
    .act_nobwd   (act_nobwd),
    .act_tmvp    (act_tmvp),
    .act_dist0   (act_dist0),
    .act_dist1   (act_dist1),
    .act_cdist0  (act_cdist0),
    .act_cdist1  (act_cdist1),
    .list_ready  (list_ready),
    .list_issue  (list_issue),
    .list_kind   (list_kind),
    .list_pu     (list_pu),
    .list_list   (list_list),
    .list_ref    (list_ref),
    .list_beat   (list_beat),
    .list_motion (list_motion),
    .list_data   (list_data)
  );

  mvm_col_fetch u_col_fetch (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .frame_start(frame_start),
    .row_done   (row_done),
    .row_done_y (row_done_y),
    .act_rbase  (act_rbase),
    .fill0_done (fill0_done),
    .axr_error  (axr_error),
    .col_rd     (col_rd),
    .col_x      (col_x),
    .col_y      (col_y),
    .col_hit    (col_hit),
    .col_gone   (col_gone),
    .col_data   (col_data),
    .axr_arvalid(axr_arvalid),
    .axr_arready(axr_arready),
    .axr_araddr (axr_araddr),
    .axr_arlen  (axr_arlen),
    .axr_arsize (axr_arsize),
    .axr_arburst(axr_arburst),
    .axr_rvalid (axr_rvalid),
    .axr_rready (axr_rready),
    .axr_rdata  (axr_rdata),
    .axr_rresp  (axr_rresp),
    .axr_rlast  (axr_rlast),
    .bist_en    (bist_en),
    .bist_access(bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[9:8])
  );

  mvm_compressor u_compressor (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .frame_start(frame_start),
    .act_wbase  (act_wbase),
    .axw_error  (axw_error),
    .comp_valid (comp_valid),
    .comp_ready (comp_ready),
    .comp_x     (comp_x),
    .comp_y     (comp_y),
    .comp_entry (comp_entry),
    .axw_awvalid(axw_awvalid),
    .axw_awready(axw_awready),
    .axw_awaddr (axw_awaddr),
    .axw_awlen  (axw_awlen),
    .axw_awsize (axw_awsize),
    .axw_awburst(axw_awburst),
    .axw_wvalid (axw_wvalid),
    .axw_wready (axw_wready),
    .axw_wdata  (axw_wdata),
    .axw_wstrb  (axw_wstrb),
    .axw_wlast  (axw_wlast),
    .axw_bvalid (axw_bvalid),
    .axw_bready (axw_bready),
    .axw_bresp  (axw_bresp),
    .bist_en    (bist_en),
    .bist_access(bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[11:10])
  );

  mvm_control u_control (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync_n),
    .test_mode     (test_mode),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .frame_start   (frame_start),
    .frame_stream  (frame_stream),
    .cfg_committed (cfg_committed),
    .wb_dropped    (wb_dropped),
    .axr_error     (axr_error),
    .axw_error     (axw_error),
    .act_bslice    (act_bslice),
    .act_nref0     (act_nref0),
    .act_nref1     (act_nref1),
    .act_col_l0    (act_col_l0),
    .act_nobwd     (act_nobwd),
    .act_tmvp      (act_tmvp),
    .act_dist0     (act_dist0),
    .act_dist1     (act_dist1),
    .act_cdist0    (act_cdist0),
    .act_cdist1    (act_cdist1),
    .act_rbase     (act_rbase),
    .act_wbase     (act_wbase),
    .act_stream    (),
    .bist_en       (bist_en),
    .bist_access   (bist_access),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

endmodule
