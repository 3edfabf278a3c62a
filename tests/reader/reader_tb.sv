// Builder RTL against its netlist as read for mutation, from reset on the same inputs
module reader_tb;
  localparam int CYCLES = 200000;
  localparam int SHOWN = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  // inputs
  logic         build_start;
  logic [6:0]   build_x;
  logic [6:0]   build_y;
  logic [29:0]  build_refs;
  logic [255:0] build_left;
  logic [63:0]  build_corner;
  logic         nb_grant;
  logic         nb_valid;
  logic [319:0] nb_above;
  logic         bcol_grant;
  logic [63:0]  bcol_data;
  logic         act_bslice;
  logic [2:0]   act_nref0;
  logic [2:0]   act_nref1;
  logic         act_col_l0;
  logic         act_nobwd;
  logic         act_tmvp;
  logic [55:0]  act_dist0;
  logic [55:0]  act_dist1;
  logic [119:0] act_cdist0;
  logic [119:0] act_cdist1;
  logic         list_issue;
  logic [2:0]   list_kind;
  logic [2:0]   list_pu;
  logic         list_list;
  logic [2:0]   list_ref;
  logic         list_beat;
  logic [63:0]  list_motion;

  // RTL outputs
  logic         rtl_build_busy;
  logic         rtl_nb_req;
  logic         rtl_bcol_req;
  logic [6:0]   rtl_bcol_x;
  logic [6:0]   rtl_bcol_y;
  logic [14:0]  rtl_list_ready;
  logic [255:0] rtl_list_data;

  // netlist outputs
  logic         read_build_busy;
  logic         read_nb_req;
  logic         read_bcol_req;
  logic [6:0]   read_bcol_x;
  logic [6:0]   read_bcol_y;
  logic [14:0]  read_list_ready;
  logic [255:0] read_list_data;

  mvm_builder rtl (
    .clk,
    .rst_n,
    .test_mode  (1'b0),
    .build_start,
    .build_x,
    .build_y,
    .build_refs,
    .build_left,
    .build_corner,
    .build_busy (rtl_build_busy),
    .nb_req     (rtl_nb_req),
    .nb_grant,
    .nb_valid,
    .nb_above,
    .bcol_req   (rtl_bcol_req),
    .bcol_x     (rtl_bcol_x),
    .bcol_y     (rtl_bcol_y),
    .bcol_grant,
    .bcol_data,
    .act_bslice,
    .act_nref0,
    .act_nref1,
    .act_col_l0,
    .act_nobwd,
    .act_tmvp,
    .act_dist0,
    .act_dist1,
    .act_cdist0,
    .act_cdist1,
    .list_ready (rtl_list_ready),
    .list_issue,
    .list_kind,
    .list_pu,
    .list_list,
    .list_ref,
    .list_beat,
    .list_motion,
    .list_data  (rtl_list_data)
  );

  mvm_builder_read netlist (
    .clk,
    .rst_n,
    .test_mode  (1'b0),
    .build_start,
    .build_x,
    .build_y,
    .build_refs,
    .build_left,
    .build_corner,
    .build_busy (read_build_busy),
    .nb_req     (read_nb_req),
    .nb_grant,
    .nb_valid,
    .nb_above,
    .bcol_req   (read_bcol_req),
    .bcol_x     (read_bcol_x),
    .bcol_y     (read_bcol_y),
    .bcol_grant,
    .bcol_data,
    .act_bslice,
    .act_nref0,
    .act_nref1,
    .act_col_l0,
    .act_nobwd,
    .act_tmvp,
    .act_dist0,
    .act_dist1,
    .act_cdist0,
    .act_cdist1,
    .list_ready (read_list_ready),
    .list_issue,
    .list_kind,
    .list_pu,
    .list_list,
    .list_ref,
    .list_beat,
    .list_motion,
    .list_data  (read_list_data)
  );

  int cycle = 0;
  int mismatches = 0;
  int first_cycle = -1;
  int differing [string];
  string outputs;

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic void compare(string name, logic [255:0] rtl_value, logic [255:0] read_value);
    if (rtl_value !== read_value) begin
      differing[name]++;
      outputs = {outputs, " ", name};
    end
  endfunction

  // New frame configuration, held for many blocks as in operation
  task automatic configure();
    act_bslice = 1'($urandom);
    act_nref0 = 3'($urandom);
    act_nref1 = 3'($urandom);
    act_col_l0 = 1'($urandom);
    act_nobwd = 1'($urandom);
    act_tmvp = 1'($urandom);
    act_dist0 = 56'(random64());
    act_dist1 = 56'(random64());
    act_cdist0 = {56'(random64()), random64()};
    act_cdist1 = {56'(random64()), random64()};
  endtask

  // Every other input takes a new random value in every cycle
  task automatic drive();
    build_start = ($urandom % 150) == 0;
    build_x = 7'($urandom);
    build_y = 7'($urandom);
    build_refs = 30'($urandom);
    for (int i = 0; i < 4; i++) begin
      build_left[64*i +: 64] = random64();
    end
    build_corner = random64();
    nb_grant = 1'($urandom);
    nb_valid = 1'($urandom);
    for (int i = 0; i < 5; i++) begin
      nb_above[64*i +: 64] = random64();
    end
    bcol_grant = 1'($urandom);
    bcol_data = random64();
    list_issue = 1'($urandom);
    list_kind = 3'($urandom);
    list_pu = 3'($urandom);
    list_list = 1'($urandom);
    list_ref = 3'($urandom);
    list_beat = 1'($urandom);
    list_motion = random64();
  endtask

  initial begin
    configure();
    drive();
    build_start = 1'b0;

    // Reset from a random start state. The reset must fall after time zero,
    // because a register behind a closed clock gate only resets on that edge
    // and would otherwise keep a different random value in each copy.
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // outputs are compared after each rising edge, before new inputs
    repeat (CYCLES) begin
      @(negedge clk);
      cycle++;
      outputs = "";
      compare("build_busy", 256'(rtl_build_busy), 256'(read_build_busy));
      compare("nb_req", 256'(rtl_nb_req), 256'(read_nb_req));
      compare("bcol_req", 256'(rtl_bcol_req), 256'(read_bcol_req));
      compare("bcol_x", 256'(rtl_bcol_x), 256'(read_bcol_x));
      compare("bcol_y", 256'(rtl_bcol_y), 256'(read_bcol_y));
      compare("list_ready", 256'(rtl_list_ready), 256'(read_list_ready));
      compare("list_data", rtl_list_data, read_list_data);
      if (outputs != "") begin
        mismatches++;
        if (first_cycle < 0) begin
          first_cycle = cycle;
        end
        if (mismatches <= SHOWN) begin
          $display("cycle %0d: differ:%s (list issue %0d kind %0d pu %0d list %0d beat %0d)", cycle, outputs,
                   list_issue, list_kind, list_pu, list_list, list_beat);
          $display("  list_data rtl     %h", rtl_list_data);
          $display("  list_data netlist %h", read_list_data);
        end
      end
      if (cycle % 1000 == 0) begin
        configure();
      end
      drive();
    end

    foreach (differing[name]) begin
      $display("%s differs in %0d cycles", name, differing[name]);
    end
    if (mismatches == 0) begin
      $display("reader check passed: 0 mismatches in %0d cycles", cycle);
      $finish;
    end else begin
      $display("reader check failed: %0d mismatches in %0d cycles, the first in cycle %0d", mismatches, cycle, first_cycle);
      $fatal(1, "the netlist as read for mutation differs from the RTL");
    end
  end
endmodule
