// Slot sequencer and list decode of one builder lane
module mvm_builder_sequencer #(
  parameter int          SLOTS    = 8,
  parameter logic [31:0] SEQUENCE = '0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic        go,

  input  logic [29:0] refs,
  input  logic [2:0]  nref0,
  input  logic [2:0]  nref1,
  input  logic [55:0] dist0,
  input  logic [55:0] dist1,

  output logic        running,
  output logic [2:0]  phase,
  output logic        current_valid,
  output logic [3:0]  current_list,
  output logic        current_merge,
  output logic [4:0]  current_pu,
  output logic        current_x,
  output logic [7:0]  current_target
);

  // Slots of six cycles. The last slot only finishes the previous list.
  logic [3:0] slot;
  logic       slot_clock;

  mvm_clock_gate slot_gate (
    .clk        (clk),
    .enable     (start || go || running),
    .test_enable(test_mode),
    .gclk       (slot_clock)
  );

  always_ff @(posedge slot_clock or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= '0;
      slot <= '0;
    end else if (start) begin
      running <= 1'b0;
    end else if (go) begin
      running <= 1'b1;
      phase <= '0;
      slot <= '0;
    end else if (running) begin
      if (phase == 3'd5) begin
        phase <= '0;
        slot <= slot + 4'd1;
      end else begin
        phase <= phase + 3'd1;
      end
      if (slot == 4'(SLOTS) && phase == 3'd2) begin
        running <= 1'b0;
      end
    end
  end

  // List decode, a cycle ahead of the slot. An invalid announced index builds the list for index 0.
  logic [47:0] refs_padded;
  logic [63:0] distances0;
  logic [63:0] distances1;
  logic [3:0]  decode_slot;
  logic [3:0]  decode_list;
  logic [3:0]  decode_index;
  logic [2:0]  decode_pu;
  logic        decode_x;
  logic [2:0]  decode_ref;
  logic [2:0]  decode_count;
  logic [2:0]  decode_use;
  logic        decode_clock;

  assign refs_padded = {18'd0, refs};
  assign distances0 = {8'd0, dist0};
  assign distances1 = {8'd0, dist1};
  assign decode_slot = go ? 4'd0 : slot + 4'd1;
  assign decode_list = SEQUENCE[4*decode_slot[2:0] +: 4];
  assign decode_index = decode_list - 4'd5;
  assign decode_pu = (decode_list < 4'd5) ? decode_list[2:0] : decode_index[3:1];
  assign decode_x = decode_index[0];
  assign decode_ref = refs_padded[3*decode_index +: 3];
  assign decode_count = decode_x ? nref1 : nref0;
  assign decode_use = (decode_ref < decode_count) ? decode_ref : 3'd0;

  mvm_clock_gate decode_gate (
    .clk        (clk),
    .enable     (start || go || (running && phase == 3'd5)),
    .test_enable(test_mode),
    .gclk       (decode_clock)
  );

  always_ff @(posedge decode_clock or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_list <= '0;
      current_merge <= 1'b0;
      current_pu <= '0;
      current_x <= 1'b0;
      current_target <= '0;
    end else if (start) begin
      current_valid <= 1'b0;
    end else if (go || (running && phase == 3'd5)) begin
      current_valid <= (int'(decode_slot) < SLOTS);
      current_list <= decode_list;
      current_merge <= (decode_list < 4'd5);
      current_pu <= 5'b00001 << decode_pu;
      current_x <= decode_x;
      current_target <= decode_x ? distances1[8*decode_use +: 8] : distances0[8*decode_use +: 8];
    end
  end

endmodule
