// ----------------------------------------------------------------------
// cpk_tb_jtag.sv
// JTAG driver of the test access port
// ----------------------------------------------------------------------

module cpk_tb_jtag (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic clock_tms(logic value);
    @(negedge tck);
    tms = value;
  endtask

  task automatic reset_tap();
    repeat (6) clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  // From Run-Test/Idle through a shift state and back to Run-Test/Idle
  task automatic shift(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    clock_tms(1'b1);
    if (instruction) begin
      clock_tms(1'b1);
    end
    clock_tms(1'b0);
    clock_tms(1'b0);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      @(negedge tck);
      tdi = data_in[index];
      tms = (index == length - 1);
      @(posedge tck);
      data_out[index] = tdo;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic shift_ir(logic [3:0] instruction);
    logic [63:0] ignored;
    shift(1'b1, 4, {60'd0, instruction}, ignored);
  endtask

  task automatic shift_dr(int length, logic [63:0] data_in, output logic [63:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

  task automatic idle(int count);
    repeat (count) clock_tms(1'b0);
  endtask

endmodule
