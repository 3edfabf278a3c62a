// AXI4 read slave holding the collocated fields
`timescale 1ns / 1ps

module mvm_tb_axi_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);
  import mvm_tb_pkg::*;

  typedef struct {
    logic [31:0] address;
    longint start_cycle;
  } read_burst_t;

  // settings, set by the test
  int arready_percent = 100;
  int rvalid_percent = 100;
  int latency = 4;
  int error_percent = 0;
  int error_beats [$];
  bit check_addresses = 1;

  read_burst_t bursts [$];
  int beat = 0;
  int beat_count = 0;
  int burst_count = 0;
  int error_count = 0;
  logic [31:0] last_address = 0;
  longint last_beat_cycle = 0;
  longint burst_start_cycle [logic [31:0]];
  longint burst_end_cycle [logic [31:0]];

  logic held_valid = 0;
  logic [31:0] held_address = 0;

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
  end

  function automatic void check_fetch(logic [31:0] address);
    bit found = 0;
    resolve_choice(address);
    while (fetches.size() > 0 && !found) begin
      for (int i = 0; i < fetches.size() && i < 4 && !found; i++)
        if (fetches[i].address == address) begin
          fetches.delete(i);
          found = 1;
        end
      if (!found) begin
        if (!fetches[0].optional)
          break;
        void'(fetches.pop_front());
      end
    end
    check(found, $sformatf("read burst at %08h was not expected (next expected %08h)", address,
                           fetches.size() > 0 ? fetches[0].address : 32'hFFFF_FFFF));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
      bursts.delete();
      beat = 0;
      held_valid = 0;
    end else begin
      // address channel
      if (held_valid)
        check(arvalid && araddr == held_address, "AR changed before its handshake");
      held_valid = arvalid && !arready;
      held_address = araddr;
      if (arvalid && arready) begin
        read_burst_t burst;
        check(arlen == 8'd14 && arsize == 3'd4 && arburst == 2'd1,
              $sformatf("AR at %08h with len %0d size %0d burst %0d", araddr, arlen, arsize, arburst));
        check(araddr[3:0] == 0, $sformatf("AR address %08h not aligned", araddr));
        if (check_addresses)
          check_fetch(araddr);
        burst.address = araddr;
        burst.start_cycle = cycle + latency;
        burst_start_cycle[araddr] = cycle;
        bursts.push_back(burst);
        burst_count++;
      end
      arready <= chance(arready_percent);

      // data channel
      if (rvalid && rready) begin
        if (rresp != 2'b00)
          note_status(1);
        beat_count++;
        last_beat_cycle = cycle;
        beat++;
        if (beat == 15) begin
          beat = 0;
          burst_end_cycle[bursts[0].address] = cycle;
          void'(bursts.pop_front());
        end
      end
      if (!rvalid || rready) begin
        if (bursts.size() > 0 && bursts[0].start_cycle <= cycle && chance(rvalid_percent)) begin
          automatic logic [31:0] address = bursts[0].address + 16 * beat;
          automatic bit error = chance(error_percent);
          if (error_beats.size() > 0 && error_beats[0] == beat_count) begin
            error = 1;
            void'(error_beats.pop_front());
          end
          for (int w = 0; w < 4; w++)
            rdata[32 * w +: 32] <= memory_word(address + 4 * w);
          rresp <= error ? 2'b10 : 2'b00;
          rlast <= beat == 14;
          rvalid <= 1;
          beat_error[address >> 4] = error;
          if (error)
            error_count++;
          last_address = address;
        end else begin
          rvalid <= 0;
        end
      end
    end
  end

endmodule
