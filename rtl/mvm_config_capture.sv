// Captured configuration banks of the four streams and the active configuration.
// The core takes the held pending bank into the committed stream's bank in the
// cycle its synchronized commit request first shows high, then acknowledges
// until the request falls. A frame start copies its stream's bank to the
// active configuration.
module mvm_config_capture (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic [405:0] pending_bank,
  input  logic [1:0]   commit_stream,
  input  logic         commit_request,
  output logic         commit_acknowledge,
  input  logic         frame_start,
  input  logic [1:0]   frame_stream,
  output logic [3:0]   cfg_committed,
  output logic [405:0] active_bank,
  output logic [1:0]   active_stream
);

  logic               request_core;
  logic               capture;
  logic [3:0]         capture_stream;
  logic [3:0]         bank_clk;
  logic [3:0][405:0]  captured;
  logic               active_clk;

  mvm_sync u_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (commit_request),
    .q    (request_core)
  );

  // commit handshake
  assign capture = request_core & ~commit_acknowledge;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_acknowledge <= 1'b0;
    end else begin
      commit_acknowledge <= request_core;
    end
  end

  // captured banks
  for (genvar s = 0; s < 4; s++) begin : g_stream
    assign capture_stream[s] = capture & (commit_stream == 2'(s));

    mvm_clock_gate u_bank_gate (
      .clk        (core_clk),
      .enable     (capture_stream[s]),
      .test_enable(test_mode),
      .gclk       (bank_clk[s])
    );

    logic [405:0] bank;

    always_ff @(posedge bank_clk[s] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        bank <= '0;
      end else begin
        bank <= pending_bank;
      end
    end

    assign captured[s] = bank;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        cfg_committed[s] <= 1'b0;
      end else if (capture_stream[s]) begin
        cfg_committed[s] <= 1'b1;
      end
    end
  end

  // active configuration
  mvm_clock_gate u_active_gate (
    .clk        (core_clk),
    .enable     (frame_start),
    .test_enable(test_mode),
    .gclk       (active_clk)
  );

  always_ff @(posedge active_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_bank <= '0;
      active_stream <= '0;
    end else begin
      active_bank <= captured[frame_stream];
      active_stream <= frame_stream;
    end
  end

endmodule
