// Hand cases for the reference model
module mvm_model_test;
  import mvm_model_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(string name, bit condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic entry_t motion_entry(int mv0x, int mv0y, int ref0, int mv1x, int mv1y, int ref1);
    entry_fields_t f;
    f.mv[0].x = mv0x;
    f.mv[0].y = mv0y;
    f.mv[1].x = mv1x;
    f.mv[1].y = mv1y;
    f.ref_index[0] = ref0;
    f.ref_index[1] = ref1;
    f.cost = 0;
    return pack_entry(f);
  endfunction

  function automatic col_entry_t col_entry(int mvx, int mvy, int ref_index);
    col_fields_t f;
    f.mv.x = mvx;
    f.mv.y = mvy;
    f.ref_index = ref_index;
    return pack_col_entry(f);
  endfunction

  // A block in the middle of the picture with no usable neighbour
  function automatic block_inputs_t empty_block();
    block_inputs_t in;
    in.x = 5;
    in.y = 5;
    foreach (in.left[i]) begin
      in.left[i] = UNAVAILABLE_ENTRY;
      in.left_available[i] = 1;
    end
    foreach (in.above[i]) begin
      in.above[i] = UNAVAILABLE_ENTRY;
      in.above_available[i] = 1;
    end
    in.centre[0] = UNAVAILABLE_COL_ENTRY;
    in.centre[1] = UNAVAILABLE_COL_ENTRY;
    in.bottom_right[0] = UNAVAILABLE_COL_ENTRY;
    in.bottom_right[1] = UNAVAILABLE_COL_ENTRY;
    in.bottom_right_available = 1;
    in.refs = '0;
    return in;
  endfunction

  function automatic config_t base_config(bit b_slice);
    config_t cfg;
    cfg.b_slice = b_slice;
    cfg.num_ref_idx[0] = 1;
    cfg.num_ref_idx[1] = 1;
    foreach (cfg.distance[l, r]) cfg.distance[l][r] = l == 0 ? r + 1 : -(r + 1);
    foreach (cfg.col_distance[l, r]) cfg.col_distance[l][r] = l == 0 ? r + 1 : -(r + 1);
    cfg.collocated_from_l0 = 1;
    cfg.no_backward_pred = 0;
    cfg.tmvp_enable = 1;
    cfg.read_base = 32'h0010_0000;
    cfg.write_base = 32'h0020_0000;
    return cfg;
  endfunction

  function automatic entry_t merge_slot(response_t beats, int candidate);
    return candidate < 4 ? slot(beats[0], candidate) : slot(beats[1], 0);
  endfunction

  function automatic bit amvp_is(beat_t beat, int x0, int y0, int x1, int y1);
    beat_t expected = '0;
    expected[15:0] = x0[15:0];
    expected[31:16] = y0[15:0];
    expected[79:64] = x1[15:0];
    expected[95:80] = y1[15:0];
    return beat == expected;
  endfunction

  initial begin
    block_inputs_t in;
    config_t cfg;
    response_t beats;
    beat_t beat;
    vector_t v;
    merge_candidates_t list;

    // Formats
    check("unavailable entry", unpack_entry(UNAVAILABLE_ENTRY).ref_index[0] == 7 &&
          unpack_entry(UNAVAILABLE_ENTRY).ref_index[1] == 7 && UNAVAILABLE_ENTRY[47:0] == 0);
    check("entry round trip", unpack_entry(motion_entry(-2048, 2047, 3, -1, 5, 7)).mv[0].x == -2048 &&
          unpack_entry(motion_entry(-2048, 2047, 3, -1, 5, 7)).mv[1].x == -1);
    check("compress used", compress_entry(motion_entry(-3, 4, 2, 0, 0, 7), 0) == col_entry(-3, 4, 2));
    check("compress unused", compress_entry(motion_entry(-3, 4, 2, 0, 0, 7), 1) == UNAVAILABLE_COL_ENTRY);
    check("compress sign", compress_entry(motion_entry(0, 0, 7, -2048, 1, 6), 1) == 32'h6000_7800);

    // Scaling
    check("factor 1 to 2", distance_scale_factor(1, 2) == 512);
    check("factor -3 to 5", distance_scale_factor(-3, 5) == -427);
    check("scaled -3 to 5", scale_component(-427, 100) == -167);
    check("factor clip", distance_scale_factor(1, 127) == 4095);
    check("scaled clip", scale_component(4095, 2047) == 32744);
    check("factor 4 to -3", distance_scale_factor(4, -3) == -192);
    check("scaled 4 to -3", scale_component(-192, -7) == 5);
    check("equal distance 72", distance_scale_factor(72, 72) == 257);

    // (a) temporal (1500, 0) scaled from td 1 to tb 2
    cfg = base_config(0);
    cfg.distance[0][0] = 2;
    cfg.col_distance[0][0] = 1;
    in = empty_block();
    in.centre[0] = col_entry(1500, 0, 0);
    v.x = 1500;
    v.y = 0;
    check("(a) vector", scale_vector(v, 1, 2).x == 3000 && scale_vector(v, 1, 2).y == 0);
    beats = merge_response(in, cfg, 0);
    check("(a) merge beats", beats.size() == 2);
    check("(a) merge candidate 0", merge_slot(beats, 0) == {10'd1, 3'd7, 3'd0, 24'd0, 12'd0, 12'd3000});
    check("(a) flag bit 54", merge_slot(beats, 0)[54] == 1'b1);
    check("(a) zero candidates", merge_slot(beats, 1) == motion_entry(0, 0, 0, 0, 0, 7) &&
          merge_slot(beats, 4) == motion_entry(0, 0, 0, 0, 0, 7));
    check("(a) beat 1 upper slots", beats[1][255:64] == 0);
    check("(a) amvp", amvp_is(amvp_response(in, cfg, 0, 0, 0, UNAVAILABLE_ENTRY), 3000, 0, 0, 0));

    // (b) 2NxN lower PU, every vector on the target reference
    cfg = base_config(0);
    cfg.col_distance[0][0] = cfg.distance[0][0];
    in = empty_block();
    in.left[3] = motion_entry(4, 0, 0, 0, 0, 7);
    in.left[1] = motion_entry(8, 0, 0, 0, 0, 7);
    in.centre[0] = col_entry(6, 0, 0);
    beat = amvp_response(in, cfg, 2, 0, 0, motion_entry(4, 0, 0, 0, 0, 7));
    check("(b) amvp {(4,0),(6,0)}", amvp_is(beat, 4, 0, 6, 0));
    beat = amvp_response(in, cfg, 2, 0, 0, motion_entry(2, 0, 0, 0, 0, 7));
    check("(b) other Q gives {A1, Q}", amvp_is(beat, 4, 0, 2, 0));
    beats = merge_response(in, cfg, 2);
    check("(b) merge ignores Q", merge_slot(beats, 0) == motion_entry(4, 0, 0, 0, 0, 7) &&
          merge_slot(beats, 1) == motion_entry(8, 0, 0, 0, 0, 7) &&
          merge_slot(beats, 2) == motion_entry(6, 0, 0, 0, 0, 7));

    // (c) combined bi-predictive candidates in a B frame
    cfg = base_config(1);
    cfg.num_ref_idx[0] = 2;
    cfg.num_ref_idx[1] = 3;
    cfg.tmvp_enable = 0;
    in = empty_block();
    in.left[3] = motion_entry(10, 0, 0, 0, 0, 7);
    in.above[4] = motion_entry(0, 0, 7, 20, 4, 0);
    beats = merge_response(in, cfg, 0);
    check("(c) A1", merge_slot(beats, 0) == motion_entry(10, 0, 0, 0, 0, 7));
    check("(c) B1", merge_slot(beats, 1) == motion_entry(0, 0, 7, 20, 4, 0));
    check("(c) combined", merge_slot(beats, 2) == motion_entry(10, 0, 0, 20, 4, 0));
    check("(c) zero 0", merge_slot(beats, 3) == motion_entry(0, 0, 0, 0, 0, 0));
    check("(c) zero 1", merge_slot(beats, 4) == motion_entry(0, 0, 1, 0, 0, 1));

    // Three originals: A1 bi, B1 L0 only, temporal bi
    cfg.tmvp_enable = 1;
    cfg.no_backward_pred = 1;
    in.left[3] = motion_entry(1, 1, 0, 2, 2, 0);
    in.above[4] = motion_entry(3, 3, 1, 0, 0, 7);
    in.centre[0] = col_entry(4, 0, 0);
    in.centre[1] = col_entry(0, 8, 0);
    cfg.col_distance[0][0] = cfg.distance[0][0];
    cfg.col_distance[1][0] = cfg.distance[1][0];
    list = merge_candidates(in, cfg, 0);
    check("(c) temporal bi", list[2].used[0] && list[2].used[1] && list[2].mv[0].x == 4 && list[2].mv[1].y == 8);
    check("(c) combined 1 with 0", same_motion(list[3], motion_of_entry(motion_entry(3, 3, 1, 2, 2, 0), 1)));
    check("(c) combined 0 with 2", same_motion(list[4], motion_of_entry(motion_entry(1, 1, 0, 0, 8, 0), 1)));

    // Same picture and vector in both lists is not combined
    in = empty_block();
    cfg.tmvp_enable = 0;
    cfg.distance[1][0] = cfg.distance[0][0];
    in.left[3] = motion_entry(5, 5, 0, 0, 0, 7);
    in.above[4] = motion_entry(0, 0, 7, 5, 5, 0);
    list = merge_candidates(in, cfg, 0);
    check("(c) identical pair skipped", same_motion(list[2], motion_of_entry(motion_entry(0, 0, 0, 0, 0, 0), 1)));

    // (d) zero candidates with counts 2 and 3
    cfg = base_config(1);
    cfg.num_ref_idx[0] = 2;
    cfg.num_ref_idx[1] = 3;
    cfg.tmvp_enable = 0;
    in = empty_block();
    beats = merge_response(in, cfg, 0);
    check("(d) B zero 0", merge_slot(beats, 0) == motion_entry(0, 0, 0, 0, 0, 0));
    check("(d) B zero 1", merge_slot(beats, 1) == motion_entry(0, 0, 1, 0, 0, 1));
    check("(d) B zero 2", merge_slot(beats, 2) == motion_entry(0, 0, 0, 0, 0, 0));
    check("(d) B zero 4", merge_slot(beats, 4) == motion_entry(0, 0, 0, 0, 0, 0));
    cfg.b_slice = 0;
    cfg.num_ref_idx[0] = 3;
    cfg.num_ref_idx[1] = 2;
    beats = merge_response(in, cfg, 0);
    check("(d) P zero 0", merge_slot(beats, 0) == motion_entry(0, 0, 0, 0, 0, 7));
    check("(d) P zero 1", merge_slot(beats, 1) == motion_entry(0, 0, 1, 0, 0, 7));
    check("(d) P zero 2", merge_slot(beats, 2) == motion_entry(0, 0, 2, 0, 0, 7));
    check("(d) P zero 3", merge_slot(beats, 3) == motion_entry(0, 0, 0, 0, 0, 7));

    // AMVP mismatch rules
    cfg = base_config(0);
    cfg.num_ref_idx[0] = 2;
    in = empty_block();
    in.refs = 30'd1;
    check("mismatch other index", amvp_response(in, cfg, 0, 0, 0, UNAVAILABLE_ENTRY) == mismatch_beat());
    check("announced index", amvp_response(in, cfg, 0, 0, 1, UNAVAILABLE_ENTRY) == '0);
    check("mismatch L1 in P", amvp_response(in, cfg, 0, 1, 0, UNAVAILABLE_ENTRY) == mismatch_beat());
    in.refs = 30'd2;
    check("mismatch index over count", amvp_response(in, cfg, 0, 0, 2, UNAVAILABLE_ENTRY) == mismatch_beat());

    // AMVP spatial scaling and the B fallback
    cfg = base_config(0);
    cfg.num_ref_idx[0] = 2;
    cfg.tmvp_enable = 0;
    in = empty_block();
    in.above[5] = motion_entry(100, -8, 1, 0, 0, 7);
    check("no A, B copied and rescaled", amvp_is(amvp_list_beat(in, cfg, 0, 0, 1), 100, -8, 0, 0));
    check("no A, B scaled to index 0", amvp_is(amvp_list_beat(in, cfg, 0, 0, 0), 50, -4, 0, 0));
    in.left[3] = motion_entry(7, 7, 1, 0, 0, 7);
    check("A match, B match", amvp_is(amvp_list_beat(in, cfg, 0, 0, 1), 7, 7, 100, -8));
    check("A scaled, B none", amvp_is(amvp_list_beat(in, cfg, 0, 0, 0), 3, 3, 0, 0));

    // Step 5 scales B to its own distance of 72, where the formula gives 257
    cfg = base_config(0);
    cfg.distance[0][0] = 72;
    cfg.tmvp_enable = 0;
    in = empty_block();
    in.above[5] = motion_entry(300, -200, 0, 0, 0, 7);
    check("factor 72 to 72", distance_scale_factor(72, 72) == 257 && scale_component(257, 300) == 301);
    check("spatial equal distance unscaled", amvp_is(amvp_list_beat(in, cfg, 0, 0, 0), 300, -200, 0, 0));
    cfg = base_config(1);
    cfg.num_ref_idx[1] = 2;
    cfg.distance[1][1] = -72;
    cfg.tmvp_enable = 0;
    in.above[5] = motion_entry(0, 0, 7, -400, 150, 1);
    check("spatial equal distance L1", amvp_is(amvp_list_beat(in, cfg, 0, 1, 1), -400, 150, 0, 0));

    // SEED: stored intra entries read as unavailable, whatever their cost
    beat = seed_spatial_beat({10'd5, UNAVAILABLE_ENTRY[53:0]}, 1, {10'd9, UNAVAILABLE_ENTRY[53:0]}, 1,
                             motion_entry(1, 2, 0, 0, 0, 7), 1, {10'd3, UNAVAILABLE_ENTRY[53:0]}, 1);
    check("seed intra A1 B1 B2", slot(beat, 0) == UNAVAILABLE_ENTRY && slot(beat, 1) == UNAVAILABLE_ENTRY &&
          slot(beat, 3) == UNAVAILABLE_ENTRY && slot(beat, 2) == motion_entry(1, 2, 0, 0, 0, 7));

    // Whole block
    run_block_cases();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model self-check failed");
    $finish;
  end

  function automatic beat_t amvp_list_beat(block_inputs_t in, config_t cfg, int pu, int list, int target);
    return amvp_beat(amvp_list(in, cfg, pu, list, target, UNAVAILABLE_ENTRY));
  endfunction

  function automatic beat_t row_beat(int n, int row);
    beat_t beat;
    for (int s = 0; s < 4; s++)
      beat[64 * s +: 64] = motion_entry(n % 2000, 4 * row + s, 0, 0, 0, 7);
    return beat;
  endfunction

  function automatic bit write_block(mvm_model model, int x, int y, bit [29:0] refs);
    bit accepted = 1;
    for (int row = 0; row < 4; row++)
      accepted &= model.apply_writeback(1, 0, x, y, row, refs, row_beat(block_index(x, y), row));
    return accepted;
  endfunction

  task automatic run_block_cases();
    mvm_model model = new();
    response_t beats;
    response_t observed;
    beat_t beat;
    write_burst_t burst;
    bit [15:0] status;
    bit accepted;
    int n;

    // Configuration over the ring
    model.ring_write('h010, 16'b10_0000_0101);
    model.ring_write('h011, 16'hFFFE);
    model.ring_write('h020, 16'd3);
    model.ring_write('h040, 16'h0012);
    model.ring_write('h041, 16'h3400);
    model.ring_write('h042, 16'h0034);
    model.ring_write('h043, 16'h0000);
    check("register read back", model.ring_read('h011) == 16'h00FE && model.ring_read('h041) == 16'h3400);
    check("frame start waits for a bank", !model.apply_frame_start(1, 0, '0));
    model.ring_write('h002, 16'd1);
    check("commit busy", model.ring_read('h001) == 16'h0008);
    model.capture_commit();
    check("committed stream", model.ring_read('h001) == 16'h0020);
    check("captured fields", model.captured[1].num_ref_idx[0] == 2 && model.captured[1].distance[0][0] == -2 &&
          model.captured[1].read_base == 32'h0012_3400 && model.captured[1].tmvp_enable);

    // Collocated field of rows 0 and 1
    for (int x = 0; x < COLUMNS; x++)
      for (int y = 0; y < 2; y++)
        model.set_col_entries(32'h0012_3400, x, y, col_entry(x, y, 0), UNAVAILABLE_COL_ENTRY);

    check("frame start", model.apply_frame_start(1, 0, '0));
    check("fill reads", model.expected_reads.size() == 8 && model.expected_reads[0] == 32'h0012_3400 &&
          model.expected_reads[3] == 32'h0012_3400 + 720 && model.expected_reads[4] == 32'h0012_3800);
    check("frame start beat", model.frame_start_response(1, 1) == 256'd5);

    // Row 0 and the first blocks of row 1
    accepted = 1;
    for (int x = 0; x < COLUMNS; x++) accepted &= write_block(model, x, 0, '0);
    for (int x = 0; x < 4; x++) accepted &= write_block(model, x, 1, '0);
    check("write-backs accepted", accepted);
    check("pointer", model.pointer == 123);
    check("row 2 fill", model.expected_reads.size() == 12 && model.expected_reads[8] == 32'h0012_3400 + 2048);
    check("compressor bursts", model.expected_writes.size() == 4);
    burst = model.expected_writes[1];
    check("compressor address", burst.address == 32'h0034_0000 + 240);
    check("compressor data", burst.data[0][31:0] == compress_entry(motion_entry(30, 0, 0, 0, 0, 7), 0) &&
          burst.data[0][63:32] == UNAVAILABLE_COL_ENTRY &&
          burst.data[0][95:64] == compress_entry(motion_entry(31, 0, 0, 0, 0, 7), 0));
    check("line row tags", model.line_row[15] == 1 && model.line_row[16] == 0);

    // READ_ABOVE of block (4, 1) and (3, 1) across the window
    n = block_index(4, 1);
    check("above available", slot(model.predict_read_above(4, 1, n - 1), 2) ==
          motion_entry(4, 14, 0, 0, 0, 7));
    check("above after own write-back", model.predict_read_above(4, 1, n) == UNAVAILABLE_BEAT);
    check("above row 0", model.predict_read_above(4, 0, n - 1) == UNAVAILABLE_BEAT);
    observed.push_back(model.predict_read_above(4, 1, n - 1));
    check("window accepts either", model.matches_any(observed, PORT_CS, KIND_READ_ABOVE, 1, 0, 4, 1, 0, 0, 0,
                                                     UNAVAILABLE_ENTRY, n - 1, n));
    check("window rejects outside", !model.matches_any(observed, PORT_CS, KIND_READ_ABOVE, 1, 0, 4, 1, 0, 0, 0,
                                                       UNAVAILABLE_ENTRY, n, n + 1));

    // SEED of block (4, 1) as P + 1
    beats = model.predict_seed(4, 1, n - 1);
    check("seed A1", slot(beats[0], 0) == motion_entry(123, 15, 0, 0, 0, 7));
    check("seed B1", slot(beats[0], 1) == motion_entry(4, 15, 0, 0, 0, 7));
    check("seed B0", slot(beats[0], 2) == motion_entry(5, 12, 0, 0, 0, 7));
    check("seed B2", slot(beats[0], 3) == motion_entry(3, 15, 0, 0, 0, 7));
    check("seed collocated", beats[1] == col_beat(col_entry(4, 1, 0), UNAVAILABLE_COL_ENTRY));
    beats = model.predict_seed(4, 1, n - 2);
    check("seed A1 only at P + 1", slot(beats[0], 0) == UNAVAILABLE_ENTRY && slot(beats[0], 3) != UNAVAILABLE_ENTRY);

    // MERGE and AMVP of block P + 1 and of an older block
    beats = model.predict_merge(0, 4, 1, n - 1);
    check("merge of P + 1", beats.size() == 2 && slot(beats[0], 0) == motion_entry(123, 15, 0, 0, 0, 7));
    beats = model.predict_merge(0, 3, 1, n - 1);
    check("merge of old block", beats.size() == 1 && beats[0] == mismatch_beat());
    check("amvp of old block", model.predict_amvp(0, 0, 0, UNAVAILABLE_ENTRY, 3, 1, n - 1) == mismatch_beat());
    check("search port merge", model.predict(PORT_FS, KIND_MERGE, 1, 0, 4, 1, 0, 0, 0, UNAVAILABLE_ENTRY, n - 1)[0]
          == UNAVAILABLE_BEAT);

    // Collocated row release
    check("row 0 released", model.predict_read_col(5, 0, 119) == col_beat(UNAVAILABLE_COL_ENTRY, UNAVAILABLE_COL_ENTRY));
    check("row 0 held", model.predict_read_col(5, 0, 118) == col_beat(col_entry(5, 0, 0), UNAVAILABLE_COL_ENTRY));
    model.note_read_error(32'h0012_3400 + 1024 + 16);
    check("error beat", model.predict_read_col(2, 1, n - 1) == col_beat(UNAVAILABLE_COL_ENTRY, UNAVAILABLE_COL_ENTRY) &&
          model.predict_read_col(4, 1, n - 1) == col_beat(col_entry(4, 1, 0), UNAVAILABLE_COL_ENTRY));

    // Dropped beats and the sticky status
    status = model.ring_read('h001);
    check("fresh status", status == 16'h0022);
    check("wrong block dropped", !model.apply_writeback(1, 0, 9, 1, 0, '0, '0));
    check("wrong frame dropped", !model.apply_writeback(1, 1, 4, 1, 0, '0, '0));
    check("drop status", model.ring_read('h001) == 16'h0021 && model.ring_read('h001) == 16'h0020);

    // Core reset clears the captured banks
    model.core_reset();
    check("reset status", model.ring_read('h001) == 16'h0000 && model.pointer == -1);
    check("reset pending kept", model.ring_read('h040) == 16'h0012);
  endtask

endmodule
