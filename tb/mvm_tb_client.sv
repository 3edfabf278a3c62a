// Client agent: drives one request channel and takes its responses
`timescale 1ns / 1ps

module mvm_tb_client #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [2:0]   req_kind,
  output logic [1:0]   req_stream,
  output logic         req_parity,
  output logic [6:0]   req_x,
  output logic [6:0]   req_y,
  output logic [2:0]   req_pu,
  output logic         req_list,
  output logic [2:0]   req_ref,
  output logic [63:0]  req_motion,
  output logic [29:0]  req_refs,
  input  logic         resp_valid,
  output logic         resp_ready,
  input  logic         resp_last,
  input  logic [255:0] resp_data
);
  import mvm_tb_pkg::*;

  // stimulus settings, set by the test
  int valid_percent = 100;
  int ready_percent = 100;
  longint ready_low_until = 0;
  bit hold_valid_in_reset = 0;

  request_t waiting [$];
  response_t outstanding [$];
  response_t done [$];
  int accepted_count = 0;
  int completed_count = 0;
  int slot_outstanding [8] = '{default: 0};
  bit keep_done = 0;

  beat_t held_data;
  bit held_last = 0;
  bit was_stalled = 0;

  function automatic bit idle();
    return waiting.size() == 0 && outstanding.size() == 0 && !req_valid;
  endfunction

  function automatic void drop_all();
    waiting.delete();
    outstanding.delete();
    foreach (slot_outstanding[s])
      slot_outstanding[s] = 0;
  endfunction

  task automatic send(request_t request);
    waiting.push_back(request);
  endtask

  task automatic wait_idle();
    while (!idle())
      @(posedge clk);
  endtask

  task automatic wait_slot_done(int slot);
    while (slot_outstanding[slot] != 0 || (req_valid && frame_slot(int'(req_stream), int'(req_parity)) == slot))
      @(posedge clk);
  endtask

  initial begin
    req_valid = 0;
    req_kind = 0;
    req_stream = 0;
    req_parity = 0;
    req_x = 0;
    req_y = 0;
    req_pu = 0;
    req_list = 0;
    req_ref = 0;
    req_motion = 0;
    req_refs = 0;
    resp_ready = 0;
  end

  // request channel
  always @(posedge clk) begin
    if (!rst_n) begin
      if (!hold_valid_in_reset) begin
        req_valid <= 0;
        drop_all();
      end else begin
        outstanding.delete();
        foreach (slot_outstanding[s])
          slot_outstanding[s] = 0;
      end
    end else begin
      automatic bit taken = req_valid && req_ready;
      if (taken) begin
        response_t response;
        automatic request_t request = waiting.pop_front();
        automatic int slot = frame_slot(request.stream, request.parity);
        response.request = request;
        response.accept_cycle = cycle;
        response.p_low = slot == current_snapshot ? p_snapshot[slot] : -1;
        response.p_col_low = slot == current_snapshot ? p_earlier[3][slot] : -1;
        if (response.p_col_low > response.p_low)
          response.p_col_low = response.p_low;
        outstanding.push_back(response);
        accepted_count++;
        if (request.kind <= AMVP)
          slot_outstanding[slot]++;
        if (PORT == PORT_MD && request.kind == FRAME_START)
          frame_started(request.stream, request.parity, request.refs);
      end
      if (waiting.size() > 0 && (req_valid && !taken || chance(valid_percent))) begin
        automatic request_t request = waiting[0];
        req_valid <= 1;
        req_kind <= 3'(request.kind);
        req_stream <= 2'(request.stream);
        req_parity <= 1'(request.parity);
        req_x <= 7'(request.x);
        req_y <= 7'(request.y);
        req_pu <= 3'(request.pu);
        req_list <= 1'(request.list);
        req_ref <= 3'(request.target);
        req_motion <= request.motion;
        req_refs <= request.refs;
      end else begin
        req_valid <= 0;
      end
    end
  end

  // response channel
  always @(posedge clk) begin
    if (!rst_n) begin
      resp_ready <= 0;
      was_stalled = 0;
    end else begin
      if (was_stalled)
        check(resp_valid && resp_data == held_data && resp_last == held_last,
              $sformatf("%s response beat changed or dropped while not ready", port_name(PORT)));
      was_stalled = resp_valid && !resp_ready;
      held_data = resp_data;
      held_last = resp_last;

      if (resp_valid && resp_ready) begin
        if (outstanding.size() == 0) begin
          fail($sformatf("%s response beat with no request outstanding", port_name(PORT)));
        end else begin
          if (outstanding[0].beats.size() == 0) begin
            automatic int slot = frame_slot(outstanding[0].request.stream, outstanding[0].request.parity);
            outstanding[0].first_cycle = cycle;
            outstanding[0].p_high = slot == current_snapshot ? p_snapshot[slot] : -1;
            if (outstanding[0].p_high < outstanding[0].p_low) begin
              outstanding[0].p_low = -1;
              outstanding[0].p_col_low = -1;
            end
          end
          outstanding[0].beats.push_back(resp_data);
          if (resp_last || outstanding[0].beats.size() >= 2) begin
            automatic response_t response = outstanding.pop_front();
            automatic int slot = frame_slot(response.request.stream, response.request.parity);
            check_response(PORT, response);
            if (!resp_last)
              fail($sformatf("%s response of more than two beats", port_name(PORT)));
            if (response.request.kind <= AMVP)
              slot_outstanding[slot]--;
            completed_count++;
            if (keep_done)
              done.push_back(response);
          end
        end
      end

      if (cycle < ready_low_until)
        resp_ready <= 0;
      else
        resp_ready <= chance(ready_percent);
    end
  end

endmodule
