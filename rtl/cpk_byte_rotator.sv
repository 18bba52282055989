// ----------------------------------------------------------------------
// cpk_byte_rotator.sv
// 256-bit byte rotator, five logarithmic stages
// ----------------------------------------------------------------------

// Byte i of data_in appears at byte (i + amount) mod 32 of data_out.
module cpk_byte_rotator (
  input  logic [255:0] data_in,
  input  logic [4:0]   amount,
  output logic [255:0] data_out
);

  logic [255:0] stage [6];

  assign stage[0] = data_in;

  for (genvar level = 0; level < 5; level++) begin : g_level
    localparam int SHIFT = 8 << level;
    assign stage[level+1] = amount[level] ?
      {stage[level][255-SHIFT:0], stage[level][255:256-SHIFT]} :
      stage[level];
  end

  assign data_out = stage[5];

endmodule
