// Reference model of mvm, written from the interface specification
//
// API (import mvm_model_pkg::*; vectors are plain ints, already sign-extended)
//
// Formats
//   unpack_entry(e) / pack_entry(f)            motion entry <-> entry_fields_t
//   unpack_col_entry(c) / pack_col_entry(f)    collocated entry <-> col_fields_t
//   compress_entry(e, list)                    compressor conversion of one list
//   UNAVAILABLE_ENTRY, UNAVAILABLE_COL_ENTRY, UNAVAILABLE_BEAT, mismatch_beat()
//   slot(beat, s) / set_slot(beat, s, value)   64-bit slots of a response beat
//
// Scaling
//   scale_tx(td), distance_scale_factor(td, tb), scale_component(factor, mv),
//   scale_vector(mv, td, tb)
//
// Lists of one block (pure). Fill a block_inputs_t, or take one from
// mvm_model::block_inputs(x, y), and a config_t.
//   merge_candidates(in, cfg, pu)              five motion_t, 16-bit vectors
//   merge_response(in, cfg, pu)                the two MERGE beats
//   amvp_list(in, cfg, pu, list, target, q)    amvp_t, two vectors
//   amvp_response(in, cfg, pu, list, ref, q)   the AMVP beat, with the mismatch
//                                              rules on the announced index
//   q is md_req_motion, used by PUs 2 and 4 only.
//
// Whole block (class mvm_model)
//   Configuration: ring_write(address, data), ring_read(address) (STATUS reads
//   clear the sticky bits, bit 3 is commit_busy, BIST registers read 0),
//   capture_commit() once the core has taken a COMMIT, set_bank(stream, cfg)
//   to capture a bank directly, core_reset(), ring_reset().
//   Collocated memory: write_memory(address, word), read_memory(address)
//   (unwritten words read memory_default, the unavailable collocated entry),
//   set_col_entries(base, x, y, l0, l1), apply_write_burst(burst),
//   note_read_error(beat address) for a non-OKAY R beat of the current
//   frame's fill, note_write_error().
//   Events: apply_frame_start(stream, parity, refs) when the frame start takes
//   effect (returns 0 and changes nothing while the stream has no captured
//   bank), apply_writeback(stream, parity, x, y, row, refs, data) for every
//   accepted write-back beat (returns 0 when the block drops it).
//   Prediction: predict(port, kind, stream, parity, x, y, pu, list, ref,
//   motion, p) gives the response beats of any request, with P taken as p.
//   matches_any(observed, port, ..., motion, first_p, last_p) accepts a
//   response that some P in the window gives (SEED slot by slot). Per kind:
//   predict_read_above, predict_read_col, predict_seed, predict_merge,
//   predict_amvp, frame_start_response, and block_inputs(x, y) for the pure
//   list functions. Predict MERGE and AMVP once block (x, y) is P + 1.
//   AXI: expected_reads holds the AR address of every fill burst in order,
//   expected_writes every compressor burst (address and 15 beats), each
//   appended at the event that causes it. Pop them as the bursts appear. A
//   frame start empties expected_reads and adds rows 0 and 1.
//   State: pointer (P), frame_active, frame_stream, frame_parity, line,
//   line_row, left, left_block, corner, corner_block, written, refs_for,
//   pending, captured, captured_valid, active, wb_dropped, axr_error,
//   axw_error.
//
// The lists treat the vector of an unused list as zero, when comparing and
// when packing, as H.265 does. SEED compares raw bits 53:0, and a stored
// entry with both indices 7 takes no part in it. Every vector whose distance
// equals the target's is taken unscaled, spatial ones too. Registers 0x041
// and 0x043 hold address bits 15:10 in their own bits 15:10. A compressor
// row drains once the row-0 beat of its block 119 is accepted.
package mvm_model_pkg;

  typedef bit [63:0] entry_t;
  typedef bit [31:0] col_entry_t;
  typedef bit [255:0] beat_t;
  typedef bit [127:0] axi_beat_t;
  typedef beat_t response_t [$];

  localparam int COLUMNS = 120;
  localparam int ROWS = 68;
  localparam int BLOCKS = COLUMNS * ROWS;
  localparam int LINE_ENTRIES = 4 * COLUMNS;
  localparam int UNUSED_REF = 7;
  localparam int UNUSED_COL_REF = 15;
  localparam int ROW_STRIDE = 1024;
  localparam int BURST_BEATS = 15;
  localparam int BURST_BYTES = 16 * BURST_BEATS;

  localparam entry_t UNAVAILABLE_ENTRY = 64'h003F_0000_0000_0000;
  localparam col_entry_t UNAVAILABLE_COL_ENTRY = 32'hF000_0000;
  localparam beat_t UNAVAILABLE_BEAT = {4{UNAVAILABLE_ENTRY}};

  // Request kinds and ports
  localparam int KIND_READ_ABOVE = 0;
  localparam int KIND_READ_COL = 1;
  localparam int KIND_SEED = 2;
  localparam int KIND_MERGE = 3;
  localparam int KIND_AMVP = 4;
  localparam int KIND_FRAME_START = 5;
  localparam int PORT_CS = 0;
  localparam int PORT_FS = 1;
  localparam int PORT_MD = 2;

  // Neighbour positions
  localparam int A0 = 0;
  localparam int A1 = 1;
  localparam int B0 = 2;
  localparam int B1 = 3;
  localparam int B2 = 4;

  typedef struct {
    int x;
    int y;
  } vector_t;

  typedef struct {
    vector_t mv [2];
    int ref_index [2];
    int cost;
  } entry_fields_t;

  typedef struct {
    vector_t mv;
    int ref_index;
  } col_fields_t;

  // A neighbour or candidate. Unused lists hold reference 7 and vector 0.
  typedef struct {
    bit available;
    bit used [2];
    int ref_index [2];
    vector_t mv [2];
  } motion_t;

  typedef motion_t merge_candidates_t [5];

  typedef struct {
    vector_t candidate [2];
  } amvp_t;

  typedef struct {
    bit b_slice;
    int num_ref_idx [2];
    int distance [2][7];
    int col_distance [2][15];
    bit collocated_from_l0;
    bit no_backward_pred;
    bit tmvp_enable;
    bit [31:0] read_base;
    bit [31:0] write_base;
  } config_t;

  // Inputs of the lists of block (x, y). above[k + 1] is T[k], k = -1 to 4.
  // Geometry is applied again inside, so flags may be left set at the edges.
  typedef struct {
    int x;
    int y;
    entry_t left [4];
    bit left_available [4];
    entry_t above [6];
    bit above_available [6];
    col_entry_t centre [2];
    col_entry_t bottom_right [2];
    bit bottom_right_available;
    bit [29:0] refs;
  } block_inputs_t;

  typedef struct {
    bit [31:0] address;
    axi_beat_t data [BURST_BEATS];
  } write_burst_t;

  // Small helpers

  function automatic int clip3(int low, int high, int value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int sign(int value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  function automatic int sign_extend12(bit [11:0] value);
    return int'(signed'({{20{value[11]}}, value}));
  endfunction

  function automatic int sign_extend14(bit [13:0] value);
    return int'(signed'({{18{value[13]}}, value}));
  endfunction

  function automatic int block_index(int x, int y);
    return COLUMNS * y + x;
  endfunction

  function automatic bit vectors_equal(vector_t a, vector_t b);
    return a.x == b.x && a.y == b.y;
  endfunction

  function automatic vector_t zero_vector();
    vector_t v;
    v.x = 0;
    v.y = 0;
    return v;
  endfunction

  function automatic entry_t slot(beat_t beat, int index);
    return beat[64 * index +: 64];
  endfunction

  function automatic beat_t set_slot(beat_t beat, int index, entry_t value);
    beat_t result = beat;
    result[64 * index +: 64] = value;
    return result;
  endfunction

  function automatic beat_t mismatch_beat();
    beat_t beat = '0;
    beat[192] = 1'b1;
    return beat;
  endfunction

  // Formats

  function automatic entry_fields_t unpack_entry(entry_t e);
    entry_fields_t f;
    f.mv[0].x = sign_extend12(e[11:0]);
    f.mv[0].y = sign_extend12(e[23:12]);
    f.mv[1].x = sign_extend12(e[35:24]);
    f.mv[1].y = sign_extend12(e[47:36]);
    f.ref_index[0] = int'(e[50:48]);
    f.ref_index[1] = int'(e[53:51]);
    f.cost = int'(e[63:54]);
    return f;
  endfunction

  function automatic entry_t pack_entry(entry_fields_t f);
    entry_t e;
    e[11:0] = f.mv[0].x[11:0];
    e[23:12] = f.mv[0].y[11:0];
    e[35:24] = f.mv[1].x[11:0];
    e[47:36] = f.mv[1].y[11:0];
    e[50:48] = f.ref_index[0][2:0];
    e[53:51] = f.ref_index[1][2:0];
    e[63:54] = f.cost[9:0];
    return e;
  endfunction

  function automatic col_fields_t unpack_col_entry(col_entry_t c);
    col_fields_t f;
    f.mv.x = sign_extend14(c[13:0]);
    f.mv.y = sign_extend14(c[27:14]);
    f.ref_index = int'(c[31:28]);
    return f;
  endfunction

  function automatic col_entry_t pack_col_entry(col_fields_t f);
    col_entry_t c;
    c[13:0] = f.mv.x[13:0];
    c[27:14] = f.mv.y[13:0];
    c[31:28] = f.ref_index[3:0];
    return c;
  endfunction

  function automatic col_entry_t compress_entry(entry_t e, int list);
    entry_fields_t f = unpack_entry(e);
    col_fields_t c;
    c.mv = f.mv[list];
    c.ref_index = f.ref_index[list] == UNUSED_REF ? UNUSED_COL_REF : f.ref_index[list];
    return pack_col_entry(c);
  endfunction

  // Candidate view of an entry. Intra entries (both indices 7) are unavailable.
  function automatic motion_t motion_of_entry(entry_t e, bit available);
    entry_fields_t f = unpack_entry(e);
    motion_t m;
    for (int list = 0; list < 2; list++) begin
      m.used[list] = f.ref_index[list] != UNUSED_REF;
      m.ref_index[list] = f.ref_index[list];
      m.mv[list] = m.used[list] ? f.mv[list] : zero_vector();
    end
    m.available = available && (m.used[0] || m.used[1]);
    return m;
  endfunction

  function automatic motion_t unavailable_motion();
    return motion_of_entry(UNAVAILABLE_ENTRY, 1'b0);
  endfunction

  function automatic bit same_motion(motion_t a, motion_t b);
    for (int list = 0; list < 2; list++) begin
      if (a.used[list] != b.used[list]) return 0;
      if (a.ref_index[list] != b.ref_index[list]) return 0;
      if (!vectors_equal(a.mv[list], b.mv[list])) return 0;
    end
    return 1;
  endfunction

  // Merge candidate as a response slot. Bit 54 flags a used component
  // that does not fit 12 bits.
  function automatic entry_t merge_entry(motion_t m);
    entry_fields_t f;
    bit overflow = 0;
    for (int list = 0; list < 2; list++) begin
      f.mv[list] = m.used[list] ? m.mv[list] : zero_vector();
      f.ref_index[list] = m.used[list] ? m.ref_index[list] : UNUSED_REF;
      if (m.used[list] && (m.mv[list].x < -2048 || m.mv[list].x > 2047 ||
                           m.mv[list].y < -2048 || m.mv[list].y > 2047))
        overflow = 1;
    end
    f.cost = overflow ? 1 : 0;
    return pack_entry(f);
  endfunction

  // Scaling

  function automatic int scale_tx(int td);
    return (16384 + (magnitude(td) >>> 1)) / td;
  endfunction

  function automatic int distance_scale_factor(int td, int tb);
    return clip3(-4096, 4095, (tb * scale_tx(td) + 32) >>> 6);
  endfunction

  function automatic int scale_component(int factor, int mv);
    int product = factor * mv;
    return clip3(-32768, 32767, sign(product) * ((magnitude(product) + 127) >>> 8));
  endfunction

  // Equal distances take the vector as it is, as the HM decoder does for
  // spatial and temporal candidates alike. The formula alone gives a factor
  // of 255 or 257 for some |td| >= 72.
  function automatic vector_t scale_vector(vector_t mv, int td, int tb);
    vector_t result;
    int factor = distance_scale_factor(td, tb);
    if (td == tb) return mv;
    result.x = scale_component(factor, mv.x);
    result.y = scale_component(factor, mv.y);
    return result;
  endfunction

  // Target indices

  function automatic int announced_index(bit [29:0] refs, int pu, int list);
    return int'(refs[3 * (2 * pu + list) +: 3]);
  endfunction

  function automatic bit index_valid(int index, int list, config_t cfg);
    return index != UNUSED_REF && index < cfg.num_ref_idx[list];
  endfunction

  function automatic int build_index(bit [29:0] refs, int pu, int list, config_t cfg);
    int index = announced_index(refs, pu, list);
    return index_valid(index, list, cfg) ? index : 0;
  endfunction

  // Neighbours
  //
  // Source codes: 0 to 3 are L[i], 10 to 15 are T[-1] to T[4], 20 is Q and
  // 30 is unavailable.
  localparam int SOURCE_Q = 20;
  localparam int SOURCE_NONE = 30;
  localparam int NEIGHBOUR_SOURCE [5][5] = '{
    '{SOURCE_NONE, 3, 15, 14, 10},
    '{2, 1, 15, 14, 10},
    '{SOURCE_NONE, 3, SOURCE_NONE, SOURCE_Q, 1},
    '{SOURCE_NONE, 3, 13, 12, 10},
    '{SOURCE_NONE, SOURCE_Q, 15, 14, 12}
  };

  // In merge lists B1 of PU 2 and A1 of PU 4 are excluded.
  function automatic motion_t neighbour(block_inputs_t in, int pu, int position, entry_t q, bit merge);
    int source = NEIGHBOUR_SOURCE[pu][position];
    bit available;
    int k;

    if (source == SOURCE_NONE) return unavailable_motion();
    if (source == SOURCE_Q) return motion_of_entry(q, !merge);

    if (source < 4) begin
      available = in.x > 0 && in.left_available[source];
      return motion_of_entry(in.left[source], available);
    end

    k = source - 11;
    available = in.y > 0 && in.above_available[k + 1];
    if (k == -1 && in.x == 0) available = 0;
    if (k == 4 && in.x == COLUMNS - 1) available = 0;
    return motion_of_entry(in.above[k + 1], available);
  endfunction

  // Temporal candidate of list X with target distance tb
  function automatic bit temporal(block_inputs_t in, config_t cfg, int pu, int list, int tb,
                                  output vector_t mv);
    col_fields_t col [2];
    bit found = 0;
    int col_list;
    int td;

    mv = zero_vector();
    if (!cfg.tmvp_enable) return 0;

    if (pu == 1 && in.x < COLUMNS - 1 && in.bottom_right_available) begin
      col[0] = unpack_col_entry(in.bottom_right[0]);
      col[1] = unpack_col_entry(in.bottom_right[1]);
      found = col[0].ref_index != UNUSED_COL_REF || col[1].ref_index != UNUSED_COL_REF;
    end
    if (!found) begin
      col[0] = unpack_col_entry(in.centre[0]);
      col[1] = unpack_col_entry(in.centre[1]);
      found = col[0].ref_index != UNUSED_COL_REF || col[1].ref_index != UNUSED_COL_REF;
    end
    if (!found) return 0;

    if (col[0].ref_index == UNUSED_COL_REF) col_list = 1;
    else if (col[1].ref_index == UNUSED_COL_REF) col_list = 0;
    else if (cfg.no_backward_pred) col_list = list;
    else col_list = cfg.collocated_from_l0 ? 1 : 0;

    td = cfg.col_distance[col_list][col[col_list].ref_index];
    mv = scale_vector(col[col_list].mv, td, tb);
    return 1;
  endfunction

  // AMVP

  function automatic bit amvp_match(motion_t n, int list, int tb, config_t cfg, output vector_t mv);
    mv = zero_vector();
    if (!n.available) return 0;
    if (n.used[list] && cfg.distance[list][n.ref_index[list]] == tb) begin
      mv = n.mv[list];
      return 1;
    end
    if (n.used[1 - list] && cfg.distance[1 - list][n.ref_index[1 - list]] == tb) begin
      mv = n.mv[1 - list];
      return 1;
    end
    return 0;
  endfunction

  function automatic bit amvp_any(motion_t n, int list, int tb, config_t cfg, output vector_t mv);
    mv = zero_vector();
    if (!n.available) return 0;
    if (n.used[list]) begin
      mv = scale_vector(n.mv[list], cfg.distance[list][n.ref_index[list]], tb);
      return 1;
    end
    if (n.used[1 - list]) begin
      mv = scale_vector(n.mv[1 - list], cfg.distance[1 - list][n.ref_index[1 - list]], tb);
      return 1;
    end
    return 0;
  endfunction

  function automatic amvp_t amvp_list(block_inputs_t in, config_t cfg, int pu, int list, int target,
                                      entry_t q);
    amvp_t result;
    motion_t a [2];
    motion_t b [3];
    vector_t mv;
    vector_t mv_a = zero_vector();
    vector_t mv_b = zero_vector();
    vector_t mv_col = zero_vector();
    bit available_a = 0;
    bit available_b = 0;
    bit available_col = 0;
    bit is_scaled;
    int tb = cfg.distance[list][target];
    int count = 0;

    a[0] = neighbour(in, pu, A0, q, 0);
    a[1] = neighbour(in, pu, A1, q, 0);
    b[0] = neighbour(in, pu, B0, q, 0);
    b[1] = neighbour(in, pu, B1, q, 0);
    b[2] = neighbour(in, pu, B2, q, 0);
    is_scaled = a[0].available || a[1].available;

    // Left candidate
    for (int k = 0; k < 2 && !available_a; k++)
      if (amvp_match(a[k], list, tb, cfg, mv)) begin
        mv_a = mv;
        available_a = 1;
      end
    for (int k = 0; k < 2 && !available_a; k++)
      if (amvp_any(a[k], list, tb, cfg, mv)) begin
        mv_a = mv;
        available_a = 1;
      end

    // Above candidate
    for (int k = 0; k < 3 && !available_b; k++)
      if (amvp_match(b[k], list, tb, cfg, mv)) begin
        mv_b = mv;
        available_b = 1;
      end

    if (!is_scaled && available_b) begin
      mv_a = mv_b;
      available_a = 1;
    end

    if (!is_scaled) begin
      available_b = 0;
      for (int k = 0; k < 3 && !available_b; k++)
        if (amvp_any(b[k], list, tb, cfg, mv)) begin
          mv_b = mv;
          available_b = 1;
        end
    end

    // Temporal candidate
    if (!(available_a && available_b && !vectors_equal(mv_a, mv_b)))
      available_col = temporal(in, cfg, pu, list, tb, mv_col);

    // Assemble
    result.candidate[0] = zero_vector();
    result.candidate[1] = zero_vector();
    if (available_a) begin
      result.candidate[count] = mv_a;
      count++;
    end
    if (available_b && !(available_a && vectors_equal(mv_a, mv_b))) begin
      result.candidate[count] = mv_b;
      count++;
    end
    if (available_col && count < 2) begin
      result.candidate[count] = mv_col;
      count++;
    end
    return result;
  endfunction

  function automatic beat_t amvp_beat(amvp_t list);
    beat_t beat = '0;
    for (int i = 0; i < 2; i++) begin
      beat[64 * i +: 16] = list.candidate[i].x[15:0];
      beat[64 * i + 16 +: 16] = list.candidate[i].y[15:0];
    end
    return beat;
  endfunction

  // AMVP response of block P + 1. requested is md_req_ref.
  function automatic beat_t amvp_response(block_inputs_t in, config_t cfg, int pu, int list,
                                          int requested, entry_t q);
    int announced;
    if (pu > 4) return mismatch_beat();
    if (list == 1 && !cfg.b_slice) return mismatch_beat();
    announced = announced_index(in.refs, pu, list);
    if (requested != announced || !index_valid(announced, list, cfg)) return mismatch_beat();
    return amvp_beat(amvp_list(in, cfg, pu, list, announced, q));
  endfunction

  // Merge

  localparam int COMBINED_L0 [12] = '{0, 1, 0, 2, 1, 2, 0, 3, 1, 3, 2, 3};
  localparam int COMBINED_L1 [12] = '{1, 0, 2, 0, 2, 1, 3, 0, 3, 1, 3, 2};

  function automatic merge_candidates_t merge_candidates(block_inputs_t in, config_t cfg, int pu);
    merge_candidates_t list;
    motion_t n [5];
    motion_t candidate;
    bit keep [5];
    vector_t mv;
    int count = 0;
    int original;
    int reference_count;

    for (int position = 0; position < 5; position++)
      n[position] = neighbour(in, pu, position, UNAVAILABLE_ENTRY, 1);

    // Spatial, in the order A1, B1, B0, A0, B2
    keep[A1] = n[A1].available;
    keep[B1] = n[B1].available && !(n[A1].available && same_motion(n[A1], n[B1]));
    keep[B0] = n[B0].available && !(n[B1].available && same_motion(n[B1], n[B0]));
    keep[A0] = n[A0].available && !(n[A1].available && same_motion(n[A1], n[A0]));
    keep[B2] = n[B2].available && !(n[A1].available && same_motion(n[A1], n[B2]))
               && !(n[B1].available && same_motion(n[B1], n[B2]))
               && !(keep[A0] && keep[A1] && keep[B0] && keep[B1]);
    foreach (keep[position]) list[position] = unavailable_motion();
    if (keep[A1]) list[count++] = n[A1];
    if (keep[B1]) list[count++] = n[B1];
    if (keep[B0]) list[count++] = n[B0];
    if (keep[A0]) list[count++] = n[A0];
    if (keep[B2]) list[count++] = n[B2];

    // Temporal, target index 0 of each list
    if (count < 5) begin
      candidate = unavailable_motion();
      for (int l = 0; l < (cfg.b_slice ? 2 : 1); l++)
        if (temporal(in, cfg, pu, l, cfg.distance[l][0], mv)) begin
          candidate.used[l] = 1;
          candidate.ref_index[l] = 0;
          candidate.mv[l] = mv;
        end
      if (candidate.used[0] || candidate.used[1]) begin
        candidate.available = 1;
        list[count++] = candidate;
      end
    end

    // Combined bi-predictive
    original = count;
    if (cfg.b_slice && original > 1 && original < 5)
      for (int index = 0; index < original * (original - 1) && count < 5; index++) begin
        motion_t first = list[COMBINED_L0[index]];
        motion_t second = list[COMBINED_L1[index]];
        if (first.used[0] && second.used[1] &&
            (cfg.distance[0][first.ref_index[0]] != cfg.distance[1][second.ref_index[1]] ||
             !vectors_equal(first.mv[0], second.mv[1]))) begin
          candidate.available = 1;
          candidate.used[0] = 1;
          candidate.used[1] = 1;
          candidate.ref_index[0] = first.ref_index[0];
          candidate.ref_index[1] = second.ref_index[1];
          candidate.mv[0] = first.mv[0];
          candidate.mv[1] = second.mv[1];
          list[count++] = candidate;
        end
      end

    // Zero candidates
    reference_count = cfg.b_slice && cfg.num_ref_idx[1] < cfg.num_ref_idx[0] ?
                      cfg.num_ref_idx[1] : cfg.num_ref_idx[0];
    for (int zero = 0; count < 5; zero++) begin
      int index = zero < reference_count ? zero : 0;
      candidate.available = 1;
      candidate.used[0] = 1;
      candidate.ref_index[0] = index;
      candidate.mv[0] = zero_vector();
      candidate.used[1] = cfg.b_slice;
      candidate.ref_index[1] = cfg.b_slice ? index : UNUSED_REF;
      candidate.mv[1] = zero_vector();
      list[count++] = candidate;
    end
    return list;
  endfunction

  function automatic response_t merge_beats(merge_candidates_t list);
    response_t beats;
    beat_t beat = '0;
    for (int i = 0; i < 4; i++)
      beat = set_slot(beat, i, merge_entry(list[i]));
    beats.push_back(beat);
    beat = '0;
    beat = set_slot(beat, 0, merge_entry(list[4]));
    beats.push_back(beat);
    return beats;
  endfunction

  function automatic response_t merge_response(block_inputs_t in, config_t cfg, int pu);
    response_t beats;
    if (pu > 4) begin
      beats.push_back(mismatch_beat());
      return beats;
    end
    return merge_beats(merge_candidates(in, cfg, pu));
  endfunction

  function automatic bit intra_entry(entry_t e);
    return e[50:48] == UNUSED_REF && e[53:51] == UNUSED_REF;
  endfunction

  // SEED beat 0 from the four neighbours as the position rules give them.
  // Pruning compares the entries before pruning, bits 53:0. A stored intra
  // entry is returned as the unavailable entry, whatever its cost field.
  function automatic beat_t seed_spatial_beat(entry_t a1, bit a1_available, entry_t b1, bit b1_available,
                                              entry_t b0, bit b0_available, entry_t b2, bit b2_available);
    bit has_a1 = a1_available && !intra_entry(a1);
    bit has_b1 = b1_available && !intra_entry(b1);
    bit has_b0 = b0_available && !intra_entry(b0);
    bit has_b2 = b2_available && !intra_entry(b2);
    bit keep_b1 = has_b1 && !(has_a1 && a1[53:0] == b1[53:0]);
    bit keep_b0 = has_b0 && !(has_b1 && b1[53:0] == b0[53:0]);
    bit keep_b2 = has_b2 && !(has_a1 && a1[53:0] == b2[53:0])
                  && !(has_b1 && b1[53:0] == b2[53:0]);
    beat_t beat;
    beat[63:0] = has_a1 ? a1 : UNAVAILABLE_ENTRY;
    beat[127:64] = keep_b1 ? b1 : UNAVAILABLE_ENTRY;
    beat[191:128] = keep_b0 ? b0 : UNAVAILABLE_ENTRY;
    beat[255:192] = keep_b2 ? b2 : UNAVAILABLE_ENTRY;
    return beat;
  endfunction

  function automatic beat_t col_beat(col_entry_t l0, col_entry_t l1);
    beat_t beat = '0;
    beat[31:0] = l0;
    beat[95:64] = l1;
    return beat;
  endfunction

  function automatic bit responses_equal(response_t a, response_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  // Configuration registers

  function automatic config_t empty_config();
    config_t cfg;
    cfg.b_slice = 0;
    cfg.num_ref_idx[0] = 0;
    cfg.num_ref_idx[1] = 0;
    foreach (cfg.distance[l, r]) cfg.distance[l][r] = 0;
    foreach (cfg.col_distance[l, r]) cfg.col_distance[l][r] = 0;
    cfg.collocated_from_l0 = 0;
    cfg.no_backward_pred = 0;
    cfg.tmvp_enable = 0;
    cfg.read_base = '0;
    cfg.write_base = '0;
    return cfg;
  endfunction

  function automatic int signed_byte(bit [15:0] data);
    return int'(signed'(data[7:0]));
  endfunction

  // Writes a pending-bank register. Other addresses leave cfg unchanged.
  function automatic config_t write_register(config_t cfg, int address, bit [15:0] data);
    config_t result = cfg;
    if (address == 'h010) begin
      result.b_slice = data[0];
      result.num_ref_idx[0] = int'(data[3:1]);
      result.num_ref_idx[1] = int'(data[6:4]);
      result.collocated_from_l0 = data[7];
      result.no_backward_pred = data[8];
      result.tmvp_enable = data[9];
    end
    else if (address >= 'h011 && address <= 'h017) result.distance[0][address - 'h011] = signed_byte(data);
    else if (address >= 'h018 && address <= 'h01E) result.distance[1][address - 'h018] = signed_byte(data);
    else if (address >= 'h020 && address <= 'h02E) result.col_distance[0][address - 'h020] = signed_byte(data);
    else if (address >= 'h030 && address <= 'h03E) result.col_distance[1][address - 'h030] = signed_byte(data);
    else if (address == 'h040) result.read_base[31:16] = data;
    else if (address == 'h041) result.read_base[15:10] = data[15:10];
    else if (address == 'h042) result.write_base[31:16] = data;
    else if (address == 'h043) result.write_base[15:10] = data[15:10];
    return result;
  endfunction

  function automatic bit [15:0] read_register(config_t cfg, int address);
    bit [15:0] data = '0;
    if (address == 'h010) begin
      data[0] = cfg.b_slice;
      data[3:1] = cfg.num_ref_idx[0][2:0];
      data[6:4] = cfg.num_ref_idx[1][2:0];
      data[7] = cfg.collocated_from_l0;
      data[8] = cfg.no_backward_pred;
      data[9] = cfg.tmvp_enable;
    end
    else if (address >= 'h011 && address <= 'h017) data[7:0] = cfg.distance[0][address - 'h011][7:0];
    else if (address >= 'h018 && address <= 'h01E) data[7:0] = cfg.distance[1][address - 'h018][7:0];
    else if (address >= 'h020 && address <= 'h02E) data[7:0] = cfg.col_distance[0][address - 'h020][7:0];
    else if (address >= 'h030 && address <= 'h03E) data[7:0] = cfg.col_distance[1][address - 'h030][7:0];
    else if (address == 'h040) data = cfg.read_base[31:16];
    else if (address == 'h041) data[15:10] = cfg.read_base[15:10];
    else if (address == 'h042) data = cfg.write_base[31:16];
    else if (address == 'h043) data[15:10] = cfg.write_base[15:10];
    return data;
  endfunction

  // AXI addresses of a collocated row, one per burst
  function automatic bit [31:0] burst_address(bit [31:0] base, int y, int burst);
    return base + 32'(ROW_STRIDE * y + BURST_BYTES * burst);
  endfunction

  // Visible state of the whole block
  class mvm_model;

    // Configuration
    config_t pending;
    config_t captured [4];
    bit captured_valid [4];
    config_t active;
    bit commit_busy;
    int commit_stream;

    // Sticky status
    bit wb_dropped;
    bit axr_error;
    bit axw_error;

    // Current frame
    bit frame_active;
    int frame_stream;
    bit frame_parity;
    int pointer;
    bit [29:0] refs_for [BLOCKS];

    // Every accepted write-back entry of the current frame, 4 * row + column
    entry_t written [BLOCKS][16];

    // Line store, left column and corner as the block holds them
    entry_t line [LINE_ENTRIES];
    int line_row [LINE_ENTRIES];
    entry_t left [4];
    int left_block [4];
    entry_t corner;
    int corner_block;

    // Collocated memory, word per byte address
    bit [31:0] memory [bit [31:0]];
    bit [31:0] memory_default;
    bit read_error [bit [31:0]];

    // Compressor staging
    bit stage_open;
    int stage_row;
    bit [31:0] stage_base;
    entry_t stage [COLUMNS];

    // AXI bursts still to come
    bit [31:0] expected_reads [$];
    write_burst_t expected_writes [$];

    function new();
      memory_default = UNAVAILABLE_COL_ENTRY;
      foreach (line[i]) begin
        line[i] = UNAVAILABLE_ENTRY;
        line_row[i] = -1;
      end
      ring_reset();
      core_reset();
    endfunction

    // Resets

    function void core_reset();
      foreach (captured_valid[s]) captured_valid[s] = 0;
      active = empty_config();
      wb_dropped = 0;
      axr_error = 0;
      axw_error = 0;
      frame_active = 0;
      frame_stream = 0;
      frame_parity = 0;
      pointer = -1;
      clear_left();
      stage_open = 0;
      read_error.delete();
      expected_reads.delete();
      expected_writes.delete();
    endfunction

    function void ring_reset();
      pending = empty_config();
      commit_busy = 0;
      commit_stream = 0;
    endfunction

    function void clear_left();
      foreach (left[i]) begin
        left[i] = UNAVAILABLE_ENTRY;
        left_block[i] = -1;
      end
      corner = UNAVAILABLE_ENTRY;
      corner_block = -1;
    endfunction

    // Ring registers

    function void ring_write(int address, bit [15:0] data);
      if (address == 'h002) begin
        if (!commit_busy) begin
          commit_busy = 1;
          commit_stream = int'(data[1:0]);
        end
      end
      else begin
        pending = write_register(pending, address, data);
      end
    endfunction

    // Call once the core has taken the COMMIT (STATUS bit 3 low again)
    function void capture_commit();
      if (!commit_busy) return;
      captured[commit_stream] = pending;
      captured_valid[commit_stream] = 1;
      commit_busy = 0;
    endfunction

    function void set_bank(int stream, config_t cfg);
      captured[stream] = cfg;
      captured_valid[stream] = 1;
    endfunction

    function bit [15:0] ring_read(int address);
      bit [15:0] data = '0;
      if (address == 'h000) return 16'h4D56;
      if (address == 'h001) begin
        data[0] = wb_dropped;
        data[1] = axr_error;
        data[2] = axw_error;
        data[3] = commit_busy;
        foreach (captured_valid[s]) data[4 + s] = captured_valid[s];
        wb_dropped = 0;
        axr_error = 0;
        axw_error = 0;
        return data;
      end
      return read_register(pending, address);
    endfunction

    // Collocated memory

    function void write_memory(bit [31:0] address, bit [31:0] word);
      memory[address & ~32'd3] = word;
    endfunction

    function bit [31:0] read_memory(bit [31:0] address);
      bit [31:0] word_address = address & ~32'd3;
      return memory.exists(word_address) ? memory[word_address] : memory_default;
    endfunction

    function void set_col_entries(bit [31:0] base, int x, int y, col_entry_t l0, col_entry_t l1);
      write_memory(base + 32'(ROW_STRIDE * y + 8 * x), l0);
      write_memory(base + 32'(ROW_STRIDE * y + 8 * x + 4), l1);
    endfunction

    function void apply_write_burst(write_burst_t burst);
      for (int beat = 0; beat < BURST_BEATS; beat++)
        for (int word = 0; word < 4; word++)
          write_memory(burst.address + 32'(16 * beat + 4 * word), burst.data[beat][32 * word +: 32]);
    endfunction

    function void note_read_error(bit [31:0] address);
      read_error[address & ~32'd15] = 1;
      axr_error = 1;
    endfunction

    function void note_write_error();
      axw_error = 1;
    endfunction

    function col_entry_t col_word(int x, int y, int list);
      bit [31:0] address = active.read_base + 32'(ROW_STRIDE * y + 8 * x + 4 * list);
      if (read_error.exists(address & ~32'd15)) return UNAVAILABLE_COL_ENTRY;
      return read_memory(address);
    endfunction

    function bit row_released(int y, int p);
      return p + 1 >= COLUMNS * (y + 1);
    endfunction

    function void expect_fill(int y);
      for (int burst = 0; burst < 4; burst++)
        expected_reads.push_back(burst_address(active.read_base, y, burst));
    endfunction

    // Frame start, when it takes effect. Returns 0 while the stream has no
    // captured bank, and changes nothing then. Fills of the previous frame
    // still expected are dropped from expected_reads.
    function bit apply_frame_start(int stream, bit parity, bit [29:0] refs);
      if (!captured_valid[stream]) return 0;
      active = captured[stream];
      frame_active = 1;
      frame_stream = stream;
      frame_parity = parity;
      pointer = -1;
      refs_for[0] = refs;
      clear_left();
      read_error.delete();
      stage_open = 0;
      expected_reads.delete();
      expect_fill(0);
      expect_fill(1);
      return 1;
    endfunction

    // Write-back beat. Returns 0 when the block drops it.
    function bit apply_writeback(int stream, bit parity, int x, int y, int row, bit [29:0] refs, beat_t data);
      int n = block_index(x, y);

      if (!frame_active || stream != frame_stream || parity != frame_parity ||
          x >= COLUMNS || y >= ROWS || n != pointer + 1) begin
        wb_dropped = 1;
        return 0;
      end

      for (int s = 0; s < 4; s++)
        written[n][4 * row + s] = slot(data, s);
      left[row] = slot(data, 3);
      left_block[row] = n;

      if (row == 0) stage_entry(x, y, slot(data, 0));

      if (row == 3) begin
        corner = line[4 * x + 3];
        corner_block = n;
        for (int s = 0; s < 4; s++) begin
          line[4 * x + s] = slot(data, s);
          line_row[4 * x + s] = y;
        end
        if (n + 1 < BLOCKS) refs_for[n + 1] = refs;
        pointer = n;
        if (x == COLUMNS - 1 && y + 2 < ROWS) expect_fill(y + 2);
      end
      return 1;
    endfunction

    // Compressor

    function void stage_entry(int x, int y, entry_t e);
      write_burst_t burst;

      if (x == 0) begin
        stage_open = 1;
        stage_row = y;
        stage_base = active.write_base;
      end
      if (!stage_open) return;
      stage[x] = e;
      if (x != COLUMNS - 1) return;

      for (int b = 0; b < 4; b++) begin
        burst.address = burst_address(stage_base, stage_row, b);
        for (int k = 0; k < BURST_BEATS; k++) begin
          int first = 30 * b + 2 * k;
          burst.data[k] = {compress_entry(stage[first + 1], 1), compress_entry(stage[first + 1], 0),
                           compress_entry(stage[first], 1), compress_entry(stage[first], 0)};
        end
        expected_writes.push_back(burst);
      end
      stage_open = 0;
    endfunction

    // Inputs of the lists of block (x, y), once it is P + 1
    function block_inputs_t block_inputs(int x, int y);
      block_inputs_t in;
      int n = block_index(x, y);

      in.x = x;
      in.y = y;
      for (int i = 0; i < 4; i++) begin
        in.left_available[i] = x > 0;
        in.left[i] = x > 0 ? written[n - 1][4 * i + 3] : UNAVAILABLE_ENTRY;
      end
      for (int k = -1; k <= 4; k++) begin
        int column = 4 * x + k;
        in.above_available[k + 1] = y > 0 && column >= 0 && column < LINE_ENTRIES;
        in.above[k + 1] = in.above_available[k + 1] ?
                          written[block_index(column / 4, y - 1)][12 + column % 4] : UNAVAILABLE_ENTRY;
      end
      in.centre[0] = col_word(x, y, 0);
      in.centre[1] = col_word(x, y, 1);
      in.bottom_right_available = x < COLUMNS - 1;
      in.bottom_right[0] = in.bottom_right_available ? col_word(x + 1, y, 0) : UNAVAILABLE_COL_ENTRY;
      in.bottom_right[1] = in.bottom_right_available ? col_word(x + 1, y, 1) : UNAVAILABLE_COL_ENTRY;
      in.refs = refs_for[n];
      return in;
    endfunction

    // Responses, with P taken as p

    function bit above_available(int x, int y, int p);
      return y > 0 && x >= 0 && x < COLUMNS && block_index(x, y - 1) <= p && block_index(x, y) > p;
    endfunction

    function beat_t predict_read_above(int x, int y, int p);
      beat_t beat = UNAVAILABLE_BEAT;
      if (above_available(x, y, p))
        for (int s = 0; s < 4; s++)
          beat = set_slot(beat, s, written[block_index(x, y - 1)][12 + s]);
      return beat;
    endfunction

    function beat_t predict_read_col(int x, int y, int p);
      if (row_released(y, p)) return col_beat(UNAVAILABLE_COL_ENTRY, UNAVAILABLE_COL_ENTRY);
      return col_beat(col_word(x, y, 0), col_word(x, y, 1));
    endfunction

    function response_t predict_seed(int x, int y, int p);
      response_t beats;
      int n = block_index(x, y);
      bit a1_available = x > 0 && p == n - 1;
      bit b1_available = above_available(x, y, p);
      bit b0_available = x < COLUMNS - 1 && above_available(x + 1, y, p);
      bit b2_available = x > 0 && y > 0 && block_index(x - 1, y - 1) <= p && p < n;
      entry_t a1 = a1_available ? written[n - 1][15] : UNAVAILABLE_ENTRY;
      entry_t b1 = b1_available ? written[block_index(x, y - 1)][15] : UNAVAILABLE_ENTRY;
      entry_t b0 = b0_available ? written[block_index(x + 1, y - 1)][12] : UNAVAILABLE_ENTRY;
      entry_t b2 = b2_available ? written[block_index(x - 1, y - 1)][15] : UNAVAILABLE_ENTRY;

      beats.push_back(seed_spatial_beat(a1, a1_available, b1, b1_available, b0, b0_available, b2, b2_available));
      beats.push_back(predict_read_col(x, y, p));
      return beats;
    endfunction

    function response_t predict_merge(int pu, int x, int y, int p);
      response_t beats;
      if (block_index(x, y) <= p) begin
        beats.push_back(mismatch_beat());
        return beats;
      end
      return merge_response(block_inputs(x, y), active, pu);
    endfunction

    function beat_t predict_amvp(int pu, int list, int target, entry_t motion, int x, int y, int p);
      if (block_index(x, y) <= p) return mismatch_beat();
      return amvp_response(block_inputs(x, y), active, pu, list, target, motion);
    endfunction

    function beat_t frame_start_response(int stream, bit parity);
      beat_t beat = '0;
      beat[1:0] = stream[1:0];
      beat[2] = parity;
      return beat;
    endfunction

    // Any request. stream and parity matter only for FRAME_START, the
    // others are taken to name the current frame.
    function response_t predict(int port, int kind, int stream, bit parity, int x, int y, int pu, int list,
                                int target, entry_t motion, int p);
      response_t beats;
      if (kind > KIND_FRAME_START || (port != PORT_MD && kind >= KIND_MERGE)) begin
        beats.push_back(UNAVAILABLE_BEAT);
        return beats;
      end
      case (kind)
        KIND_READ_ABOVE: beats.push_back(predict_read_above(x, y, p));
        KIND_READ_COL: beats.push_back(predict_read_col(x, y, p));
        KIND_SEED: beats = predict_seed(x, y, p);
        KIND_MERGE: beats = predict_merge(pu, x, y, p);
        KIND_AMVP: beats.push_back(predict_amvp(pu, list, target, motion, x, y, p));
        default: beats.push_back(frame_start_response(stream, parity));
      endcase
      return beats;
    endfunction

    // True when some P from first_pointer to last_pointer gives observed.
    // SEED slots are matched one by one, since each may see its own P.
    function bit matches_any(response_t observed, int port, int kind, int stream, bit parity, int x, int y,
                             int pu, int list, int target, entry_t motion, int first_pointer, int last_pointer);
      response_t expected;
      bit slot_found [8];

      if (kind == KIND_SEED) begin
        if (observed.size() != 2) return 0;
        foreach (slot_found[i]) slot_found[i] = 0;
        for (int p = first_pointer; p <= last_pointer; p++) begin
          expected = predict(port, kind, stream, parity, x, y, pu, list, target, motion, p);
          for (int i = 0; i < 8; i++)
            if (slot(observed[i / 4], i % 4) == slot(expected[i / 4], i % 4)) slot_found[i] = 1;
        end
        foreach (slot_found[i]) if (!slot_found[i]) return 0;
        return 1;
      end

      for (int p = first_pointer; p <= last_pointer; p++) begin
        expected = predict(port, kind, stream, parity, x, y, pu, list, target, motion, p);
        if (responses_equal(expected, observed)) return 1;
      end
      return 0;
    endfunction

  endclass

endpackage
