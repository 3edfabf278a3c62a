// Response beat assembly from the capture registers and the other sources
//
// This is the logic between the capture registers and the port output
// register. It picks each slot from its bank, substitutes the unavailable
// entry and prunes seed neighbours with equal motion.
module mvm_port_beat (
  input  logic [15:0]      record,
  input  logic [7:0][63:0] capture,
  input  logic [63:0]      col_data,
  input  logic [63:0]      col_hold,
  input  logic [255:0]     list_data,
  input  logic [63:0]      left,
  input  logic [63:0]      corner,
  output logic             last,
  output logic [255:0]     data
);

  localparam logic [2:0] SRC_ABOVE = 3'd0;
  localparam logic [2:0] SRC_SEED = 3'd1;
  localparam logic [2:0] SRC_COL = 3'd2;
  localparam logic [2:0] SRC_HOLD = 3'd3;
  localparam logic [2:0] SRC_LIST = 3'd4;

  localparam logic [1:0] CONST_MISMATCH = 2'd1;
  localparam logic [1:0] CONST_ACK = 2'd2;

  localparam logic [63:0] UNAVAILABLE = 64'h003F_0000_0000_0000;
  localparam logic [31:0] COL_UNAVAILABLE = 32'hF000_0000;

  logic [2:0]  source;
  logic        half;
  logic [3:0]  available;
  logic        use_corner;
  logic        gone;
  logic [1:0]  constant;
  logic [2:0]  ack;

  logic [63:0] a1;
  logic [63:0] b1;
  logic [63:0] b0;
  logic [63:0] b2;
  logic [3:0]  seed_ok;
  logic        b1_same;
  logic        b0_same;
  logic        b2_same;
  logic [63:0] col_entries;

  assign last = record[0];
  assign source = record[3:1];
  assign half = record[4];
  assign available = record[8:5];
  assign use_corner = record[9];
  assign gone = record[10];
  assign constant = record[12:11];
  assign ack = record[15:13];

  // seed neighbours
  assign a1 = left;
  assign b1 = half ? capture[7] : capture[3];
  assign b0 = half ? capture[0] : capture[4];
  assign b2 = use_corner ? corner : (half ? capture[3] : capture[7]);

  // a stored intra entry counts as unavailable
  assign seed_ok[0] = available[0] & ~&a1[53:48];
  assign seed_ok[1] = available[1] & ~&b1[53:48];
  assign seed_ok[2] = available[2] & ~&b0[53:48];
  assign seed_ok[3] = available[3] & ~&b2[53:48];

  // pruning compares the entries as read
  assign b1_same = seed_ok[0] & seed_ok[1] & (b1[53:0] == a1[53:0]);
  assign b0_same = seed_ok[1] & seed_ok[2] & (b0[53:0] == b1[53:0]);
  assign b2_same = seed_ok[3] & ((seed_ok[0] & (b2[53:0] == a1[53:0])) | (seed_ok[1] & (b2[53:0] == b1[53:0])));

  assign col_entries = (source == SRC_HOLD) ? col_hold : col_data;

  always_comb begin
    data = {4{UNAVAILABLE}};
    case (source)
      SRC_ABOVE: begin
        for (int s = 0; s < 4; s++) begin
          if (available[s]) begin
            data[64*s +: 64] = half ? capture[s+4] : capture[s];
          end
        end
      end

      SRC_SEED: begin
        if (seed_ok[0]) begin
          data[63:0] = a1;
        end
        if (seed_ok[1] & ~b1_same) begin
          data[127:64] = b1;
        end
        if (seed_ok[2] & ~b0_same) begin
          data[191:128] = b0;
        end
        if (seed_ok[3] & ~b2_same) begin
          data[255:192] = b2;
        end
      end

      SRC_COL, SRC_HOLD: begin
        data = '0;
        if (gone) begin
          data[31:0] = COL_UNAVAILABLE;
          data[95:64] = COL_UNAVAILABLE;
        end else begin
          data[31:0] = col_entries[31:0];
          data[95:64] = col_entries[63:32];
        end
      end

      SRC_LIST: begin
        data = list_data;
      end

      default: begin
        if (constant == CONST_MISMATCH) begin
          data = '0;
          data[192] = 1'b1;
        end else if (constant == CONST_ACK) begin
          data = '0;
          data[2:0] = ack;
        end
      end
    endcase
  end

endmodule
