// Control unit: register ring node, configuration banks, status, memory BIST
// and test access port. Configuration and BIST starts cross from the ring
// domain to the core by four-phase handshakes over mvm_sync, with the data
// held on the ring side while the request is up. Status events cross back
// the same way. A BIST run crosses back as one running level, with its result
// taken as data when the ring side sees running fall.
module mvm_control (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,

  // register ring
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_frame,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_frame,

  // test access port
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  // frame start and status from the core units
  input  logic         frame_start,
  input  logic [1:0]   frame_stream,
  output logic [3:0]   cfg_committed,
  input  logic         wb_dropped,
  input  logic         axr_error,
  input  logic         axw_error,

  // active configuration
  output logic         act_bslice,
  output logic [2:0]   act_nref0,
  output logic [2:0]   act_nref1,
  output logic         act_col_l0,
  output logic         act_nobwd,
  output logic         act_tmvp,
  output logic [55:0]  act_dist0,
  output logic [55:0]  act_dist1,
  output logic [119:0] act_cdist0,
  output logic [119:0] act_cdist1,
  output logic [21:0]  act_rbase,
  output logic [21:0]  act_wbase,
  output logic [1:0]   act_stream,

  // memory BIST, to every SRAM wrapper
  output logic         bist_en,
  output logic         bist_access,
  output logic         bist_write,
  output logic [7:0]   bist_addr,
  output logic         bist_data,
  output logic         bist_check,
  output logic         bist_expect,
  output logic         bist_clear,
  input  logic [11:0]  bist_fail
);

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] BIST_CTRL = 10'h003;
  localparam logic [9:0] BIST_FAIL = 10'h004;
  localparam logic [15:0] ID_VALUE = 16'h4D56;

  logic         ring_clear_n;
  logic         write;
  logic         read;
  logic [9:0]   address;
  logic [15:0]  write_data;
  logic [15:0]  read_data;
  logic [15:0]  pending_read_data;
  logic [405:0] pending_bank;
  logic [405:0] active_bank;
  logic [1:0]   commit_stream;
  logic         commit_request;
  logic         commit_acknowledge;
  logic         commit_busy;
  logic [3:0]   committed_ring;
  logic [2:0]   status;
  logic         status_read;
  logic         tap_bist_start;
  logic         bist_start;
  logic         bist_request;
  logic         bist_running;
  logic         bist_completed;
  logic         ring_bist_busy;
  logic         ring_bist_done;
  logic [11:0]  ring_bist_fail;

  // Synchronous form of the ring reset for the handshake registers. Its
  // assertion is sampled at a ring edge, so a held bank never changes between
  // two ring edges and the core cannot take a half-cleared bank.
  mvm_sync u_clear_sync (
    .clk  (ring_clk),
    .rst_n(1'b1),
    .d    (ring_rst_n),
    .q    (ring_clear_n)
  );

  // ring node, register access starts two cycles after the reset ends
  mvm_ring_node u_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .enable        (ring_clear_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .write         (write),
    .read          (read),
    .address       (address),
    .write_data    (write_data),
    .read_data     (read_data)
  );

  // configuration
  mvm_config_pending u_pending (
    .ring_clk          (ring_clk),
    .ring_clear_n      (ring_clear_n),
    .write             (write),
    .address           (address),
    .write_data        (write_data),
    .read_data         (pending_read_data),
    .bank              (pending_bank),
    .commit_stream     (commit_stream),
    .commit_request    (commit_request),
    .commit_acknowledge(commit_acknowledge),
    .commit_busy       (commit_busy)
  );

  mvm_config_capture u_capture (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .pending_bank      (pending_bank),
    .commit_stream     (commit_stream),
    .commit_request    (commit_request),
    .commit_acknowledge(commit_acknowledge),
    .frame_start       (frame_start),
    .frame_stream      (frame_stream),
    .cfg_committed     (cfg_committed),
    .active_bank       (active_bank),
    .active_stream     (act_stream)
  );

  assign act_bslice = active_bank[0];
  assign act_nref0 = active_bank[3:1];
  assign act_nref1 = active_bank[6:4];
  assign act_col_l0 = active_bank[7];
  assign act_nobwd = active_bank[8];
  assign act_tmvp = active_bank[9];
  assign act_dist0 = active_bank[65:10];
  assign act_dist1 = active_bank[121:66];
  assign act_cdist0 = active_bank[241:122];
  assign act_cdist1 = active_bank[361:242];
  assign act_rbase = active_bank[383:362];
  assign act_wbase = active_bank[405:384];

  // committed streams for STATUS
  for (genvar s = 0; s < 4; s++) begin : g_committed
    mvm_sync u_committed_sync (
      .clk  (ring_clk),
      .rst_n(ring_rst_n),
      .d    (cfg_committed[s]),
      .q    (committed_ring[s])
    );
  end

  // sticky status
  assign status_read = read & (address == STATUS);

  mvm_control_event u_wb_dropped (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .event_pulse (wb_dropped),
    .ring_clk    (ring_clk),
    .ring_clear_n(ring_clear_n),
    .read_clear  (status_read),
    .sticky      (status[0])
  );

  mvm_control_event u_axr_error (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .event_pulse (axr_error),
    .ring_clk    (ring_clk),
    .ring_clear_n(ring_clear_n),
    .read_clear  (status_read),
    .sticky      (status[1])
  );

  mvm_control_event u_axw_error (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .event_pulse (axw_error),
    .ring_clk    (ring_clk),
    .ring_clear_n(ring_clear_n),
    .read_clear  (status_read),
    .sticky      (status[2])
  );

  // memory BIST
  assign bist_start = (write & (address == BIST_CTRL) & write_data[0]) | tap_bist_start;

  mvm_bist_ring u_bist_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_clear_n     (ring_clear_n),
    .start            (bist_start),
    .start_request    (bist_request),
    .running          (bist_running),
    .completed        (bist_completed),
    .core_fail        (bist_fail),
    .busy             (ring_bist_busy),
    .done             (ring_bist_done),
    .fail             (ring_bist_fail)
  );

  mvm_bist u_bist (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .start_request    (bist_request),
    .running          (bist_running),
    .completed        (bist_completed),
    .bist_en          (bist_en),
    .bist_access      (bist_access),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear)
  );

  // test access port
  mvm_tap u_tap (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .bist_busy    (ring_bist_busy),
    .bist_done    (ring_bist_done),
    .bist_fail_any(|ring_bist_fail),
    .bist_start   (tap_bist_start)
  );

  // register read
  always_comb begin
    read_data = pending_read_data;
    case (address)
      ID:        read_data = ID_VALUE;
      STATUS:    read_data = {8'd0, committed_ring, commit_busy, status};
      BIST_CTRL: read_data = {14'd0, ring_bist_done, ring_bist_busy};
      BIST_FAIL: read_data = {4'd0, ring_bist_fail};
      default:   ;
    endcase
  end

endmodule
