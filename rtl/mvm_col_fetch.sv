// Collocated fetch: reads collocated rows over the AXI read port into two
// macros (L0 entries in one, L1 entries in the other) and serves the
// collocated read port from them. Row y lives in half y mod 2 of both macros,
// block x at word {y[0], x}, and a row is read as four bursts of 15 beats.
// Every R beat holds two blocks, so it takes two write cycles, and a client
// read in the same cycle goes first. A frame start or the release of a half
// marks every burst and beat still owed to that half as discarded.
module mvm_col_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // frame and row events
  input  logic         frame_start,
  input  logic         row_done,
  input  logic [6:0]   row_done_y,
  input  logic [21:0]  act_rbase,
  output logic         fill0_done,
  output logic         axr_error,

  // collocated read port
  input  logic         col_rd,
  input  logic [6:0]   col_x,
  input  logic [6:0]   col_y,
  output logic         col_hit,
  output logic         col_gone,
  output logic [63:0]  col_data,

  // AXI4 read master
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

  localparam logic [31:0] UNAVAILABLE = 32'hF000_0000;
  localparam logic [7:0] LAST_ROW = 8'd67;

  typedef enum logic [1:0] {
    HALF_EMPTY,
    HALF_QUEUED,
    HALF_FILLING,
    HALF_FULL
  } half_state_t;

  // fixed burst shape
  assign axr_arlen = 8'd14;
  assign axr_arsize = 3'd4;
  assign axr_arburst = 2'b01;

  // ports wake two cycles after reset
  logic [1:0] awake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 2'b00;
    end else begin
      awake <= {awake[0], 1'b1};
    end
  end

  // half kill: frame start, or release of that half
  logic [1:0] kill_half;

  assign kill_half[0] = frame_start | (row_done & ~row_done_y[0]);
  assign kill_half[1] = frame_start | (row_done & row_done_y[0]);

  // half state and row tags
  half_state_t half_state [2];
  logic [6:0]  half_row [2];
  logic [6:0]  current_row;
  logic        queued0;
  logic        queued1;
  logic        pick_half;
  logic        open_job;
  logic [1:0]  finish_half;
  logic        job_active;

  assign queued0 = half_state[0] == HALF_QUEUED;
  assign queued1 = half_state[1] == HALF_QUEUED;
  assign pick_half = (queued0 & queued1) ? (half_row[1] < half_row[0]) : queued1;
  assign open_job = ~job_active & (queued0 | queued1) & ~frame_start & ~row_done;

  // half tracking clock
  logic half_enable;
  logic half_clk;

  assign half_enable = frame_start | row_done | finish_half[0] | finish_half[1] | open_job;

  mvm_clock_gate u_half_gate (
    .clk        (clk),
    .enable     (half_enable),
    .test_enable(test_mode),
    .gclk       (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        half_state[h] <= HALF_EMPTY;
        half_row[h] <= 7'd0;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (frame_start) begin
          half_state[h] <= HALF_QUEUED;
          half_row[h] <= 7'(h);
        end else if (kill_half[h]) begin
          if (8'(row_done_y) + 8'd2 <= LAST_ROW) begin
            half_state[h] <= HALF_QUEUED;
            half_row[h] <= row_done_y + 7'd2;
          end else begin
            half_state[h] <= HALF_EMPTY;
          end
        end else if (finish_half[h]) begin
          half_state[h] <= HALF_FULL;
        end else if (open_job && pick_half == 1'(h)) begin
          half_state[h] <= HALF_FILLING;
        end
      end
    end
  end

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_row <= 7'd0;
    end else if (frame_start) begin
      current_row <= 7'd0;
    end else if (row_done) begin
      current_row <= row_done_y + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill0_done <= 1'b0;
    end else if (frame_start) begin
      fill0_done <= 1'b0;
    end else if (finish_half[0] && half_row[0] == 7'd0) begin
      fill0_done <= 1'b1;
    end
  end

  assign col_hit = half_state[col_y[0]] == HALF_FULL && half_row[col_y[0]] == col_y;
  assign col_gone = col_y < current_row;

  // fill job: one row, four bursts
  logic        job_ready;
  logic        job_half;
  logic [21:0] job_base;
  logic [1:0]  job_burst;
  logic [9:0]  burst_offset;
  logic        ar_offer;
  logic [2:0]  desc_count;

  always_comb begin
    case (job_burst)
      2'd0: burst_offset = 10'd0;
      2'd1: burst_offset = 10'd240;
      2'd2: burst_offset = 10'd480;
      default: burst_offset = 10'd720;
    endcase
  end

  assign ar_offer = job_ready & ~axr_arvalid & (desc_count != 3'd4) & ~kill_half[job_half];

  // The row address is summed in the cycle after the job opens, to keep
  // the row compare and the adder apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_ready <= 1'b0;
      job_half <= 1'b0;
      job_burst <= 2'd0;
    end else if (job_active && kill_half[job_half]) begin
      job_active <= 1'b0;
      job_ready <= 1'b0;
    end else if (open_job) begin
      job_active <= 1'b1;
      job_ready <= 1'b0;
      job_half <= pick_half;
      job_burst <= 2'd0;
    end else if (job_active && !job_ready) begin
      job_ready <= 1'b1;
    end else if (ar_offer) begin
      job_burst <= job_burst + 2'd1;
      if (job_burst == 2'd3) begin
        job_active <= 1'b0;
        job_ready <= 1'b0;
      end
    end
  end

  // row base, once a job
  logic base_load;
  logic base_clk;

  assign base_load = job_active & ~job_ready & ~kill_half[job_half];

  mvm_clock_gate u_base_gate (
    .clk        (clk),
    .enable     (base_load),
    .test_enable(test_mode),
    .gclk       (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_base <= 22'd0;
    end else begin
      job_base <= act_rbase + 22'(half_row[job_half]);
    end
  end

  // burst issue clock
  logic ar_clk;

  mvm_clock_gate u_ar_gate (
    .clk        (clk),
    .enable     (ar_offer),
    .test_enable(test_mode),
    .gclk       (ar_clk)
  );

  // AR port registers; arready reaches only their enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axr_arvalid <= 1'b0;
    end else if (!axr_arvalid || axr_arready) begin
      axr_arvalid <= ar_offer;
    end
  end

  always_ff @(posedge ar_clk or negedge rst_n) begin
    if (!rst_n) begin
      axr_araddr <= 32'd0;
    end else begin
      axr_araddr <= {job_base, burst_offset};
    end
  end

  // R port registers
  logic         r_valid;
  logic         r_ready_seen;
  logic [127:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         beat_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_ready_seen <= 1'b0;
      r_data <= 128'd0;
      r_resp <= 2'd0;
      r_last <= 1'b0;
    end else begin
      r_valid <= axr_rvalid;
      r_ready_seen <= axr_rready;
      r_data <= axr_rdata;
      r_resp <= axr_rresp;
      r_last <= axr_rlast;
    end
  end

  assign beat_in = r_valid & r_ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axr_error <= 1'b0;
    end else begin
      axr_error <= beat_in && r_resp != 2'b00;
    end
  end

  // outstanding bursts, oldest first
  logic       desc_discard [4];
  logic       desc_half [4];
  logic [1:0] desc_burst [4];
  logic [1:0] desc_write;
  logic [1:0] desc_read;
  logic       desc_pop;
  logic [3:0] beat_index;

  assign desc_pop = beat_in & r_last;

  always_ff @(posedge ar_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        desc_half[d] <= 1'b0;
        desc_burst[d] <= 2'd0;
      end
      desc_write <= 2'd0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (desc_write == 2'(d)) begin
          desc_half[d] <= job_half;
          desc_burst[d] <= job_burst;
        end
      end
      desc_write <= desc_write + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 4; d++) begin
        desc_discard[d] <= 1'b0;
      end
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (ar_offer && desc_write == 2'(d)) begin
          desc_discard[d] <= 1'b0;
        end else if (kill_half[desc_half[d]]) begin
          desc_discard[d] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_count <= 3'd0;
    end else begin
      desc_count <= desc_count + 3'(ar_offer) - 3'(desc_pop);
    end
  end

  // beat count clock
  logic beat_clk;

  mvm_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (beat_in),
    .test_enable(test_mode),
    .gclk       (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_read <= 2'd0;
    end else if (r_last) begin
      desc_read <= desc_read + 2'd1;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= 4'd0;
    end else if (r_last) begin
      beat_index <= 4'd0;
    end else begin
      beat_index <= beat_index + 4'd1;
    end
  end

  // beat placement
  logic       head_half;
  logic [1:0] head_burst;
  logic       head_discard;
  logic [5:0] burst_pair;
  logic [5:0] beat_pair;
  logic       push;

  assign head_half = desc_half[desc_read];
  assign head_burst = desc_burst[desc_read];
  assign head_discard = desc_discard[desc_read];

  always_comb begin
    case (head_burst)
      2'd0: burst_pair = 6'd0;
      2'd1: burst_pair = 6'd15;
      2'd2: burst_pair = 6'd30;
      default: burst_pair = 6'd45;
    endcase
  end

  assign beat_pair = burst_pair + 6'(beat_index);
  assign push = beat_in & ~head_discard;

  // Beat held for the macro writes. A beat whose half is killed in the
  // cycle it arrives is still taken, marked discarded, to keep the kill off
  // the 128-bit load enable.
  logic [127:0] held_data;
  logic         held_valid;
  logic         held_error;
  logic         held_discard;
  logic         held_half;
  logic [5:0]   held_pair;
  logic         held_last;
  logic         phase;
  logic         drain_skip;
  logic         drain_write;
  logic         pop;
  logic         held_clk;

  mvm_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (push),
    .test_enable(test_mode),
    .gclk       (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_data <= 128'd0;
      held_error <= 1'b0;
      held_half <= 1'b0;
      held_pair <= 6'd0;
      held_last <= 1'b0;
    end else begin
      held_data <= r_data;
      held_error <= r_resp != 2'b00;
      held_half <= head_half;
      held_pair <= beat_pair;
      held_last <= head_burst == 2'd3 && r_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_discard <= 1'b0;
    end else if (push) begin
      held_discard <= kill_half[head_half];
    end else if (kill_half[held_half]) begin
      held_discard <= 1'b1;
    end
  end

  assign drain_skip = held_valid & held_discard;
  assign drain_write = held_valid & ~held_discard & ~col_rd;
  assign pop = drain_skip | (drain_write & phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      phase <= 1'b0;
    end else begin
      held_valid <= push | (held_valid & ~pop);
      if (pop) begin
        phase <= 1'b0;
      end else if (drain_write) begin
        phase <= 1'b1;
      end
    end
  end

  // row complete once the last word is written
  logic row_complete;

  assign row_complete = drain_write & phase & held_last;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      finish_half[h] = row_complete && held_half == 1'(h) && half_state[h] == HALF_FILLING;
    end
  end

  // Raise rready only when nothing is held or on its way: a beat taken now
  // is held two edges later, and rready itself is a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axr_rready <= 1'b0;
    end else begin
      axr_rready <= awake[1] && !(held_valid && !pop) && !push && !axr_rready;
    end
  end

  // macro access, reads first
  logic         access;
  logic [7:0]   address;
  logic [31:0]  fill_l0;
  logic [31:0]  fill_l1;
  logic [31:0]  read_l0;
  logic [31:0]  read_l1;

  assign access = col_rd | drain_write;
  assign address = col_rd ? {col_y[0], col_x} : {held_half, held_pair, phase};
  assign fill_l0 = held_error ? UNAVAILABLE : (phase ? held_data[95:64] : held_data[31:0]);
  assign fill_l1 = held_error ? UNAVAILABLE : (phase ? held_data[127:96] : held_data[63:32]);

  mvm_sram_col u_l0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .access     (access),
    .write      (~col_rd),
    .addr       (address),
    .wdata      (fill_l0),
    .rdata      (read_l0),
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

  mvm_sram_col u_l1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .access     (access),
    .write      (~col_rd),
    .addr       (address),
    .wdata      (fill_l1),
    .rdata      (read_l1),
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

  // capture registers beside the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_data <= 64'd0;
    end else begin
      col_data <= {read_l1, read_l0};
    end
  end

endmodule
