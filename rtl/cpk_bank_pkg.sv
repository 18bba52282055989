// ----------------------------------------------------------------------
// cpk_bank_pkg.sv
// Bank-internal constants, kinds and length helpers
// ----------------------------------------------------------------------

package cpk_bank_pkg;

  import cpk_pkg::*;

  // Write-response record kinds
  localparam logic [1:0] RECORD_BODY  = 2'd0;
  localparam logic [1:0] RECORD_IMAGE = 2'd1;
  localparam logic [1:0] RECORD_COUNT = 2'd2;
  localparam logic [1:0] RECORD_SPILL = 2'd3;

  // Write-burst data sources
  localparam logic [1:0] SOURCE_BUFFER = 2'd0;
  localparam logic [1:0] SOURCE_COUNT  = 2'd2;
  localparam logic [1:0] SOURCE_SPILL  = 2'd3;

  // Live-count operations of the writer
  localparam logic [1:0] COUNT_INCREMENT = 2'd0;
  localparam logic [1:0] COUNT_OPEN      = 2'd1;
  localparam logic [1:0] COUNT_CLOSE     = 2'd2;

  // Staging rows of the two tail images
  localparam logic [7:0] IMAGE_A_ROW = 8'd240;
  localparam logic [7:0] IMAGE_B_ROW = 8'd248;

  localparam int RECORD_INDEX_BITS = 7;
  localparam int GEN_BITS          = 7;
  localparam int COUNT_BITS        = 16;
  localparam int COUNT_ENTRIES     = 16;

  // A live-count write-back holds its buffer entry for about 1,350 cycles,
  // and 256 B overwrites whose counts miss the cache send up to 1.5
  // write-backs per 32 cycles.
  localparam int COUNT_VICTIMS     = 64;
  localparam int COUNT_INDEX_BITS  = 6;

  // Body classes used by a page of length len. Lengths above 4096 only
  // reach the bank on a dropped page, which then allocates nothing.
  function automatic logic [3:0] body_classes(input logic [LEN_BITS-1:0] len);
    if (len == LEN_BITS'(4096)) begin
      body_classes = 4'b1000;
    end else if (len > LEN_BITS'(4096)) begin
      body_classes = 4'b0000;
    end else begin
      body_classes = {1'b0, len[11:9]};
    end
  endfunction

  // Tail bytes of a page (zero for a full 4 KB page)
  function automatic logic [8:0] tail_bytes(input logic [LEN_BITS-1:0] len);
    if (len > LEN_BITS'(4095)) begin
      tail_bytes = 9'd0;
    end else begin
      tail_bytes = len[8:0];
    end
  endfunction

  // Ring row after row + step, modulo the ring size
  function automatic logic [7:0] ring_add(input logic [7:0] row, input logic [7:0] step);
    logic [8:0] sum;
    sum = {1'b0, row} + {1'b0, step};
    if (sum >= 9'(RING_ROWS)) begin
      ring_add = 8'(sum - 9'(RING_ROWS));
    end else begin
      ring_add = sum[7:0];
    end
  endfunction

endpackage
