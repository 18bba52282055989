// ----------------------------------------------------------------------
// fakeram_256x128.sv
// Behavioural model of the kit's 256x128 SRAM macro
// ----------------------------------------------------------------------

// The kit's own model ORs each write into the old word, so this one is
// used in every simulation. Read data is the old word, valid after the edge.
module fakeram_256x128 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
