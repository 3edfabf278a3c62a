// Write-back driver of mode decision
`timescale 1ns / 1ps

module mvm_tb_writeback (
  input  logic         clk,
  input  logic         rst_n,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [1:0]   wb_stream,
  output logic         wb_parity,
  output logic [6:0]   wb_x,
  output logic [6:0]   wb_y,
  output logic [1:0]   wb_row,
  output logic [29:0]  wb_refs,
  output logic [255:0] wb_data
);
  import mvm_tb_pkg::*;

  typedef struct {
    int stream;
    int parity;
    int x;
    int y;
    int row;
    logic [29:0] refs;
    beat_t data;
  } wb_beat_t;

  int valid_percent = 100;
  wb_beat_t waiting [$];
  int accepted_count = 0;

  task automatic send_block(int stream, int parity, int x, int y, logic [63:0] entries [16],
                            logic [29:0] refs);
    for (int row = 0; row < 4; row++) begin
      wb_beat_t beat;
      beat.stream = stream;
      beat.parity = parity;
      beat.x = x;
      beat.y = y;
      beat.row = row;
      beat.refs = refs;
      for (int s = 0; s < 4; s++)
        beat.data[64 * s +: 64] = entries[4 * row + s];
      waiting.push_back(beat);
    end
  endtask

  task automatic send_beat(int stream, int parity, int x, int y, int row, logic [29:0] refs, beat_t data);
    wb_beat_t beat;
    beat.stream = stream;
    beat.parity = parity;
    beat.x = x;
    beat.y = y;
    beat.row = row;
    beat.refs = refs;
    beat.data = data;
    waiting.push_back(beat);
  endtask

  task automatic wait_idle();
    while (waiting.size() != 0 || wb_valid)
      @(posedge clk);
  endtask

  initial begin
    wb_valid = 0;
    wb_stream = 0;
    wb_parity = 0;
    wb_x = 0;
    wb_y = 0;
    wb_row = 0;
    wb_refs = 0;
    wb_data = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 0;
      waiting.delete();
    end else begin
      automatic bit taken = wb_valid && wb_ready;
      if (taken) begin
        automatic wb_beat_t beat = waiting.pop_front();
        accepted_count++;
        wb_accepted(beat.stream, beat.parity, beat.x, beat.y, beat.row, beat.refs, beat.data);
      end
      if (waiting.size() > 0 && (wb_valid && !taken || chance(valid_percent))) begin
        wb_valid <= 1;
        wb_stream <= 2'(waiting[0].stream);
        wb_parity <= 1'(waiting[0].parity);
        wb_x <= 7'(waiting[0].x);
        wb_y <= 7'(waiting[0].y);
        wb_row <= 2'(waiting[0].row);
        wb_refs <= waiting[0].refs;
        wb_data <= waiting[0].data;
      end else begin
        wb_valid <= 0;

        // idle payload, which a beat without valid must not reach
        wb_stream <= 2'($urandom);
        wb_parity <= 1'($urandom);
        wb_x <= 7'($urandom);
        wb_y <= 7'($urandom);
        wb_row <= 2'($urandom);
        wb_refs <= 30'($urandom);
        for (int word = 0; word < 8; word++)
          wb_data[32 * word +: 32] <= $urandom;
      end
    end
  end

endmodule
