// ----------------------------------------------------------------------
// cpk_mbist.sv
// Memory BIST controller of the map SRAMs
// ----------------------------------------------------------------------

module cpk_mbist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          bist_run,
  output logic          bist_done,
  output logic          bist_fail,
  output logic          bist_sel,
  output logic          bist_ce,
  output logic          bist_we,
  output logic [7:0]    bist_addr,
  output logic [127:0]  bist_wdata,
  input  logic [511:0]  map_rdata
);

  // Four map SRAMs, one per way
  cpk_march #(
    .WIDE_COUNT   (4),
    .NARROW_COUNT (0)
  ) u_march (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .run          (bist_run),
    .done         (bist_done),
    .fail         (bist_fail),
    .sel          (bist_sel),
    .ce           (bist_ce),
    .we           (bist_we),
    .addr         (bist_addr),
    .wdata_wide   (bist_wdata),
    .wdata_narrow (),
    .rdata_wide   (map_rdata),
    .rdata_narrow (1'b0)
  );

endmodule
