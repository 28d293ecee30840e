// IEEE 1149.1 test access port with IDCODE, BYPASS, BIST_CTRL and BIST_STATUS.
// One 32-bit shift register serves every data register, with TDI entering at the
// selected register's top bit. TDO is launched on the falling edge of TCK.
module ge_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_ctrl_run,
  output logic [6:0]  bist_ctrl_sel,
  input  logic [31:0] bist_status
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
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0C1E0001;

  tap_state_t state;
  tap_state_t next_state;

  // State transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  // The TAP is not on a scan chain, so its control flops take TRST asynchronously as IEEE 1149.1 requires.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (next_state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Data register select
  logic select_idcode;
  logic select_ctrl;
  logic select_status;
  logic select_bypass;

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_ctrl = (instruction == IR_BIST_CTRL);
  assign select_status = (instruction == IR_BIST_STATUS);
  assign select_bypass = !select_idcode && !select_ctrl && !select_status;

  // Shared data shift register
  logic [31:0] dr_shift;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (select_ctrl) begin
        dr_shift <= {24'd0, bist_ctrl_sel, bist_ctrl_run};
      end else if (select_status) begin
        dr_shift <= bist_status;
      end else begin
        dr_shift <= 32'd0;
      end
    end else if (state == SHIFT_DR) begin
      dr_shift <= {tdi, dr_shift[31:1]};
      if (select_ctrl) begin
        dr_shift[7] <= tdi;
      end
      if (select_bypass) begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // BIST control register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_ctrl_run <= 1'b0;
      bist_ctrl_sel <= 7'd0;
    end else if (next_state == TEST_LOGIC_RESET) begin
      bist_ctrl_run <= 1'b0;
      bist_ctrl_sel <= 7'd0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      bist_ctrl_run <= dr_shift[0];
      bist_ctrl_sel <= dr_shift[7:1];
    end
  end

  // Test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
