// Testbench types, mirror of the block's visible state, and the checks
`timescale 1ns / 1ps

package mvm_tb_pkg;

  // formats
  localparam logic [63:0] NO_ENTRY = 64'h003F_0000_0000_0000;
  localparam logic [31:0] NO_COL = 32'hF000_0000;
  localparam int BLOCKS_X = 120;
  localparam int BLOCKS_Y = 68;
  localparam int BLOCKS = BLOCKS_X * BLOCKS_Y;

  // request kinds
  localparam int READ_ABOVE = 0;
  localparam int READ_COL = 1;
  localparam int SEED = 2;
  localparam int MERGE = 3;
  localparam int AMVP = 4;
  localparam int FRAME_START = 5;

  // ports
  localparam int PORT_CS = 0;
  localparam int PORT_FS = 1;
  localparam int PORT_MD = 2;

  // register addresses
  localparam int REG_ID = 'h000;
  localparam int REG_STATUS = 'h001;
  localparam int REG_COMMIT = 'h002;
  localparam int REG_BIST_CTRL = 'h003;
  localparam int REG_BIST_FAIL = 'h004;
  localparam int REG_MODE = 'h010;
  localparam int REG_DIST0 = 'h011;
  localparam int REG_DIST1 = 'h018;
  localparam int REG_CDIST0 = 'h020;
  localparam int REG_CDIST1 = 'h030;
  localparam int REG_RBASE = 'h040;
  localparam int REG_WBASE = 'h042;
  localparam int RING_NODE = 5;

  typedef logic [255:0] beat_t;

  typedef struct {
    int kind;
    int stream;
    int parity;
    int x;
    int y;
    int pu;
    int list;
    int target;
    logic [63:0] motion;
    logic [29:0] refs;
    bit timed;
  } request_t;

  typedef struct {
    request_t request;
    longint accept_cycle;
    longint first_cycle;
    int p_low;
    int p_col_low;
    int p_high;
    beat_t beats[$];
  } response_t;

  // one stream's configuration bank, registers 0x010 to 0x043
  typedef struct {
    logic [15:0] regs [64];
  } bank_t;

  typedef struct {
    logic [31:0] address;
    logic [127:0] data [15];
  } burst_t;

  typedef struct {
    logic [31:0] address;
    bit optional;
  } fetch_t;

  // bookkeeping
  longint cycle = 0;
  int checks = 0;
  int failures = 0;
  string test_name;

  function automatic void fail(string what);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle, what);
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok)
      fail(what);
  endfunction

  // synchronizer events and those that the bench's model made one cycle late
  int sync_events = 0;
  int sync_late = 0;

  // xorshift, so that every simulator draws the same stimulus
  int unsigned random_state = 32'h2545_F491;

  function automatic void seed_random(int unsigned seed);
    random_state = seed ^ 32'h2545_F491;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random32() % 100 < percent;
  endfunction

  function automatic int block_index(int x, int y);
    return BLOCKS_X * y + x;
  endfunction

  function automatic int frame_slot(int stream, int parity);
    return 2 * stream + parity;
  endfunction

  function automatic logic [63:0] make_entry(int mv0x, int mv0y, int mv1x, int mv1y,
                                             int ref0, int ref1, int cost);
    logic [63:0] entry;
    entry[11:0] = 12'(mv0x);
    entry[23:12] = 12'(mv0y);
    entry[35:24] = 12'(mv1x);
    entry[47:36] = 12'(mv1y);
    entry[50:48] = 3'(ref0);
    entry[53:51] = 3'(ref1);
    entry[63:54] = 10'(cost);
    return entry;
  endfunction

  function automatic bit same_motion(logic [63:0] a, logic [63:0] b);
    return a[53:0] == b[53:0];
  endfunction

  function automatic bit intra(logic [63:0] entry);
    return entry[50:48] == 3'd7 && entry[53:51] == 3'd7;
  endfunction

  function automatic beat_t unavailable_beat();
    return {NO_ENTRY, NO_ENTRY, NO_ENTRY, NO_ENTRY};
  endfunction

  function automatic beat_t mismatch_beat();
    beat_t beat = '0;
    beat[192] = 1'b1;
    return beat;
  endfunction

  function automatic string hex_beat(beat_t beat);
    return $sformatf("%016h_%016h_%016h_%016h", beat[255:192], beat[191:128], beat[127:64], beat[63:0]);
  endfunction

  // ------------------------------------------------------------------
  // configuration mirror

  bank_t pending;
  bank_t committed [4];
  bit commit_valid [4] = '{default: 0};
  bank_t active [8];
  bit active_valid [8] = '{default: 0};

  // A commit over a captured bank. A frame start accepted before its COMMIT packet
  // enters the ring takes the old bank, one accepted after that and before STATUS
  // shows the commit done may take either, and the first fill address tells which.
  bank_t previous_bank [4];
  bit recommit_busy [4] = '{default: 0};
  bit commit_entered [4] = '{default: 0};
  bit choice_pending = 0;
  int choice_slot = 0;
  bank_t choice_bank [2];
  int choice_count = 0;

  function automatic int bank_index(int address);
    return address - REG_MODE;
  endfunction

  // readable bits of each pending register
  function automatic logic [15:0] register_mask(int address);
    if (address == REG_MODE)
      return 16'h03FF;
    if (address >= REG_DIST0 && address <= 'h01E)
      return 16'h00FF;
    if (address >= REG_CDIST0 && address <= 'h02E)
      return 16'h00FF;
    if (address >= REG_CDIST1 && address <= 'h03E)
      return 16'h00FF;
    if (address == REG_RBASE || address == REG_WBASE)
      return 16'hFFFF;
    if (address == REG_RBASE + 1 || address == REG_WBASE + 1)
      return 16'hFC00;
    return 16'h0000;
  endfunction

  function automatic bit pending_address(int address);
    return register_mask(address) != 0;
  endfunction

  function automatic logic [31:0] bank_rbase(bank_t bank);
    return {bank.regs[bank_index(REG_RBASE)], bank.regs[bank_index(REG_RBASE + 1)][15:10], 10'd0};
  endfunction

  function automatic logic [31:0] bank_wbase(bank_t bank);
    return {bank.regs[bank_index(REG_WBASE)], bank.regs[bank_index(REG_WBASE + 1)][15:10], 10'd0};
  endfunction

  function automatic bit bank_bslice(bank_t bank);
    return bank.regs[0][0];
  endfunction

  function automatic int bank_count(bank_t bank, int list);
    return list == 0 ? int'(bank.regs[0][3:1]) : int'(bank.regs[0][6:4]);
  endfunction

  function automatic int bank_dist(bank_t bank, int list, int index);
    logic [7:0] value;
    value = bank.regs[bank_index(list == 0 ? REG_DIST0 + index : REG_DIST1 + index)][7:0];
    return int'($signed(value));
  endfunction

  function automatic int bank_cdist(bank_t bank, int list, int index);
    logic [7:0] value;
    value = bank.regs[bank_index(list == 0 ? REG_CDIST0 + index : REG_CDIST1 + index)][7:0];
    return int'($signed(value));
  endfunction

  // ------------------------------------------------------------------
  // AXI memory: the collocated fields that the read port fetches

  logic [31:0] memory_words [int unsigned];
  bit beat_error [int unsigned];

  function automatic logic [31:0] hashed_word(logic [31:0] address);
    logic [31:0] h;
    logic [13:0] mvx;
    logic [13:0] mvy;
    logic [3:0] index;
    h = address * 32'h9E37_79B1;
    h ^= h >> 15;
    h *= 32'h85EB_CA6B;
    h ^= h >> 13;
    index = h[3:0];
    if (h[6:4] == 0)
      index = 4'd15;
    mvx = 14'($signed(h[21:12]) * (h[30] ? 12 : 1));
    mvy = 14'($signed(h[31:23]) * (h[11] ? 10 : 1));
    return {index, mvy, mvx};
  endfunction

  function automatic logic [31:0] memory_word(logic [31:0] address);
    if (memory_words.exists(address))
      return memory_words[address];
    return hashed_word(address);
  endfunction

  function automatic void set_collocated(logic [31:0] rbase, int x, int y, int list, logic [31:0] entry);
    memory_words[rbase + 1024 * y + 8 * x + 4 * list] = entry;
  endfunction

  // ------------------------------------------------------------------
  // frame mirror

  int current_slot = -1;
  int current_snapshot = -1;
  int frame_p [8] = '{default: 0};
  int p_snapshot [8] = '{default: 0};
  int p_earlier [4][8] = '{default: '{default: 0}};
  logic [29:0] next_refs = 0;
  logic [29:0] announced [8][BLOCKS];
  logic [63:0] bottom [8][BLOCKS_Y][480];
  logic [63:0] right_column [8][BLOCKS_Y][BLOCKS_X][4];
  longint advance_cycle [$];
  realtime advance_time [$];
  int advance_block [$];
  int advance_frame [$];
  int frame_count = 0;

  // Sticky STATUS bits 0 to 2, held to the latency bounds of the interface
  // specification (STATUS latency). A cause sets its bit at one ring edge from
  // its first to its last, and the first read whose data word is taken in at or
  // after that edge shows it. The bench keeps the causes of each bit in order,
  // numbered, and the range of how many of them the reads so far can have
  // shown, which every read narrows. A cause that a reset meets is optional: it
  // may never show, because the specification leaves open whether a reset
  // clears the sticky bits.
  localparam int STATUS_FIRST_EDGE = 3;
  localparam int STATUS_LAST_EDGE = 13;
  localparam int STATUS_LAST_EDGE_ALONE = 5;
  localparam int STATUS_ALONE_EDGES = 18;

  typedef struct {
    int index;
    int number;
    realtime at;
    longint first;
    longint last;
    bit optional;
  } status_cause_t;

  // One queue for all three bits, because the simulator loses a push_front to
  // one queue of an array of queues.
  status_cause_t status_causes [$];
  int status_count [3] = '{default: 0};
  int status_shown_least [3] = '{default: 0};
  int status_shown_most [3] = '{default: 0};
  bit status_in_reset = 0;
  realtime status_reset_time = 0.0;
  realtime status_last_cause [3] = '{default: 0.0};

  // +status_bound_cut lowers every bound by one ring edge, for the bad case
  int status_bound_cut = 0;

  // ring clock of the bench, set at its start
  realtime ring_first_edge = 0.0;
  realtime ring_period = 50.0;

  // number of the last ring edge at or before a time
  function automatic longint ring_edge_at(realtime at);
    return longint'($floor((at - ring_first_edge) / ring_period + 1.0e-6));
  endfunction

  function automatic void note_status(int index);
    status_cause_t cause;
    longint taken = ring_edge_at($realtime);
    bit alone = taken - ring_edge_at(status_last_cause[index]) >= STATUS_ALONE_EDGES;
    status_last_cause[index] = $realtime;
    cause.index = index;
    cause.number = status_count[index]++;
    cause.at = $realtime;
    cause.first = taken + STATUS_FIRST_EDGE;
    cause.last = taken + (alone ? STATUS_LAST_EDGE_ALONE : STATUS_LAST_EDGE) - status_bound_cut;
    cause.optional = status_in_reset || taken - ring_edge_at(status_reset_time) <= STATUS_LAST_EDGE;
    status_causes.push_back(cause);
  endfunction

  // an optional cause next in line may count as shown without a read
  function automatic void status_skip_optional(int index);
    foreach (status_causes[i])
      if (status_causes[i].index == index && status_causes[i].number == status_shown_most[index] &&
          status_causes[i].optional)
        status_shown_most[index]++;
  endfunction

  function automatic void status_reset();
    foreach (status_causes[i])
      status_causes[i].optional = 1;
    for (int b = 0; b < 3; b++)
      status_skip_optional(b);
  endfunction

  // A read takes its value at the ring edge before `sampled`, its read's edge.
  // A read that shows 1 has shown at least one more cause, and all whose last
  // edge has passed. A read that shows 0 has shown none, so every cause whose
  // last edge has passed must already be counted.
  function automatic void status_read(logic [15:0] value, string where, realtime sampled);
    longint data_edge = ring_edge_at(sampled) - 1;
    status_cause_t kept [$];
    for (int b = 0; b < 3; b++) begin
      int due = status_shown_most[b];
      int overdue = status_shown_least[b];
      realtime oldest = 0.0;
      foreach (status_causes[i]) begin
        status_cause_t cause = status_causes[i];
        if (cause.index == b && cause.first <= data_edge && cause.number >= due)
          due = cause.number + 1;
        if (cause.index == b && !cause.optional && cause.last <= data_edge && cause.number >= overdue)
          overdue = cause.number + 1;
        if (cause.index == b && cause.number == status_shown_most[b])
          oldest = cause.at;
      end
      if (value[b]) begin
        check(due > status_shown_least[b],
              $sformatf("%s: STATUS %04h, sticky bit %0d set with no cause since the last read", where, value, b));
        if (due > status_shown_least[b]) begin
          status_shown_least[b] = overdue > status_shown_least[b] + 1 ? overdue : status_shown_least[b] + 1;
          status_shown_most[b] = due;
        end
      end else begin
        check(overdue <= status_shown_most[b],
              $sformatf("%s: STATUS %04h, sticky bit %0d still clear at read's edge %0d after its cause", where,
                        value, b, ring_edge_at(sampled) - ring_edge_at(oldest)));
        if (overdue > status_shown_least[b])
          status_shown_least[b] = overdue;
        if (status_shown_most[b] < status_shown_least[b])
          status_shown_most[b] = status_shown_least[b];
      end
      status_skip_optional(b);
    end

    // causes that every reading has shown leave
    foreach (status_causes[i])
      if (status_causes[i].number >= status_shown_least[status_causes[i].index])
        kept.push_back(status_causes[i]);
    status_causes = kept;
  endfunction

  // expected AXI traffic
  fetch_t fetches [$];
  burst_t writes [$];
  int writes_address_done = 0;
  int writes_data_done = 0;
  logic [31:0] stage_entries [240] = '{default: 0};
  int stage_row = -1;
  logic [31:0] stage_wbase = 0;

  function automatic void expect_fetch(logic [31:0] rbase, int y);
    fetch_t fetch;
    if (y >= BLOCKS_Y)
      return;
    for (int k = 0; k < 4; k++) begin
      fetch.address = rbase + 1024 * y + 240 * k;
      fetch.optional = 0;
      fetches.push_back(fetch);
    end
  endfunction

  // written entries start unavailable, so that stimulus copied from them is never unknown
  function automatic void clear_motion();
    foreach (bottom[s, y, e])
      bottom[s][y][e] = NO_ENTRY;
    foreach (right_column[s, y, x, i])
      right_column[s][y][x][i] = NO_ENTRY;
    foreach (announced[s, n])
      announced[s][n] = '0;
  endfunction

  function automatic void core_reset();
    status_reset();
    current_slot = -1;
    for (int s = 0; s < 8; s++) begin
      frame_p[s] = -1;
      active_valid[s] = 0;
    end
    for (int s = 0; s < 4; s++)
      commit_valid[s] = 0;
    fetches.delete();
    writes.delete();
    writes_address_done = 0;
    writes_data_done = 0;
    stage_row = -1;
  endfunction

  function automatic void ring_reset();
    status_reset();
    for (int i = 0; i < 64; i++)
      pending.regs[i] = '0;
  endfunction

  // accepted frame start
  function automatic void frame_started(int stream, int parity, logic [29:0] refs);
    int slot = frame_slot(stream, parity);
    for (int i = 0; i < fetches.size(); i++)
      fetches[i].optional = 1;
    current_slot = slot;
    frame_p[slot] = -1;
    active[slot] = committed[stream];
    active_valid[slot] = commit_valid[stream];
    next_refs = refs;
    announced[slot][0] = refs;
    stage_row = -1;
    frame_count++;
    choice_pending = 0;
    if (recommit_busy[stream] && commit_entered[stream]) begin
      choice_pending = 1;
      choice_count++;
      choice_slot = slot;
      choice_bank[0] = previous_bank[stream];
      choice_bank[1] = committed[stream];
    end else if (commit_valid[stream]) begin
      if (recommit_busy[stream])
        active[slot] = previous_bank[stream];
      expect_fetch(bank_rbase(active[slot]), 0);
      expect_fetch(bank_rbase(active[slot]), 1);
    end
  endfunction

  // the first fill burst of a frame start that may take either bank
  function automatic void resolve_choice(logic [31:0] address);
    if (!choice_pending)
      return;
    for (int k = 0; k < 2; k++)
      if (choice_pending && address == bank_rbase(choice_bank[k])) begin
        active[choice_slot] = choice_bank[k];
        expect_fetch(bank_rbase(choice_bank[k]), 0);
        expect_fetch(bank_rbase(choice_bank[k]), 1);
        choice_pending = 0;
      end
  endfunction

  // a frame start that waited for its bank takes it at the commit
  function automatic void bank_committed(int stream);
    if (current_slot >= 0 && current_slot / 2 == stream && !active_valid[current_slot]) begin
      active[current_slot] = committed[stream];
      active_valid[current_slot] = 1;
      expect_fetch(bank_rbase(committed[stream]), 0);
      expect_fetch(bank_rbase(committed[stream]), 1);
    end
  endfunction

  function automatic logic [31:0] compress(logic [63:0] entry, int list);
    logic [11:0] mvx;
    logic [11:0] mvy;
    logic [2:0] index;
    mvx = list == 0 ? entry[11:0] : entry[35:24];
    mvy = list == 0 ? entry[23:12] : entry[47:36];
    index = list == 0 ? entry[50:48] : entry[53:51];
    return {index == 3'd7 ? 4'd15 : {1'b0, index}, {{2{mvy[11]}}, mvy}, {{2{mvx[11]}}, mvx}};
  endfunction

  // accepted write-back beat
  function automatic void wb_accepted(int stream, int parity, int x, int y, int row,
                                      logic [29:0] refs, beat_t data);
    int slot = frame_slot(stream, parity);
    int n = block_index(x, y);
    if (slot != current_slot || n != frame_p[slot] + 1 || x >= BLOCKS_X || y >= BLOCKS_Y) begin
      note_status(0);
      return;
    end
    right_column[slot][y][x][row] = data[255:192];
    if (row == 0) begin
      if (x == 0) begin
        stage_row = y;
        stage_wbase = bank_wbase(active[slot]);
      end
      if (stage_row == y) begin
        stage_entries[2 * x] = compress(data[63:0], 0);
        stage_entries[2 * x + 1] = compress(data[63:0], 1);
        if (x == BLOCKS_X - 1) begin
          for (int k = 0; k < 4; k++) begin
            burst_t burst;
            burst.address = stage_wbase + 1024 * y + 240 * k;
            for (int j = 0; j < 15; j++)
              burst.data[j] = {stage_entries[60 * k + 4 * j + 3], stage_entries[60 * k + 4 * j + 2],
                               stage_entries[60 * k + 4 * j + 1], stage_entries[60 * k + 4 * j]};
            writes.push_back(burst);
          end
          stage_row = -1;
        end
      end
    end
    if (row == 3) begin
      for (int s = 0; s < 4; s++)
        bottom[slot][y][4 * x + s] = data[64 * s +: 64];
      frame_p[slot] = n;
      next_refs = refs;
      if (n + 1 < BLOCKS)
        announced[slot][n + 1] = refs;
      advance_cycle.push_back(cycle);
      advance_time.push_back($realtime);
      advance_block.push_back(n);
      advance_frame.push_back(frame_count);
      if (x == BLOCKS_X - 1)
        expect_fetch(bank_rbase(active[slot]), y + 2);
    end
  endfunction

  // ------------------------------------------------------------------
  // expected responses

  function automatic bit above_available(int p, int x, int y);
    return y > 0 && x < BLOCKS_X && block_index(x, y - 1) <= p && block_index(x, y) > p;
  endfunction

  function automatic logic [63:0] above_entry(int slot, int p, int x, int y, int s);
    if (!above_available(p, x, y))
      return NO_ENTRY;
    return bottom[slot][y - 1][4 * x + s];
  endfunction

  function automatic logic [31:0] collocated(int slot, int p, int x, int y, int list);
    logic [31:0] address;
    if (x >= BLOCKS_X || y >= BLOCKS_Y)
      return NO_COL;
    if (p + 1 >= BLOCKS_X * (y + 1))
      return NO_COL;
    address = bank_rbase(active[slot]) + 1024 * y + 8 * x + 4 * list;
    if (beat_error.exists(address >> 4) && beat_error[address >> 4])
      return NO_COL;
    return memory_word(address);
  endfunction

  function automatic beat_t expected_above(int slot, int p, int x, int y);
    beat_t beat;
    for (int s = 0; s < 4; s++)
      beat[64 * s +: 64] = above_entry(slot, p, x, y, s);
    return beat;
  endfunction

  function automatic beat_t expected_col(int slot, int p, int x, int y);
    beat_t beat = '0;
    beat[31:0] = collocated(slot, p, x, y, 0);
    beat[95:64] = collocated(slot, p, x, y, 1);
    return beat;
  endfunction

  function automatic beat_t expected_seed(int slot, int p, int x, int y);
    logic [63:0] a1;
    logic [63:0] b1;
    logic [63:0] b0;
    logic [63:0] b2;
    bit has_a1;
    bit has_b1;
    bit has_b0;
    bit has_b2;
    has_a1 = x > 0 && p == block_index(x, y) - 1;
    a1 = has_a1 ? right_column[slot][y][x - 1][3] : NO_ENTRY;
    has_b1 = above_available(p, x, y);
    b1 = has_b1 ? bottom[slot][y - 1][4 * x + 3] : NO_ENTRY;
    has_b0 = x < BLOCKS_X - 1 && above_available(p, x + 1, y);
    b0 = has_b0 ? bottom[slot][y - 1][4 * x + 4] : NO_ENTRY;
    has_b2 = x > 0 && y > 0 && block_index(x - 1, y - 1) <= p &&
             (block_index(x - 1, y) > p || p == block_index(x, y) - 1);
    b2 = has_b2 ? bottom[slot][y - 1][4 * x - 1] : NO_ENTRY;

    // intra entries and pruning as the reference model has them
    return mvm_model_pkg::seed_spatial_beat(a1, has_a1, b1, has_b1, b0, has_b0, b2, has_b2);
  endfunction

  // lists from the reference model
  function automatic mvm_model_pkg::config_t model_config(bank_t bank);
    mvm_model_pkg::config_t config_value = mvm_model_pkg::empty_config();
    for (int address = REG_MODE; address <= REG_WBASE + 1; address++)
      if (pending_address(address))
        config_value = mvm_model_pkg::write_register(config_value, address, bank.regs[bank_index(address)]);
    return config_value;
  endfunction

  function automatic mvm_model_pkg::block_inputs_t model_inputs(int slot, int x, int y);
    mvm_model_pkg::block_inputs_t inputs;
    int p = block_index(x, y) - 1;
    inputs.x = x;
    inputs.y = y;
    for (int i = 0; i < 4; i++) begin
      inputs.left_available[i] = x > 0;
      inputs.left[i] = x > 0 ? right_column[slot][y][x - 1][i] : NO_ENTRY;
    end
    for (int k = -1; k <= 4; k++) begin
      int column = 4 * x + k;
      inputs.above_available[k + 1] = y > 0 && column >= 0 && column < 4 * BLOCKS_X;
      inputs.above[k + 1] = inputs.above_available[k + 1] ? bottom[slot][y - 1][column] : NO_ENTRY;
    end
    inputs.centre[0] = collocated(slot, p, x, y, 0);
    inputs.centre[1] = collocated(slot, p, x, y, 1);
    inputs.bottom_right_available = x < BLOCKS_X - 1;
    inputs.bottom_right[0] = collocated(slot, p, x + 1, y, 0);
    inputs.bottom_right[1] = collocated(slot, p, x + 1, y, 1);
    inputs.refs = announced[slot][block_index(x, y)];
    return inputs;
  endfunction

  function automatic string show_entry(logic [63:0] entry);
    return $sformatf("L0 (%0d,%0d) r%0d L1 (%0d,%0d) r%0d", $signed(entry[11:0]), $signed(entry[23:12]),
                     entry[50:48], $signed(entry[35:24]), $signed(entry[47:36]), entry[53:51]);
  endfunction

  function automatic string show_col(logic [31:0] entry);
    return $sformatf("(%0d,%0d) r%0d", $signed(entry[13:0]), $signed(entry[27:14]), entry[31:28]);
  endfunction

  function automatic void show_inputs(request_t request, int slot);
    mvm_model_pkg::block_inputs_t inputs = model_inputs(slot, request.x, request.y);
    mvm_model_pkg::config_t config_value = model_config(active[slot]);
    for (int i = 0; i < 4; i++)
      $display("  L[%0d] %s", i, show_entry(inputs.left[i]));
    for (int k = -1; k <= 4; k++)
      $display("  T[%0d] %s%s", k, show_entry(inputs.above[k + 1]), inputs.above_available[k + 1] ? "" : " (none)");
    $display("  Q %s", show_entry(request.motion));
    $display("  centre %s %s, bottom right %s %s", show_col(inputs.centre[0]), show_col(inputs.centre[1]),
             show_col(inputs.bottom_right[0]), show_col(inputs.bottom_right[1]));
    $display("  refs %h, B %0d, counts %0d %0d, col_l0 %0d, nobwd %0d, tmvp %0d", inputs.refs,
             config_value.b_slice, config_value.num_ref_idx[0], config_value.num_ref_idx[1],
             config_value.collocated_from_l0, config_value.no_backward_pred, config_value.tmvp_enable);
    $display("  d0 %p d1 %p", config_value.distance[0], config_value.distance[1]);
    $display("  c0 %p", config_value.col_distance[0]);
    $display("  c1 %p", config_value.col_distance[1]);
  endfunction

  function automatic bit expected_list(request_t request, int slot, int p, ref beat_t beats[$]);
    mvm_model_pkg::response_t model_beats;
    mvm_model_pkg::block_inputs_t inputs;
    mvm_model_pkg::config_t config_value;
    int n = block_index(request.x, request.y);
    beats.delete();
    if (n <= p || request.pu > 4) begin
      beats.push_back(mismatch_beat());
      return 1;
    end
    inputs = model_inputs(slot, request.x, request.y);
    config_value = model_config(active[slot]);
    if (request.kind == MERGE)
      model_beats = mvm_model_pkg::merge_response(inputs, config_value, request.pu);
    else
      model_beats.push_back(mvm_model_pkg::amvp_response(inputs, config_value, request.pu, request.list,
                                                         request.target, request.motion));
    foreach (model_beats[i])
      beats.push_back(model_beats[i]);
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // response check

  int latency_worst = 0;
  int latency_kind_worst [8] = '{default: 0};
  int responses_checked = 0;
  int lists_unchecked = 0;

  function automatic bit search_port(int port);
    return port == PORT_CS || port == PORT_FS;
  endfunction

  function automatic string port_name(int port);
    return port == PORT_CS ? "cs" : port == PORT_FS ? "fs" : "md";
  endfunction

  function automatic void check_response(int port, response_t response);
    request_t request = response.request;
    beat_t expected [$];
    string label;
    int slot;
    bit matched;
    bit known;
    label = $sformatf("%s kind %0d frame %0d/%0d block (%0d,%0d) pu %0d list %0d ref %0d accepted at %0d",
                      port_name(port), request.kind, request.stream, request.parity, request.x,
                      request.y, request.pu, request.list, request.target, response.accept_cycle);
    slot = frame_slot(request.stream, request.parity);
    responses_checked++;

    if (request.timed) begin
      int latency = int'(response.first_cycle - response.accept_cycle);
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency > latency_kind_worst[request.kind])
        latency_kind_worst[request.kind] = latency;
    end

    // requests answered with the unavailable beat
    if (request.kind >= 6 || (search_port(port) && request.kind >= MERGE)) begin
      check(response.beats.size() == 1 && response.beats[0] == unavailable_beat(),
            $sformatf("%s: expected the unavailable beat, got %0d beats, first %s", label,
                      response.beats.size(), hex_beat(response.beats[0])));
      return;
    end

    if (request.kind == FRAME_START) begin
      beat_t beat = '0;
      check(active_valid[slot], $sformatf("%s: answered before its stream's bank was committed", label));
      beat[1:0] = 2'(request.stream);
      beat[2] = 1'(request.parity);
      check(response.beats.size() == 1 && response.beats[0] == beat,
            $sformatf("%s: frame start acknowledge %s", label, hex_beat(response.beats[0])));
      return;
    end

    // spatial content may follow any P seen between acceptance and the first beat,
    // and each SEED slot may see its own
    matched = 0;
    known = 1;
    if (request.kind == SEED) begin
      bit slot_found [8];
      foreach (slot_found[i])
        slot_found[i] = 0;
      for (int p = response.p_col_low; p <= response.p_high; p++) begin
        beat_t seed [2];
        seed[0] = expected_seed(slot, p, request.x, request.y);
        seed[1] = expected_col(slot, p, request.x, request.y);
        for (int i = p < response.p_low ? 4 : 0; i < 8; i++)
          if (response.beats.size() == 2 && response.beats[i / 4][64 * (i % 4) +: 64] === seed[i / 4][64 * (i % 4) +: 64])
            slot_found[i] = 1;
        if (p == response.p_high) begin
          expected.delete();
          expected.push_back(seed[0]);
          expected.push_back(seed[1]);
        end
      end
      matched = 1;
      foreach (slot_found[i])
        if (!slot_found[i])
          matched = 0;
    end else begin
      for (int p = request.kind == READ_COL ? response.p_col_low : response.p_low;
           p <= response.p_high && !matched; p++) begin
        expected.delete();
        case (request.kind)
          READ_ABOVE: expected.push_back(expected_above(slot, p, request.x, request.y));
          READ_COL: expected.push_back(expected_col(slot, p, request.x, request.y));
          default: known = expected_list(request, slot, p, expected);
        endcase
        if (!known)
          break;
        if (expected.size() == response.beats.size()) begin
          matched = 1;
          foreach (expected[i])
            if (expected[i] !== response.beats[i])
              matched = 0;
        end
      end
    end

    if (!known) begin
      lists_unchecked++;
      check(response.beats.size() == (request.kind == MERGE ? 2 : 1) && response.beats[0][192] == 0,
            $sformatf("%s: list response of %0d beats with slot 3 %016h", label,
                      response.beats.size(), response.beats[0][255:192]));
      return;
    end

    checks++;
    if (!matched) begin
      fail($sformatf("%s: P between %0d and %0d, response differs", label, response.p_low, response.p_high));
      foreach (response.beats[i])
        $display("  beat %0d got      %s", i, hex_beat(response.beats[i]));
      foreach (expected[i])
        $display("  beat %0d expected %s (P %0d)", i, hex_beat(expected[i]), response.p_high);
      if (request.kind == MERGE || request.kind == AMVP)
        show_inputs(request, slot);
    end
  endfunction

  // ------------------------------------------------------------------
  // macros in BIST_FAIL bit order

  function automatic string macro_name(int macro);
    if (macro < 8)
      return $sformatf("bank %0d", macro);
    return macro == 8 ? "collocated L0" : macro == 9 ? "collocated L1" : macro == 10 ? "stage 0" : "stage 1";
  endfunction

endpackage
