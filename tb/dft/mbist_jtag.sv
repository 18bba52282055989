// ----------------------------------------------------------------------
// mbist_jtag.sv
// TAP driver for the memory BIST checks
// ----------------------------------------------------------------------

module mbist_jtag (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  int unknown_tdo    = 0;
  int bad_ir_capture = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // TMS and TDI change on the falling edge, TDO is sampled on the rising one
  task automatic step(logic mode);
    @(negedge tck);
    tms = mode;
    tdi = 1'b0;
  endtask

  task automatic idle(int count);
    repeat (count) step(1'b0);
  endtask

  // Five ones reach Test-Logic-Reset from any state, then Run-Test/Idle
  task automatic reset_state();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back
  task automatic scan(bit instruction, int length, logic [31:0] data_in, output logic [31:0] data_out);
    step(1'b1);
    if (instruction) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b0);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      @(negedge tck);
      tdi = data_in[index];
      tms = (index == length - 1);
      @(posedge tck);
      data_out[index] = tdo;
      if ($isunknown(tdo)) begin
        unknown_tdo++;
      end
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_instruction(logic [3:0] instruction);
    logic [31:0] captured;
    scan(1'b1, 4, {28'd0, instruction}, captured);
    if (captured[1:0] !== 2'b01) begin
      bad_ir_capture++;
    end
  endtask

  task automatic read_idcode(output logic [31:0] idcode);
    load_instruction(IR_IDCODE);
    scan(1'b0, 32, '0, idcode);
  endtask

  // The first bit out is the register's capture value, then tdi delayed
  // by the register's length
  task automatic shift_data(logic [3:0] instruction, logic [31:0] data_in, output logic [31:0] data_out);
    load_instruction(instruction);
    scan(1'b0, 32, data_in, data_out);
  endtask

  task automatic write_run(logic run);
    logic [31:0] captured;
    load_instruction(IR_MBIST_CTRL);
    scan(1'b0, 1, {31'd0, run}, captured);
  endtask

  // Bit 0 of done and fail is the map controller, bit 1 + b is bank b
  task automatic read_status(output logic [4:0] done, output logic [4:0] fail);
    logic [31:0] status;
    load_instruction(IR_MBIST_STATUS);
    scan(1'b0, 10, '0, status);
    done = status[4:0];
    fail = status[9:5];
  endtask

endmodule
