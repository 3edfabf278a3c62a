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

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "model self-check failed");
    $finish;
  end

  function automatic beat_t amvp_list_beat(block_inputs_t in, config_t cfg, int pu, int list, int target);
    return amvp_beat(amvp_list(in, cfg, pu, list, target, UNAVAILABLE_ENTRY));
  endfunction

endmodule
