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

endmodule
