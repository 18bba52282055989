// ----------------------------------------------------------------------
// cpk_freelist.sv
// Free list of one slot class
// ----------------------------------------------------------------------

// The SRAM is a circular buffer of free slot numbers. Entries between
// base and read are either already popped or reserved by a spill that
// waits for its write response, so their space is held until then.
module cpk_freelist
  import cpk_pkg::*;
#(
  parameter int SLOTS = BODY_SLOTS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_mode,
  input  logic                     scan_en,

  // Head of the list
  output logic                     head_valid,
  output logic [SLOT_BITS-1:0]     head_slot,
  input  logic                     pop,

  // Freed slots
  input  logic                     push_valid,
  input  logic [SLOT_BITS-1:0]     push_slot,
  output logic                     push_ready,

  // Spill and fill steps from the allocator
  output logic [8:0]               available,
  output logic [8:0]               space,
  output logic [SPILL_BEAT_BITS:0] stack_depth,
  input  logic                     fill_pending,
  input  logic                     spill_reserve,
  input  logic                     spill_read,
  input  logic [3:0]               spill_word,
  input  logic                     spill_commit,
  input  logic                     fill_write,
  input  logic [SLOT_BITS-1:0]     fill_slot,
  input  logic                     fill_commit,
  output logic [SLOT_BITS-1:0]     read_slot,
  output logic [31:0]              sram_rdata,

  // Test access
  input  logic                     bist_sel,
  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [7:0]               bist_addr,
  input  logic [31:0]              bist_wdata
);

  localparam int PREFETCH_DEPTH = 2;

  // ----------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [8:0]  spill_base;
  logic        spill_held;
  logic [8:0]  base_pointer;
  logic [SLOT_BITS:0] bump;

  logic        prefetch_read;
  logic        bump_take;
  logic        push_write;
  logic        meta_access;

  assign base_pointer = spill_held ? spill_base : read_pointer;
  assign available    = write_pointer - read_pointer;
  assign space        = 9'd256 - (write_pointer - base_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      spill_base    <= '0;
      spill_held    <= 1'b0;
      stack_depth   <= '0;
      bump          <= '0;
    end else begin
      if (push_write || fill_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (spill_reserve) begin
        spill_base   <= read_pointer;
        spill_held   <= 1'b1;
        read_pointer <= read_pointer + 9'd16;
      end else if (prefetch_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      if (spill_commit) begin
        spill_held  <= 1'b0;
        stack_depth <= stack_depth + 1'b1;
      end
      if (fill_commit) begin
        stack_depth <= stack_depth - 1'b1;
      end
      if (bump_take) begin
        bump <= bump + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Prefetch buffer and head
  // ----------------------------------------------------------------------

  logic [SLOT_BITS-1:0] prefetch_first;
  logic [SLOT_BITS-1:0] prefetch_second;
  logic [1:0]           prefetch_count;
  logic                 read_in_flight;
  logic                 head_load;
  logic                 prefetch_push;
  logic [SLOT_BITS-1:0] prefetch_in;

  assign meta_access   = spill_read || fill_write;
  assign prefetch_read = !meta_access && !spill_reserve && (available != 9'd0) &&
                         ((prefetch_count + 2'(read_in_flight)) < 2'(PREFETCH_DEPTH));
  assign bump_take     = !read_in_flight && (available == 9'd0) && (stack_depth == '0) &&
                         !fill_pending && !spill_held && (bump != (SLOT_BITS+1)'(SLOTS)) &&
                         (prefetch_count < 2'(PREFETCH_DEPTH));
  assign push_write    = push_valid && !meta_access && !prefetch_read && (space != 9'd0);
  assign push_ready    = push_write;

  assign prefetch_push = read_in_flight || bump_take;
  assign prefetch_in   = read_in_flight ? sram_rdata[SLOT_BITS-1:0] : bump[SLOT_BITS-1:0];
  assign head_load     = (!head_valid || pop) && (prefetch_count != 2'd0);
  assign read_slot     = sram_rdata[SLOT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in_flight <= 1'b0;
      prefetch_count <= '0;
      head_valid     <= 1'b0;
    end else begin
      read_in_flight <= prefetch_read;
      prefetch_count <= prefetch_count + 2'(prefetch_push) - 2'(head_load);
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Head and buffer entries load through clock gates; entry 0 is the oldest
  logic head_clk;
  logic first_clk;
  logic second_clk;
  logic first_load;
  logic second_load;

  assign first_load  = head_load || (prefetch_push && (prefetch_count == 2'd0));
  assign second_load = (head_load && (prefetch_count == 2'd2)) ||
                       (!head_load && prefetch_push && (prefetch_count == 2'd1));

  cpk_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  cpk_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  cpk_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_slot <= prefetch_first;
  end

  always_ff @(posedge first_clk) begin
    prefetch_first <= (head_load && (prefetch_count == 2'd2)) ? prefetch_second : prefetch_in;
  end

  always_ff @(posedge second_clk) begin
    prefetch_second <= prefetch_in;
  end

  // ----------------------------------------------------------------------
  // SRAM
  // ----------------------------------------------------------------------

  logic       sram_ce;
  logic       sram_we;
  logic [7:0] sram_addr;
  logic [31:0] sram_wdata;

  assign sram_ce    = spill_read || fill_write || prefetch_read || push_write;
  assign sram_we    = fill_write || push_write;
  assign sram_wdata = 32'(fill_write ? fill_slot : push_slot);

  always_comb begin
    if (spill_read) begin
      sram_addr = 8'(spill_base + 9'(spill_word));
    end else if (fill_write || push_write) begin
      sram_addr = write_pointer[7:0];
    end else begin
      sram_addr = read_pointer[7:0];
    end
  end

  cpk_sram_256x32 u_sram (
    .clk        (clk),
    .test_mode  (scan_mode),
    .ce         (sram_ce),
    .we         (sram_we),
    .addr       (sram_addr),
    .wdata      (sram_wdata),
    .rdata      (sram_rdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

endmodule
