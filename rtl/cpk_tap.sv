// ----------------------------------------------------------------------
// cpk_tap.sv
// IEEE 1149.1 test access port for memory BIST
// ----------------------------------------------------------------------

// Every flip-flop here is reset asynchronously by trst_n, so the TAP is
// reset even while tck is stopped. These flip-flops stay off the scan chains.
module cpk_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       bist_run,
  input  logic [4:0] bist_done_sync,
  input  logic [4:0] bist_fail_sync
);

  // ------------------------------------------------------------------
  // Instructions
  // ------------------------------------------------------------------

  // Every other code, 0xF among them, selects BYPASS

  localparam logic [3:0]  IR_IDCODE       = 4'h1;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h0C9A_0001;

  // ------------------------------------------------------------------
  // Controller
  // ------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // ------------------------------------------------------------------
  // Instruction register
  // ------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The new instruction takes effect on the rising edge that leaves
  // Update-IR, half a period after the standard's falling edge. No
  // data register is captured before the next rising edge, so the
  // difference is not visible at the pins.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // ------------------------------------------------------------------
  // Data registers
  // ------------------------------------------------------------------

  // One shift register serves every data register. Its length follows
  // the instruction: 32 for IDCODE, 10 for MBIST_STATUS, else 1.
  logic [31:0] dr_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      unique case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_CTRL:   dr_shift <= {31'd0, bist_run};
        IR_MBIST_STATUS: dr_shift <= {22'd0, bist_fail_sync, bist_done_sync};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      unique case (instruction)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {22'd0, tdi, dr_shift[9:1]};
        default:         dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_run <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == IR_MBIST_CTRL)) begin
      bist_run <= dr_shift[0];
    end
  end

  // ------------------------------------------------------------------
  // Test data out
  // ------------------------------------------------------------------

  // Changes on the falling edge of tck and is 0 outside the shift states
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
