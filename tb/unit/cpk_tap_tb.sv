// ----------------------------------------------------------------------
// cpk_tap_tb.sv
// Unit testbench of the test access port
// ----------------------------------------------------------------------

module cpk_tap_tb;

  localparam logic [31:0] IDCODE_VALUE = 32'h0C9A_0001;

  logic       tck = 1'b0;
  logic       trst_n;
  logic       tms;
  logic       tdi;
  logic       tdo;
  logic       bist_run;
  logic [4:0] bist_done_sync;
  logic [4:0] bist_fail_sync;
  bit         clock_on;

  always begin
    #10;
    if (clock_on) begin
      tck = ~tck;
    end
  end

  cpk_tap u_dut (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .bist_run       (bist_run),
    .bist_done_sync (bist_done_sync),
    .bist_fail_sync (bist_fail_sync)
  );

  // ------------------------------------------------------------------
  // Controller model and tdo idle check
  // ------------------------------------------------------------------

  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } model_state_t;

  model_state_t model;
  int           failures;

  function automatic model_state_t model_next(input model_state_t state, input logic mode);
    case (state)
      RESET:      return mode ? RESET : IDLE;
      IDLE:       return mode ? SELECT_DR : IDLE;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : IDLE;
      SELECT_IR:  return mode ? RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      model <= RESET;
    end else begin
      model <= model_next(model, tms);
    end
  end

  // tdo is driven only in the shift states
  always @(posedge tck) begin
    if (model != SHIFT_DR && model != SHIFT_IR && tdo !== 1'b0) begin
      failures++;
      $display("%0t: FAIL tdo %b outside a shift state", $time, tdo);
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("%0t: FAIL %s", $time, message);
    end
  endtask

  // ------------------------------------------------------------------
  // Scan tasks
  // ------------------------------------------------------------------

  // Inputs change after the falling edge, tdo is sampled at the rising edge
  task automatic step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
    #1;
  endtask

  task automatic idle_steps(input int count);
    logic unused;
    for (int index = 0; index < count; index++) begin
      step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic reset_by_tms();
    logic unused;
    for (int index = 0; index < 5; index++) begin
      step(1'b1, 1'b0, unused);
    end
    step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a shift back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) begin
      step(index == 3, value[index], captured[index]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic unused;
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, value[index], captured[index]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    logic [3:0]  ir_out;
    logic [63:0] dr_out;
    logic        unused;

    tms = 1'b1;
    tdi = 1'b0;
    bist_done_sync = '0;
    bist_fail_sync = '0;

    // Power-up with tck stopped: trst_n alone resets the port
    clock_on = 1'b0;
    trst_n = 1'b1;
    #7;
    trst_n = 1'b0;
    #13;
    check(tdo === 1'b0 && bist_run === 1'b0, "outputs after trst_n with tck stopped");
    trst_n = 1'b1;
    #5;
    clock_on = 1'b1;
    idle_steps(2);

    // IDCODE after reset
    shift_dr(32, 64'h0, dr_out);
    check(dr_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h", dr_out[31:0]));

    // Capture-IR value and BYPASS
    shift_ir(4'hF, ir_out);
    check(ir_out == 4'b0001, $sformatf("IR capture %b", ir_out));
    shift_dr(9, 64'h1B3, dr_out);
    check(dr_out[8:0] == 9'h166, $sformatf("BYPASS out %h", dr_out[8:0]));

    // Unused codes select BYPASS
    shift_ir(4'h5, ir_out);
    shift_dr(5, 64'h15, dr_out);
    check(dr_out[4:0] == 5'h0A, $sformatf("code 5 out %h", dr_out[4:0]));
    shift_ir(4'h0, ir_out);
    shift_dr(4, 64'hF, dr_out);
    check(dr_out[3:0] == 4'hE, $sformatf("code 0 out %h", dr_out[3:0]));

    // MBIST_CTRL write and read back
    shift_ir(4'h8, ir_out);
    check(bist_run === 1'b0, "run low before the write");
    shift_dr(1, 64'h1, dr_out);
    check(bist_run === 1'b1, "run set by MBIST_CTRL");
    check(dr_out[0] == 1'b0, "MBIST_CTRL captured the old value");
    shift_dr(1, 64'h1, dr_out);
    check(dr_out[0] == 1'b1, "MBIST_CTRL reads back 1");
    check(bist_run === 1'b1, "run kept");

    // MBIST_STATUS is read only, done in bits 4:0 and fail in 9:5
    bist_done_sync = 5'b10110;
    bist_fail_sync = 5'b01001;
    shift_ir(4'h9, ir_out);
    shift_dr(12, 64'hABF, dr_out);
    check(dr_out[9:0] == {5'b01001, 5'b10110}, $sformatf("MBIST_STATUS %b", dr_out[9:0]));
    check(dr_out[11:10] == 2'b11, "MBIST_STATUS is 10 bits long");
    check(bist_run === 1'b1, "status shift leaves run alone");

    // Pause in the middle of an IDCODE shift
    shift_ir(4'h1, ir_out);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int index = 0; index < 12; index++) begin
      step(index == 11, 1'b0, dr_out[index]);
    end
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int index = 12; index < 32; index++) begin
      step(index == 31, 1'b0, dr_out[index]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    check(dr_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE across Pause-DR %h", dr_out[31:0]));

    // Five TMS ones reset the port and clear the run bit
    shift_ir(4'hF, ir_out);
    reset_by_tms();
    check(bist_run === 1'b0, "run cleared in Test-Logic-Reset");
    shift_dr(32, 64'h0, dr_out);
    check(dr_out[31:0] == IDCODE_VALUE, "IDCODE after TMS reset");

    // trst_n with tck stopped in the middle of a session
    shift_ir(4'h8, ir_out);
    shift_dr(1, 64'h1, dr_out);
    check(bist_run === 1'b1, "run set again");
    shift_ir(4'hF, ir_out);
    @(negedge tck);
    clock_on = 1'b0;
    #30;
    trst_n = 1'b0;
    #3;
    check(bist_run === 1'b0 && tdo === 1'b0, "trst_n clears run at once");
    #10;
    trst_n = 1'b1;
    #30;
    clock_on = 1'b1;
    idle_steps(2);
    shift_dr(32, 64'h0, dr_out);
    check(dr_out[31:0] == IDCODE_VALUE, "IDCODE after trst_n");

    $display("%s", (failures == 0) ? "UNIT PASS" : "UNIT FAIL");
    $finish;
  end

endmodule
