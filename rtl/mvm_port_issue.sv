// Request decode for one client port
//
// Works out from the head request and the frame state whether the request
// can go now, which banks, collocated read or list read it needs, and the
// pipeline records of its one or two beats. Availability is judged from the
// write-back pointer in this cycle, the cycle before the bank read. The banks
// of a read are claimed whether or not its entries turn out available, so
// that the pointer compare stays off the grant path. A frame start may take
// effect from the head, or from behind a head request that names its frame.
module mvm_port_issue #(
  parameter bit MODE_DECISION = 1'b0
) (
  input  logic           head_valid,
  input  logic [2:0]     kind,
  input  logic [1:0]     stream,
  input  logic           parity,
  input  logic [6:0]     x,
  input  logic [6:0]     y,
  input  logic [2:0]     pu,
  input  logic           list,
  input  logic [2:0]     ref_index,

  input  logic           frame_valid,
  input  logic [1:0]     frame_stream,
  input  logic           frame_parity,
  input  logic           fill_ready,
  input  logic [12:0]    next_index,
  input  logic [6:0]     next_y,
  input  logic           left_valid,
  input  logic           corner_valid,
  input  logic           lists_ok,
  input  logic [14:0]    list_ready,
  input  logic [29:0]    build_refs,
  input  logic           bslice,
  input  logic [2:0]     nref0,
  input  logic [2:0]     nref1,
  input  logic           frame_taken,
  input  logic           start_behind,
  input  logic [1:0]     start_stream,
  input  logic           start_parity,

  output logic           want,
  output logic           want_frame,
  output logic           two_beats,
  output logic [7:0]     bank_mask,
  output logic [7:0][5:0] bank_addr,
  output logic           col_need,
  output logic           list_need,
  output logic [15:0]    record_first,
  output logic [15:0]    record_second
);

  localparam logic [2:0] KIND_ABOVE = 3'd0;
  localparam logic [2:0] KIND_COL = 3'd1;
  localparam logic [2:0] KIND_SEED = 3'd2;
  localparam logic [2:0] KIND_MERGE = 3'd3;
  localparam logic [2:0] KIND_AMVP = 3'd4;
  localparam logic [2:0] KIND_FRAME = 3'd5;

  localparam logic [2:0] SRC_ABOVE = 3'd0;
  localparam logic [2:0] SRC_SEED = 3'd1;
  localparam logic [2:0] SRC_COL = 3'd2;
  localparam logic [2:0] SRC_HOLD = 3'd3;
  localparam logic [2:0] SRC_LIST = 3'd4;
  localparam logic [2:0] SRC_CONST = 3'd5;

  localparam logic [1:0] CONST_UNAVAILABLE = 2'd0;
  localparam logic [1:0] CONST_MISMATCH = 2'd1;
  localparam logic [1:0] CONST_ACK = 2'd2;

  logic [13:0] index;
  logic [13:0] next;
  logic        frame_ok;
  logic        started;
  logic        start_early;
  logic        above_ok;
  logic        a1_ok;
  logic        b0_ok;
  logic        b2_ok;
  logic        b2_corner;
  logic        gone;
  logic [5:0]  base;
  logic        pu_ok;
  logic [3:0]  amvp_slot;
  logic [2:0]  announced;
  logic [2:0]  active_count;
  logic        amvp_bad;
  logic        block_past;
  logic        block_now;
  logic [47:0] refs_wide;
  logic [15:0] ready_wide;

  // raster positions
  assign index = {y, 7'd0} - {4'd0, y, 3'd0} + {7'd0, x};
  assign next = {1'b0, next_index};

  assign started = frame_valid & (stream == frame_stream) & (parity == frame_parity);
  assign frame_ok = started & fill_ready;

  // A head request for a frame not yet started can only be served once the
  // frame start queued behind it takes effect, so that start goes ahead of
  // it. Its acknowledge still leaves in request order.
  assign start_early = MODE_DECISION & start_behind & ~frame_taken & ~started & (stream == start_stream) & (parity == start_parity);

  // availability of the above row and the seed neighbours
  assign above_ok = (y != 7'd0) & (index - 14'd120 < next) & (index >= next);
  assign a1_ok = (x != 7'd0) & (next == index) & left_valid;
  assign b0_ok = (x != 7'd119) & (y != 7'd0) & (index - 14'd119 < next) & (index + 14'd1 >= next);
  assign b2_corner = (next == index) & corner_valid;
  assign b2_ok = (x != 7'd0) & (y != 7'd0) & (index - 14'd121 < next) & ((index - 14'd1 >= next) | b2_corner);
  // The pointer's column is below 120, so its index has passed the whole
  // row exactly when its row is greater. The row compare is kept off the
  // raster arithmetic because it decides the collocated claim at arbitration.
  assign gone = next_y > y;

  assign base = x[6:1];

  // list checks
  assign pu_ok = pu <= 3'd4;
  assign amvp_slot = {pu, 1'b0} + {3'd0, list};
  assign refs_wide = {18'd0, build_refs};
  assign ready_wide = {1'b0, list_ready};
  assign announced = refs_wide[3*amvp_slot +: 3];
  assign active_count = list ? nref1 : nref0;
  assign amvp_bad = (ref_index != announced) | (announced >= active_count) | (list & ~bslice);
  assign block_past = index < next;
  assign block_now = index == next;

  always_comb begin
    want = 1'b0;
    want_frame = 1'b0;
    two_beats = 1'b0;
    bank_mask = '0;
    col_need = 1'b0;
    list_need = 1'b0;
    record_first = '0;
    record_second = '0;
    for (int b = 0; b < 8; b++) begin
      bank_addr[b] = base;
    end

    // fields: 0 last, 3:1 source, 4 half, 8:5 available, 9 corner,
    // 10 gone, 12:11 constant, 15:13 stream and parity
    record_first[0] = 1'b1;
    record_first[3:1] = SRC_CONST;
    record_first[4] = x[0];
    record_first[12:11] = CONST_UNAVAILABLE;
    record_first[15:13] = {parity, stream};
    record_second[0] = 1'b1;
    record_second[4] = x[0];
    record_second[10] = gone;

    case (kind)
      KIND_ABOVE: begin
        want = frame_ok;
        record_first[3:1] = SRC_ABOVE;
        record_first[8:5] = {4{above_ok}};
        bank_mask = x[0] ? 8'hF0 : 8'h0F;
      end

      KIND_COL: begin
        want = frame_ok;
        record_first[3:1] = SRC_COL;
        record_first[10] = gone;
        col_need = ~gone;
      end

      KIND_SEED: begin
        want = frame_ok;
        two_beats = 1'b1;
        record_first[0] = 1'b0;
        record_first[3:1] = SRC_SEED;
        record_first[8:5] = {b2_ok, b0_ok, above_ok, a1_ok};
        record_first[9] = b2_corner;
        record_second[3:1] = SRC_HOLD;
        col_need = ~gone;
        bank_mask = x[0] ? 8'h89 : 8'h98;
        bank_addr[0] = base + 6'd1;
        bank_addr[7] = x[0] ? base : base - 6'd1;
      end

      KIND_MERGE: begin
        if (MODE_DECISION) begin
          if (block_past | ~pu_ok) begin
            want = frame_ok;
            record_first[12:11] = CONST_MISMATCH;
          end else begin
            want = frame_ok & block_now & lists_ok & ready_wide[{1'b0, pu}];
            two_beats = 1'b1;
            list_need = 1'b1;
            record_first[0] = 1'b0;
            record_first[3:1] = SRC_LIST;
            record_second[3:1] = SRC_LIST;
          end
        end else begin
          want = 1'b1;
        end
      end

      KIND_AMVP: begin
        if (MODE_DECISION) begin
          if (block_past | ~pu_ok | (block_now & amvp_bad)) begin
            want = frame_ok;
            record_first[12:11] = CONST_MISMATCH;
          end else begin
            want = frame_ok & block_now & lists_ok & ready_wide[amvp_slot + 4'd5];
            list_need = 1'b1;
            record_first[3:1] = SRC_LIST;
          end
        end else begin
          want = 1'b1;
        end
      end

      KIND_FRAME: begin
        if (MODE_DECISION) begin
          want_frame = ~frame_taken;
          want = frame_taken & fill_ready;
          record_first[12:11] = CONST_ACK;
        end else begin
          want = 1'b1;
        end
      end

      default: begin
        want = 1'b1;
      end
    endcase

    if (kind <= KIND_AMVP) begin
      want_frame = start_early;
    end

    want = want & head_valid;
    want_frame = want_frame & head_valid;
  end

endmodule
