// ----------------------------------------------------------------------
// scan_cells.sv
// Flop models of the kit for netlist simulation
// ----------------------------------------------------------------------

// The kit's own flop models update through table primitives in the
// active region, which races with flops behind a clock gate in a
// zero-delay netlist. These update through non-blocking assignments, so
// every flop samples before any output moves. Combinational cells and
// the clock gate come from their usual models.

`define CPK_SCAN_FLOP(name) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define CPK_FLOP(name) \
module name (output logic QN, input logic D, input logic CLK); \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define CPK_FLOP_SET_RESET(name) \
module name (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!SETN) QN <= 1'b0; \
    else if (!RESETN) QN <= 1'b1; \
    else QN <= ~D; \
endmodule

// Scan flops
`CPK_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`CPK_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`CPK_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`CPK_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`CPK_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`CPK_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`CPK_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`CPK_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`CPK_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`CPK_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`CPK_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`CPK_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// Flops left off the chains
`CPK_FLOP(DFFHQNx1_ASAP7_75t_R)
`CPK_FLOP(DFFHQNx2_ASAP7_75t_R)
`CPK_FLOP(DFFHQNx3_ASAP7_75t_R)
`CPK_FLOP(DFFHQNx1_ASAP7_75t_L)
`CPK_FLOP(DFFHQNx2_ASAP7_75t_L)
`CPK_FLOP(DFFHQNx3_ASAP7_75t_L)
`CPK_FLOP(DFFHQNx1_ASAP7_75t_SL)
`CPK_FLOP(DFFHQNx2_ASAP7_75t_SL)
`CPK_FLOP(DFFHQNx3_ASAP7_75t_SL)
`CPK_FLOP_SET_RESET(DFFASRHQNx1_ASAP7_75t_R)
`CPK_FLOP_SET_RESET(DFFASRHQNx1_ASAP7_75t_L)
`CPK_FLOP_SET_RESET(DFFASRHQNx1_ASAP7_75t_SL)

`undef CPK_SCAN_FLOP
`undef CPK_FLOP
`undef CPK_FLOP_SET_RESET
