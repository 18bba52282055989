// ----------------------------------------------------------------------
// cpk_bank_mbist.sv
// Memory BIST controller of one bank
// ----------------------------------------------------------------------

module cpk_bank_mbist (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_mode,
  input  logic          bist_run,
  output logic          bist_done,
  output logic          bist_fail,
  output logic          bist_sel,
  output logic          bist_ce,
  output logic          bist_we,
  output logic [7:0]    bist_addr,
  output logic [127:0]  bist_wdata_wide,
  output logic [31:0]   bist_wdata_narrow,
  input  logic [511:0]  staging_rdata,
  input  logic [127:0]  freelist_rdata
);

  // Run request register
  // The request comes from the top's synchronizer across the die, so it
  // is registered at the bank's pin and the march starts one cycle later.
  // The register has no reset and follows the pin through reset, so a
  // request held high across reset is not seen as a new rising edge.
  logic run_pin;

  always_ff @(posedge clk) begin
    run_pin <= bist_run;
  end

  // Four staging SRAMs and four free-list SRAMs
  cpk_march #(
    .WIDE_COUNT   (4),
    .NARROW_COUNT (4)
  ) u_march (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (scan_mode),
    .run          (run_pin),
    .done         (bist_done),
    .fail         (bist_fail),
    .sel          (bist_sel),
    .ce           (bist_ce),
    .we           (bist_we),
    .addr         (bist_addr),
    .wdata_wide   (bist_wdata_wide),
    .wdata_narrow (bist_wdata_narrow),
    .rdata_wide   (staging_rdata),
    .rdata_narrow (freelist_rdata)
  );

endmodule
