// ----------------------------------------------------------------------
// cpk_sram_256x128.sv
// 256x128 SRAM macro with its BIST input mux
// ----------------------------------------------------------------------

module cpk_sram_256x128 (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [127:0] bist_wdata
);

  logic             use_bist;
  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [127:0] macro_wdata;

  // BIST takes the macro only in test mode
  assign use_bist    = bist_sel & test_mode;
  assign macro_ce    = use_bist ? bist_ce    : ce;
  assign macro_we    = use_bist ? bist_we    : we;
  assign macro_addr  = use_bist ? bist_addr  : addr;
  assign macro_wdata = use_bist ? bist_wdata : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
