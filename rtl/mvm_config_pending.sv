// Pending configuration bank and the ring side of the commit handshake.
// Software fills the bank over the ring and then writes COMMIT, which raises
// commit_request with the stream. The bank and stream are held until the core's
// acknowledge has come and gone, and writes to them are ignored meanwhile.
module mvm_config_pending (
  input  logic         ring_clk,
  input  logic         ring_clear_n,
  input  logic         write,
  input  logic [9:0]   address,
  input  logic [15:0]  write_data,
  output logic [15:0]  read_data,
  output logic [405:0] bank,
  output logic [1:0]   commit_stream,
  output logic         commit_request,
  input  logic         commit_acknowledge,
  output logic         commit_busy
);

  localparam logic [9:0] COMMIT = 10'h002;
  localparam logic [9:0] MODE = 10'h010;
  localparam logic [9:0] DIST0 = 10'h011;
  localparam logic [9:0] DIST1 = 10'h018;
  localparam logic [9:0] CDIST0 = 10'h020;
  localparam logic [9:0] CDIST1 = 10'h030;
  localparam logic [9:0] RBASE_HIGH = 10'h040;
  localparam logic [9:0] RBASE_LOW = 10'h041;
  localparam logic [9:0] WBASE_HIGH = 10'h042;
  localparam logic [9:0] WBASE_LOW = 10'h043;

  logic [9:0]        mode;
  logic [6:0][7:0]   dist0;
  logic [6:0][7:0]   dist1;
  logic [14:0][7:0]  cdist0;
  logic [14:0][7:0]  cdist1;
  logic [21:0]       rbase;
  logic [21:0]       wbase;
  logic              acknowledge_ring;
  logic              bank_write;
  logic              hold_clear_n;

  // Not reset, so that after a ring reset the ring never sees the
  // acknowledge low before the core has dropped it.
  mvm_sync u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(1'b1),
    .d    (commit_acknowledge),
    .q    (acknowledge_ring)
  );

  assign commit_busy = commit_request | acknowledge_ring;
  assign bank_write = write & ~commit_busy;

  // The handshake registers take the ring reset synchronously, so what the
  // core sees changes only at a ring edge. The request falls one edge before
  // the bank and stream are cleared, because a core that has just left its
  // own reset may take the bank up to three core cycles after the request
  // falls.
  always_ff @(posedge ring_clk) begin
    hold_clear_n <= ring_clear_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_clear_n) begin
      commit_request <= 1'b0;
    end else if (commit_request) begin
      if (acknowledge_ring) begin
        commit_request <= 1'b0;
      end
    end else if (bank_write && address == COMMIT) begin
      commit_request <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!hold_clear_n) begin
      commit_stream <= '0;
    end else if (bank_write && address == COMMIT) begin
      commit_stream <= write_data[1:0];
    end
  end

  // pending registers
  always_ff @(posedge ring_clk) begin
    if (!hold_clear_n) begin
      mode <= '0;
      dist0 <= '0;
      dist1 <= '0;
      cdist0 <= '0;
      cdist1 <= '0;
      rbase <= '0;
      wbase <= '0;
    end else if (bank_write) begin
      if (address == MODE) begin
        mode <= write_data[9:0];
      end
      for (int r = 0; r < 7; r++) begin
        if (address == DIST0 + 10'(r)) begin
          dist0[r] <= write_data[7:0];
        end
        if (address == DIST1 + 10'(r)) begin
          dist1[r] <= write_data[7:0];
        end
      end
      for (int r = 0; r < 15; r++) begin
        if (address == CDIST0 + 10'(r)) begin
          cdist0[r] <= write_data[7:0];
        end
        if (address == CDIST1 + 10'(r)) begin
          cdist1[r] <= write_data[7:0];
        end
      end
      if (address == RBASE_HIGH) begin
        rbase[21:6] <= write_data;
      end
      if (address == RBASE_LOW) begin
        rbase[5:0] <= write_data[15:10];
      end
      if (address == WBASE_HIGH) begin
        wbase[21:6] <= write_data;
      end
      if (address == WBASE_LOW) begin
        wbase[5:0] <= write_data[15:10];
      end
    end
  end

  assign bank = {wbase, rbase, cdist1, cdist0, dist1, dist0, mode};

  // read back
  always_comb begin
    read_data = '0;
    if (address == MODE) begin
      read_data[9:0] = mode;
    end
    for (int r = 0; r < 7; r++) begin
      if (address == DIST0 + 10'(r)) begin
        read_data[7:0] = dist0[r];
      end
      if (address == DIST1 + 10'(r)) begin
        read_data[7:0] = dist1[r];
      end
    end
    for (int r = 0; r < 15; r++) begin
      if (address == CDIST0 + 10'(r)) begin
        read_data[7:0] = cdist0[r];
      end
      if (address == CDIST1 + 10'(r)) begin
        read_data[7:0] = cdist1[r];
      end
    end
    if (address == RBASE_HIGH) begin
      read_data = rbase[21:6];
    end
    if (address == RBASE_LOW) begin
      read_data[15:10] = rbase[5:0];
    end
    if (address == WBASE_HIGH) begin
      read_data = wbase[21:6];
    end
    if (address == WBASE_LOW) begin
      read_data[15:10] = wbase[5:0];
    end
  end

endmodule
