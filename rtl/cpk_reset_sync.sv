// ----------------------------------------------------------------------
// cpk_reset_sync.sv
// Reset synchronizer, asynchronous assertion and synchronous release
// ----------------------------------------------------------------------

// The kit's scan flip-flops have no asynchronous reset, so the reset pin
// is sampled as data: the output falls two edges after the pin does and
// rises two edges after it is released. Minimum reset lengths in the
// specification cover both edges.
module cpk_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1 & rst_in_n;
  end

  assign rst_out_n = stage2;

endmodule
