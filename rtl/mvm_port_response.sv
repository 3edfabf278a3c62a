// Client response port: output register and a four-beat buffer
//
// The five stages form a shift queue whose stage 0 drives the pins. Each
// stage has its own clock gate, and the ready pin only selects between two
// precomputed gate enables and two precomputed valid values, so it reaches
// the registers through one level of logic.
module mvm_port_response (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,
  output logic         resp_valid,
  input  logic         resp_ready,
  output logic         resp_last,
  output logic [255:0] resp_data,
  output logic [2:0]   occupancy
);

  localparam int STAGES = 5;

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0][256:0] stage;
  logic [STAGES-1:0] shift_valid;
  logic [STAGES-1:0] hold_valid;
  logic [STAGES-1:0] shift_enable;
  logic [STAGES-1:0] hold_enable;
  logic [STAGES-1:0] enable;
  logic [STAGES-1:0] gclk;

  // next state with and without a handshake
  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      logic above;
      logic below;
      above = (k + 1 < STAGES) ? valid[(k+1)%STAGES] : 1'b0;
      below = (k == 0) ? 1'b1 : valid[(k+STAGES-1)%STAGES];
      hold_enable[k] = in_valid & ~valid[k] & below;
      hold_valid[k] = valid[k] | hold_enable[k];
      if (valid[0]) begin
        shift_valid[k] = above | (in_valid & valid[k]);
        shift_enable[k] = shift_valid[k];
      end else begin
        shift_valid[k] = hold_valid[k];
        shift_enable[k] = hold_enable[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= resp_ready ? shift_valid : hold_valid;
    end
  end

  assign enable = resp_ready ? shift_enable : hold_enable;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic [256:0] next;
    logic [256:0] beat;

    if (k + 1 < STAGES) begin : g_inner
      assign next = valid[k+1] ? stage[k+1] : {in_last, in_data};
    end else begin : g_last
      assign next = {in_last, in_data};
    end

    mvm_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable[k]),
      .test_enable(test_mode),
      .gclk       (gclk[k])
    );

    always_ff @(posedge gclk[k] or negedge rst_n) begin
      if (!rst_n) begin
        beat <= '0;
      end else begin
        beat <= next;
      end
    end

    assign stage[k] = beat;
  end

  assign resp_valid = valid[0];
  assign resp_last = stage[0][256];
  assign resp_data = stage[0][255:0];

  always_comb begin
    occupancy = '0;
    for (int k = 0; k < STAGES; k++) begin
      occupancy = occupancy + 3'(valid[k]);
    end
  end

endmodule
