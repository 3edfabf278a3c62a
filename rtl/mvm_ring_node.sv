// Register ring node
module mvm_ring_node #(
  parameter logic [3:0] NODE = 4'd5
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        enable,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,
  output logic        write,
  output logic        read,
  output logic [9:0]  address,
  output logic [15:0] write_data,
  input  logic [15:0] read_data
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;

  logic [15:0] in_data;
  logic        in_frame;
  logic        for_node;
  logic        header_write;
  logic        header_read;

  // port input registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_data <= '0;
      in_frame <= 1'b0;
    end else begin
      in_data <= ring_in_data;
      in_frame <= ring_in_frame;
    end
  end

  // header decode
  assign for_node = enable & in_frame & (in_data[13:10] == NODE);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      header_write <= 1'b0;
      header_read <= 1'b0;
      address <= '0;
    end else begin
      header_write <= for_node & (in_data[15:14] == OP_WRITE);
      header_read <= for_node & (in_data[15:14] == OP_READ);
      if (in_frame) begin
        address <= in_data[9:0];
      end
    end
  end

  // a header followed by another header has no data word
  assign write = header_write & ~in_frame;
  assign read = header_read & ~in_frame;
  assign write_data = in_data;

  // port output registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= read ? read_data : in_data;
      ring_out_frame <= in_frame;
    end
  end

endmodule
