// ----------------------------------------------------------------------
// cpk_splice_issue.sv
// Page-read burst requests of the read splicer
// ----------------------------------------------------------------------

module cpk_splice_issue
  import cpk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             bank_id,

  // Queue head for requests
  input  logic                   page_pending,
  input  map_entry_t             page_entry,
  input  logic                   page_null,
  input  logic                   page_extra,
  output logic                   page_issued,

  // Burst requests
  output logic                   mem_ar_valid,
  output logic [ADDR_BITS-1:0]   mem_ar_addr,
  output logic [1:0]             mem_ar_len,
  output logic                   mem_ar_last,
  output logic                   mem_ar_null,
  input  logic                   mem_ar_credit
);

  // ------------------------------------------------------------------
  // Segments
  // ------------------------------------------------------------------

  // One bit per segment still to request, highest first.
  localparam int SEG_CLASS3 = 6;
  localparam int SEG_CLASS2 = 5;
  localparam int SEG_CLASS1 = 4;
  localparam int SEG_CLASS0 = 3;
  localparam int SEG_TAIL   = 2;
  localparam int SEG_EXTRA  = 1;
  localparam int SEG_NULL   = 0;

  logic                   active;
  logic [6:0]             pending_segments;
  logic [3:0]             burst;
  logic [1:0]             credits;

  logic [3:0]             units;
  logic                   has_tail;
  logic [6:0]             load_segments;

  assign units    = page_entry.len[12:9];
  assign has_tail = |page_entry.len[8:0];

  always_comb begin
    load_segments = '0;
    if (page_null) begin
      load_segments[SEG_NULL] = 1'b1;
    end else begin
      load_segments[SEG_CLASS3] = units[3];
      load_segments[SEG_CLASS2] = !units[3] && units[2];
      load_segments[SEG_CLASS1] = !units[3] && units[1];
      load_segments[SEG_CLASS0] = !units[3] && units[0];
      load_segments[SEG_TAIL]   = has_tail;
      load_segments[SEG_EXTRA]  = page_extra;
    end
  end

  // ------------------------------------------------------------------
  // Current burst
  // ------------------------------------------------------------------

  logic [6:0]             segment;
  logic [SLOT_BITS-1:0]   slot;
  logic [3:0]             last_burst;
  logic [ADDR_BITS-1:0]   address;
  logic                   segment_done;
  logic                   page_done;
  logic                   issue;

  // Highest pending segment first
  always_comb begin
    segment = '0;
    for (int index = 0; index < 7; index++) begin
      if (pending_segments[index]) begin
        segment = '0;
        segment[index] = 1'b1;
      end
    end
  end

  // Pool fields never overlap, so the slot address is an OR of fields
  always_comb begin
    slot       = page_entry.tail_slot;
    last_burst = 4'd1;
    address    = POOL_BASE | {6'd0, bank_id, 26'd0};
    unique case (1'b1)
      segment[SEG_CLASS3]: begin
        slot       = page_entry.slot3;
        last_burst = 4'd15;
        address    = address | {8'd0, slot, 12'd0};
      end
      segment[SEG_CLASS2]: begin
        slot       = page_entry.slot2;
        last_burst = 4'd7;
        address    = address | 34'h200_0000 | {9'd0, slot, 11'd0};
      end
      segment[SEG_CLASS1]: begin
        slot       = page_entry.slot1;
        last_burst = 4'd3;
        address    = address | 34'h300_0000 | {10'd0, slot, 10'd0};
      end
      segment[SEG_CLASS0]: begin
        slot       = page_entry.slot0;
        last_burst = 4'd1;
        address    = address | 34'h380_0000 | {11'd0, slot, 9'd0};
      end
      segment[SEG_TAIL]: begin
        last_burst = 4'd1;
        address    = address | 34'h380_0000 | {11'd0, slot, 9'd0};
      end
      segment[SEG_EXTRA]: begin
        last_burst = 4'd0;
        address    = address | 34'h380_0000 | {11'd0, slot, 9'd0} | 34'h1C0;
      end
      default: begin
        last_burst = 4'd0;
        address    = '0;
      end
    endcase
    address = address | {22'd0, burst, 8'd0};
  end

  assign segment_done = burst == last_burst;
  assign page_done    = segment_done && ((pending_segments & ~segment) == '0);
  assign issue        = active && (credits != 2'd0);
  assign page_issued  = issue && page_done;

  // ------------------------------------------------------------------
  // Sequencing and credits
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active           <= 1'b0;
      pending_segments <= '0;
      burst            <= '0;
      credits          <= 2'd2;
    end else begin
      if (!active) begin
        if (page_pending) begin
          active           <= 1'b1;
          pending_segments <= load_segments;
          burst            <= '0;
        end
      end else if (issue) begin
        if (segment_done) begin
          pending_segments <= pending_segments & ~segment;
          burst            <= '0;
        end else begin
          burst <= burst + 4'd1;
        end
        if (page_done) begin
          active <= 1'b0;
        end
      end

      credits <= credits - {1'b0, issue} + {1'b0, mem_ar_credit};
    end
  end

  // ------------------------------------------------------------------
  // Request registers
  // ------------------------------------------------------------------

  // Only address bits that can differ between requests are registered:
  // bit 32 (pool or null) and bits 27:6 (bank, class, slot, burst).
  logic                   request_pool;
  logic [27:6]            request_offset;
  logic                   request_long;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ar_valid   <= 1'b0;
      request_pool   <= 1'b0;
      request_offset <= '0;
      request_long   <= 1'b0;
      mem_ar_last    <= 1'b0;
      mem_ar_null    <= 1'b0;
    end else begin
      mem_ar_valid <= issue;
      if (issue) begin
        request_pool   <= address[32];
        request_offset <= address[27:6];
        request_long   <= !(segment[SEG_EXTRA] || segment[SEG_NULL]);
        mem_ar_last    <= page_done;
        mem_ar_null    <= segment[SEG_NULL];
      end
    end
  end

  assign mem_ar_addr = {1'b0, request_pool, 4'd0, request_offset, 6'd0};
  assign mem_ar_len  = {2{request_long}};

endmodule
