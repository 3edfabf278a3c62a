// March C- memory BIST controller for all twelve macros.
// A start request from the ring domain runs up (w0); up (r0, w1); up (r1, w0);
// down (r0, w1); down (r1, w0); up (r0) over 256 addresses, one access per
// cycle. The wrappers compare each read one cycle later and keep their own
// fail bits. running is the one status level that the ring side synchronizes,
// and completed and the fail bits are final and still from the edge that
// clears it until the next start.
module mvm_bist (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic       start_request,
  output logic       running,
  output logic       completed,
  output logic       bist_en,
  output logic       bist_access,
  output logic       bist_write,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_check,
  output logic       bist_expect,
  output logic       bist_clear
);

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    RUN,
    LEAVE
  } phase_t;

  phase_t     phase;
  logic       request_core;
  logic       start;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [1:0] wait_count;
  logic       down;
  logic       two_ops;
  logic       read_op;
  logic       read_value;
  logic       op_value;
  logic       last_op;
  logic       last_address;
  logic       sequencer_enable;
  logic       sequencer_clk;

  // start request
  // The ring side drops its request once it has seen running rise, long
  // before the run ends, so a request still up in idle is a new one or one
  // that a core reset cut short.
  mvm_sync u_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (start_request),
    .q    (request_core)
  );

  assign start = request_core & (phase == IDLE);

  // current march operation
  assign down = (element == 3'd3) | (element == 3'd4);
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign read_op = (element == 3'd5) | (two_ops & ~second);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign op_value = read_op ? read_value : (two_ops & ~read_value);
  assign last_op = ~two_ops | second;
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);

  // sequencer clock
  // The strobes open the gate as well as the phase, so that a shut gate
  // leaves every state as the free clock would, reachable or not.
  assign sequencer_enable = request_core | (phase != IDLE) | bist_clear | bist_access;

  mvm_clock_gate u_sequencer_gate (
    .clk        (core_clk),
    .enable     (sequencer_enable),
    .test_enable(test_mode),
    .gclk       (sequencer_clk)
  );

  // sequencer
  // Every phase change keeps two edges without an access on each side of a
  // bist_en edge, as the macros require.
  always_ff @(posedge sequencer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= IDLE;
      running <= 1'b0;
      completed <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      wait_count <= '0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
      bist_access <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_access <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTER;
            running <= 1'b1;
            completed <= 1'b0;
            element <= '0;
            address <= '0;
            second <= 1'b0;
            bist_en <= 1'b1;
            bist_clear <= 1'b1;
          end
        end
        ENTER: begin
          phase <= RUN;
        end
        RUN: begin
          bist_access <= 1'b1;
          bist_write <= ~read_op;
          bist_addr <= address;
          bist_data <= op_value;
          second <= ~last_op;
          if (last_op) begin
            if (!last_address) begin
              address <= down ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              phase <= LEAVE;
              wait_count <= 2'd2;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end
          end
        end
        default: begin
          if (wait_count == 2'd0) begin
            phase <= IDLE;
            running <= 1'b0;
            completed <= 1'b1;
            bist_en <= 1'b0;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end
      endcase
    end
  end

  // read check, one cycle after the read edge
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_check <= bist_access & ~bist_write;
      bist_expect <= bist_data;
    end
  end

endmodule
