--- a/tb/mvm_tb.sv
+++ b/tb/mvm_tb.sv
@@ -1863,6 +1863,306 @@
     check_status("after the frames");
   endtask
 
+  // ------------------------------------------------------------------
+  // BIST status in every ring cycle around done
+
+  // A capture or register read taken at ring edge E shows the status after
+  // edge E - 1, so done, set at the 388th edge after the start, first shows at
+  // the 389th.
+  localparam int BIST_DONE_EDGE = 388;
+  localparam int AROUND_DONE = 4;
+
+  int captures_around_done [2][int];
+  int reads_around_done [2][int];
+  int capture_done_after = 0;
+  int capture_done_by = 1_000_000;
+  int read_done_after = 0;
+  int read_done_by = 1_000_000;
+
+  function automatic int ring_edges(realtime from, realtime to);
+    return int'((to - from) / ring_period_ns);
+  endfunction
+
+  // one status against the table of the run: busy alone up to done, then done
+  // with the run's fail any and without busy, for good
+  function automatic void judge_bist_status(string how, string what, int offset, bit fail_any, bit done, bit busy,
+                                            bit expected_fail, ref bit done_seen);
+    if (done) begin
+      done_seen = 1;
+      check(!busy, $sformatf("%s %s at ring edge %0d after the start: done with busy 1", how, what, offset));
+      check(fail_any == expected_fail, $sformatf("%s %s at ring edge %0d after the start: done with fail any %0d, expected %0d",
+                                                 how, what, offset, fail_any, expected_fail));
+    end else if (done_seen) begin
+      fail($sformatf("%s %s at ring edge %0d after the start: done back to 0", how, what, offset));
+    end else if ({fail_any, busy} == 2'b00) begin
+      fail($sformatf("%s %s at ring edge %0d after the start: 000 between the start and done", how, what, offset));
+    end else begin
+      check({fail_any, busy} == 2'b01, $sformatf("%s %s at ring edge %0d after the start: %0d%0d%0d before done, expected 001",
+                                                 how, what, offset, fail_any, done, busy));
+    end
+  endfunction
+
+  // A BIST started through the test access port, whose edge out of Update-DR
+  // takes the start. The capture is polled from Select-DR, once every 7 ring
+  // cycles, after phase cycles in Run-Test/Idle. BIST_CTRL is read through the
+  // ring at the same time, once every 2 ring cycles after gap idle words.
+  task automatic bist_capture_run(string how, logic [11:0] expected, logic [2:0] previous, int phase, int gap);
+    localparam int LAST_EDGE = BIST_DONE_EDGE + 24;
+    logic [63:0] captured;
+    logic [15:0] values [$];
+    logic [15:0] value;
+    realtime times [$];
+    realtime start_at;
+    realtime captured_at;
+    bit capture_done = 0;
+    bit read_done = 0;
+    int done_after = 0;
+    int done_by = 1_000_000;
+    int reads_after = 0;
+    int reads_by = 1_000_000;
+    int faulted = |expected;
+
+    u_tap.step(1, 0);
+    u_tap.scan_from_select(0, 3, 64'h1, 1, captured, captured_at);
+    start_at = $realtime;
+    check(captured[2:0] == previous, $sformatf("%s BIST capture %03b in the start's scan, expected %03b",
+                                             how, captured[2:0], previous));
+
+    fork
+      begin
+        u_ring.read_series(REG_BIST_CTRL, LAST_EDGE / 2, gap, values, times);
+      end
+      begin
+        int offset = phase + 3;
+        repeat (phase)
+          u_tap.step(0, 0);
+        u_tap.step(1, 0);
+        while (offset < LAST_EDGE) begin
+          u_tap.scan_from_select(0, 3, 64'h0, offset + 7 >= LAST_EDGE, captured, captured_at);
+          check(ring_edges(start_at, captured_at) == offset,
+                $sformatf("bench: capture at ring edge %0d, planned %0d", ring_edges(start_at, captured_at), offset));
+          judge_bist_status(how, $sformatf("BIST capture %03b", captured[2:0]), offset, captured[2], captured[1],
+                            captured[0], |expected, capture_done);
+          if (captured[1])
+            done_by = offset < done_by ? offset : done_by;
+          else
+            done_after = offset;
+          if (offset >= BIST_DONE_EDGE + 1 - AROUND_DONE && offset <= BIST_DONE_EDGE + 1 + AROUND_DONE)
+            captures_around_done[faulted][offset]++;
+          offset += 7;
+        end
+      end
+    join
+
+    foreach (values[i]) begin
+      int offset = ring_edges(start_at, times[i]);
+      judge_bist_status(how, $sformatf("BIST_CTRL %04h", values[i]), offset, 1'b0, values[i][1], values[i][0],
+                        1'b0, read_done);
+      check(values[i][15:2] == 0, $sformatf("%s BIST_CTRL %04h at ring edge %0d", how, values[i], offset));
+      if (values[i][1])
+        reads_by = offset < reads_by ? offset : reads_by;
+      else
+        reads_after = offset;
+      if (offset >= BIST_DONE_EDGE + 1 - AROUND_DONE && offset <= BIST_DONE_EDGE + 1 + AROUND_DONE)
+        reads_around_done[faulted][offset]++;
+    end
+    u_ring.read(REG_BIST_FAIL, value);
+    check(value == 16'(expected), $sformatf("%s BIST_FAIL %04h, expected %04h", how, value, expected));
+    $display("%s done first captured at ring edge %0d (phase %0d), first read at %0d (gap %0d)",
+             how, done_by, phase, reads_by, gap);
+    capture_done_after = done_after > capture_done_after ? done_after : capture_done_after;
+    capture_done_by = done_by < capture_done_by ? done_by : capture_done_by;
+    read_done_after = reads_after > read_done_after ? reads_after : read_done_after;
+    read_done_by = reads_by < read_done_by ? reads_by : read_done_by;
+  endtask
+
+  // Every ring edge around done must have been captured and read in faulted
+  // and in clean runs, and together the runs must pin done to one edge.
+  task automatic check_bist_coverage();
+    for (int faulted = 0; faulted < 2; faulted++)
+      for (int offset = BIST_DONE_EDGE + 1 - AROUND_DONE; offset <= BIST_DONE_EDGE + 1 + AROUND_DONE; offset++) begin
+        string runs = faulted ? "faulted" : "clean";
+        check(captures_around_done[faulted].exists(offset),
+              $sformatf("no %s run captured the BIST status at ring edge %0d after the start", runs, offset));
+        check(reads_around_done[faulted].exists(offset),
+              $sformatf("no %s run read BIST_CTRL at ring edge %0d after the start", runs, offset));
+      end
+    $display("done first shows between ring edges %0d and %0d in the captures and between %0d and %0d in the reads",
+             capture_done_after + 1, capture_done_by, read_done_after + 1, read_done_by);
+    check(capture_done_after + 1 == capture_done_by && capture_done_by == BIST_DONE_EDGE + 1,
+          $sformatf("BIST run time: done first captured between ring edges %0d and %0d after the start, expected %0d",
+                    capture_done_after + 1, capture_done_by, BIST_DONE_EDGE + 1));
+    check(read_done_after + 1 == read_done_by && read_done_by == BIST_DONE_EDGE + 1,
+          $sformatf("BIST run time: done first read between ring edges %0d and %0d after the start, expected %0d",
+                    read_done_after + 1, read_done_by, BIST_DONE_EDGE + 1));
+  endtask
+
+  function automatic void plant_stuck_bit(int macro, logic value);
+    int words = macro < 8 ? 64 : 256;
+    int width = macro < 8 ? 64 : 32;
+    stuck_word = random_range(0, words - 1);
+    stuck_bit = random_range(0, width - 1);
+    stuck_value = value;
+    stuck_macro = macro;
+  endfunction
+
+  // Each macro with each stuck value, and seven clean runs, one in every
+  // poll phase.
+  task automatic run_mbist_capture();
+    logic [3:0] instruction;
+    logic [2:0] previous = 3'b000;
+    int faulted_runs = 0;
+    int clean_runs = 0;
+    watchdog_ns = 2_000_000;
+    startup();
+    u_tap.reset_by_tms();
+    u_tap.shift_ir(4'b0010, instruction);
+    for (int run = 0; run < 2 * MACROS + 7; run++) begin
+      bit clean = run % 4 == 3 && clean_runs < 7 || faulted_runs == 2 * MACROS;
+      logic [11:0] expected;
+      string how;
+      int index = clean ? clean_runs : faulted_runs;
+      if (clean) begin
+        stuck_macro = -1;
+        expected = 0;
+        how = $sformatf("clean run %0d:", clean_runs);
+        clean_runs++;
+      end else begin
+        int macro = faulted_runs / 2;
+        plant_stuck_bit(macro, 1'(faulted_runs));
+        expected = 12'(1 << macro);
+        how = $sformatf("%s word %0d bit %0d stuck at %0d:", macro_name(macro), stuck_word, stuck_bit, stuck_value);
+        faulted_runs++;
+      end
+      bist_capture_run(how, expected, previous, index % 7, index % 2);
+      previous = {|expected, 2'b10};
+    end
+    stuck_macro = -1;
+    check_bist_coverage();
+  endtask
+
+  // ------------------------------------------------------------------
+  // resets around a BIST run
+
+  // The reset falls just after the current ring edge and lasts the minimum, so
+  // it ends 1.25 ns after the third edge. BIST_CTRL and the capture are taken
+  // at the first edge allowed after it: the fourth edge for a core reset. For a
+  // ring reset the read's data word is taken at the 7th edge after the rise (two
+  // synchronizer stages, two cycles without access, then the packet) and the
+  // capture at the 15th, after the BIST instruction.
+  task automatic bist_reset_observe(string how, bit core, bit ring, output logic [15:0] control,
+                                    output logic [2:0] capture);
+    logic [63:0] captured;
+    logic [3:0] instruction;
+    realtime zero_at = $realtime;
+    realtime captured_at;
+    fork
+      pulse_reset(core, ring, minimum_reset_ns);
+      begin
+        if (ring) begin
+          @(posedge ring_rst_n);
+          u_ring.reset_gap = 3;
+          u_ring.read(REG_BIST_CTRL, control);
+          check(ring_edges(zero_at, u_ring.last_sampled) == 3 + 7,
+                $sformatf("bench: %s BIST_CTRL taken %0d ring edges after the reset fell", how,
+                          ring_edges(zero_at, u_ring.last_sampled)));
+        end else begin
+          #0.1;
+          u_ring.read(REG_BIST_CTRL, control);
+          check(ring_edges(zero_at, u_ring.last_sampled) == 4,
+                $sformatf("bench: %s BIST_CTRL taken %0d ring edges after the reset fell", how,
+                          ring_edges(zero_at, u_ring.last_sampled)));
+        end
+      end
+      begin
+        if (ring) begin
+          @(posedge ring_rst_n);
+          repeat (3)
+            u_tap.step(0, 0);
+          u_tap.step(1, 0);
+          u_tap.scan_from_select(1, 4, 64'(4'b0010), 0, captured, captured_at);
+          check(captured[3:0] == 4'b0101, $sformatf("%s instruction register captured %04b after the ring reset",
+                                                    how, captured[3:0]));
+          u_tap.scan_from_select(0, 3, 64'h0, 1, captured, captured_at);
+          check(ring_edges(zero_at, captured_at) == 3 + 15,
+                $sformatf("bench: %s capture %0d ring edges after the reset fell", how,
+                          ring_edges(zero_at, captured_at)));
+        end else begin
+          u_tap.step(0, 0);
+          u_tap.step(1, 0);
+          u_tap.scan_from_select(0, 3, 64'h0, 1, captured, captured_at);
+          check(ring_edges(zero_at, captured_at) == 4,
+                $sformatf("bench: %s capture %0d ring edges after the reset fell", how,
+                          ring_edges(zero_at, captured_at)));
+        end
+        capture = captured[2:0];
+      end
+    join
+  endtask
+
+  task automatic bist_reset_case(string how, bit core, bit ring, bit after_done, int macro);
+    logic [11:0] expected = 12'(1 << macro);
+    logic [15:0] control;
+    logic [15:0] value;
+    logic [2:0] capture;
+    logic [15:0] control_expected;
+    logic [2:0] capture_expected;
+    logic [11:0] fail_expected;
+    int edges;
+    plant_stuck_bit(macro, 1'(random32()));
+    how = $sformatf("%s, %s word %0d bit %0d stuck at %0d:", how, macro_name(macro), stuck_word, stuck_bit,
+                    stuck_value);
+    $display("cycle %0d: %s", cycle, how);
+    if (after_done) begin
+      start_bist(how, expected);
+      edges = random_range(1, 20);
+    end else begin
+      u_ring.write(REG_BIST_CTRL, 16'h0001);
+      edges = random_range(20, BIST_DONE_EDGE - 40);
+    end
+    ring_cycles(edges);
+    bist_reset_observe(how, core, ring, control, capture);
+
+    // the table of Resets and BIST
+    if (core) begin
+      control_expected = 16'h0000;
+      capture_expected = after_done && !ring ? {1'b1, 2'b00} : 3'b000;
+      fail_expected = after_done && !ring ? expected : 12'h000;
+    end else begin
+      control_expected = after_done ? 16'h0002 : 16'h0001;
+      capture_expected = after_done ? 3'b110 : 3'b001;
+      fail_expected = after_done ? expected : 12'h000;
+    end
+    check(control == control_expected, $sformatf("%s BIST_CTRL %04h at the first read after the reset, expected %04h",
+                                                 how, control, control_expected));
+    check(capture == capture_expected, $sformatf("%s BIST capture %03b at the first capture after the reset, expected %03b",
+                                                 how, capture, capture_expected));
+    u_ring.read(REG_BIST_FAIL, value);
+    check(value == 16'(fail_expected), $sformatf("%s BIST_FAIL %04h after the reset, expected %04h",
+                                                 how, value, fail_expected));
+
+    // a ring reset alone leaves the run going
+    if (ring && !core && !after_done)
+      wait_bist($sformatf("%s run through the reset,", how), expected);
+    start_bist($sformatf("%s new start,", how), expected);
+  endtask
+
+  task automatic run_mbist_resets();
+    logic [3:0] instruction;
+    watchdog_ns = 2_000_000;
+    startup();
+    u_tap.reset_by_tms();
+    u_tap.shift_ir(4'b0010, instruction);
+    for (int round = 0; round < 2; round++) begin
+      bist_reset_case("core reset during a run", 1, 0, 0, random_range(0, MACROS - 1));
+      bist_reset_case("ring reset during a run", 0, 1, 0, random_range(0, MACROS - 1));
+      bist_reset_case("both resets during a run", 1, 1, 0, random_range(0, MACROS - 1));
+      bist_reset_case("core reset after done", 1, 0, 1, random_range(0, MACROS - 1));
+      bist_reset_case("ring reset after done", 0, 1, 1, random_range(0, MACROS - 1));
+    end
+    stuck_macro = -1;
+  endtask
+
   initial begin
     automatic int unsigned seed = 1;
     if (!$value$plusargs("test=%s", test_name))
@@ -1884,6 +2184,8 @@
       "config": run_config();
       "mbist": run_mbist();
       "mbist_faults": run_mbist_faults();
+      "mbist_capture": run_mbist_capture();
+      "mbist_resets": run_mbist_resets();
       "tap": run_tap();
       default: fail($sformatf("no run named %s", test_name));
     endcase
--- a/tb/mvm_tb_tap.sv
+++ b/tb/mvm_tb_tap.sv
@@ -91,6 +91,28 @@
     step(0, 0);
   endtask
 
+  // From Select-DR through one scan and back to Select-DR, or to Run-Test/Idle
+  // with idle_after. Polling this way gives one capture every 7 ring cycles.
+  // captured_at is the ring edge that leaves Capture-DR, which loads the register.
+  task automatic scan_from_select(bit instruction, int length, logic [63:0] data, bit idle_after,
+                                  output logic [63:0] captured, output realtime captured_at);
+    captured = 0;
+    if (instruction)
+      step(1, 0);
+    step(0, 0);
+    step(0, 0);
+    captured_at = $realtime;
+    for (int i = 0; i < length; i++) begin
+      @(negedge tck);
+      tms = i == length - 1;
+      tdi = data[i];
+      @(posedge tck);
+      captured[i] = tdo;
+    end
+    step(1, 0);
+    step(!idle_after, 0);
+  endtask
+
   task automatic shift_ir(logic [3:0] code, output logic [3:0] captured);
     logic [63:0] bits;
     scan(1, 4, 64'(code), bits);
--- a/tb/mvm_tb_ring.sv
+++ b/tb/mvm_tb_ring.sv
@@ -80,6 +80,32 @@
     packet(2, RING_NODE, address, 16'hA5C3, value);
   endtask
 
+  // reads of one register back to back, one every two ring cycles, after gap
+  // idle words; the values and the edges that took them come back in order
+  task automatic read_series(int address, int count, int gap, output logic [15:0] values [$],
+                             output realtime times [$]);
+    int tags [$];
+    repeat (gap)
+      push(1'b0, 16'(random32()), 0, 0);
+    repeat (count) begin
+      int tag = ++tag_count;
+      push(1'b1, {2'd2, 4'(RING_NODE), 10'(address)}, 0, 0);
+      push(1'b0, 16'hA5C3, 1, tag);
+      tags.push_back(tag);
+      packets++;
+    end
+    values = {};
+    times = {};
+    foreach (tags[i]) begin
+      while (!read_values.exists(tags[i]))
+        @(posedge clk);
+      values.push_back(read_values[tags[i]]);
+      times.push_back(read_times[tags[i]]);
+      read_values.delete(tags[i]);
+      read_times.delete(tags[i]);
+    end
+  endtask
+
   task automatic idle(int cycles);
     repeat (cycles)
       push(1'b0, 16'(random32()), 0, 0);
