// Line store bank with its address and capture registers
module mvm_line_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        access,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] capture,
  input  logic        bist_en,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        access_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic        read_q;
  logic [63:0] rdata;

  // Bank address register. The address loads at every edge, with no enable
  // behind the grant, and is read only where access_q is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
    end else begin
      access_q <= access;
      write_q <= write;
      addr_q <= addr;
    end
  end

  mvm_sram_line u_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .access     (access_q),
    .write      (write_q),
    .addr       (addr_q),
    .wdata      (wdata),
    .rdata      (rdata),
    .bist_en    (bist_en),
    .bist_access(bist_access),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_expect(bist_expect),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // capture register beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= access_q & ~write_q;
    end
  end

  logic capture_clk;

  mvm_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_q),
    .test_enable(test_mode),
    .gclk       (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= rdata;
    end
  end

endmodule
