// Collocated compressor: turns the top-left entry of each written-back block
// into its L0 and L1 collocated entries, stages a row of 120 blocks in one of
// two macros and writes complete rows out over the AXI write port. Block x
// takes words 2x and 2x + 1, so a row drains in memory order, four words to a
// beat. The rows take the macros in turn, and a frame start drops the row
// being staged unless its last block has already been taken.
module mvm_compressor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // frame events and write base
  input  logic         frame_start,
  input  logic [21:0]  act_wbase,
  output logic         axw_error,

  // entries from write-back
  input  logic         comp_valid,
  output logic         comp_ready,
  input  logic [6:0]   comp_x,
  input  logic [6:0]   comp_y,
  // the cost field is not kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  comp_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // AXI4 write master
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

  // memory BIST
  input  logic         bist_en,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  localparam logic [6:0] LAST_BLOCK = 7'd119;
  localparam logic [5:0] LAST_BEAT = 6'd59;
  localparam logic [3:0] LAST_BEAT_IN_BURST = 4'd14;

  typedef enum logic [1:0] {
    STAGE_FREE,
    STAGE_OPEN,
    STAGE_CLOSED
  } stage_state_t;

  // fixed burst shape
  assign axw_awlen = 8'd14;
  assign axw_awsize = 3'd4;
  assign axw_awburst = 2'b01;
  assign axw_wstrb = 16'hFFFF;

  // ports wake two cycles after reset
  logic [1:0] awake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 2'b00;
    end else begin
      awake <= {awake[0], 1'b1};
    end
  end

  // staging rows
  stage_state_t stage_state [2];
  stage_state_t state_next [2];
  logic [21:0]  row_base [2];
  logic [1:0]   written;
  logic         stage_sel;
  logic         stage_sel_next;
  logic         drain_sel;
  logic         accept;
  logic         starting;
  logic         staged;
  logic         closing;
  logic         drain_done;

  // A row opens with block 0 only, so an entry that finds no open row is
  // dropped rather than starting a row at the wrong address.
  assign accept = comp_valid & comp_ready;
  assign starting = comp_x == 7'd0;
  assign staged = accept && (starting || stage_state[stage_sel] == STAGE_OPEN);
  assign closing = staged && comp_x == LAST_BLOCK;
  assign stage_sel_next = stage_sel ^ closing;

  // An entry taken in the frame start cycle still belongs to the old frame,
  // so it is dropped with its row unless it closes the row.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      state_next[m] = stage_state[m];
      if (staged && stage_sel == 1'(m)) begin
        if (closing) begin
          state_next[m] = STAGE_CLOSED;
        end else if (frame_start) begin
          state_next[m] = STAGE_FREE;
        end else begin
          state_next[m] = STAGE_OPEN;
        end
      end else if (frame_start && stage_sel == 1'(m) && stage_state[m] == STAGE_OPEN) begin
        state_next[m] = STAGE_FREE;
      end else if (drain_done && drain_sel == 1'(m)) begin
        state_next[m] = STAGE_FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 2; m++) begin
        stage_state[m] <= STAGE_FREE;
      end
      stage_sel <= 1'b0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        stage_state[m] <= state_next[m];
      end
      stage_sel <= stage_sel_next;
    end
  end

  // row base, at block 0
  logic row_open;
  logic row_clk;

  assign row_open = staged & starting;

  mvm_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (row_open),
    .test_enable(test_mode),
    .gclk       (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 2; m++) begin
        row_base[m] <= 22'd0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (stage_sel == 1'(m)) begin
          row_base[m] <= act_wbase + 22'(comp_y);
        end
      end
    end
  end

  // entry queue, two deep
  logic         queue_macro [2];
  logic [6:0]   queue_x [2];
  logic [53:0]  queue_motion [2];
  logic         queue_last [2];
  logic         queue_write;
  logic         queue_read;
  logic [1:0]   queue_count;
  logic [1:0]   queue_next;
  logic         phase;
  logic         queue_pop;
  logic         queue_clk;

  assign queue_pop = queue_count != 2'd0 && phase;
  assign queue_next = queue_count + 2'(staged) - 2'(queue_pop);

  mvm_clock_gate u_queue_gate (
    .clk        (clk),
    .enable     (staged),
    .test_enable(test_mode),
    .gclk       (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 2; q++) begin
        queue_macro[q] <= 1'b0;
        queue_x[q] <= 7'd0;
        queue_motion[q] <= 54'd0;
        queue_last[q] <= 1'b0;
      end
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (queue_write == 1'(q)) begin
          queue_macro[q] <= stage_sel;
          queue_x[q] <= comp_x;
          queue_motion[q] <= comp_entry[53:0];
          queue_last[q] <= closing;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
      phase <= 1'b0;
    end else begin
      if (staged) begin
        queue_write <= ~queue_write;
      end
      if (queue_pop) begin
        queue_read <= ~queue_read;
      end
      queue_count <= queue_next;
      if (queue_count != 2'd0) begin
        phase <= ~phase;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_ready <= 1'b0;
    end else begin
      comp_ready <= awake[1] && queue_next <= 2'd1 && state_next[stage_sel_next] != STAGE_CLOSED;
    end
  end

  // collocated words of the head entry
  logic [53:0] head_motion;
  logic [2:0]  ref0;
  logic [2:0]  ref1;
  logic [31:0] word_l0;
  logic [31:0] word_l1;
  logic [31:0] stage_word;

  assign head_motion = queue_motion[queue_read];
  assign ref0 = head_motion[50:48];
  assign ref1 = head_motion[53:51];
  assign word_l0 = {(ref0 == 3'd7) ? 4'hF : {1'b0, ref0}, {2{head_motion[23]}}, head_motion[23:12], {2{head_motion[11]}}, head_motion[11:0]};
  assign word_l1 = {(ref1 == 3'd7) ? 4'hF : {1'b0, ref1}, {2{head_motion[47]}}, head_motion[47:36], {2{head_motion[35]}}, head_motion[35:24]};
  assign stage_word = phase ? word_l1 : word_l0;

  // a row may drain once its last word is in the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (queue_pop && queue_last[queue_read] && queue_macro[queue_read] == 1'(m)) begin
          written[m] <= 1'b1;
        end else if (drain_done && drain_sel == 1'(m)) begin
          written[m] <= 1'b0;
        end
      end
    end
  end

  // drain sequencing
  logic       drain_ready;
  logic [2:0] aw_count;
  logic [2:0] outstanding;
  logic       aw_offer;
  logic [9:0] burst_offset;
  logic [5:0] w_beat;
  logic [3:0] w_in_burst;
  logic [1:0] w_burst;
  logic [2:0] read_slot;
  logic       read_issue;
  logic       w_offer;
  logic       b_fire;

  assign drain_ready = stage_state[drain_sel] == STAGE_CLOSED && written[drain_sel];
  assign aw_offer = drain_ready && !axw_awvalid && aw_count != 3'd4 && outstanding != 3'd4;
  assign read_issue = drain_ready && !axw_wvalid && read_slot != 3'd4 && aw_count > 3'(w_burst);
  assign drain_done = w_offer && w_beat == LAST_BEAT;

  always_comb begin
    case (aw_count[1:0])
      2'd0: burst_offset = 10'd0;
      2'd1: burst_offset = 10'd240;
      2'd2: burst_offset = 10'd480;
      default: burst_offset = 10'd720;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_sel <= 1'b0;
      aw_count <= 3'd0;
      outstanding <= 3'd0;
    end else begin
      if (drain_done) begin
        drain_sel <= ~drain_sel;
        aw_count <= 3'd0;
      end else if (aw_offer) begin
        aw_count <= aw_count + 3'd1;
      end
      outstanding <= outstanding + 3'(aw_offer) - 3'(b_fire);
    end
  end

  // AW port registers; awready reaches only their enables
  logic aw_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axw_awvalid <= 1'b0;
    end else if (!axw_awvalid || axw_awready) begin
      axw_awvalid <= aw_offer;
    end
  end

  mvm_clock_gate u_aw_gate (
    .clk        (clk),
    .enable     (aw_offer),
    .test_enable(test_mode),
    .gclk       (aw_clk)
  );

  always_ff @(posedge aw_clk or negedge rst_n) begin
    if (!rst_n) begin
      axw_awaddr <= 32'd0;
    end else begin
      axw_awaddr <= {row_base[drain_sel], burst_offset};
    end
  end

  // staging macros and their capture registers
  logic [1:0]  stage_access;
  logic [1:0]  stage_write;
  logic [7:0]  stage_address [2];
  logic [31:0] stage_read [2];
  logic [31:0] capture [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      stage_write[m] = queue_count != 2'd0 && queue_macro[queue_read] == 1'(m);
      stage_access[m] = stage_write[m] || (read_issue && drain_sel == 1'(m));
      stage_address[m] = stage_write[m] ? {queue_x[queue_read], phase} : {w_beat, read_slot[1:0]};
    end
  end

  mvm_sram_col u_stage0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .access     (stage_access[0]),
    .write      (stage_write[0]),
    .addr       (stage_address[0]),
    .wdata      (stage_word),
    .rdata      (stage_read[0]),
    .bist_en    (bist_en),
    .bist_access(bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[0])
  );

  mvm_sram_col u_stage1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .access     (stage_access[1]),
    .write      (stage_write[1]),
    .addr       (stage_address[1]),
    .wdata      (stage_word),
    .rdata      (stage_read[1]),
    .bist_en    (bist_en),
    .bist_access(bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture[0] <= 32'd0;
      capture[1] <= 32'd0;
    end else begin
      capture[0] <= stage_read[0];
      capture[1] <= stage_read[1];
    end
  end

  // Reads of a beat start only while W is empty, and the words are placed
  // straight into the W data register, which then holds until the handshake.
  logic       read_p1;
  logic [1:0] read_p1_slot;
  logic       read_p2;
  logic [1:0] read_p2_slot;
  logic       beat_enable;
  logic       beat_clk;
  logic       wdata_clk;

  assign w_offer = read_p2 && read_p2_slot == 2'd3;
  assign beat_enable = w_offer | read_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_p1 <= 1'b0;
      read_p1_slot <= 2'd0;
      read_p2 <= 1'b0;
      read_p2_slot <= 2'd0;
    end else begin
      read_p1 <= read_issue;
      read_p1_slot <= read_slot[1:0];
      read_p2 <= read_p1;
      read_p2_slot <= read_p1_slot;
    end
  end

  // beat counters
  mvm_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (beat_enable),
    .test_enable(test_mode),
    .gclk       (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 3'd0;
      w_beat <= 6'd0;
      w_in_burst <= 4'd0;
      w_burst <= 2'd0;
    end else if (w_offer) begin
      read_slot <= 3'd0;
      if (drain_done) begin
        w_beat <= 6'd0;
      end else begin
        w_beat <= w_beat + 6'd1;
      end
      if (w_in_burst == LAST_BEAT_IN_BURST) begin
        w_in_burst <= 4'd0;
        w_burst <= w_burst + 2'd1;
      end else begin
        w_in_burst <= w_in_burst + 4'd1;
      end
    end else if (read_issue) begin
      read_slot <= read_slot + 3'd1;
    end
  end

  // W port registers; wready reaches only the valid enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axw_wvalid <= 1'b0;
    end else if (!axw_wvalid || axw_wready) begin
      axw_wvalid <= w_offer;
    end
  end

  mvm_clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (read_p2),
    .test_enable(test_mode),
    .gclk       (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      axw_wdata <= 128'd0;
      axw_wlast <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (read_p2_slot == 2'(s)) begin
          axw_wdata[32 * s +: 32] <= capture[drain_sel];
        end
      end
      if (w_offer) begin
        axw_wlast <= w_in_burst == LAST_BEAT_IN_BURST;
      end
    end
  end

  // B port registers
  logic       b_valid;
  logic       b_ready_seen;
  logic [1:0] b_resp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_ready_seen <= 1'b0;
      b_resp <= 2'd0;
    end else begin
      b_valid <= axw_bvalid;
      b_ready_seen <= axw_bready;
      b_resp <= axw_bresp;
    end
  end

  assign b_fire = b_valid & b_ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axw_bready <= 1'b0;
      axw_error <= 1'b0;
    end else begin
      axw_bready <= awake[1];
      axw_error <= b_fire && b_resp != 2'b00;
    end
  end

endmodule
