// Self-checking top-level testbench of mvm
`timescale 1ns / 1ps

module mvm_tb;
  import mvm_tb_pkg::*;
  import mvm_tb_sram_pkg::*;

  // clocks
  logic core_clk = 0;
  logic ring_clk = 0;
  real period_ns = 7.518;
  real ring_period_ns = 50.0;
  real ring_phase_ns = 13.141592;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(ring_phase_ns);
    ring_first_edge = $realtime + ring_period_ns / 2.0;
    ring_period = ring_period_ns;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // resets start high so that their first fall is an edge
  logic core_rst_n = 1;
  logic ring_rst_n = 1;

  // ports
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  logic cs_req_valid, cs_req_ready, cs_req_parity, cs_resp_valid, cs_resp_ready, cs_resp_last;
  logic [2:0] cs_req_kind;
  logic [1:0] cs_req_stream;
  logic [6:0] cs_req_x, cs_req_y;
  logic [255:0] cs_resp_data;

  logic fs_req_valid, fs_req_ready, fs_req_parity, fs_resp_valid, fs_resp_ready, fs_resp_last;
  logic [2:0] fs_req_kind;
  logic [1:0] fs_req_stream;
  logic [6:0] fs_req_x, fs_req_y;
  logic [255:0] fs_resp_data;

  logic md_req_valid, md_req_ready, md_req_parity, md_resp_valid, md_resp_ready, md_resp_last;
  logic [2:0] md_req_kind, md_req_pu, md_req_ref;
  logic [1:0] md_req_stream;
  logic [6:0] md_req_x, md_req_y;
  logic md_req_list;
  logic [63:0] md_req_motion;
  logic [29:0] md_req_refs;
  logic [255:0] md_resp_data;

  logic md_wb_valid, md_wb_ready, md_wb_parity;
  logic [1:0] md_wb_stream, md_wb_row;
  logic [6:0] md_wb_x, md_wb_y;
  logic [29:0] md_wb_refs;
  logic [255:0] md_wb_data;

  logic axr_arvalid, axr_arready, axr_rvalid, axr_rready, axr_rlast;
  logic [31:0] axr_araddr;
  logic [7:0] axr_arlen;
  logic [2:0] axr_arsize;
  logic [1:0] axr_arburst, axr_rresp;
  logic [127:0] axr_rdata;

  logic axw_awvalid, axw_awready, axw_wvalid, axw_wready, axw_wlast, axw_bvalid, axw_bready;
  logic [31:0] axw_awaddr;
  logic [7:0] axw_awlen;
  logic [2:0] axw_awsize;
  logic [1:0] axw_awburst, axw_bresp;
  logic [127:0] axw_wdata;
  logic [15:0] axw_wstrb;

  logic [15:0] ring_in_data, ring_out_data;
  logic ring_in_frame, ring_out_frame;
  logic tap_tms, tap_tdi, tap_tdo;

  // unused request fields of the search ports
  logic [2:0] cs_unused_pu, fs_unused_pu, cs_unused_ref, fs_unused_ref;
  logic cs_unused_list, fs_unused_list;
  logic [63:0] cs_unused_motion, fs_unused_motion;
  logic [29:0] cs_unused_refs, fs_unused_refs;

  mvm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cs_req_valid   (cs_req_valid),
    .cs_req_ready   (cs_req_ready),
    .cs_req_kind    (cs_req_kind),
    .cs_req_stream  (cs_req_stream),
    .cs_req_parity  (cs_req_parity),
    .cs_req_x       (cs_req_x),
    .cs_req_y       (cs_req_y),
    .cs_resp_valid  (cs_resp_valid),
    .cs_resp_ready  (cs_resp_ready),
    .cs_resp_last   (cs_resp_last),
    .cs_resp_data   (cs_resp_data),
    .fs_req_valid   (fs_req_valid),
    .fs_req_ready   (fs_req_ready),
    .fs_req_kind    (fs_req_kind),
    .fs_req_stream  (fs_req_stream),
    .fs_req_parity  (fs_req_parity),
    .fs_req_x       (fs_req_x),
    .fs_req_y       (fs_req_y),
    .fs_resp_valid  (fs_resp_valid),
    .fs_resp_ready  (fs_resp_ready),
    .fs_resp_last   (fs_resp_last),
    .fs_resp_data   (fs_resp_data),
    .md_req_valid   (md_req_valid),
    .md_req_ready   (md_req_ready),
    .md_req_kind    (md_req_kind),
    .md_req_stream  (md_req_stream),
    .md_req_parity  (md_req_parity),
    .md_req_x       (md_req_x),
    .md_req_y       (md_req_y),
    .md_req_pu      (md_req_pu),
    .md_req_list    (md_req_list),
    .md_req_ref     (md_req_ref),
    .md_req_motion  (md_req_motion),
    .md_req_refs    (md_req_refs),
    .md_resp_valid  (md_resp_valid),
    .md_resp_ready  (md_resp_ready),
    .md_resp_last   (md_resp_last),
    .md_resp_data   (md_resp_data),
    .md_wb_valid    (md_wb_valid),
    .md_wb_ready    (md_wb_ready),
    .md_wb_stream   (md_wb_stream),
    .md_wb_parity   (md_wb_parity),
    .md_wb_x        (md_wb_x),
    .md_wb_y        (md_wb_y),
    .md_wb_row      (md_wb_row),
    .md_wb_refs     (md_wb_refs),
    .md_wb_data     (md_wb_data),
    .axr_arvalid    (axr_arvalid),
    .axr_arready    (axr_arready),
    .axr_araddr     (axr_araddr),
    .axr_arlen      (axr_arlen),
    .axr_arsize     (axr_arsize),
    .axr_arburst    (axr_arburst),
    .axr_rvalid     (axr_rvalid),
    .axr_rready     (axr_rready),
    .axr_rdata      (axr_rdata),
    .axr_rresp      (axr_rresp),
    .axr_rlast      (axr_rlast),
    .axw_awvalid    (axw_awvalid),
    .axw_awready    (axw_awready),
    .axw_awaddr     (axw_awaddr),
    .axw_awlen      (axw_awlen),
    .axw_awsize     (axw_awsize),
    .axw_awburst    (axw_awburst),
    .axw_wvalid     (axw_wvalid),
    .axw_wready     (axw_wready),
    .axw_wdata      (axw_wdata),
    .axw_wstrb      (axw_wstrb),
    .axw_wlast      (axw_wlast),
    .axw_bvalid     (axw_bvalid),
    .axw_bready     (axw_bready),
    .axw_bresp      (axw_bresp),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo)
  );

  // agents
  mvm_tb_client #(.PORT(PORT_CS)) u_cs (
    .clk (core_clk), .rst_n (core_rst_n),
    .req_valid (cs_req_valid), .req_ready (cs_req_ready), .req_kind (cs_req_kind),
    .req_stream (cs_req_stream), .req_parity (cs_req_parity), .req_x (cs_req_x), .req_y (cs_req_y),
    .req_pu (cs_unused_pu), .req_list (cs_unused_list), .req_ref (cs_unused_ref),
    .req_motion (cs_unused_motion), .req_refs (cs_unused_refs),
    .resp_valid (cs_resp_valid), .resp_ready (cs_resp_ready), .resp_last (cs_resp_last),
    .resp_data (cs_resp_data)
  );

  mvm_tb_client #(.PORT(PORT_FS)) u_fs (
    .clk (core_clk), .rst_n (core_rst_n),
    .req_valid (fs_req_valid), .req_ready (fs_req_ready), .req_kind (fs_req_kind),
    .req_stream (fs_req_stream), .req_parity (fs_req_parity), .req_x (fs_req_x), .req_y (fs_req_y),
    .req_pu (fs_unused_pu), .req_list (fs_unused_list), .req_ref (fs_unused_ref),
    .req_motion (fs_unused_motion), .req_refs (fs_unused_refs),
    .resp_valid (fs_resp_valid), .resp_ready (fs_resp_ready), .resp_last (fs_resp_last),
    .resp_data (fs_resp_data)
  );

  mvm_tb_client #(.PORT(PORT_MD)) u_md (
    .clk (core_clk), .rst_n (core_rst_n),
    .req_valid (md_req_valid), .req_ready (md_req_ready), .req_kind (md_req_kind),
    .req_stream (md_req_stream), .req_parity (md_req_parity), .req_x (md_req_x), .req_y (md_req_y),
    .req_pu (md_req_pu), .req_list (md_req_list), .req_ref (md_req_ref),
    .req_motion (md_req_motion), .req_refs (md_req_refs),
    .resp_valid (md_resp_valid), .resp_ready (md_resp_ready), .resp_last (md_resp_last),
    .resp_data (md_resp_data)
  );

  mvm_tb_writeback u_wb (
    .clk (core_clk), .rst_n (core_rst_n),
    .wb_valid (md_wb_valid), .wb_ready (md_wb_ready), .wb_stream (md_wb_stream),
    .wb_parity (md_wb_parity), .wb_x (md_wb_x), .wb_y (md_wb_y), .wb_row (md_wb_row),
    .wb_refs (md_wb_refs), .wb_data (md_wb_data)
  );

  mvm_tb_axi_read u_axr (
    .clk (core_clk), .rst_n (core_rst_n),
    .arvalid (axr_arvalid), .arready (axr_arready), .araddr (axr_araddr), .arlen (axr_arlen),
    .arsize (axr_arsize), .arburst (axr_arburst), .rvalid (axr_rvalid), .rready (axr_rready),
    .rdata (axr_rdata), .rresp (axr_rresp), .rlast (axr_rlast)
  );

  mvm_tb_axi_write u_axw (
    .clk (core_clk), .rst_n (core_rst_n),
    .awvalid (axw_awvalid), .awready (axw_awready), .awaddr (axw_awaddr), .awlen (axw_awlen),
    .awsize (axw_awsize), .awburst (axw_awburst), .wvalid (axw_wvalid), .wready (axw_wready),
    .wdata (axw_wdata), .wstrb (axw_wstrb), .wlast (axw_wlast), .bvalid (axw_bvalid),
    .bready (axw_bready), .bresp (axw_bresp)
  );

  mvm_tb_ring u_ring (
    .clk (ring_clk), .rst_n (ring_rst_n),
    .in_data (ring_in_data), .in_frame (ring_in_frame),
    .out_data (ring_out_data), .out_frame (ring_out_frame)
  );

  mvm_tb_tap u_tap (
    .tck (ring_clk), .tms (tap_tms), .tdi (tap_tdi), .tdo (tap_tdo)
  );

  // cycle count and the P seen by requests accepted at the next edge
  always @(negedge core_clk) begin
    cycle++;
    for (int i = 3; i > 0; i--)
      p_earlier[i] = p_earlier[i - 1];
    p_earlier[0] = p_snapshot;
    p_snapshot = frame_p;
    current_snapshot = current_slot;
  end

  // nothing is offered while the core is in reset; the first edge is not judged, because a
  // random start state can give the synchronized reset no falling edge before it
  always @(posedge core_clk) begin
    if (!core_rst_n && cycle > 0) begin
      check(!cs_req_ready && !fs_req_ready && !md_req_ready && !md_wb_ready,
            "a ready output is 1 during core reset");
      check(!cs_resp_valid && !fs_resp_valid && !md_resp_valid,
            "a response valid is 1 during core reset");
      check(!axr_arvalid && !axr_rready && !axw_awvalid && !axw_wvalid && !axw_bready,
            "an AXI valid or ready is 1 during core reset");
    end
  end

  always @(negedge core_rst_n)
    core_reset();

  always @(negedge ring_rst_n)
    ring_reset();

  always @(core_rst_n, ring_rst_n) begin
    status_in_reset = !core_rst_n || !ring_rst_n;
    status_reset_time = $realtime;
  end

  // ------------------------------------------------------------------
  // run control

  longint watchdog_ns = 2_000_000;

  // the macro models exempt a run that a core reset ends from their BIST access rule
  always @(core_rst_n)
    mvm_tb_sram_pkg::core_reset_low = core_rst_n === 1'b0;

  task automatic finish_run();
    if (mvm_tb_sram_pkg::bist_rule_misses > 0)
      fail($sformatf("BIST access rule: %0d macro accesses in the cycle before or after A_BIST_EN changed",
                     mvm_tb_sram_pkg::bist_rule_misses));
    $display("checks %0d, responses %0d, lists unchecked %0d, failures %0d",
             checks, responses_checked, lists_unchecked, failures);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures in %0d checks", test_name, failures, checks);
    $finish;
  endtask

  initial begin
    longint limit;
    if (!$value$plusargs("watchdog_ns=%d", limit))
      limit = 0;
    #1;
    if (limit == 0)
      limit = watchdog_ns;
    #(limit * 1.0);
    fail($sformatf("watchdog: %s still running after %0d ns", test_name, limit));
    $display("  frame slot %0d, P %0d, write-back beats waiting %0d, valid %0d ready %0d, AXI bursts %0d read %0d written",
             current_slot, current_slot >= 0 ? frame_p[current_slot] : -1, u_wb.waiting.size(), md_wb_valid,
             md_wb_ready, u_axr.burst_count, u_axw.burst_count);
    finish_run();
  end

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  // both resets from power-up, at least 3 ring periods
  task automatic startup();
    #1;
    core_rst_n = 0;
    ring_rst_n = 0;
    #(4 * ring_period_ns + random_range(0, 30));
    ring_rst_n = 1;
    #(random_range(0, 20));
    core_rst_n = 1;
    ring_cycles(12);
  endtask

  // ------------------------------------------------------------------
  // configuration over the ring

  function automatic bank_t make_bank(int stream, bit bslice);
    bank_t bank;
    int count0 = random_range(1, 4);
    int count1 = bslice ? random_range(1, 3) : 1;
    for (int i = 0; i < 64; i++)
      bank.regs[i] = 0;
    bank.regs[0] = {6'd0, 1'b1, 1'b0, 1'(random32()), 3'(count1), 3'(count0), bslice};
    for (int r = 0; r < 7; r++) begin
      bank.regs[bank_index(REG_DIST0 + r)] = 16'(8'(r + 1 + stream));
      bank.regs[bank_index(REG_DIST1 + r)] = bslice ? 16'(8'(-(r + 1))) : 16'(8'(r + 2));
    end
    for (int r = 0; r < 15; r++) begin
      int value0 = random_range(1, 12);
      int value1 = random_range(1, 12);
      bank.regs[bank_index(REG_CDIST0 + r)] = 16'(8'(value0));
      bank.regs[bank_index(REG_CDIST1 + r)] = 16'(8'(random32() % 2 == 0 ? -value1 : value1));
    end
    bank.regs[bank_index(REG_RBASE)] = 16'h1000 + 16'(stream * 16);
    bank.regs[bank_index(REG_WBASE)] = 16'h2000 + 16'(stream * 16);
    return bank;
  endfunction

  // stops at a ring reset, which clears what it wrote
  task automatic load_bank(bank_t bank);
    int resets = u_ring.reset_count;
    for (int address = REG_MODE; address <= REG_WBASE + 1 && u_ring.reset_count == resets; address++)
      if (pending_address(address))
        u_ring.write(address, bank.regs[bank_index(address)]);
  endtask

  task automatic read_status(output logic [15:0] value);
    u_ring.read(REG_STATUS, value);
  endtask

  function automatic logic [3:0] committed_mask();
    logic [3:0] mask;
    for (int s = 0; s < 4; s++)
      mask[s] = commit_valid[s];
    return mask;
  endfunction

  // compares STATUS with what the bench has caused, once the block is quiet
  task automatic check_status(string where);
    logic [15:0] value;
    read_status(value);
    status_read(value, where, u_ring.last_sampled);
    check(value[3] == 0 && value[7:4] == committed_mask() && value[15:8] == 0,
          $sformatf("%s: STATUS %04h, expected committed streams %04b and no commit busy", where, value,
                    committed_mask()));
  endtask

  // STATUS after a COMMIT against the specification's table, counted from W,
  // the ring edge that takes the COMMIT data word in. Six reads follow the
  // packet back to back, the first at W + 3 or W + 4 by turns, so that every
  // edge of the table is read.
  int commits_made = 0;

  function automatic void check_commit_status(int stream, bit was_committed, int after, logic [15:0] value);
    string where = $sformatf("STATUS %04h at W + %0d of a commit of stream %0d", value, after, stream);
    if (after >= 2 && after <= 6)
      check(value[3], $sformatf("%s: commit busy 0 before W + 7", where));
    if (after >= 9 - status_bound_cut)
      check(!value[3], $sformatf("%s: commit busy still 1", where));
    if (after <= 3)
      check(value[4 + stream] == was_committed, $sformatf("%s: committed bit changed before W + 4", where));
    if (after >= 5 - status_bound_cut)
      check(value[4 + stream], $sformatf("%s: committed bit still 0", where));
  endfunction

  task automatic commit(int stream);
    logic [15:0] values [$];
    realtime times [$];
    logic [15:0] value;
    realtime data_edge;
    bit was_committed = commit_valid[stream];
    previous_bank[stream] = committed[stream];
    recommit_busy[stream] = commit_valid[stream];
    commit_entered[stream] = 0;

    // the core may take the commit before the packet has left the ring node
    committed[stream] = pending;
    commit_valid[stream] = 1;
    bank_committed(stream);
    u_ring.push(1'b1, {2'd1, 4'(RING_NODE), 10'(REG_COMMIT)}, 0, 0);
    u_ring.push(1'b0, 16'(stream), 0, 0);
    u_ring.read_series(REG_STATUS, 6, commits_made % 2, values, times);
    commits_made++;
    data_edge = u_ring.commit_header_time + 2 * ring_period_ns;
    foreach (values[i]) begin
      status_read(values[i], $sformatf("commit of stream %0d", stream), times[i]);
      check_commit_status(stream, was_committed, ring_edges(data_edge, times[i]), values[i]);
      value = values[i];
    end

    for (int tries = 0; tries < 20 && !(!value[3] && value[4 + stream]); tries++) begin
      ring_cycles(4);
      u_ring.read(REG_STATUS, value);
      status_read(value, $sformatf("commit of stream %0d", stream), u_ring.last_sampled);
    end
    recommit_busy[stream] = 0;
    check(!value[3] && value[4 + stream], $sformatf("commit of stream %0d not done, STATUS %04h", stream, value));
  endtask

  bank_t banks [4];

  task automatic configure_all(bit bslice);
    for (int s = 0; s < 4; s++) begin
      banks[s] = make_bank(s, bslice);
      load_bank(banks[s]);
      commit(s);
    end
  endtask

  // ------------------------------------------------------------------
  // mode decision model

  int decision_cycles = 40;
  int parity_of [4] = '{default: 0};

  function automatic logic [29:0] random_refs(bank_t bank);
    logic [29:0] refs;
    for (int p = 0; p < 5; p++)
      for (int l = 0; l < 2; l++)
        refs[3 * (2 * p + l) +: 3] = 3'(random_range(0, bank_count(bank, l) - 1));
    if (!bank_bslice(bank))
      for (int p = 0; p < 5; p++)
        refs[3 * (2 * p + 1) +: 3] = 0;
    return refs;
  endfunction

  function automatic int small_vector(int large_percent);
    if (chance(large_percent))
      return random_range(-2048, 2047);
    return random_range(-40, 40);
  endfunction

  // Bi-predicted motion from three vectors, on an L0 and an L1 index of the same
  // picture, so that one candidate's L0 often equals another's L1 and the
  // combined merge candidate of the two must be skipped.
  int same_picture_percent = 0;
  int pool_x [3] = '{5, -9, 1400};
  int pool_y [3] = '{5, 3, -20};

  function automatic logic [63:0] same_picture_motion(bank_t bank);
    for (int r0 = 0; r0 < bank_count(bank, 0); r0++)
      for (int r1 = 0; r1 < bank_count(bank, 1); r1++)
        if (bank_dist(bank, 0, r0) == bank_dist(bank, 1, r1)) begin
          int a = random_range(0, 2);
          int b = random_range(0, 2);
          return make_entry(pool_x[a], pool_y[a], pool_x[b], pool_y[b], r0, r1, 0);
        end
    return NO_ENTRY;
  endfunction

  // a motion as mode decision might choose it, sometimes copying a neighbour's
  function automatic logic [63:0] random_motion(int slot, int x, int y, bank_t bank, int large_percent);
    int use0;
    int use1;
    int choice = random_range(0, 99);
    if (bank_bslice(bank) && chance(same_picture_percent))
      return same_picture_motion(bank);
    if (choice < 8)
      return NO_ENTRY;
    if (choice < 22 && x > 0)
      return right_column[slot][y][x - 1][random_range(0, 3)] & 64'h003F_FFFF_FFFF_FFFF;
    if (choice < 34 && y > 0)
      return bottom[slot][y - 1][4 * x + random_range(0, 3)] & 64'h003F_FFFF_FFFF_FFFF;
    use0 = 1;
    use1 = 0;
    if (bank_bslice(bank)) begin
      int kind = random_range(0, 2);
      use0 = kind != 1;
      use1 = kind != 0;
    end
    return make_entry(use0 ? small_vector(large_percent) : 0, use0 ? small_vector(large_percent) : 0,
                      use1 ? small_vector(large_percent) : 0, use1 ? small_vector(large_percent) : 0,
                      use0 ? random_range(0, bank_count(bank, 0) - 1) : 7,
                      use1 ? random_range(0, bank_count(bank, 1) - 1) : 7, 0);
  endfunction

  function automatic logic [63:0] with_cost(logic [63:0] entry);
    if (intra(entry))
      entry = NO_ENTRY;
    entry[63:54] = 10'(random32());
    return entry;
  endfunction

  function automatic request_t make_request(int kind, int stream, int parity, int x, int y);
    request_t request;
    request.kind = kind;
    request.stream = stream;
    request.parity = parity;
    request.x = x;
    request.y = y;
    request.pu = 0;
    request.list = 0;
    request.target = 0;
    request.motion = 0;
    request.refs = 0;
    request.timed = 0;
    return request;
  endfunction

  task automatic client_send(int port, request_t request);
    case (port)
      PORT_CS: u_cs.send(request);
      PORT_FS: u_fs.send(request);
      default: u_md.send(request);
    endcase
  endtask

  function automatic int client_load(int port);
    case (port)
      PORT_CS: return u_cs.waiting.size() + u_cs.outstanding.size();
      PORT_FS: return u_fs.waiting.size() + u_fs.outstanding.size();
      default: return u_md.waiting.size() + u_md.outstanding.size();
    endcase
  endfunction

  task automatic md_frame_start(int stream, int parity, logic [29:0] refs, bit wait_response);
    request_t request = make_request(FRAME_START, stream, parity, 0, 0);
    int target = u_md.completed_count + client_load(PORT_MD) + 1;
    request.refs = refs;
    u_md.send(request);
    if (wait_response)
      while (u_md.completed_count < target)
        @(posedge core_clk);
  endtask

  logic [63:0] first_pu_motion [5] = '{default: 0};
  bit force_block = 0;
  logic [63:0] forced_entries [16] = '{default: 0};
  logic [29:0] forced_refs = 0;
  bit force_refs = 0;
  bit force_motion = 0;
  int invalid_refs_percent = 0;

  // the fifteen list requests of block (x, y)
  task automatic md_send_lists(int stream, int parity, int x, int y, logic [29:0] refs, bit bslice,
                               bit timed, output int count);
    int order [5] = '{0, 1, 3, 2, 4};
    request_t request;
    count = 0;
    for (int pu = 0; pu < 5; pu++) begin
      request = make_request(MERGE, stream, parity, x, y);
      request.pu = pu;
      request.timed = timed;
      u_md.send(request);
      count++;
    end
    foreach (order[i])
      for (int l = 0; l < (bslice ? 2 : 1); l++) begin
        int pu = order[i];
        request = make_request(AMVP, stream, parity, x, y);
        request.pu = pu;
        request.list = l;
        request.target = int'(refs[3 * (2 * pu + l) +: 3]);
        request.motion = pu == 2 ? first_pu_motion[1] : pu == 4 ? first_pu_motion[3] : 64'd0;
        request.timed = timed;
        u_md.send(request);
        count++;
      end
  endtask

  // one block of mode decision: lists, decision time, write-back
  task automatic md_block(int stream, int parity, int x, int y, int large_percent);
    int slot = frame_slot(stream, parity);
    bank_t bank = active[slot];
    logic [63:0] entries [16];
    logic [63:0] upper;
    logic [63:0] lower;
    logic [29:0] refs_next;
    int target;
    int count;
    int partition;

    if (!force_motion) begin
      first_pu_motion[1] = with_cost(random_motion(slot, x, y, bank, large_percent));
      first_pu_motion[3] = with_cost(random_motion(slot, x, y, bank, large_percent));
    end
    target = u_md.completed_count + client_load(PORT_MD);
    md_send_lists(stream, parity, x, y, announced[slot][block_index(x, y)], bank_bslice(bank), 0, count);
    target += count;
    while (u_md.completed_count < target)
      @(posedge core_clk);
    core_cycles(decision_cycles - 1);

    partition = random_range(0, 2);
    upper = partition == 1 ? first_pu_motion[1] : partition == 2 ? first_pu_motion[3] :
            with_cost(random_motion(slot, x, y, bank, large_percent));
    lower = with_cost(random_motion(slot, x, y, bank, large_percent));
    for (int i = 0; i < 16; i++) begin
      case (partition)
        0: entries[i] = upper;
        1: entries[i] = i < 8 ? upper : lower;
        default: entries[i] = i % 4 < 2 ? upper : lower;
      endcase
    end
    refs_next = random_refs(bank);
    if (chance(invalid_refs_percent))
      refs_next[3 * random_range(0, 9) +: 3] = chance(50) ? 3'd7 : 3'(bank_count(bank, random_range(0, 1)));
    if (force_block) begin
      entries = forced_entries;
      force_block = 0;
    end
    if (force_refs) begin
      refs_next = forced_refs;
      force_refs = 0;
    end
    u_wb.send_block(stream, parity, x, y, entries, refs_next);
    while (frame_p[slot] < block_index(x, y) && current_slot == slot)
      @(posedge core_clk);
  endtask

  // write-back only, without list requests
  task automatic md_fill_blocks(int stream, int parity, int count);
    int slot = frame_slot(stream, parity);
    md_queue_blocks(stream, parity, frame_p[slot] + 1, count);
    while (frame_p[slot] < count - 1)
      @(posedge core_clk);
  endtask

  task automatic md_queue_blocks(int stream, int parity, int first, int count);
    int slot = frame_slot(stream, parity);
    for (int n = first; n < count; n++) begin
      logic [63:0] entries [16];
      int x = n % BLOCKS_X;
      int y = n / BLOCKS_X;
      for (int i = 0; i < 16; i++)
        entries[i] = with_cost(random_motion(slot, x, y, active[slot], 5));
      u_wb.send_block(stream, parity, x, y, entries, random_refs(active[slot]));
    end
  endtask

  // search clients work on blocks up to `ahead` past P + 1, into the next frame too
  task automatic search_client(int port, int frame_slots [$], int frame_blocks [$], int ahead,
                               int outstanding_limit, int pattern);
    foreach (frame_slots[f]) begin
      int slot = frame_slots[f];
      int stream = slot / 2;
      int parity = slot % 2;
      for (int n = 0; n < frame_blocks[f]; n++) begin
        int x = n % BLOCKS_X;
        int y = n / BLOCKS_X;
        while (!((current_slot == slot && n <= frame_p[slot] + 1 + ahead) ||
                 (n < ahead && (f == 0 ? current_slot < 0 : current_slot == frame_slots[f - 1]))) ||
               client_load(port) >= outstanding_limit)
          @(posedge core_clk);
        case (pattern)
          0: begin
            client_send(port, make_request(SEED, stream, parity, x, y));
            client_send(port, make_request(READ_COL, stream, parity, x, y));
          end
          1: begin
            client_send(port, make_request(READ_ABOVE, stream, parity, x, y));
            client_send(port, make_request(SEED, stream, parity, x, y));
          end
          default: begin
            client_send(port, make_request(READ_COL, stream, parity, x, y > 0 ? y - 1 : 0));
            client_send(port, make_request(SEED, stream, parity, x, y));
            client_send(port, make_request(READ_ABOVE, stream, parity, x, y + 1 < BLOCKS_Y ? y + 1 : y));
          end
        endcase
      end
    end
  endtask

  // mode decision over a list of frames, each ending early after its blocks
  task automatic md_frames(int frame_slots [$], int frame_blocks [$], int large_percent);
    foreach (frame_slots[f]) begin
      int slot = frame_slots[f];
      if (f > 0) begin
        u_cs.wait_slot_done(frame_slots[f - 1]);
        u_fs.wait_slot_done(frame_slots[f - 1]);
      end
      md_frame_start(slot / 2, slot % 2, random_refs(banks[slot / 2]), 1);
      for (int n = 0; n < frame_blocks[f]; n++)
        md_block(slot / 2, slot % 2, n % BLOCKS_X, n / BLOCKS_X, large_percent);
    end
  endtask

  task automatic wait_writes_drained(int limit);
    for (int i = 0; i < limit && writes.size() > 0; i++)
      @(posedge core_clk);
    check(writes.size() == 0, $sformatf("%0d write bursts never arrived", writes.size()));
  endtask

  function automatic void show_waiting(string name, response_t outstanding [$], request_t waiting [$], logic valid);
    if (outstanding.size() > 0)
      $display("  %s first accepted: kind %0d frame %0d/%0d block (%0d,%0d) at %0d", name,
               outstanding[0].request.kind, outstanding[0].request.stream, outstanding[0].request.parity,
               outstanding[0].request.x, outstanding[0].request.y, outstanding[0].accept_cycle);
    if (waiting.size() > 0)
      $display("  %s first waiting: kind %0d frame %0d/%0d block (%0d,%0d), valid %0d", name, waiting[0].kind,
               waiting[0].stream, waiting[0].parity, waiting[0].x, waiting[0].y, valid);
  endfunction

  task automatic wait_clients_idle(int limit);
    for (int i = 0; i < limit && !(u_cs.idle() && u_fs.idle() && u_md.idle()); i++)
      @(posedge core_clk);
    check(u_cs.idle() && u_fs.idle() && u_md.idle(),
          $sformatf("requests left unanswered: cs %0d, fs %0d, md %0d", client_load(PORT_CS),
                    client_load(PORT_FS), client_load(PORT_MD)));
    if (!(u_cs.idle() && u_fs.idle() && u_md.idle())) begin
      $display("  current frame slot %0d, P %0d", current_slot, current_slot >= 0 ? frame_p[current_slot] : -1);
      show_waiting("cs", u_cs.outstanding, u_cs.waiting, u_cs.req_valid);
      show_waiting("fs", u_fs.outstanding, u_fs.waiting, u_fs.req_valid);
      show_waiting("md", u_md.outstanding, u_md.waiting, u_md.req_valid);
    end
  endtask

  // ------------------------------------------------------------------
  // runs

  task automatic run_workload();
    int stream_order [$] = '{0, 1, 2, 3};
    int frame_slots [$];
    int frame_blocks [$];
    int rows = 2;
    longint total;
    int count;
    void'($value$plusargs("rows=%d", rows));
    watchdog_ns = 30_000_000;
    startup();
    configure_all(1);
    u_axr.rvalid_percent = 90;
    u_axr.latency = 12;
    u_axw.wready_percent = 80;
    foreach (stream_order[f]) begin
      frame_slots.push_back(frame_slot(stream_order[f], 0));
      frame_blocks.push_back(rows * BLOCKS_X);
    end
    fork
      search_client(PORT_CS, frame_slots, frame_blocks, 6, 6, 0);
      search_client(PORT_FS, frame_slots, frame_blocks, 3, 4, 1);
      md_frames(frame_slots, frame_blocks, 6);
    join
    wait_clients_idle(2000);
    wait_writes_drained(3000);
    check_status("after the workload");

    // steady state: each frame from its ninth block on
    total = 0;
    count = 0;
    for (int i = 1; i < advance_cycle.size(); i++)
      if (advance_frame[i] == advance_frame[i - 1] && advance_block[i - 1] >= 8) begin
        total += advance_cycle[i] - advance_cycle[i - 1];
        count++;
      end
    check(count > 0, "no steady-state blocks");
    if (count > 0) begin
      $display("%0d blocks in %0d cycles of steady state, %0d blocks over the whole run",
               count, total, advance_cycle.size());
      $display("%0d cycles per block over the whole run, frame switches included",
               (advance_cycle[$] - advance_cycle[0]) / (advance_cycle.size() - 1));
      $display("FIGURE block_cycles %0d", (total + count - 1) / count);

      // window of the activity for power: ninth block of the first frame to the last block
      $display("FIGURE steady_start_ns %0d", longint'(advance_time[8]));
      $display("FIGURE steady_end_ns %0d", longint'(advance_time[$]));
      check((total + count - 1) / count <= 128,
            $sformatf("%0d cycles per block, more than 128", (total + count - 1) / count));
    end
  endtask

  // each kind alone, with an empty response buffer and its data ready
  task automatic timed_request(int port, request_t request);
    int target;
    request.timed = 1;
    core_cycles(12);
    case (port)
      PORT_CS: target = u_cs.completed_count + 1;
      PORT_FS: target = u_fs.completed_count + 1;
      default: target = u_md.completed_count + 1;
    endcase
    client_send(port, request);
    for (int i = 0; i < 200; i++) begin
      int done_count = port == PORT_CS ? u_cs.completed_count : port == PORT_FS ? u_fs.completed_count :
                       u_md.completed_count;
      if (done_count >= target)
        break;
      @(posedge core_clk);
    end
  endtask

  task automatic run_latency();
    int slot = frame_slot(0, 0);
    int count;
    watchdog_ns = 1_500_000;
    startup();
    banks[0] = make_bank(0, 1);
    load_bank(banks[0]);
    commit(0);
    md_frame_start(0, 0, random_refs(banks[0]), 1);
    $display("frame start answered %0d cycles after the last row-0 beat",
             cycle - u_axr.last_beat_cycle);
    md_fill_blocks(0, 0, BLOCKS_X + 2);
    core_cycles(300);

    for (int port = 0; port < 3; port++)
      for (int kind = 0; kind < 8; kind++) begin
        if (port == PORT_MD && kind >= MERGE && kind <= FRAME_START)
          continue;
        timed_request(port, make_request(kind, 0, 0, 5, 1));
        if (kind <= SEED)
          timed_request(port, make_request(kind, 0, 0, 2, 1));
      end

    // lists of P + 1, long after they were built, completion requests included
    first_pu_motion[1] = make_entry(17, -5, 0, 0, 0, 7, 0);
    first_pu_motion[3] = make_entry(-3, 9, 4, 4, 0, 0, 0);
    for (int pu = 0; pu < 5; pu++)
      for (int l = 0; l < 3; l++) begin
        request_t request = make_request(l == 2 ? MERGE : AMVP, 0, 0, 2, 1);
        request.pu = pu;
        request.list = l % 2;
        request.target = int'(announced[slot][BLOCKS_X + 2][3 * (2 * pu + l % 2) +: 3]);
        request.motion = pu == 2 ? first_pu_motion[1] : pu == 4 ? first_pu_motion[3] : 64'd0;
        timed_request(PORT_MD, request);
      end

    // a list of a block already written back gives the mismatch flag
    begin
      request_t request = make_request(MERGE, 0, 0, 1, 1);
      timed_request(PORT_MD, request);
      request.kind = AMVP;
      timed_request(PORT_MD, request);
    end

    wait_clients_idle(500);
    for (int kind = 0; kind < 8; kind++)
      $display("kind %0d: worst latency %0d", kind, latency_kind_worst[kind]);
    $display("FIGURE response_latency %0d", latency_worst);
    check(latency_worst > 0 && latency_worst <= 5,
          $sformatf("worst uncontended latency %0d edges, more than 5", latency_worst));
  endtask

  task automatic run_config();
    logic [15:0] value;
    bank_t bank_a;
    bank_t bank_b;
    int slot;
    watchdog_ns = 3_000_000;
    startup();

    // identity and reset values
    u_ring.read(REG_ID, value);
    check(value == 16'h4D56, $sformatf("ID reads %04h", value));
    check_status("after reset");
    u_ring.read(REG_BIST_CTRL, value);
    check(value == 0, $sformatf("BIST_CTRL reads %04h after reset", value));
    u_ring.read(REG_BIST_FAIL, value);
    check(value == 0, $sformatf("BIST_FAIL reads %04h after reset", value));

    // every pending register, written and read back
    for (int address = REG_MODE; address <= REG_WBASE + 1; address++)
      if (pending_address(address))
        u_ring.write(address, 16'(random32()));
    for (int address = 0; address < 'h48; address++) begin
      u_ring.read(address, value);
      if (pending_address(address))
        check(value == pending.regs[bank_index(address)],
              $sformatf("register %03h reads %04h, written %04h", address, value,
                        pending.regs[bank_index(address)]));
      else if (address == REG_STATUS)
        status_read(value, "register sweep", u_ring.last_sampled);
      else if (address != REG_ID && address != REG_BIST_CTRL)
        check(value == 0, $sformatf("unused register %03h reads %04h", address, value));
    end
    u_ring.read(10'h3FF, value);
    check(value == 0, $sformatf("register 3FF reads %04h", value));

    // packets for other nodes and empty operations pass without effect
    begin
      logic [15:0] returned;
      u_ring.packet(1, 3, REG_MODE, 16'h0155, returned);
      check(returned == 16'h0155, "write to another node changed its data word");
      u_ring.packet(2, 4, REG_ID, 16'h1234, returned);
      check(returned == 16'h1234, "read of another node changed its data word");
      u_ring.packet(0, RING_NODE, REG_MODE, 16'h0077, returned);
      check(returned == 16'h0077, "an empty operation changed its data word");
      u_ring.packet(3, RING_NODE, REG_ID, 16'h0078, returned);
      check(returned == 16'h0078, "operation 3 changed its data word");
      u_ring.read(REG_MODE, value);
      check(value == pending.regs[0], $sformatf("MODE reads %04h after packets for other nodes", value));
    end

    // stream 1 committed with bank A, a frame start uses it
    bank_a = make_bank(1, 1);
    load_bank(bank_a);
    commit(1);
    check_status("after a commit");
    md_frame_start(1, 0, random_refs(bank_a), 1);
    md_fill_blocks(1, 0, 3);

    // a frame start during an update of the pending bank keeps bank A
    bank_b = make_bank(1, 0);
    bank_b.regs[bank_index(REG_RBASE)] = 16'h3A00;
    bank_b.regs[bank_index(REG_WBASE)] = 16'h3B00;
    for (int address = REG_MODE; address <= REG_WBASE + 1; address++)
      if (pending_address(address)) begin
        u_ring.write(address, bank_b.regs[bank_index(address)]);
        if (address == REG_CDIST0 + 3)
          md_frame_start(1, 1, random_refs(bank_a), 0);
      end
    while (!u_md.idle())
      @(posedge core_clk);
    slot = frame_slot(1, 1);
    check(bank_rbase(active[slot]) == bank_rbase(bank_a), "bench: bank A expected active");
    md_fill_blocks(1, 1, 2);
    u_cs.send(make_request(READ_COL, 1, 1, 7, 0));
    u_cs.send(make_request(SEED, 1, 1, 2, 0));
    wait_clients_idle(500);

    // after the commit the next frame start takes bank B
    commit(1);
    md_frame_start(1, 0, random_refs(bank_b), 1);
    md_fill_blocks(1, 0, 2);
    u_fs.send(make_request(READ_COL, 1, 0, 9, 1));
    wait_clients_idle(500);

    // a frame start of a stream without a bank waits for its commit
    md_frame_start(2, 0, random_refs(bank_b), 0);
    core_cycles(200);
    check(u_md.outstanding.size() == 1, "frame start of an uncommitted stream was answered");
    load_bank(make_bank(2, 1));
    commit(2);
    while (!u_md.idle())
      @(posedge core_clk);
    md_fill_blocks(2, 0, 2);

    // a second COMMIT while the first is busy is ignored
    begin
      logic [15:0] returned;
      u_ring.push(1'b1, {2'd1, 4'(RING_NODE), 10'(REG_COMMIT)}, 0, 0);
      u_ring.push(1'b0, 16'd3, 0, 0);
      u_ring.packet(1, RING_NODE, REG_COMMIT, 16'd0, returned);
      committed[3] = pending;
      commit_valid[3] = 1;
      ring_cycles(30);
      check_status("after a COMMIT while busy");
    end

    // a pending write while the commit is busy is ignored
    begin
      logic [15:0] returned;
      logic [15:0] mode = pending.regs[0];
      u_ring.push(1'b1, {2'd1, 4'(RING_NODE), 10'(REG_COMMIT)}, 0, 0);
      u_ring.push(1'b0, 16'd1, 0, 0);
      u_ring.packet(1, RING_NODE, REG_MODE, mode ^ 16'h0155, returned);
      committed[1] = pending;
      commit_valid[1] = 1;
      ring_cycles(30);
      u_ring.read(REG_MODE, returned);
      check(returned == mode, $sformatf("MODE written while a commit was busy reads %04h, was %04h", returned, mode));
      check_status("after a write while a commit was busy");
    end

    // status bits clear when read; the second and third drop come while the first is still on its way
    for (int i = 0; i < 3; i++)
      u_wb.send_beat(2, 0, 50 + i, 3, 0, 0, '0);
    u_wb.wait_idle();
    core_cycles(20);
    ring_cycles(20);
    check_status("after a dropped write-back beat");
    check_status("on the second read");
    wait_writes_drained(1000);

    frame_start_in_commit();
    status_event_at_read();
  endtask

  // Stream 3 is committed again while its frame start comes 0 to 39 core cycles
  // after the COMMIT write begins, one cycle apart, so that some frame start meets
  // the capture in the same cycle, and then later than the commit's end. Each new
  // bank has its own read base and L0 distance.
  task automatic frame_start_in_commit();
    int taken_old = 0;
    int taken_new = 0;
    for (int trial = 0; trial < 43; trial++) begin
      int slot;
      logic [31:0] new_base;
      parity_of[3] ^= 1;
      slot = frame_slot(3, parity_of[3]);
      u_ring.write(REG_RBASE, 16'h6100 + 16'(trial));
      u_ring.write(REG_DIST0, 16'(trial % 2 == 0 ? 3 : 5));
      new_base = bank_rbase(pending);
      fork
        commit(3);
        begin
          core_cycles(trial < 40 ? trial : 80 * (trial - 38));
          md_frame_start(3, parity_of[3], random_refs(pending), 1);
        end
      join
      if (bank_rbase(active[slot]) == new_base)
        taken_new++;
      else
        taken_old++;
      md_block(3, parity_of[3], 0, 0, 6);
      md_block(3, parity_of[3], 1, 0, 6);
    end
    $display("frame starts during a commit: %0d took the old bank, %0d the new one, %0d of them free to take either",
             taken_old, taken_new, choice_count);
    check(taken_old > 0 && taken_new > 0 && choice_count > 0, "bench: the frame starts did not span the commit");
    wait_clients_idle(500);
    check_status("after frame starts during commits");
  endtask

  // One dropped write-back beat per trial, one core cycle later each time,
  // against four STATUS reads back to back and a fifth long after. Exactly one
  // read must show the beat, and the showing read may only move later as the
  // beat does. The crossing's latency is not specified, so the bench places the
  // edge that sets the bit from where the showing read changes: each read shows
  // a set on the edge that takes its data word in and on the edge of the read
  // before, where the set meets that read's clear, so the changes lie exactly
  // two ring periods apart.
  //
  // With jitter the set can come one ring edge after the nominal one, so a
  // beat shown by read m + 1 may precede one shown by read m by less than a
  // ring period, and each threshold lies up to a ring period above the first
  // beat shown after it. The edge is then counted only where the order leaves
  // no doubt. A beat shown by read m at or after the first beat shown by a
  // later read was set on its nominal edge, the one that read m's data word
  // takes. A beat shown by read m + 1 at or before the last beat shown by
  // read m was set one edge late, on read m's clear.
  task automatic status_event_at_read();
    localparam int SERIES = 4;
    realtime offsets [$];
    int shown_by [$];
    realtime lower [SERIES - 1];
    realtime upper [SERIES - 1];
    realtime shown_later [SERIES];
    int before_edge = 0;
    int on_edge = 0;
    int after_edge = 0;
    bit jitter = sync_jitter();
    realtime late_ns = jitter ? ring_period_ns : 0.0;
    check_status("before dropped beats around STATUS reads");

    for (int trial = 0; trial < 100; trial++) begin
      logic [15:0] values [$];
      realtime times [$];
      logic [15:0] late_value;
      int shown = -1;
      int showing = 0;
      ring_cycles(1);
      fork
        u_ring.read_series(REG_STATUS, SERIES, 6, values, times);
        begin
          core_cycles(trial);
          u_wb.send_beat(2, 0, 50, 3, 0, 0, '0);
          u_wb.wait_idle();
        end
      join
      ring_cycles(16);
      u_ring.read(REG_STATUS, late_value);
      values.push_back(late_value);
      times.push_back(u_ring.last_sampled);

      for (int i = 0; i < values.size(); i++) begin
        status_read(values[i], "dropped beat around STATUS reads", times[i]);
        check(values[i][15:1] == {8'd0, committed_mask(), 3'd0},
              $sformatf("STATUS %04h with a dropped beat as the only event", values[i]));
        if (values[i][0]) begin
          showing++;
          if (shown < 0)
            shown = i;
        end
      end
      for (int i = 1; i < SERIES; i++)
        check(times[i] - times[i - 1] == 2 * ring_period_ns, "bench: STATUS reads not back to back");
      check(showing == 1, $sformatf("dropped beat %0.1f ns after the first read's edge shown by %0d reads (%04h %04h %04h %04h %04h)",
                                    status_last_cause[0] - times[0], showing, values[0], values[1], values[2],
                                    values[3], values[4]));

      // cause against the edge that takes the first read's data word in
      offsets.push_back(status_last_cause[0] - (times[0] - ring_period_ns));
      shown_by.push_back(shown);
    end

    // the showing read only moves later, and changes at thresholds two ring periods apart
    for (int i = 0; i < offsets.size(); i++)
      for (int j = 0; j < offsets.size(); j++)
        check(!(offsets[i] < offsets[j] && shown_by[i] > shown_by[j] && shown_by[j] >= 0) ||
              jitter && shown_by[i] == shown_by[j] + 1 && offsets[j] - offsets[i] < ring_period_ns,
              $sformatf("dropped beat at %0.1f ns shown by read %0d, one at %0.1f ns by read %0d",
                        offsets[i], shown_by[i], offsets[j], shown_by[j]));
    for (int m = 0; m < SERIES - 1; m++) begin
      lower[m] = -1.0e9;
      upper[m] = 1.0e9;
      foreach (offsets[i]) begin
        if (shown_by[i] >= 0 && shown_by[i] <= m && offsets[i] > lower[m])
          lower[m] = offsets[i];
        if (shown_by[i] > m && offsets[i] < upper[m])
          upper[m] = offsets[i];
      end
      $display("read %0d to read %0d: the showing read changes between %0.1f and %0.1f ns after the first read's edge",
               m, m + 1, lower[m], upper[m]);
    end
    for (int m = 0; m + 1 < SERIES - 1; m++)
      check(lower[m] + 2 * ring_period_ns - late_ns < upper[m + 1] &&
            lower[m + 1] < upper[m] + 2 * ring_period_ns + late_ns,
            $sformatf("showing read changes at %0.1f to %0.1f and %0.1f to %0.1f ns, not two ring periods apart",
                      lower[m], upper[m], lower[m + 1], upper[m + 1]));

    // earliest beat shown after read k, the late read included
    for (int k = 0; k < SERIES; k++) begin
      shown_later[k] = 1.0e9;
      foreach (offsets[i])
        if (shown_by[i] > k && offsets[i] < shown_later[k])
          shown_later[k] = offsets[i];
    end

    // which edge set the bit, counted only where the threshold leaves no doubt
    for (int m = 0; m < SERIES - 1; m++)
      foreach (offsets[i]) begin
        if (jitter) begin
          if (shown_by[i] == m && offsets[i] >= shown_later[m])
            before_edge++;
          if (shown_by[i] == m + 1 && offsets[i] <= lower[m])
            on_edge++;
          if (shown_by[i] == m + 1 && offsets[i] >= shown_later[m + 1])
            after_edge++;
        end else begin
          if (shown_by[i] == m && offsets[i] >= upper[m] - ring_period_ns)
            before_edge++;
          if (shown_by[i] == m + 1 && offsets[i] >= upper[m] && offsets[i] < lower[m] + ring_period_ns)
            on_edge++;
          if (shown_by[i] == m + 1 && offsets[i] >= upper[m] + ring_period_ns && offsets[i] < lower[m] + 2 * ring_period_ns)
            after_edge++;
        end
      end
    $display("dropped beats around STATUS reads: set on the edge before a read's clear %0d, on it %0d, after it %0d",
             before_edge, on_edge, after_edge);
    check(before_edge > 0 && on_edge > 0 && after_edge > 0, "bench: dropped beats missed an edge around the reads");
    check_status("after dropped beats around STATUS reads");
  endtask

  task automatic wait_bist(string how, logic [11:0] expected);
    logic [15:0] value;
    logic [63:0] captured;
    logic [3:0] instruction;
    int polls = 0;
    do begin
      ring_cycles(40);
      u_ring.read(REG_BIST_CTRL, value);
      polls++;
    end while (!value[1] && polls < 400);
    check(value[1] && !value[0], $sformatf("%s BIST not done, BIST_CTRL %04h after %0d polls", how, value, polls));
    u_ring.read(REG_BIST_FAIL, value);
    check(value == 16'(expected), $sformatf("%s BIST_FAIL %04h, expected %04h", how, value, expected));

    // the BIST capture is {fail any, done, busy}
    u_tap.shift_ir(4'b0010, instruction);
    u_tap.shift_dr(3, 64'h0, captured);
    check(captured[2:0] == {|expected, 2'b10},
          $sformatf("%s BIST capture %03b, expected %03b", how, captured[2:0], {|expected, 2'b10}));
  endtask

  task automatic start_bist(string how, logic [11:0] expected);
    logic [15:0] value;
    u_ring.write(REG_BIST_CTRL, 16'h0001);
    ring_cycles(10);
    u_ring.read(REG_BIST_CTRL, value);
    check(value[0] == 1 && value[1] == 0, $sformatf("%s BIST_CTRL %04h just after the start", how, value));
    wait_bist(how, expected);
  endtask

  // One stuck bit in each macro model in turn, at the first word, the last or
  // one between, with both values in every run. A core reset and a BIST with
  // the bit released must then leave BIST_FAIL clear.
  task automatic bist_stuck_bits();
    logic flip = 1'(random32());
    wait_writes_drained(3000);
    for (int macro = 0; macro < MACROS; macro++) begin
      int words = macro < 8 ? 64 : 256;
      int width = macro < 8 ? 64 : 32;
      string how;
      stuck_word = macro % 3 == 0 ? 0 : macro % 3 == 1 ? words - 1 : random_range(1, words - 2);
      stuck_bit = random_range(0, width - 1);
      stuck_value = 1'(macro) ^ flip;
      stuck_macro = macro;
      how = $sformatf("%s word %0d bit %0d stuck at %0d:", macro_name(macro), stuck_word, stuck_bit, stuck_value);
      $display("cycle %0d: %s", cycle, how);
      check(stuck_sites[macro] == 1, $sformatf("%s %0d macro models found for it", how, stuck_sites[macro]));
      start_bist(how, 12'(1 << macro));

      stuck_macro = -1;
      ring_cycles(1);
      pulse_reset(1, 0, minimum_reset_ns);
      ring_cycles(4);
      start_bist($sformatf("%s after release and core reset,", macro_name(macro)), 12'h000);
    end
  endtask

  task automatic run_mbist();
    watchdog_ns = 2_000_000;
    startup();
    u_tap.reset_by_tms();
    start_bist("ring", 12'h000);

    // the block works again after a frame start
    banks[0] = make_bank(0, 1);
    load_bank(banks[0]);
    commit(0);
    md_frame_start(0, 0, random_refs(banks[0]), 1);
    md_fill_blocks(0, 0, BLOCKS_X + 3);
    for (int x = 0; x < 6; x++) begin
      u_cs.send(make_request(READ_ABOVE, 0, 0, x, 1));
      u_fs.send(make_request(SEED, 0, 0, x, 1));
      u_cs.send(make_request(READ_COL, 0, 0, x, 1));
    end
    wait_clients_idle(1000);
    check_status("after BIST");
    mbist_reset_status();
  endtask

  task automatic run_tap();
    logic [63:0] captured;
    logic [3:0] instruction;
    logic [15:0] value;
    watchdog_ns = 2_000_000;
    startup();

    // IDCODE is selected by the reset
    u_tap.reset_by_tms();
    u_tap.shift_dr(32, 64'h0, captured);
    check(captured[31:0] == 32'h1A5D_E04B, $sformatf("IDCODE after reset %08h", captured[31:0]));
    u_tap.shift_ir(4'b0001, instruction);
    check(instruction == 4'b0101, $sformatf("instruction register captured %04b", instruction));
    u_tap.shift_dr(32, 64'hFFFF_FFFF, captured);
    check(captured[31:0] == 32'h1A5D_E04B, $sformatf("IDCODE %08h", captured[31:0]));

    // BYPASS, and codes without a register of their own
    for (int i = 0; i < 4; i++) begin
      logic [3:0] code = i == 0 ? 4'b1111 : i == 1 ? 4'b0000 : i == 2 ? 4'b0110 : 4'b1010;
      logic [15:0] pattern = 16'(random32());
      u_tap.shift_ir(code, instruction);
      check(instruction == 4'b0101, $sformatf("instruction register captured %04b", instruction));
      u_tap.shift_dr(16, 64'(pattern), captured);
      check(captured[15:0] == {pattern[14:0], 1'b0},
            $sformatf("bypass with code %04b shifted %04h into %04h", code, pattern, captured[15:0]));
    end

    // Pause-DR and Pause-IR in a shift, Exit2 to Update, Capture straight to Update
    u_tap.shift_ir(4'b0001, instruction);
    u_tap.scan_paused(0, 32, 13, 1, 64'h0, captured);
    check(captured[31:0] == 32'h1A5D_E04B, $sformatf("IDCODE shifted across Pause-DR %08h", captured[31:0]));
    u_tap.scan_paused(0, 32, 20, 0, 64'h0, captured);
    check(captured[19:0] == 20'hDE04B, $sformatf("IDCODE cut at Pause-DR %05h", captured[19:0]));
    u_tap.scan_paused(1, 4, 2, 1, 64'b1111, captured);
    check(captured[3:0] == 4'b0101, $sformatf("instruction register across Pause-IR captured %04b", captured[3:0]));
    u_tap.shift_dr(16, 64'h8001, captured);
    check(captured[15:0] == 16'h0002, $sformatf("BYPASS after a paused instruction shift %04h", captured[15:0]));
    u_tap.shift_ir(4'b0001, instruction);
    u_tap.capture_only(0);
    u_tap.shift_dr(32, 64'h0, captured);
    check(captured[31:0] == 32'h1A5D_E04B, $sformatf("IDCODE after a capture without shift %08h", captured[31:0]));
    u_tap.capture_only(1);
    u_tap.shift_dr(16, 64'h4003, captured);
    check(captured[15:0] == 16'h8006, $sformatf("BYPASS with code 0101 from a capture without shift %04h",
                                                captured[15:0]));

    // TMS reset selects IDCODE again
    u_tap.reset_by_tms();
    u_tap.shift_dr(32, 64'h0, captured);
    check(captured[31:0] == 32'h1A5D_E04B, $sformatf("IDCODE after TMS reset %08h", captured[31:0]));

    // BIST through the test access port
    u_tap.shift_ir(4'b0010, instruction);
    u_tap.shift_dr(3, 64'h0, captured);
    check(captured[2:0] == 3'b000, $sformatf("BIST register before a start %03b", captured[2:0]));
    u_tap.shift_dr(3, 64'h1, captured);
    u_tap.shift_dr(3, 64'h0, captured);
    check(captured[0] == 1'b1, $sformatf("BIST register after the start %03b", captured[2:0]));
    for (int polls = 0; polls < 400 && !captured[1]; polls++) begin
      ring_cycles(40);
      u_tap.shift_dr(3, 64'h0, captured);
    end
    check(captured[2:0] == 3'b010, $sformatf("BIST register at the end %03b", captured[2:0]));
    u_ring.read(REG_BIST_FAIL, value);
    check(value == 0, $sformatf("BIST_FAIL after the test access port's BIST %04h", value));

    // ring reset is TRST
    u_tap.shift_ir(4'b1111, instruction);
    ring_rst_n = 0;
    ring_cycles(4);
    ring_rst_n = 1;
    ring_cycles(6);
    u_tap.shift_dr(32, 64'h0, captured);
    check(captured[31:0] == 32'h1A5D_E04B, $sformatf("IDCODE after ring reset %08h", captured[31:0]));
    tap_bist_status();
  endtask

  // ------------------------------------------------------------------
  // lists against the reference model, with the review cases

  task automatic lists_block(int stream, int parity, int x, int y, int large_percent);
    int slot = frame_slot(stream, parity);
    request_t request;

    // requests the block must refuse: wrong index, list 1 of a P frame, PU 5 to 7
    if (chance(20)) begin
      request = make_request(AMVP, stream, parity, x, y);
      request.pu = random_range(0, 4);
      request.list = bank_bslice(active[slot]) ? random_range(0, 1) : 1;
      request.target = int'(announced[slot][block_index(x, y)][3 * (2 * request.pu + request.list) +: 3]) ^
                       (bank_bslice(active[slot]) ? random_range(1, 7) : 0);
      u_md.send(request);
      request = make_request(random_range(MERGE, AMVP), stream, parity, x, y);
      request.pu = random_range(5, 7);
      u_md.send(request);
    end
    if (chance(10) && block_index(x, y) > 0)
      u_md.send(make_request(MERGE, stream, parity, (block_index(x, y) - 1) % BLOCKS_X,
                             (block_index(x, y) - 1) / BLOCKS_X));

    // mode decision stops taking beats now and then, so that its response buffer fills
    if (chance(15))
      u_md.ready_low_until = cycle + random_range(20, 80);
    md_block(stream, parity, x, y, large_percent);
  endtask

  function automatic logic [31:0] col_entry(int mvx, int mvy, int index);
    return {4'(index), 14'(mvy), 14'(mvx)};
  endfunction

  // Block (1, 1) is B0 of block (0, 2), on L0 index 2 (distance 72) and L1 index 1
  // (distance -72). Block (0, 2) has no left neighbour, so AMVP step 5 scales B0
  // to its own distance, where the formula would give 257 and move (300, -200) to
  // (301, -201). Its bottom-right entry is an intra entry with a cost, for the
  // SEED of block (1, 2).
  task automatic force_distance_case();
    for (int i = 0; i < 16; i++)
      forced_entries[i] = make_entry(300, -200, -400, 150, 2, 1, 0);
    forced_entries[15] = {10'd613, NO_ENTRY[53:0]};
    force_block = 1;
  endtask

  function automatic void check_distance_case();
    int slot = frame_slot(0, 0);
    mvm_model_pkg::block_inputs_t inputs = model_inputs(slot, 0, 2);
    mvm_model_pkg::config_t config_value = model_config(active[slot]);
    mvm_model_pkg::amvp_t list0 = mvm_model_pkg::amvp_list(inputs, config_value, 0, 0, 2, NO_ENTRY);
    mvm_model_pkg::amvp_t list1 = mvm_model_pkg::amvp_list(inputs, config_value, 0, 1, 1, NO_ENTRY);
    check(inputs.refs[5:0] == 6'b001_010, $sformatf("bench: block (0, 2) announces %h", inputs.refs));
    check(list0.candidate[0].x == 300 && list0.candidate[0].y == -200 && list0.candidate[1].x == 0 &&
          list0.candidate[1].y == 0 && list1.candidate[0].x == -400 && list1.candidate[0].y == 150 &&
          list1.candidate[1].x == 0 && list1.candidate[1].y == 0,
          $sformatf("reference model gives {(%0d,%0d),(%0d,%0d)} and {(%0d,%0d),(%0d,%0d)} at distance 72",
                    list0.candidate[0].x, list0.candidate[0].y, list0.candidate[1].x, list0.candidate[1].y,
                    list1.candidate[0].x, list1.candidate[0].y, list1.candidate[1].x, list1.candidate[1].y));
  endfunction

  // every entry of block (0, 2) intra, each with a cost
  task automatic force_intra_block();
    for (int i = 0; i < 16; i++)
      forced_entries[i] = {10'(100 + i), NO_ENTRY[53:0]};
    force_block = 1;
  endtask

  // SEED of block (1, 2) while P is (0, 2): A1 and B1 are stored intra entries
  task automatic seed_intra_case();
    beat_t beat;
    u_cs.keep_done = 1;
    u_cs.send(make_request(SEED, 0, 0, 1, 2));
    u_cs.wait_idle();
    beat = u_cs.done.size() > 0 ? u_cs.done[$].beats[0] : '0;
    check(beat[63:0] == NO_ENTRY && beat[127:64] == NO_ENTRY,
          $sformatf("SEED of block (1, 2) returned A1 %016h and B1 %016h for stored intra entries",
                    beat[63:0], beat[127:64]));
    u_cs.keep_done = 0;
    u_cs.done.delete();
  endtask

  task automatic run_lists();
    bank_t bank;
    mvm_model_pkg::block_inputs_t inputs;
    mvm_model_pkg::amvp_t amvp;
    logic [63:0] q;
    int slot = frame_slot(0, 0);
    int case_x = 10;
    watchdog_ns = 4_000_000;
    decision_cycles = 4;
    startup();

    // Stream 0: B frame, four L0 and three L1 references, large distances too. L1
    // index 2 is the picture of L0 index 0. Scaling from distance 1 to 15 gives a
    // factor of 3840, just under the clip.
    bank = make_bank(0, 1);
    bank.regs[0] = {6'd0, 1'b1, 1'b0, 1'b0, 3'd3, 3'd4, 1'b1};
    bank.regs[bank_index(REG_DIST0 + 0)] = 16'd2;
    bank.regs[bank_index(REG_DIST0 + 1)] = 16'd15;
    bank.regs[bank_index(REG_DIST0 + 2)] = 16'd72;
    bank.regs[bank_index(REG_DIST0 + 3)] = 16'd1;
    bank.regs[bank_index(REG_DIST1 + 0)] = 16'(8'(-2));
    bank.regs[bank_index(REG_DIST1 + 1)] = 16'(8'(-72));
    bank.regs[bank_index(REG_DIST1 + 2)] = 16'd2;
    bank.regs[bank_index(REG_CDIST0 + 5)] = 16'd72;
    bank.regs[bank_index(REG_CDIST1 + 6)] = 16'(8'(-100));
    bank.regs[bank_index(REG_CDIST0 + 2)] = 16'd2;
    bank.regs[bank_index(REG_CDIST0 + 1)] = 16'd1;
    banks[0] = bank;
    load_bank(bank);
    commit(0);

    // stream 1: P frame
    banks[1] = make_bank(1, 0);
    load_bank(banks[1]);
    commit(1);

    // collocated content of the review case at block (10, 1), and large vectors in row 0
    set_collocated(bank_rbase(banks[0]), case_x, 1, 0, col_entry(6, 0, 2));
    set_collocated(bank_rbase(banks[0]), case_x, 1, 1, NO_COL);
    for (int x = 0; x < BLOCKS_X; x += 3) begin
      set_collocated(bank_rbase(banks[0]), x, 0, 0, col_entry(8000 - 37 * x, -7000 + 11 * x, 1));
      set_collocated(bank_rbase(banks[0]), x, 0, 1, col_entry(-8191, 8191, 6));
      set_collocated(bank_rbase(banks[0]), x + 1, 0, 0, col_entry(1500, -2047, 5));
    end

    // block (0, 2) has no collocated motion, so that its AMVP lists show the spatial scaling alone
    set_collocated(bank_rbase(banks[0]), 0, 2, 0, NO_COL);
    set_collocated(bank_rbase(banks[0]), 0, 2, 1, NO_COL);

    // block 0 announces indices above 0, and some later blocks announce ones out of range
    invalid_refs_percent = 15;
    same_picture_percent = 30;
    md_frame_start(0, 0, 30'b001_010_000_011_001_001_010_011_001_010, 1);
    for (int n = 0; n < BLOCKS_X + case_x - 1; n++) begin
      if (n == block_index(1, 1))
        force_distance_case();
      lists_block(0, 0, n % BLOCKS_X, n / BLOCKS_X, 25);
    end

    // left neighbour of the case: A1 = L[3] = (4, 0), B2 = L[1] = (8, 0), all index 0
    for (int i = 0; i < 16; i++)
      forced_entries[i] = make_entry(i % 4 == 3 && i / 4 == 1 ? 8 : 4, 0, 0, 0, 0, 7, 0);
    forced_refs = 0;
    force_block = 1;
    force_refs = 1;
    lists_block(0, 0, case_x - 1, 1, 0);

    // 2NxN lower PU with Q = (4, 0): the list is {(4, 0), (6, 0)}
    q = make_entry(4, 0, 0, 0, 0, 7, 0);
    inputs = model_inputs(slot, case_x, 1);
    amvp = mvm_model_pkg::amvp_list(inputs, model_config(active[slot]), 2, 0, 0, q);
    check(amvp.candidate[0].x == 4 && amvp.candidate[0].y == 0 && amvp.candidate[1].x == 6 &&
          amvp.candidate[1].y == 0,
          $sformatf("reference model gives {(%0d,%0d),(%0d,%0d)} for the 2NxN lower PU case",
                    amvp.candidate[0].x, amvp.candidate[0].y, amvp.candidate[1].x, amvp.candidate[1].y));
    begin
      request_t request = make_request(AMVP, 0, 0, case_x, 1);
      beat_t expected = '0;
      expected[15:0] = 16'd4;
      expected[79:64] = 16'd6;
      request.pu = 2;
      request.motion = q;
      u_md.keep_done = 1;
      u_md.send(request);
      u_md.wait_idle();
      check(u_md.done.size() > 0 && u_md.done[$].beats[0] == expected,
            $sformatf("2NxN lower PU case answered %s", u_md.done.size() > 0 ? hex_beat(u_md.done[$].beats[0]) : "nothing"));
      u_md.keep_done = 0;
      u_md.done.delete();

      // other first-PU motion changes the lists of PU 2 and PU 4
      for (int i = 0; i < 4; i++) begin
        request.pu = i < 2 ? 2 : 4;
        request.list = i % 2;
        request.target = int'(announced[slot][block_index(case_x, 1)][3 * (2 * request.pu + request.list) +: 3]);
        request.motion = make_entry(-300 + 97 * i, 41 - 13 * i, 5 * i, -9, i % 2, 1, 0);
        u_md.send(request);
      end
    end
    force_motion = 1;
    first_pu_motion[1] = make_entry(2047, -2048, -2048, 2047, 3, 2, 0);
    first_pu_motion[3] = make_entry(-1, 1, 0, 0, 2, 7, 0);
    lists_block(0, 0, case_x, 1, 0);
    force_motion = 0;

    for (int n = BLOCKS_X + case_x + 1; n < 2 * BLOCKS_X + 8; n++) begin
      if (n == block_index(BLOCKS_X - 1, 1)) begin
        // block (0, 2) targets distance 72 in L0 and -72 in L1 for PU 0
        forced_refs = random_refs(banks[0]);
        forced_refs[2:0] = 3'd2;
        forced_refs[5:3] = 3'd1;
        force_refs = 1;
      end
      if (n == block_index(0, 2))
        force_intra_block();
      if (n == block_index(1, 2))
        seed_intra_case();
      lists_block(0, 0, n % BLOCKS_X, n / BLOCKS_X, 25);
    end
    check_distance_case();

    // P frame
    same_picture_percent = 0;
    md_frame_start(1, 0, random_refs(banks[1]), 1);
    for (int n = 0; n < BLOCKS_X + 20; n++)
      lists_block(1, 0, n % BLOCKS_X, n / BLOCKS_X, 25);
    wait_clients_idle(1000);
    check_status("after the list cases");
  endtask

  // ------------------------------------------------------------------
  // one response port held not ready while the rest runs

  task automatic run_stall();
    int frame_slots [$] = '{0};
    int frame_blocks [$] = '{60};
    int cs_before;
    int blocks_before;
    watchdog_ns = 6_000_000;
    startup();
    configure_all(1);
    u_axr.arready_percent = 30;
    u_axr.rvalid_percent = 40;
    fork
      search_client(PORT_CS, frame_slots, frame_blocks, 6, 6, 0);
      search_client(PORT_FS, frame_slots, frame_blocks, 3, 6, 1);
      md_frames(frame_slots, frame_blocks, 6);
      begin
        // fine search stops taking beats for 1,500 cycles
        while (frame_p[0] < 20)
          @(posedge core_clk);
        cs_before = u_cs.completed_count;
        blocks_before = frame_p[0];
        u_fs.ready_low_until = cycle + 1500;
        core_cycles(1500);
        $display("during the fine search stall: %0d blocks, %0d coarse search responses",
                 frame_p[0] - blocks_before, u_cs.completed_count - cs_before);
        check((frame_p[0] - blocks_before) * 128 >= 1500 - 128,
              $sformatf("only %0d blocks in 1,500 cycles with fine search stalled", frame_p[0] - blocks_before));
        check(u_cs.completed_count - cs_before >= 2 * (frame_p[0] - blocks_before),
              $sformatf("coarse search got %0d responses while fine search stalled",
                        u_cs.completed_count - cs_before));
      end
    join

    // W held from row 0 on: once both staging rows are full, write-back waits
    u_md.ready_percent = 60;
    u_axw.awready_percent = 20;
    u_axw.wready_low_until = cycle + 1_000_000;
    md_queue_blocks(0, 0, frame_p[0] + 1, 2 * BLOCKS_X + 1);
    while (writes.size() < 8)
      @(posedge core_clk);
    core_cycles(600);
    check(frame_p[0] >= 2 * BLOCKS_X - 2 && frame_p[0] <= 2 * BLOCKS_X - 1 && md_wb_valid && !md_wb_ready,
          $sformatf("write-back at P %0d with both staging rows held, valid %0d ready %0d", frame_p[0],
                    md_wb_valid, md_wb_ready));
    u_axw.wready_low_until = cycle;
    while (frame_p[0] < 2 * BLOCKS_X)
      @(posedge core_clk);
    wait_clients_idle(2000);
    wait_writes_drained(3000);
    check_status("after the stalls");
  endtask

  // ------------------------------------------------------------------
  // AXI errors, and a frame switch while a row drains under back-pressure

  task automatic run_axi();
    int frame_slots [$] = '{0};
    int frame_blocks [$] = '{12};
    watchdog_ns = 3_000_000;
    startup();
    configure_all(1);

    // R errors on beats 3, 17 and 44 of the first rows, B error on the second burst
    u_axr.error_beats = '{3, 17, 44};
    u_axw.error_bursts = '{1};
    fork
      search_client(PORT_CS, frame_slots, frame_blocks, 6, 6, 0);
      search_client(PORT_FS, frame_slots, frame_blocks, 3, 6, 2);
      md_frames(frame_slots, frame_blocks, 6);
    join
    for (int x = 0; x < 12; x++)
      u_cs.send(make_request(READ_COL, 0, 0, x, 1));
    wait_clients_idle(500);
    check(u_axr.error_count == 3, $sformatf("%0d R error beats given", u_axr.error_count));

    // the commit's STATUS polls find axr_error set and clear it
    core_cycles(20);
    recommit(3);
    check_status("after R errors and a commit");

    // row 0 completes under a held W channel, then stream 1 starts mid-drain
    u_axw.wready_low_until = cycle + 100_000;
    md_fill_blocks(0, 0, BLOCKS_X + 5);
    core_cycles(50);
    check(writes.size() == 4, $sformatf("%0d bursts staged before the frame switch", writes.size()));
    md_frame_start(1, 0, random_refs(banks[1]), 1);
    md_fill_blocks(1, 0, BLOCKS_X + 2);
    u_axw.wready_low_until = cycle + 300;
    u_axw.wready_percent = 30;
    fork
      recommit(3);
      wait_writes_drained(6000);
    join
    check(u_axw.error_count == 1, $sformatf("%0d B errors given", u_axw.error_count));
    core_cycles(20);
    ring_cycles(4);
    check_status("after a B error");
    check_status("on the second read");

    b_error_after_read();
    build_waits_for_fill();
    discarded_fill_error();
    w_ahead_of_aw_handshake();
  endtask

  // A B error taken just after a STATUS read has cleared the one before must
  // show in a later read. B responses are held, and each pair of errors is
  // released while STATUS is read back to back. In rows 1 to 3 the second
  // error follows after a delay that steps through the time the first takes
  // to reach the ring. In rows 4 to 10 the two are taken in back-to-back core
  // cycles, so the second waits for the whole handshake of the first, which is
  // the longest wait the specification bounds. Those pairs are released a
  // seventh of a ring period later each time, so the 14 of them meet every
  // phase of the ring clock and both ring edges of a read's period.
  bit status_polling = 0;

  task automatic poll_status();
    logic [15:0] value;
    while (status_polling) begin
      u_ring.read(REG_STATUS, value);
      status_read(value, "B error after a STATUS read", u_ring.last_sampled);
    end
  endtask

  task automatic release_b_errors(int count);
    int responses = u_axw.responses;
    for (int i = 0; i < count; i++)
      u_axw.error_bursts.push_back(u_axw.b_sent + i);
    u_axw.released += count;
    while (u_axw.responses < responses + count)
      @(posedge core_clk);
  endtask

  task automatic b_error_after_read();
    real delay_ns = 40.0;
    int step = 0;
    u_axw.hold_responses = 1;
    u_axw.wready_percent = 100;
    for (int row = 1; row <= 10; row++) begin
      md_fill_blocks(1, 0, (row + 1) * BLOCKS_X + 1);
      for (int i = 0; i < 2000 && u_axw.response_due.size() < 4; i++)
        @(posedge core_clk);
      check(u_axw.response_due.size() == 4, $sformatf("bench: %0d B responses held after row %0d",
                                                      u_axw.response_due.size(), row));

      // three readers keep a STATUS read entering the ring every two ring cycles
      for (int pair = 0; pair < 2; pair++) begin
        status_polling = 1;
        fork
          poll_status();
          poll_status();
          poll_status();
          if (row <= 3) begin
            ring_cycles(6);
            release_b_errors(1);
            #(delay_ns);
            release_b_errors(1);
            #(1000.0);
            status_polling = 0;
          end else begin
            realtime release_at;
            ring_cycles(6);
            release_at = $realtime + step * ring_period_ns / 7.0;
            while ($realtime < release_at)
              @(posedge core_clk);

            // after the agent's own edge, so that it takes the release at the next one
            #1;
            release_b_errors(2);
            #(1000.0);
            status_polling = 0;
          end
        join
        if (row <= 3)
          delay_ns += 40.0;
        else
          step++;
      end
    end
    u_axw.hold_responses = 0;
    check(u_axw.error_count == 41, $sformatf("%0d B errors given", u_axw.error_count));
    core_cycles(20);
    ring_cycles(4);
    check_status("after B errors around STATUS reads");
  endtask

  // The fill of row 2 is held in R, so the lists of block (0, 2) cannot be built
  // and its write-back must wait. Its bursts stay in flight while row 1 is
  // released. A MERGE sent for block (0, 2) meanwhile gets its list.
  task automatic build_waits_for_fill();
    int slot = frame_slot(0, 1);
    request_t request = make_request(MERGE, 0, 1, 0, 2);
    int answered;
    u_axw.wready_percent = 100;
    md_frame_start(0, 1, random_refs(banks[0]), 1);
    md_fill_blocks(0, 1, BLOCKS_X - 1);
    u_axr.rvalid_percent = 0;
    md_fill_blocks(0, 1, 2 * BLOCKS_X);
    u_md.keep_done = 1;
    answered = u_md.completed_count;
    u_md.send(request);
    md_queue_blocks(0, 1, 2 * BLOCKS_X, 2 * BLOCKS_X + 1);
    for (int i = 0; i < 400; i++) begin
      check(frame_p[slot] == 2 * BLOCKS_X - 1, $sformatf("block (0, 2) written back before its row was filled, P %0d",
                                                         frame_p[slot]));
      @(posedge core_clk);
    end
    check(md_wb_valid && !md_wb_ready && u_md.completed_count == answered,
          $sformatf("with row 2 unfilled: write-back valid %0d ready %0d, MERGE answered %0d", md_wb_valid,
                    md_wb_ready, u_md.completed_count - answered));
    $display("%0d bursts of row 2 in flight while it is held", u_axr.bursts.size());
    check(u_axr.bursts.size() > 0, "bench: no burst of row 2 in flight");
    u_axr.rvalid_percent = 100;
    u_md.wait_idle();
    check(u_md.done.size() == 1 && u_md.done[0].beats.size() == 2,
          $sformatf("MERGE of block (0, 2) gave %0d responses", u_md.done.size()));
    u_md.keep_done = 0;
    u_md.done.delete();
    while (frame_p[slot] < 2 * BLOCKS_X)
      @(posedge core_clk);

    // every burst of row 2 landed, none was taken for row 1's release
    for (int x = 0; x < 8; x++)
      u_cs.send(make_request(READ_COL, 0, 1, 15 * x + 7, 2));
    wait_clients_idle(1000);
    wait_writes_drained(3000);
  endtask

  // An R error on a fill burst that a frame start then discards sets axr_error too.
  task automatic discarded_fill_error();
    int errors = u_axr.error_count;
    md_frame_start(2, 0, random_refs(banks[2]), 1);
    u_axr.rvalid_percent = 0;
    core_cycles(u_axr.latency + 2);
    check(15 * u_axr.bursts.size() - u_axr.beat > 2, "bench: no fill burst in flight after the frame start acknowledge");
    u_axr.error_beats = '{u_axr.beat_count + 2};
    md_frame_start(3, 0, random_refs(banks[3]), 0);
    while (!u_md.idle() && u_md.outstanding.size() == 0)
      @(posedge core_clk);
    core_cycles(20);
    u_axr.rvalid_percent = 100;
    u_md.wait_idle();
    check(u_axr.error_count == errors + 1, "bench: the R error beat was not given");

    // the new frame's fill is clean
    md_fill_blocks(3, 0, 3);
    for (int x = 0; x < 8; x++)
      u_cs.send(make_request(READ_COL, 3, 0, 15 * x, x % 2));
    wait_clients_idle(1000);
    core_cycles(20);
    ring_cycles(4);
    check_status("after an R error on a discarded fill");
  endtask

  // The slave holds awready low for 400 cycles after every AW it takes, so the
  // beats of a burst flow while the next AW waits. W of a burst must still wait
  // until its own AW is valid.
  task automatic w_ahead_of_aw_handshake();
    int beats = u_axw.beats_before_aw;
    u_axw.aw_gap = 400;
    md_fill_blocks(3, 0, BLOCKS_X + 1);
    wait_writes_drained(4000);
    u_axw.aw_gap = 0;
    $display("%0d W beats taken while their AW waited", u_axw.beats_before_aw - beats);
    check(u_axw.beats_before_aw > beats, "bench: no W beat was taken while its AW waited");
  endtask

  // ------------------------------------------------------------------
  // resets

  // the search agents hold their next request through the reset; mode decision drops
  // its own, since a list request of the old frame would wait for ever
  // the reset falls a quarter nanosecond after the caller's clock edge, so no check samples it in the same step
  task automatic pulse_reset(bit core, bit ring, real length_ns);
    #0.25;
    u_cs.hold_valid_in_reset = 1;
    u_fs.hold_valid_in_reset = 1;
    u_md.hold_valid_in_reset = 0;
    if (core)
      core_rst_n = 0;
    if (ring)
      ring_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
    ring_rst_n = 1;
  endtask

  // nothing may be taken in reset, nor before two cycles have passed after the second synchronizer stage
  int edges_since_core_reset = 100;
  always @(posedge core_clk) begin
    if (!core_rst_n)
      edges_since_core_reset = 0;
    else if (edges_since_core_reset < 100)
      edges_since_core_reset++;
    if (edges_since_core_reset <= 4)
      check(!(cs_req_valid && cs_req_ready) && !(fs_req_valid && fs_req_ready) &&
            !(md_req_valid && md_req_ready) && !(md_wb_valid && md_wb_ready),
            $sformatf("a request was accepted %0d edges after the core reset ended", edges_since_core_reset));
  end

  real minimum_reset_ns = 3 * 50.0 + 1.0;

  task automatic recommit(int stream);
    load_bank(banks[stream]);
    commit(stream);
  endtask


  task automatic run_core_reset();
    int frame_slots [$] = '{0};
    int frame_blocks [$] = '{30};
    int answered;
    watchdog_ns = 6_000_000;
    startup();
    configure_all(1);

    // mid-traffic, with requests presented through the reset
    fork
      search_client(PORT_CS, frame_slots, frame_blocks, 6, 6, 0);
      search_client(PORT_FS, frame_slots, frame_blocks, 3, 6, 1);
      md_frames(frame_slots, frame_blocks, 6);
      begin
        while (frame_p[0] < 12)
          @(posedge core_clk);
        core_cycles(random_range(0, 30));
        pulse_reset(1, 0, minimum_reset_ns);
      end
    join_any
    disable fork;
    u_md.drop_all();
    u_cs.send(make_request(READ_ABOVE, 0, 0, 3, 0));
    u_fs.send(make_request(SEED, 0, 0, 1, 0));
    answered = u_cs.completed_count + u_fs.completed_count;
    core_cycles(30);
    check(u_cs.completed_count + u_fs.completed_count == answered, "requests answered before any frame start");

    // banks were lost with the core reset; committing again lets a held frame start through
    md_frame_start(0, 0, random_refs(banks[0]), 0);
    core_cycles(50);
    check(u_md.outstanding.size() == 1, "frame start answered without a committed bank after core reset");
    recommit(0);
    u_md.wait_idle();
    md_fill_blocks(0, 0, 4);
    wait_clients_idle(1000);

    // at each beat of a fill burst
    for (int beat = 0; beat < 15; beat++) begin
      int start;
      md_frame_start(0, beat % 2, random_refs(banks[0]), 0);
      start = u_axr.beat_count;
      while (u_axr.beat_count < start + beat + (beat % 3 == 0 ? 15 : 0))
        @(posedge core_clk);
      pulse_reset(1, 0, minimum_reset_ns + random_range(0, 20));
      u_cs.send(make_request(READ_COL, 0, beat % 2, beat, 0));
      commit(0);
      md_frame_start(0, beat % 2, random_refs(banks[0]), 1);
      md_fill_blocks(0, beat % 2, 2);
      for (int x = 0; x < 3; x++)
        u_cs.send(make_request(READ_COL, 0, beat % 2, 40 * x + beat, x % 2));
      wait_clients_idle(500);
    end

    // at beats of a drain burst
    for (int i = 0; i < 9; i++) begin
      int beat = i < 8 ? 2 * i : 29;
      int start;
      md_frame_start(0, i % 2, random_refs(banks[0]), 1);
      md_fill_blocks(0, i % 2, BLOCKS_X);
      start = u_axw.beat_count;
      while (u_axw.beat_count < start + beat)
        @(posedge core_clk);
      pulse_reset(1, 0, minimum_reset_ns + random_range(0, 20));
      commit(0);
      md_frame_start(0, i % 2, random_refs(banks[0]), 1);
      md_fill_blocks(0, i % 2, BLOCKS_X + 1);
      wait_writes_drained(2000);
    end
    wait_clients_idle(500);
    check_status("after core resets");
  endtask

  task automatic run_ring_reset();
    logic [15:0] value;
    watchdog_ns = 6_000_000;
    startup();

    // during a configuration transfer: the pending bank is cleared, the core keeps running
    banks[0] = make_bank(0, 1);
    load_bank(banks[0]);
    commit(0);
    md_frame_start(0, 0, random_refs(banks[0]), 1);
    banks[1] = make_bank(1, 1);
    fork
      load_bank(banks[1]);
      begin
        ring_cycles(37);
        pulse_reset(0, 1, minimum_reset_ns);
      end
      md_fill_blocks(0, 0, 40);
    join
    ring_cycles(12);
    for (int address = REG_MODE; address <= REG_WBASE + 1; address++)
      if (pending_address(address)) begin
        u_ring.read(address, value);
        check(value == 0, $sformatf("pending register %03h reads %04h after ring reset", address, value));
      end
    check_status("after ring reset");
    for (int x = 0; x < 8; x++)
      u_cs.send(make_request(READ_ABOVE, 0, 0, x, 0));
    wait_clients_idle(500);

    // at each ring cycle of a commit handshake; the bank is captured whole or not at all
    for (int step = 0; step < 8; step++) begin
      int stream = 1 + step % 3;
      bit captured;
      pulse_reset(1, 0, minimum_reset_ns);
      u_ring.idle(4);
      banks[stream] = make_bank(stream, step % 2);
      banks[stream].regs[bank_index(REG_RBASE)] = 16'h5000 + 16'(step);
      load_bank(banks[stream]);
      u_ring.push(1'b1, {2'd1, 4'(RING_NODE), 10'(REG_COMMIT)}, 0, 0);
      u_ring.push(1'b0, 16'(stream), 0, 0);
      while (u_ring.waiting.size() > 0)
        @(posedge ring_clk);
      ring_cycles(step);
      pulse_reset(0, 1, minimum_reset_ns);
      ring_cycles(12);
      u_ring.read(REG_STATUS, value);
      status_read(value, "ring reset in a commit", u_ring.last_sampled);
      captured = value[4 + stream];
      $display("ring reset %0d ring cycles into the commit: bank %s", step, captured ? "captured" : "lost");
      check(value[3:0] == 0 && value[7:4] == (captured ? 4'b1 << stream : 4'b0),
            $sformatf("STATUS %04h after a ring reset in the commit", value));
      if (captured) begin
        committed[stream] = banks[stream];
        commit_valid[stream] = 1;
      end else begin
        recommit(stream);
      end
      md_frame_start(stream, 0, random_refs(banks[stream]), 1);
      md_block(stream, 0, 0, 0, 6);
      md_block(stream, 0, 1, 0, 6);
      wait_clients_idle(500);
    end
  endtask

  task automatic run_resets();
    int parity [4];
    bit reset_done;
    watchdog_ns = 8_000_000;
    startup();
    configure_all(1);
    for (int round = 0; round < 9; round++) begin
      int stream = random_range(0, 3);
      int kind = round % 3;
      int slot;
      int frame_slots [$];
      int frame_blocks [$];
      if (!commit_valid[stream])
        recommit(stream);
      parity[stream] ^= 1;
      slot = frame_slot(stream, parity[stream]);
      frame_slots.push_back(slot);
      frame_blocks.push_back(random_range(4, 20));
      reset_done = 0;
      fork
        begin
          fork
            search_client(PORT_CS, frame_slots, frame_blocks, 4, 6, 0);
            search_client(PORT_FS, frame_slots, frame_blocks, 2, 6, 2);
            md_frames(frame_slots, frame_blocks, 6);
          join
        end
        begin
          #(random_range(200, 6000) * 1.0 + random_range(0, 999) * 0.001);
          $display("round %0d: %s reset at %0t", round, kind == 0 ? "core" : kind == 1 ? "ring" : "both", $time);
          pulse_reset(kind != 1, kind != 0, minimum_reset_ns + random_range(0, 200));
          reset_done = 1;
        end
      join_any
      if (!reset_done) begin
        $display("round %0d: %s reset after the traffic at %0t", round,
                 kind == 0 ? "core" : kind == 1 ? "ring" : "both", $time);
        pulse_reset(kind != 1, kind != 0, minimum_reset_ns + random_range(0, 200));
      end
      disable fork;
      if (kind == 1) begin
        u_ring.idle(4);
      end else begin
        // the search requests held through the reset are served by a new start of their frame
        md_frame_start(stream, parity[stream], random_refs(banks[stream]), 0);
        if (kind == 2)
          recommit(stream);
        else
          commit(stream);
        u_md.wait_idle();
        md_fill_blocks(stream, parity[stream], 3);
      end
      wait_clients_idle(3000);
    end
    check_status("after resets");
    core_reset_in_commit();
  endtask

  // A core reset asserted before a ring edge samples the acknowledge leaves the
  // commit request up, and the core captures the bank again when its reset ends.
  // After that edge the commit is lost. The reset falls at every core cycle from
  // just before the ring's request to past the end of the handshake, so the
  // outcome may change once, from captured to lost, and only across a ring edge.
  // Each step is a commit of its own, so the resets are compared by their ring
  // period counted from their own request, which rises on a ring edge.
  //
  // With jitter the edge that should take the acknowledge can resolve it to 0,
  // and the next one takes it, so resets in the ring period after that edge
  // may go either way. Every captured reset must then lie in the ring period
  // of the first lost one or before it.
  function automatic int ring_edges_after_request(realtime offset);
    return int'($floor(offset / ring_period_ns));
  endfunction

  task automatic send_commit(int stream, output realtime request_time);
    u_ring.push(1'b1, {2'd1, 4'(RING_NODE), 10'(REG_COMMIT)}, 0, 0);
    u_ring.push(1'b0, 16'(stream), 0, 0);
    while (u_ring.waiting.size() > 0)
      @(posedge core_clk);

    // header in at the next edge, data word at the one after, request from the third
    request_time = u_ring.commit_header_time + 3 * ring_period_ns;
  endtask

  task automatic core_reset_in_commit();
    logic [15:0] value;
    realtime request_time;
    realtime busy_end;
    realtime reset_offsets [$];
    bit captured_list [$];
    int last_step;
    int first_lost = -1;
    int last_captured = -1;

    // length of an undisturbed handshake
    u_ring.write(REG_RBASE, 16'h5700);
    send_commit(0, request_time);
    committed[0] = pending;
    commit_valid[0] = 1;
    value = 16'h0008;
    for (int tries = 0; tries < 40 && value[3]; tries++) begin
      u_ring.read(REG_STATUS, value);
      status_read(value, "commit handshake length", u_ring.last_sampled);
    end
    check(!value[3] && value[4], $sformatf("commit of stream 0 not done, STATUS %04h", value));
    busy_end = u_ring.last_sampled - ring_period_ns;
    last_step = int'($ceil((busy_end - request_time) / period_ns)) + 8;
    $display("commit handshake: request to STATUS showing it done %0.1f ns, core resets at steps -2 to %0d",
             busy_end - request_time, last_step);

    for (int step = -2; step <= last_step; step++) begin
      int stream = (step + 2) % 4;
      bank_t bank;
      realtime reset_at;
      bit captured;
      u_ring.write(REG_RBASE, 16'h5800 + 16'((step + 2) * 16));
      bank = pending;
      send_commit(stream, request_time);
      while ($realtime < request_time + step * period_ns)
        @(posedge core_clk);
      reset_at = $realtime + 0.25;
      pulse_reset(1, 0, minimum_reset_ns);

      // the banks of every other stream went with the reset
      value = 16'h0008;
      for (int tries = 0; tries < 20 && value[3]; tries++) begin
        ring_cycles(2);
        u_ring.read(REG_STATUS, value);
        status_read(value, "core reset in a commit", u_ring.last_sampled);
      end
      captured = value[4 + stream];
      check(!value[3] && value[7:4] == (captured ? 4'b1 << stream : 4'b0),
            $sformatf("core reset at step %0d of a commit of stream %0d: STATUS %04h", step, stream, value));
      reset_offsets.push_back(reset_at - request_time);
      captured_list.push_back(captured);
      if (!captured && first_lost < 0)
        first_lost = captured_list.size() - 1;
      if (captured)
        last_captured = captured_list.size() - 1;
      check(!captured || first_lost < 0 ||
            sync_jitter() && ring_edges_after_request(reset_at - request_time) ==
            ring_edges_after_request(reset_offsets[first_lost]),
            $sformatf("core reset at step %0d of a commit captured the bank after a reset at an earlier step lost it",
                      step));

      // a frame start uses the captured bank, or waits for the commit made again
      if (captured) begin
        committed[stream] = bank;
        commit_valid[stream] = 1;
        md_frame_start(stream, 0, random_refs(bank), 1);
      end else begin
        md_frame_start(stream, 0, random_refs(bank), 0);
        core_cycles(60);
        check(u_md.outstanding.size() == 1,
              $sformatf("frame start of stream %0d answered after its commit was lost at step %0d", stream, step));
        commit(stream);
        u_md.wait_idle();
      end
      md_block(stream, 0, 0, 0, 6);
      md_block(stream, 0, 1, 0, 6);
      wait_clients_idle(500);
    end

    check(captured_list[0] && first_lost > 0,
          $sformatf("bench: core resets in a commit did not give both outcomes (first lost at %0d)", first_lost));
    if (first_lost > 0) begin
      int captured_edges = ring_edges_after_request(reset_offsets[last_captured]);
      int lost_edges = ring_edges_after_request(reset_offsets[first_lost]);
      $display("core reset in a commit: captured again up to step %0d (%0.2f ns after the request), lost from step %0d (%0.2f ns)",
               last_captured - 2, reset_offsets[last_captured], first_lost - 2, reset_offsets[first_lost]);
      check(lost_edges > captured_edges || sync_jitter() && lost_edges == captured_edges,
            $sformatf("core resets captured the bank up to %0.2f ns and lost it from %0.2f ns after their requests, not across one ring edge",
                      reset_offsets[last_captured], reset_offsets[first_lost]));
    end
    check_status("after core resets in a commit");
  endtask

  // ------------------------------------------------------------------
  // stream switches with the search clients ahead, reads ahead and behind

  task automatic run_frames();
    int frame_slots [$] = '{0, 2, 1, 6};
    int frame_blocks [$] = '{BLOCKS_X + 10, 20, BLOCKS_X + 4, 8};
    watchdog_ns = 5_000_000;
    decision_cycles = 10;
    startup();
    configure_all(1);
    fork
      search_client(PORT_CS, frame_slots, frame_blocks, 12, 8, 0);
      search_client(PORT_FS, frame_slots, frame_blocks, 2, 6, 2);
      md_frames(frame_slots, frame_blocks, 6);
    join
    wait_clients_idle(2000);
    wait_writes_drained(3000);
    check_status("after the frames");
  endtask

  // ------------------------------------------------------------------
  // requests for a frame queued ahead of its frame start

  // Mode decision may name the next frame before it sends that frame's start.
  // The frame start behind those requests takes effect at once, since its bank
  // is captured, and every request is then answered in order once row 0 of the
  // new frame is filled, the acknowledge last.
  localparam int QUEUE_LIMIT_CYCLES = 20_000;

  int queue_cases_passed = 0;
  int queue_cases_failed = 0;

  function automatic request_t list_request(int kind, int stream, int parity, int pu, int list, logic [29:0] refs);
    request_t request = make_request(kind, stream, parity, 0, 0);
    request.pu = pu;
    request.list = list;
    request.target = int'(refs[3 * (2 * pu + list) +: 3]);
    return request;
  endfunction

  // Sends the requests ahead and then the frame start, `gap` core cycles after
  // the last of them is accepted, and waits for every answer.
  task automatic queue_case(string name, int stream, int parity, logic [29:0] refs, request_t ahead [$], int gap,
                            output bit hung);
    request_t start = make_request(FRAME_START, stream, parity, 0, 0);
    logic [31:0] base = bank_rbase(banks[stream]);
    longint sent = cycle;
    int first = u_md.done.size();
    int total = ahead.size() + 1;
    int target = u_md.completed_count + client_load(PORT_MD) + total;
    int failures_before = failures;
    int waited = 0;
    int issued = 0;
    int ended = 0;
    int row0_ended = 0;
    longint filled = 0;
    string start_state;
    string label = $sformatf("frame queue, %s, frame %0d/%0d", name, stream, parity);

    hung = 0;
    start.refs = refs;
    foreach (ahead[i])
      u_md.send(ahead[i]);
    if (gap > 0) begin
      while (u_md.waiting.size() > 0 && waited < QUEUE_LIMIT_CYCLES) begin
        @(posedge core_clk);
        waited++;
      end
      core_cycles(gap);
    end
    u_md.send(start);
    while (u_md.completed_count < target && waited < QUEUE_LIMIT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end

    // fill bursts of rows 0 and 1 since the requests were sent
    for (int y = 0; y < 2; y++)
      for (int k = 0; k < 4; k++) begin
        logic [31:0] address = base + 1024 * y + 240 * k;
        if (u_axr.burst_start_cycle.exists(address) && u_axr.burst_start_cycle[address] >= sent) begin
          issued++;
          if (u_axr.burst_end_cycle.exists(address) && u_axr.burst_end_cycle[address] >= sent) begin
            ended++;
            if (y == 0) begin
              row0_ended++;
              if (u_axr.burst_end_cycle[address] > filled)
                filled = u_axr.burst_end_cycle[address];
            end
          end
        end
      end

    if (u_md.completed_count < target) begin
      start_state = u_md.waiting.size() > 0 ? "not accepted" : "accepted";
      fail($sformatf("%s: %0d of %0d md requests unanswered after %0d core cycles, frame start %s, %0d of 8 fill bursts of rows 0 and 1 issued and %0d ended",
                     label, target - u_md.completed_count, total, QUEUE_LIMIT_CYCLES, start_state, issued, ended));
      show_waiting("md", u_md.outstanding, u_md.waiting, u_md.req_valid);
      queue_cases_failed++;
      hung = 1;
      return;
    end

    // the answers come in request order, so each is checked against its own request
    check(row0_ended == 4, $sformatf("%s: answered with %0d of 4 row-0 fill bursts ended", label, row0_ended));
    for (int i = first; i < u_md.done.size(); i++) begin
      response_t response = u_md.done[i];
      check(response.first_cycle > filled,
            $sformatf("%s: kind %0d block (%0d,%0d) answered at cycle %0d, row 0 filled at cycle %0d", label,
                      response.request.kind, response.request.x, response.request.y, response.first_cycle, filled));
    end
    $display("%s: frame start accepted %0d cycles after the first request, row 0 filled %0d cycles after that, last answer %0d cycles later",
             label, u_md.done[first + total - 1].accept_cycle - u_md.done[first].accept_cycle,
             filled - u_md.done[first + total - 1].accept_cycle, u_md.done[first + total - 1].first_cycle - filled);
    if (failures == failures_before)
      queue_cases_passed++;
    else
      queue_cases_failed++;
  endtask

  // Stream 0's frame with parity 1 runs, blocks 0 to 2 written back, when the
  // first case names block (85, 0) of stream 1's next frame. Each case begins
  // with blocks 0 to 2 of the frame before written back. After a case that
  // hung, a core reset frees the md port, and the banks and that frame are
  // started again. The steps share one call of each task, because the
  // simulator inlines every call of a task with delays into the run.
  localparam int QUEUE_CASES = 5;

  task automatic run_frame_queue();
    int previous_stream = 0;
    int previous_parity = 1;
    bit hung = 1;
    watchdog_ns = 4_000_000;
    startup();
    for (int s = 0; s < 2; s++)
      banks[s] = make_bank(s, 1);
    u_md.keep_done = 1;

    for (int c = 0; c < QUEUE_CASES; c++) begin
      string name;
      int stream;
      int parity;
      int gap = 0;
      logic [29:0] refs;
      request_t ahead [$];
      if (hung) begin
        if (c > 0)
          pulse_reset(1, 0, minimum_reset_ns);
        core_cycles(10);
        for (int s = 0; s < 2; s++)
          recommit(s);
        md_frame_start(previous_stream, previous_parity, random_refs(banks[previous_stream]), 1);
      end
      md_fill_blocks(previous_stream, previous_parity, 3);

      case (c)
        0: begin
          name = "READ_COL ahead";
          stream = 1;
          parity = 1;
        end
        1: begin
          name = "READ_ABOVE ahead";
          stream = 0;
          parity = 0;
        end
        2: begin
          name = "three reads ahead";
          stream = 1;
          parity = 0;
        end
        3: begin
          name = "three ahead, same stream";
          stream = 1;
          parity = 1;
        end
        default: begin
          name = "two ahead, frame start 300 cycles later";
          stream = 0;
          parity = 1;
          gap = 300;
        end
      endcase
      refs = random_refs(banks[stream]);

      // one read ahead, then three with a read of row 1, then lists of block 0 too
      case (c)
        0: ahead = '{make_request(READ_COL, stream, parity, 85, 0)};
        1: ahead = '{make_request(READ_ABOVE, stream, parity, 85, 0)};
        2: ahead = '{make_request(READ_COL, stream, parity, 85, 0), make_request(SEED, stream, parity, 40, 0),
                     make_request(READ_COL, stream, parity, 30, 1)};
        3: ahead = '{make_request(READ_ABOVE, stream, parity, 17, 0), list_request(MERGE, stream, parity, 3, 0, refs),
                     list_request(AMVP, stream, parity, 0, 1, refs)};
        default: ahead = '{list_request(AMVP, stream, parity, 1, 0, refs), make_request(SEED, stream, parity, 0, 0)};
      endcase
      queue_case(name, stream, parity, refs, ahead, gap, hung);
      previous_stream = stream;
      previous_parity = parity;
    end

    if (!hung)
      wait_clients_idle(500);
    $display("frame queue: %0d cases answered in order, %0d failed", queue_cases_passed, queue_cases_failed);
    check(queue_cases_passed + queue_cases_failed == QUEUE_CASES, "bench: not every frame queue case ran");
    check_status("after the frame queue cases");
  endtask

  // ------------------------------------------------------------------
  // BIST status in every ring cycle around done

  // A capture or register read taken at ring edge E shows the status after
  // edge E - 1. The run ends at the 388th edge after the start, so done first
  // shows at the 389th. With +sync_jitter the bench's synchronizers may each
  // resolve one cycle late, and the two on the way can move it to the 391st.
  localparam int BIST_DONE_EDGE = 388;
  localparam int BIST_LATE_EDGES = 2;
  localparam int BIST_CORE_CYCLES = 2564;
  localparam int AROUND_DONE = 4;

  int captures_around_done [2][int];
  int reads_around_done [2][int];
  int capture_done_after = 0;
  int capture_done_by = 1_000_000;
  int read_done_after = 0;
  int read_done_by = 1_000_000;

  function automatic bit sync_jitter();
    return $test$plusargs("sync_jitter");
  endfunction

  function automatic int ring_edges(realtime from, realtime to);
    return int'((to - from) / ring_period_ns);
  endfunction

  // the first ring edge after a time, from the bench's own clock
  function automatic realtime next_ring_edge(realtime after);
    real first = ring_phase_ns + ring_period_ns / 2.0;
    return first + ring_period_ns * ($floor((after - first) / ring_period_ns) + 1.0);
  endfunction

  // one status against the table of the run: busy alone up to done, then done
  // with the run's fail any and without busy, for good
  function automatic void judge_bist_status(string how, string what, int offset, bit fail_any, bit done, bit busy,
                                            bit expected_fail, ref bit done_seen);
    if (done) begin
      done_seen = 1;
      check(!busy, $sformatf("%s %s at ring edge %0d after the start: done with busy 1", how, what, offset));
      check(fail_any == expected_fail, $sformatf("%s %s at ring edge %0d after the start: done with fail any %0d, expected %0d",
                                                 how, what, offset, fail_any, expected_fail));
    end else if (done_seen) begin
      fail($sformatf("%s %s at ring edge %0d after the start: done back to 0", how, what, offset));
    end else if ({fail_any, busy} == 2'b00) begin
      fail($sformatf("%s %s at ring edge %0d after the start: 000 between the start and done", how, what, offset));
    end else begin
      check({fail_any, busy} == 2'b01, $sformatf("%s %s at ring edge %0d after the start: %0d%0d%0d before done, expected 001",
                                                 how, what, offset, fail_any, done, busy));
    end
  endfunction

  // Done first shows between the edge after the last status without done and
  // the first with it. That must meet the run time, exactly without jitter.
  function automatic void check_done_edge(string how, string what, int after, int by);
    int first = BIST_DONE_EDGE + 1;
    int last = first + (sync_jitter() ? BIST_LATE_EDGES : 0);
    check(by >= first && after < last,
          $sformatf("%s BIST run time: done first %s between ring edges %0d and %0d after the start, expected %0d to %0d",
                    how, what, after + 1, by, first, last));
  endfunction

  // A BIST started through the test access port, whose edge out of Update-DR
  // takes the start. The capture is polled from Select-DR, once every 7 ring
  // cycles, after phase cycles in Run-Test/Idle. BIST_CTRL is read through the
  // ring at the same time, once every 2 ring cycles after gap idle words.
  task automatic bist_capture_run(string how, logic [11:0] expected, logic [2:0] previous, int phase, int gap);
    localparam int LAST_EDGE = BIST_DONE_EDGE + 24;
    logic [63:0] captured;
    logic [15:0] values [$];
    logic [15:0] value;
    realtime times [$];
    realtime start_at;
    realtime captured_at;
    bit capture_done = 0;
    bit read_done = 0;
    int done_after = 0;
    int done_by = 1_000_000;
    int reads_after = 0;
    int reads_by = 1_000_000;
    int faulted = |expected;

    u_tap.step(1, 0);
    u_tap.scan_from_select(0, 3, 64'h1, 1, captured, captured_at);
    start_at = $realtime;
    check(captured[2:0] == previous, $sformatf("%s BIST capture %03b in the start's scan, expected %03b",
                                             how, captured[2:0], previous));

    fork
      begin
        u_ring.read_series(REG_BIST_CTRL, LAST_EDGE / 2, gap, values, times);
      end
      begin
        int offset = phase + 3;
        repeat (phase)
          u_tap.step(0, 0);
        u_tap.step(1, 0);
        while (offset < LAST_EDGE) begin
          u_tap.scan_from_select(0, 3, 64'h0, offset + 7 >= LAST_EDGE, captured, captured_at);
          check(ring_edges(start_at, captured_at) == offset,
                $sformatf("bench: capture at ring edge %0d, planned %0d", ring_edges(start_at, captured_at), offset));
          judge_bist_status(how, $sformatf("BIST capture %03b", captured[2:0]), offset, captured[2], captured[1],
                            captured[0], |expected, capture_done);
          if (captured[1])
            done_by = offset < done_by ? offset : done_by;
          else
            done_after = offset;
          if (offset >= BIST_DONE_EDGE + 1 - AROUND_DONE && offset <= BIST_DONE_EDGE + 1 + AROUND_DONE)
            captures_around_done[faulted][offset]++;
          offset += 7;
        end
      end
    join

    foreach (values[i]) begin
      int offset = ring_edges(start_at, times[i]);
      judge_bist_status(how, $sformatf("BIST_CTRL %04h", values[i]), offset, 1'b0, values[i][1], values[i][0],
                        1'b0, read_done);
      check(values[i][15:2] == 0, $sformatf("%s BIST_CTRL %04h at ring edge %0d", how, values[i], offset));
      if (values[i][1])
        reads_by = offset < reads_by ? offset : reads_by;
      else
        reads_after = offset;
      if (offset >= BIST_DONE_EDGE + 1 - AROUND_DONE && offset <= BIST_DONE_EDGE + 1 + AROUND_DONE)
        reads_around_done[faulted][offset]++;
    end
    u_ring.read(REG_BIST_FAIL, value);
    check(value == 16'(expected), $sformatf("%s BIST_FAIL %04h, expected %04h", how, value, expected));
    $display("%s done first captured at ring edge %0d (phase %0d), first read at %0d (gap %0d)",
             how, done_by, phase, reads_by, gap);
    check_done_edge(how, "captured", done_after, done_by);
    check_done_edge(how, "read", reads_after, reads_by);
    capture_done_after = done_after > capture_done_after ? done_after : capture_done_after;
    capture_done_by = done_by < capture_done_by ? done_by : capture_done_by;
    read_done_after = reads_after > read_done_after ? reads_after : read_done_after;
    read_done_by = reads_by < read_done_by ? reads_by : read_done_by;
  endtask

  // Every ring edge around done must have been captured and read, in faulted
  // runs too where there are any. Without jitter the runs together must pin
  // done to one edge.
  task automatic check_bist_coverage(bit with_faulted);
    for (int faulted = 0; faulted <= int'(with_faulted); faulted++)
      for (int offset = BIST_DONE_EDGE + 1 - AROUND_DONE; offset <= BIST_DONE_EDGE + 1 + AROUND_DONE; offset++) begin
        string runs = faulted ? "faulted" : "clean";
        check(captures_around_done[faulted].exists(offset),
              $sformatf("no %s run captured the BIST status at ring edge %0d after the start", runs, offset));
        check(reads_around_done[faulted].exists(offset),
              $sformatf("no %s run read BIST_CTRL at ring edge %0d after the start", runs, offset));
      end
    if (!sync_jitter()) begin
      $display("done first shows between ring edges %0d and %0d in the captures and between %0d and %0d in the reads",
               capture_done_after + 1, capture_done_by, read_done_after + 1, read_done_by);
      check(capture_done_after + 1 == capture_done_by && capture_done_by == BIST_DONE_EDGE + 1,
            $sformatf("BIST run time: done first captured between ring edges %0d and %0d after the start, expected %0d",
                      capture_done_after + 1, capture_done_by, BIST_DONE_EDGE + 1));
      check(read_done_after + 1 == read_done_by && read_done_by == BIST_DONE_EDGE + 1,
            $sformatf("BIST run time: done first read between ring edges %0d and %0d after the start, expected %0d",
                      read_done_after + 1, read_done_by, BIST_DONE_EDGE + 1));
    end
  endtask

  function automatic void plant_stuck_bit(int macro, logic value);
    int words = macro < 8 ? 64 : 256;
    int width = macro < 8 ? 64 : 32;
    stuck_word = random_range(0, words - 1);
    stuck_bit = random_range(0, width - 1);
    stuck_value = value;
    stuck_macro = macro;
  endfunction

  // The synchronizer model counts what it delayed, so a jitter run shows that
  // the model is built in and did something.
  task automatic report_synchronizers();
    $display("synchronizers %0d events, %0d late", sync_events, sync_late);
    if (sync_jitter())
      check(sync_late > 0, "bench: +sync_jitter given, but no synchronizer resolved late");
  endtask

  // Faulted runs (each macro with each stuck value) and clean ones, the clean
  // ones spread among them, each capture phase in turn. With jitter every run
  // is followed by one whose captures fall on edges 388 to 390 in turn, where
  // busy and done of separate synchronizers could part.
  task automatic bist_capture_series(int faulted_total, int clean_total, logic [2:0] previous);
    int faulted_runs = 0;
    int clean_runs = 0;
    for (int run = 0; run < faulted_total + clean_total; run++) begin
      bit clean = run % 4 == 3 && clean_runs < clean_total || faulted_runs == faulted_total;
      int index = clean ? clean_runs : faulted_runs;
      for (int pass = 0; pass < (sync_jitter() ? 2 : 1); pass++) begin
        logic [11:0] expected;
        string how;
        int phase = pass == 0 ? index % 7 : ((BIST_DONE_EDGE + run % 3 - 3) % 7 + 7) % 7;
        if (clean) begin
          stuck_macro = -1;
          expected = 0;
          how = $sformatf("clean run %0d:", clean_runs);
        end else begin
          int macro = faulted_runs / 2;
          plant_stuck_bit(macro, 1'(faulted_runs));
          expected = 12'(1 << macro);
          how = $sformatf("%s word %0d bit %0d stuck at %0d:", macro_name(macro), stuck_word, stuck_bit, stuck_value);
        end
        bist_capture_run(how, expected, previous, phase, index % 2);
        previous = {|expected, 2'b10};
      end
      if (clean)
        clean_runs++;
      else
        faulted_runs++;
    end
    stuck_macro = -1;
  endtask

  task automatic run_mbist_capture();
    logic [3:0] instruction;
    watchdog_ns = sync_jitter() ? 4_000_000 : 2_000_000;
    startup();
    u_tap.reset_by_tms();
    u_tap.shift_ir(4'b0010, instruction);
    bist_capture_series(2 * MACROS, 7, 3'b000);
    check_bist_coverage(1);
    report_synchronizers();
  endtask

  // ------------------------------------------------------------------
  // resets around a BIST run

  // The reset falls just after the current ring edge and lasts the minimum, so
  // it ends 1.25 ns after the third edge. BIST_CTRL and the capture are taken
  // at the first edge allowed after it: the fourth edge for a core reset. For a
  // ring reset the read's data word is taken at the 7th edge after the rise (two
  // synchronizer stages, two cycles without access, then the packet) and the
  // capture at the 15th, after the BIST instruction. With jitter each is taken
  // one edge later, since one synchronizer may resolve late.
  task automatic bist_reset_observe(string how, bit core, bit ring, output logic [15:0] control,
                                    output logic [2:0] capture);
    logic [63:0] captured;
    logic [3:0] instruction;
    realtime zero_at = $realtime;
    realtime captured_at;
    int late = sync_jitter() ? 1 : 0;
    fork
      pulse_reset(core, ring, minimum_reset_ns);
      begin
        if (ring) begin
          @(posedge ring_rst_n);
          u_ring.reset_gap = 3 + late;
          u_ring.read(REG_BIST_CTRL, control);
          check(ring_edges(zero_at, u_ring.last_sampled) == 3 + 7 + late,
                $sformatf("bench: %s BIST_CTRL taken %0d ring edges after the reset fell", how,
                          ring_edges(zero_at, u_ring.last_sampled)));
        end else begin
          #(0.1 + late * ring_period_ns);
          u_ring.read(REG_BIST_CTRL, control);
          check(ring_edges(zero_at, u_ring.last_sampled) == 4 + late,
                $sformatf("bench: %s BIST_CTRL taken %0d ring edges after the reset fell", how,
                          ring_edges(zero_at, u_ring.last_sampled)));
        end
      end
      begin
        if (ring) begin
          @(posedge ring_rst_n);
          repeat (3 + late)
            u_tap.step(0, 0);
          u_tap.step(1, 0);
          u_tap.scan_from_select(1, 4, 64'(4'b0010), 0, captured, captured_at);
          check(captured[3:0] == 4'b0101, $sformatf("%s instruction register captured %04b after the ring reset",
                                                    how, captured[3:0]));
          u_tap.scan_from_select(0, 3, 64'h0, 1, captured, captured_at);
          check(ring_edges(zero_at, captured_at) == 3 + 15 + late,
                $sformatf("bench: %s capture %0d ring edges after the reset fell", how,
                          ring_edges(zero_at, captured_at)));
        end else begin
          repeat (1 + late)
            u_tap.step(0, 0);
          u_tap.step(1, 0);
          u_tap.scan_from_select(0, 3, 64'h0, 1, captured, captured_at);
          check(ring_edges(zero_at, captured_at) == 4 + late,
                $sformatf("bench: %s capture %0d ring edges after the reset fell", how,
                          ring_edges(zero_at, captured_at)));
        end
        capture = captured[2:0];
      end
    join
  endtask

  // A negative macro runs without a stuck bit.
  task automatic bist_reset_case(string how, bit core, bit ring, bit after_done, int macro);
    logic [11:0] expected = macro >= 0 ? 12'(1 << macro) : 12'h000;
    logic [15:0] control;
    logic [15:0] value;
    logic [2:0] capture;
    logic [15:0] control_expected;
    logic [2:0] capture_expected;
    logic [11:0] fail_expected;
    int edges;
    if (macro >= 0) begin
      plant_stuck_bit(macro, 1'(random32()));
      how = $sformatf("%s, %s word %0d bit %0d stuck at %0d:", how, macro_name(macro), stuck_word, stuck_bit,
                      stuck_value);
    end else begin
      how = $sformatf("%s, clean:", how);
    end
    $display("cycle %0d: %s", cycle, how);
    if (after_done) begin
      start_bist(how, expected);
      edges = random_range(1, 20);
    end else begin
      u_ring.write(REG_BIST_CTRL, 16'h0001);
      edges = random_range(20, BIST_DONE_EDGE - 40);
    end
    ring_cycles(edges);
    bist_reset_observe(how, core, ring, control, capture);

    // the table of Resets and BIST: a core reset alone after the end changes
    // nothing, and every other case reads as a run without a result
    if (core && !ring && after_done) begin
      control_expected = 16'h0002;
      capture_expected = {|expected, 2'b10};
      fail_expected = expected;
    end else begin
      control_expected = 16'h0000;
      capture_expected = 3'b000;
      fail_expected = 12'h000;
    end
    check(control == control_expected, $sformatf("%s BIST_CTRL %04h at the first read after the reset, expected %04h",
                                                 how, control, control_expected));
    check(capture == capture_expected, $sformatf("%s BIST capture %03b at the first capture after the reset, expected %03b",
                                                 how, capture, capture_expected));
    u_ring.read(REG_BIST_FAIL, value);
    check(value == 16'(fail_expected), $sformatf("%s BIST_FAIL %04h after the reset, expected %04h",
                                                 how, value, fail_expected));
    start_bist($sformatf("%s new start,", how), expected);
  endtask

  // A core reset that falls after the core has ended the run but before the
  // ring edge that takes the end (the third ring edge after it). BIST_CTRL is
  // read back to back from the reset on: busy may read 1 until the end is
  // taken, then 0, and done never. The capture then reads 000 and BIST_FAIL 0.
  // With jitter the request may reach the core one cycle late, so the reset
  // falls at least one core cycle after the end that the bench works out.
  task automatic bist_window_case(string how, int macro);
    logic [11:0] expected = macro >= 0 ? 12'(1 << macro) : 12'h000;
    logic [63:0] captured;
    logic [15:0] values [$];
    logic [15:0] value;
    realtime times [$];
    realtime captured_at;
    realtime start_at;
    realtime end_at;
    realtime taken_at;
    real delay_ns;
    bit busy_seen = 1;
    if (macro >= 0) begin
      plant_stuck_bit(macro, 1'(random32()));
      how = $sformatf("%s, %s word %0d bit %0d stuck at %0d:", how, macro_name(macro), stuck_word, stuck_bit,
                      stuck_value);
    end else begin
      how = $sformatf("%s, clean:", how);
    end
    $display("cycle %0d: %s", cycle, how);
    u_tap.step(1, 0);
    u_tap.scan_from_select(0, 3, 64'h1, 1, captured, captured_at);
    start_at = $realtime;

    // the core takes the start at its third edge and ends the run 2,564 cycles later
    repeat (3 + BIST_CORE_CYCLES)
      @(posedge core_clk);
    end_at = $realtime;
    taken_at = next_ring_edge(end_at) + 2 * ring_period_ns;
    if (sync_jitter())
      end_at += period_ns;
    delay_ns = 0.5 + (taken_at - end_at - 1.5) * random_range(0, 1000) / 1000.0;
    $display("%s the core ends the run at %.3f ns, ring edge %0d after the start; reset %.3f ns after the end, %.3f ns before the edge that takes it",
             how, end_at, ring_edges(start_at, taken_at), delay_ns, taken_at - end_at - delay_ns);
    #(end_at + delay_ns - 0.25 - $realtime);
    fork
      pulse_reset(1, 0, minimum_reset_ns);
      u_ring.read_series(REG_BIST_CTRL, 8, 0, values, times);
    join
    foreach (values[i]) begin
      int offset = ring_edges(start_at, times[i]);
      check(values[i][15:1] == 0, $sformatf("%s BIST_CTRL %04h at ring edge %0d after the start, after the reset",
                                            how, values[i], offset));
      check(busy_seen || !values[i][0], $sformatf("%s BIST_CTRL %04h at ring edge %0d after the start: busy back to 1",
                                                  how, values[i], offset));
      busy_seen = values[i][0];
    end
    check(values.size() > 0 && values[values.size() - 1] == 16'h0000,
          $sformatf("%s BIST_CTRL %04h at the end of the reads after the reset, expected 0000", how,
                    values.size() > 0 ? values[values.size() - 1] : 16'hxxxx));
    u_tap.step(1, 0);
    u_tap.scan_from_select(0, 3, 64'h0, 1, captured, captured_at);
    check(captured[2:0] == 3'b000, $sformatf("%s BIST capture %03b after the reset, expected 000", how, captured[2:0]));
    u_ring.read(REG_BIST_FAIL, value);
    check(value == 0, $sformatf("%s BIST_FAIL %04h after the reset, expected 0000", how, value));
    start_bist($sformatf("%s new start,", how), expected);
  endtask

  task automatic run_mbist_resets();
    logic [3:0] instruction;
    watchdog_ns = 2_000_000;
    startup();
    u_tap.reset_by_tms();
    u_tap.shift_ir(4'b0010, instruction);
    for (int round = 0; round < 2; round++) begin
      bist_reset_case("core reset during a run", 1, 0, 0, random_range(0, MACROS - 1));
      bist_window_case("core reset between the end and the ring's load", random_range(0, MACROS - 1));
      bist_reset_case("ring reset during a run", 0, 1, 0, random_range(0, MACROS - 1));
      bist_reset_case("both resets during a run", 1, 1, 0, random_range(0, MACROS - 1));
      bist_reset_case("core reset after done", 1, 0, 1, random_range(0, MACROS - 1));
      bist_reset_case("ring reset after done", 0, 1, 1, random_range(0, MACROS - 1));
    end
    stuck_macro = -1;
    report_synchronizers();
  endtask

  // status runs of the sign-off bench, which has no stuck bits: the capture
  // and read in every ring cycle around done, with the run time, in the tap
  // run, and the two core resets that must never read as a pass in the mbist run
  task automatic tap_bist_status();
    logic [3:0] instruction;
    u_tap.shift_ir(4'b0010, instruction);
    bist_capture_series(0, 7, 3'b000);
    check_bist_coverage(0);
  endtask

  task automatic mbist_reset_status();
    logic [3:0] instruction;
    wait_writes_drained(5000);
    u_tap.shift_ir(4'b0010, instruction);
    bist_reset_case("core reset during a run", 1, 0, 0, -1);
    bist_window_case("core reset between the end and the ring's load", -1);
  endtask

  initial begin
    automatic int unsigned seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("status_bound_cut"))
      status_bound_cut = 1;
    seed_random(seed + 7919 * test_name.len() + int'(test_name[0]));
    clear_motion();
    $display("run %s, core clock %.3f ns", test_name, period_ns);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "lists": run_lists();
      "stall": run_stall();
      "axi": run_axi();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "resets": run_resets();
      "frames": run_frames();
      "frame_queue": run_frame_queue();
      "config": run_config();
      "mbist": begin
        run_mbist();
        bist_stuck_bits();
      end
      "mbist_faults": bist_stuck_bits();
      "mbist_capture": run_mbist_capture();
      "mbist_resets": run_mbist_resets();
      "tap": run_tap();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
