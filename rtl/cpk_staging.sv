// ----------------------------------------------------------------------
// cpk_staging.sv
// Staging ring and tail images in four SRAMs
// ----------------------------------------------------------------------

// SRAM k holds bytes [16k, 16k+16) of every 64-byte row. A 32-byte unit
// lives in one pair of SRAMs (pair 0 = SRAMs 0 and 1, pair 1 = SRAMs 2
// and 3), so the fold can write one unit while the other pair reads.
module cpk_staging (
  input  logic         clk,
  input  logic         scan_mode,

  // Incoming beats, never refused
  input  logic         ring_write,
  input  logic [7:0]   ring_row,
  input  logic [511:0] ring_data,

  // Burst read-out, whole rows
  input  logic         burst_read,
  input  logic [7:0]   burst_row,
  output logic         burst_grant,

  // Fold unit write
  input  logic         fold_write,
  input  logic         fold_write_pair,
  input  logic [7:0]   fold_write_row,
  input  logic [255:0] fold_write_data,
  output logic         fold_write_grant,

  // Fold unit read
  input  logic         fold_read,
  input  logic         fold_read_pair,
  input  logic [7:0]   fold_read_row,
  output logic         fold_read_grant,

  // Raw macro outputs, valid the cycle after a read
  output logic [511:0] read_data,

  // Test access
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata
);

  // Port priority: ring write, burst read, fold write, fold read
  assign burst_grant      = burst_read & !ring_write;
  assign fold_write_grant = fold_write & !ring_write & !burst_read;
  assign fold_read_grant  = fold_read & !ring_write & !burst_read &
                            !(fold_write & (fold_write_pair == fold_read_pair));

  for (genvar k = 0; k < 4; k++) begin : g_sram
    localparam logic PAIR = logic'(k / 2);

    logic         pair_write;
    logic         pair_read;
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;

    assign pair_write = fold_write_grant & (fold_write_pair == PAIR);
    assign pair_read  = fold_read_grant & (fold_read_pair == PAIR);

    assign ce = ring_write | burst_grant | pair_write | pair_read;
    assign we = ring_write | pair_write;

    always_comb begin
      if (ring_write) begin
        addr = ring_row;
      end else if (burst_grant) begin
        addr = burst_row;
      end else if (pair_write) begin
        addr = fold_write_row;
      end else begin
        addr = fold_read_row;
      end
    end

    assign wdata = ring_write ? ring_data[128*k +: 128] : fold_write_data[128*(k%2) +: 128];

    cpk_sram_256x128 u_sram (
      .clk        (clk),
      .test_mode  (scan_mode),
      .ce         (ce),
      .we         (we),
      .addr       (addr),
      .wdata      (wdata),
      .rdata      (read_data[128*k +: 128]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

endmodule
