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
  int          stuck_row;

  // A run with +sram_stuck_row=N gets bit 0 of row N stuck at 0 in every
  // instance, so that BIST has a fault to find
  initial begin
    if (!$value$plusargs("sram_stuck_row=%d", stuck_row)) stuck_row = -1;
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in & ~128'(int'(addr_in) == stuck_row);
      end
    end
  end

endmodule
