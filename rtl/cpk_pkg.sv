// ----------------------------------------------------------------------
// cpk_pkg.sv
// Shared constants and types of Terek-CPK
// ----------------------------------------------------------------------

package cpk_pkg;

  // Sizes
  localparam int PAGE_BITS      = 14;
  localparam int LEN_BITS       = 13;
  localparam int SLOT_BITS      = 14;
  localparam int ADDR_BITS      = 34;
  localparam int DATA_BITS      = 512;
  localparam int STRB_BITS      = 64;
  localparam int USER_BITS      = 32;
  localparam int ENTRY_BITS     = 93;
  localparam int OFFSET_BITS    = 9;
  localparam int NUM_BANKS      = 4;
  localparam int NUM_CLASSES    = 4;
  localparam int RING_ROWS      = 240;
  localparam int READ_OUTSTANDING = 8;
  localparam int READ_MERGE_DEPTH = 8;
  localparam int RD_BANK_LATENCY  = 3;
  localparam int FLUSH_CYCLES_RESET = 512;

  // Slots per bank. Class 0 holds both body parts and tail slots, so it
  // has room for two slots of every page of the bank.
  localparam int CLASS0_SLOTS    = 16384;
  localparam int BODY_SLOTS      = 8192;
  localparam int SPILL_BEAT_BITS = 10;

  // Bank write-table depth, set once for every bank, the distributor's
  // page credits and the map's in-flight lists
  localparam int PENDING_FREE_ENTRIES = 48;

  // Map entry
  typedef struct packed {
    logic [OFFSET_BITS-1:0] tail_offset;
    logic [SLOT_BITS-1:0]   tail_slot;
    logic [SLOT_BITS-1:0]   slot3;
    logic [SLOT_BITS-1:0]   slot2;
    logic [SLOT_BITS-1:0]   slot1;
    logic [SLOT_BITS-1:0]   slot0;
    logic [LEN_BITS-1:0]    len;
    logic                   mapped;
  } map_entry_t;

  // Breq kinds
  localparam logic [1:0] BREQ_READ       = 2'd0;
  localparam logic [1:0] BREQ_COMMIT_ACK = 2'd1;
  localparam logic [1:0] BREQ_ABORT_ACK  = 2'd2;

  // Map request kinds
  localparam logic MAP_COMMIT = 1'b0;
  localparam logic MAP_ABORT  = 1'b1;

  // Read stream kinds
  localparam logic [1:0] KIND_PAGE     = 2'd0;
  localparam logic [1:0] KIND_ERROR    = 2'd1;
  localparam logic [1:0] KIND_UNMAPPED = 2'd2;
  localparam logic [1:0] KIND_REGISTER = 2'd3;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // DRAM address map
  localparam logic [ADDR_BITS-1:0] MAP_TABLE_BASE  = 34'h0_0000_0000;
  localparam logic [ADDR_BITS-1:0] LIVE_COUNT_BASE = 34'h0_0004_0000;
  localparam logic [ADDR_BITS-1:0] SPILL_BASE      = 34'h0_0008_0000;
  localparam logic [ADDR_BITS-1:0] POOL_BASE       = 34'h1_0000_0000;

  // Register addresses
  localparam logic [5:0] REG_ID              = 6'h00;
  localparam logic [5:0] REG_FLUSH_CYCLES    = 6'h01;
  localparam logic [5:0] REG_SCRATCH         = 6'h02;
  localparam logic [5:0] REG_PAGES_COMMITTED = 6'h08;
  localparam logic [5:0] REG_WRITE_ABORTS    = 6'h09;
  localparam logic [5:0] REG_PAGES_DROPPED   = 6'h0A;
  localparam logic [5:0] REG_READ_ERRORS     = 6'h0B;
  localparam logic [5:0] REG_META_RETRIES    = 6'h0C;
  localparam logic [5:0] REG_STATUS          = 6'h0D;
  localparam logic [5:0] REG_COUNTER_CLEAR   = 6'h0F;
  localparam logic [31:0] ID_VALUE           = 32'h4350_4B01;

  // Slot address of a class-c slot in bank b
  function automatic logic [ADDR_BITS-1:0] slot_address(
    input logic [1:0]           bank,
    input logic [1:0]           class_index,
    input logic [SLOT_BITS-1:0] slot
  );
    logic [ADDR_BITS-1:0] region;
    region = POOL_BASE + {6'd0, bank, 26'd0};
    case (class_index)
      2'd3:    slot_address = region + 34'h000_0000 + ({20'd0, slot} << 12);
      2'd2:    slot_address = region + 34'h200_0000 + ({20'd0, slot} << 11);
      2'd1:    slot_address = region + 34'h300_0000 + ({20'd0, slot} << 10);
      default: slot_address = region + 34'h380_0000 + ({20'd0, slot} << 9);
    endcase
  endfunction

  // Live-count line of tail slot s in bank b
  function automatic logic [ADDR_BITS-1:0] live_count_address(
    input logic [1:0]           bank,
    input logic [SLOT_BITS-1:0] slot
  );
    live_count_address = LIVE_COUNT_BASE + {17'd0, bank, 15'd0} + {19'd0, slot, 1'b0};
  endfunction

  // Spill stack beat of class c in bank b
  function automatic logic [ADDR_BITS-1:0] spill_address(
    input logic [1:0]                 bank,
    input logic [1:0]                 class_index,
    input logic [SPILL_BEAT_BITS-1:0] beat
  );
    spill_address = SPILL_BASE + {14'd0, bank, 18'd0} + {16'd0, class_index, 16'd0} + {18'd0, beat, 6'd0};
  endfunction

endpackage
