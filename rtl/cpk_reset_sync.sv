// ----------------------------------------------------------------------
// cpk_reset_sync.sv
// Reset synchronizer for one clock domain
// ----------------------------------------------------------------------

// The kit's scan flip-flops have no asynchronous reset, so the reset pin
// is taken as data through two stages: the output follows the pin two
// edges later in both directions. The minimum reset lengths cover this.
module cpk_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = stage2;

endmodule
