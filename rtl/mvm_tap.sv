// IEEE 1149.1 test access port with IDCODE, BIST and BYPASS.
// TCK is ring_clk and TRST is the ring reset. One 32-bit shift register serves
// every data register, with TDI entering at the selected register's top bit,
// and TDO is retimed on the falling edge.
module mvm_tap (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic tap_tms,
  input  logic tap_tdi,
  output logic tap_tdo,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_fail_any,
  output logic bist_start
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST = 4'b0010;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A5D_E04B;

  state_t      state;
  state_t      next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic [31:0] dr_capture;
  logic        select_idcode;
  logic        select_bist;
  logic        select_bypass;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      instruction <= IDCODE;
      ir_shift <= IR_CAPTURE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       ir_shift <= IR_CAPTURE;
        SHIFT_IR:         ir_shift <= {tap_tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  assign select_idcode = instruction == IDCODE;
  assign select_bist = instruction == BIST;
  assign select_bypass = ~select_idcode & ~select_bist;

  // data registers
  always_comb begin
    dr_capture = '0;
    if (select_idcode) begin
      dr_capture = IDCODE_VALUE;
    end
    if (select_bist) begin
      dr_capture[2:0] = {bist_fail_any, bist_done, bist_busy};
    end
  end

  always_comb begin
    dr_shifted = {tap_tdi, dr_shift[31:1]};
    if (select_bist) begin
      dr_shifted[2] = tap_tdi;
    end
    if (select_bypass) begin
      dr_shifted[0] = tap_tdi;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  assign bist_start = (state == UPDATE_DR) & select_bist & dr_shift[0];

  // TDO changes on the falling edge
  always_ff @(negedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
