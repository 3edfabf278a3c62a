// Client request port: pin registers and an in-order queue
module mvm_port_request #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 4,
  parameter logic [2:0] BEHIND_KIND = 3'd5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             awake,
  input  logic             pin_valid,
  input  logic [WIDTH-1:0] pin_payload,
  output logic             pin_ready,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_payload,
  output logic             behind_valid,
  output logic [WIDTH-1:0] behind_payload,
  input  logic             pop
);

  localparam int PW = $clog2(DEPTH);

  logic             valid_q;
  logic             ready_prev;
  logic [WIDTH-1:0] payload_q;
  logic             accepted;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] front;
  logic [PW-1:0]    read_ptr;
  logic [PW-1:0]    write_ptr;
  logic [PW:0]      count;
  logic             queued;
  logic             push;
  logic             dequeue;
  logic [PW+1:0]    demand;

  // port registers, loaded at every edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      payload_q <= '0;
      ready_prev <= 1'b0;
    end else begin
      valid_q <= pin_valid;
      payload_q <= pin_payload;
      ready_prev <= pin_ready;
    end
  end

  assign accepted = valid_q & ready_prev;

  // The port register is the head while the queue is empty. Its request is
  // always copied into the free entry, and only the pointer depends on the
  // grant, which keeps the queue data off the arbitration path.
  assign queued = count != '0;
  assign head_valid = queued | accepted;
  assign head_payload = queued ? front : payload_q;

  // The front register copies the entry at the read pointer, so that the
  // head reaches arbitration through one 2:1 select instead of the queue's
  // read mux. It loads the next entry at a pop, or the port register, which
  // is also the entry written, when the queue is empty or has one request.
  logic           more_than_one;
  logic [PW-1:0]  second_ptr;

  assign more_than_one = count > (PW+1)'(1);
  assign second_ptr = read_ptr + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front <= '0;
    end else if (dequeue | ~queued) begin
      front <= more_than_one ? entry[second_ptr] : payload_q;
    end
  end

  // The first request of kind BEHIND_KIND queued behind the head is picked
  // by entry, so that only one select of the entries is built. The kind is
  // in the low three bits of every payload.
  logic [DEPTH-1:0]          kind_match;
  logic [DEPTH-2:0][PW-1:0]  behind_slot;
  logic [DEPTH-1:0]          behind_pick;

  for (genvar k = 1; k < DEPTH; k++) begin : g_behind_slot
    assign behind_slot[k-1] = read_ptr + PW'(k);
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      kind_match[i] = entry[i][2:0] == BEHIND_KIND;
    end

    behind_pick = '0;
    for (int k = DEPTH - 1; k >= 1; k--) begin
      if (kind_match[behind_slot[k-1]] & (count > (PW+1)'(k))) begin
        behind_pick = '0;
        behind_pick[behind_slot[k-1]] = 1'b1;
      end
    end

    behind_payload = '0;
    for (int i = 0; i < DEPTH; i++) begin
      behind_payload = behind_payload | ({WIDTH{behind_pick[i]}} & entry[i]);
    end
  end

  assign behind_valid = behind_pick != '0;

  assign push = accepted & (queued | ~pop);
  assign dequeue = pop & queued;

  // Each entry has its own gate, opened only by a request accepted into it.
  // The enable comes from the port registers and the write pointer alone.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    mvm_clock_gate u_gate (
      .clk        (clk),
      .enable     (accepted & (write_ptr == PW'(i))),
      .test_enable(test_mode),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else begin
        entry[i] <= payload_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (dequeue) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PW+1)'(push) - (PW+1)'(dequeue);
    end
  end

  // Ready is counted without this cycle's pop so that it stays off the
  // arbitration path. It leaves room for a transfer at the next edge too.
  assign demand = (PW+2)'(count) + (PW+2)'(accepted) + (PW+2)'(pin_ready) + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= awake & (demand <= (PW+2)'(DEPTH));
    end
  end

endmodule
