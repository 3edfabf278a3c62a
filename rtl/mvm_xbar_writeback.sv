// Write-back port, frame state and the left-column and corner flops
//
// Keeps the current frame and the next block to be written back (P + 1),
// takes the four write-back beats of that block, and starts the list build
// of the next one. The bottom row goes to the banks in the cycle after the
// beat is taken, with top priority, and the write-back pointer moves at the
// same edge, so a read always sees the pointer that matches the bank data.
module mvm_xbar_writeback (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             awake,

  input  logic             md_wb_valid,
  output logic             md_wb_ready,
  input  logic [1:0]       md_wb_stream,
  input  logic             md_wb_parity,
  input  logic [6:0]       md_wb_x,
  input  logic [6:0]       md_wb_y,
  input  logic [1:0]       md_wb_row,
  input  logic [29:0]      md_wb_refs,
  input  logic [255:0]     md_wb_data,

  input  logic             frame_request,
  input  logic [1:0]       frame_request_stream,
  input  logic             frame_request_parity,
  input  logic [29:0]      frame_request_refs,
  output logic             frame_grant,
  input  logic [3:0]       cfg_committed,
  input  logic             fill0_done,

  output logic             frame_valid,
  output logic [1:0]       frame_stream,
  output logic             frame_parity,
  output logic             fill_ready,
  output logic [12:0]      next_index,
  output logic             left_bottom_valid,
  output logic             corner_valid,
  output logic [63:0]      left_bottom,
  output logic [63:0]      corner,
  output logic             lists_ok,

  output logic [7:0]       bank_mask,
  output logic             bank_write,
  output logic [5:0]       bank_addr,
  output logic [255:0]     write_data,
  input  logic [63:0]      capture_low,
  input  logic [63:0]      capture_high,

  input  logic             build_busy,
  input  logic             build_row_ready,
  output logic             build_start,
  output logic [6:0]       build_x,
  output logic [6:0]       build_y,
  output logic [29:0]      build_refs,
  output logic [255:0]     build_left,
  output logic [63:0]      build_corner,

  output logic             comp_valid,
  input  logic             comp_ready,
  output logic [6:0]       comp_x,
  output logic [6:0]       comp_y,
  output logic [63:0]      comp_entry,

  output logic             frame_start,
  output logic [1:0]       frame_start_stream,
  output logic             row_done,
  output logic [6:0]       row_done_y,
  output logic             wb_dropped
);

  localparam logic [63:0] UNAVAILABLE = 64'h003F_0000_0000_0000;
  localparam logic [12:0] FRAME_BLOCKS = 13'd8160;

  localparam logic [1:0] FILL_IDLE = 2'd0;
  localparam logic [1:0] FILL_CLEAR = 2'd1;
  localparam logic [1:0] FILL_WAIT = 2'd2;
  localparam logic [1:0] FILL_DONE = 2'd3;

  // port registers
  logic         valid_q;
  logic         ready_prev;
  logic         gclk;
  logic [1:0]   stream_q;
  logic         parity_q;
  logic [6:0]   x_q;
  logic [6:0]   y_q;
  logic [1:0]   row_q;
  logic [29:0]  refs_q;
  logic [255:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_prev <= 1'b0;
    end else begin
      valid_q <= md_wb_valid;
      ready_prev <= md_wb_ready;
    end
  end

  mvm_clock_gate u_gate (
    .clk        (clk),
    .enable     (md_wb_ready),
    .test_enable(test_mode),
    .gclk       (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stream_q <= '0;
      parity_q <= 1'b0;
      x_q <= '0;
      y_q <= '0;
      row_q <= '0;
      refs_q <= '0;
      data_q <= '0;
    end else begin
      stream_q <= md_wb_stream;
      parity_q <= md_wb_parity;
      x_q <= md_wb_x;
      y_q <= md_wb_y;
      row_q <= md_wb_row;
      refs_q <= md_wb_refs;
      data_q <= md_wb_data;
    end
  end

  // beat decode
  logic [6:0]  next_x;
  logic [6:0]  next_y;
  logic        take;
  logic        match;
  logic        accept;
  logic        bottom;
  logic        last_column;
  logic        prefetch_done;
  logic        prefetch;
  logic [2:0]  rows_seen;
  logic [3:0]  left_valid;

  assign take = valid_q & ready_prev;
  assign match = frame_valid & (stream_q == frame_stream) & (parity_q == frame_parity) & (x_q == next_x) & (y_q == next_y) & (next_index != FRAME_BLOCKS);
  assign accept = take & match;
  assign bottom = row_q == 2'd3;
  assign last_column = x_q == 7'd119;
  assign prefetch = accept & ~bottom & ~prefetch_done & (y_q != 7'd0) & ~last_column;

  // the frame start waits for a cycle without a beat
  assign frame_grant = frame_request & cfg_committed[frame_request_stream] & ~take;

  // bank access: bottom row write, or the corner entry read before it
  assign bank_write = accept & bottom;
  assign bank_mask = bank_write ? (x_q[0] ? 8'hF0 : 8'h0F) : (prefetch ? (x_q[0] ? 8'h80 : 8'h08) : 8'h00);
  assign bank_addr = x_q[6:1];

  // The beat gates open on any beat taken, by its row, ahead of the frame
  // match, which stays in each register's load condition.
  logic [3:0] row_clk;

  for (genvar r = 0; r < 4; r++) begin : g_row_gate
    mvm_clock_gate u_gate (
      .clk        (clk),
      .enable     (take & (row_q == 2'(r))),
      .test_enable(test_mode),
      .gclk       (row_clk[r])
    );
  end

  always_ff @(posedge row_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else if (bank_write) begin
      write_data <= data_q;
    end
  end

  // corner prefetch returns from the capture registers three cycles later
  logic [2:0] prefetch_pipe;
  logic [2:0] prefetch_half;
  logic [63:0] corner_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_pipe <= '0;
      prefetch_half <= '0;
    end else begin
      prefetch_pipe <= {prefetch_pipe[1:0], prefetch};
      prefetch_half <= {prefetch_half[1:0], x_q[0]};
    end
  end

  logic prefetch_clk;

  mvm_clock_gate u_prefetch_gate (
    .clk        (clk),
    .enable     (prefetch_pipe[2]),
    .test_enable(test_mode),
    .gclk       (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      corner_next <= '0;
    end else begin
      corner_next <= prefetch_half[2] ? capture_high : capture_low;
    end
  end

  // Left column entry 3 and the corner change three cycles after the
  // pointer moves, so that a seed read issued before the move still finds
  // the old entries at its capture stage, and one issued after finds the new.
  logic [1:0]  apply_count;
  logic [63:0] bottom_pending;
  logic [63:0] left [4];
  logic        holdoff_set;
  logic [2:0]  holdoff;
  logic        lists_current;
  logic        build_pending;
  logic [1:0]  fill_state;
  logic        start_build;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      left_valid <= '0;
      rows_seen <= '0;
      corner_valid <= 1'b0;
      prefetch_done <= 1'b0;
      apply_count <= '0;
      build_pending <= 1'b0;
    end else if (frame_grant) begin
      frame_valid <= 1'b1;
      left_valid <= '0;
      rows_seen <= '0;
      corner_valid <= 1'b0;
      prefetch_done <= 1'b0;
      apply_count <= '0;
      build_pending <= 1'b1;
    end else begin
      if (accept & ~bottom) begin
        left_valid[row_q] <= 1'b0;
        rows_seen[row_q] <= 1'b1;
      end
      if (prefetch) begin
        prefetch_done <= 1'b1;
      end
      if (bank_write) begin
        left_valid <= last_column ? 4'b0000 : {1'b1, rows_seen};
        rows_seen <= '0;
        corner_valid <= prefetch_done;
        prefetch_done <= 1'b0;
        apply_count <= 2'd3;
        build_pending <= next_index + 13'd1 != FRAME_BLOCKS;
      end else if (apply_count != 2'd0) begin
        apply_count <= apply_count - 2'd1;
      end
      if (start_build) begin
        build_pending <= 1'b0;
      end
    end
  end

  // The pointer gate opens on a frame request or a bottom beat, because the
  // frame grant comes too late for a gate enable.
  logic pointer_clk;

  mvm_clock_gate u_pointer_gate (
    .clk        (clk),
    .enable     (frame_request | (take & bottom)),
    .test_enable(test_mode),
    .gclk       (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_stream <= '0;
      frame_parity <= 1'b0;
      next_index <= '0;
      next_x <= '0;
      next_y <= '0;
      build_refs <= '0;
    end else if (frame_grant) begin
      frame_stream <= frame_request_stream;
      frame_parity <= frame_request_parity;
      next_index <= '0;
      next_x <= '0;
      next_y <= '0;
      build_refs <= frame_request_refs;
    end else if (bank_write) begin
      next_index <= next_index + 13'd1;
      next_x <= last_column ? 7'd0 : x_q + 7'd1;
      next_y <= last_column ? y_q + 7'd1 : y_q;
      build_refs <= refs_q;
    end
  end

  // left column rows 0 to 2
  for (genvar r = 0; r < 3; r++) begin : g_left_row
    always_ff @(posedge row_clk[r] or negedge rst_n) begin
      if (!rst_n) begin
        left[r] <= '0;
      end else if (accept) begin
        left[r] <= data_q[255:192];
      end
    end
  end

  always_ff @(posedge row_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      bottom_pending <= '0;
    end else if (bank_write) begin
      bottom_pending <= data_q[255:192];
    end
  end

  // left row 3 and corner
  logic apply_clk;

  mvm_clock_gate u_apply_gate (
    .clk        (clk),
    .enable     (apply_count == 2'd1),
    .test_enable(test_mode),
    .gclk       (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      left[3] <= '0;
      corner <= '0;
    end else if (~frame_grant & ~bank_write) begin
      left[3] <= bottom_pending;
      corner <= corner_next;
    end
  end

  assign left_bottom = left[3];
  assign left_bottom_valid = left_valid[3];

  // collocated row 0 of a new frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
    end else if (frame_grant) begin
      fill_state <= FILL_CLEAR;
    end else begin
      case (fill_state)
        FILL_CLEAR: fill_state <= fill0_done ? FILL_CLEAR : FILL_WAIT;
        FILL_WAIT: fill_state <= fill0_done ? FILL_DONE : FILL_WAIT;
        default: fill_state <= fill_state;
      endcase
    end
  end

  assign fill_ready = fill_state == FILL_DONE;

  // list build of block P + 1
  assign start_build = build_pending & ~build_busy & (holdoff == 3'd0) & build_row_ready & fill_ready & ~frame_grant & ~bank_write;
  assign holdoff_set = frame_grant | bank_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
      lists_current <= 1'b0;
      build_start <= 1'b0;
    end else begin
      build_start <= start_build;
      if (holdoff_set) begin
        holdoff <= 3'd4;
        lists_current <= 1'b0;
      end else if (start_build) begin
        holdoff <= 3'd2;
        lists_current <= 1'b1;
      end else if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end
    end
  end

  assign lists_ok = lists_current & (holdoff == 3'd0);
  assign build_x = next_x;
  assign build_y = next_y;

  for (genvar r = 0; r < 4; r++) begin : g_left
    assign build_left[64*r +: 64] = left_valid[r] ? left[r] : UNAVAILABLE;
  end

  assign build_corner = corner_valid ? corner : UNAVAILABLE;

  // top-left entry of the block to the compressor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_valid <= 1'b0;
    end else if (accept & (row_q == 2'd0)) begin
      comp_valid <= 1'b1;
    end else if (comp_ready) begin
      comp_valid <= 1'b0;
    end
  end

  always_ff @(posedge row_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      comp_x <= '0;
      comp_y <= '0;
      comp_entry <= '0;
    end else if (accept) begin
      comp_x <= x_q;
      comp_y <= y_q;
      comp_entry <= data_q[63:0];
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_start_stream <= '0;
      row_done <= 1'b0;
      wb_dropped <= 1'b0;
    end else begin
      frame_start <= frame_grant;
      if (frame_grant) begin
        frame_start_stream <= frame_request_stream;
      end
      row_done <= bank_write & last_column;
      wb_dropped <= take & ~match;
    end
  end

  always_ff @(posedge row_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      row_done_y <= '0;
    end else if (bank_write & last_column) begin
      row_done_y <= y_q;
    end
  end

  // ready only while the compressor and the builder can take a new block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      md_wb_ready <= 1'b0;
    end else begin
      md_wb_ready <= awake & comp_ready & ~build_pending & ~build_busy & (holdoff == 3'd0) & ~start_build & ~frame_grant;
    end
  end

endmodule
