// ----------------------------------------------------------------------
// cpk_async_fifo.sv
// Gray-pointer asynchronous FIFO with pointer clear
// ----------------------------------------------------------------------

// Each side clears its own pointers with its clear input, at a time not
// related to the other side's clear. The link handshake in
// cpk_mem_arbiter and cpk_axi_master makes sure that neither side uses
// the other's pointer while it is being cleared, and that both sides are
// clear before either side pushes again. Storage has no reset.
module cpk_async_fifo #(
  parameter  int WIDTH        = 8,
  parameter  int DEPTH        = 8,
  parameter  bit CLOCK_GATE   = 1'b1,
  parameter  int TAG_BITS     = 1,
  parameter  bit TAG_REGISTER = 1'b0,
  localparam int INDEX_BITS   = $clog2(DEPTH),
  localparam int POINTER_BITS = INDEX_BITS + 1
) (
  input  logic                    scan_en,

  // Write side
  input  logic                    wr_clk,
  input  logic                    wr_clear,
  input  logic                    wr_push,
  input  logic [WIDTH-1:0]        wr_data,
  output logic [POINTER_BITS-1:0] wr_space,
  output logic [POINTER_BITS-1:0] wr_released,
  output logic                    wr_moved,
  output logic [POINTER_BITS-1:0] wr_read_pointer,

  // Read side
  input  logic                    rd_clk,
  input  logic                    rd_clear,
  input  logic                    rd_pop,
  output logic [WIDTH-1:0]        rd_data,
  output logic [TAG_BITS-1:0]     rd_head_tag,
  output logic [POINTER_BITS-1:0] rd_count,
  output logic [POINTER_BITS-1:0] rd_arrived,
  output logic [POINTER_BITS-1:0] rd_write_pointer
);

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    for (int bit_index = POINTER_BITS - 1; bit_index >= 0; bit_index--) begin
      to_binary[bit_index] = ^(gray >> bit_index);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_binary_synced;
  logic [POINTER_BITS-1:0] read_binary_seen;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_binary_synced;
  logic [POINTER_BITS-1:0] write_binary_seen;

  logic [DEPTH-1:0] write_select;

  assign write_next = write_binary + POINTER_BITS'(1);

  // The one-hot write select keeps the pointer decode off the entry
  // clock-gate enables, which see an early gated-clock edge.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
      write_select <= DEPTH'(1);
    end else if (wr_push) begin
      write_binary <= write_next;
      write_gray   <= to_gray(write_next);
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_sync
    cpk_sync u_sync (
      .clk   (wr_clk),
      .rst_n (!wr_clear),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );
  end

  // wr_moved is a shallow early flag for at least one released entry.
  // wr_read_pointer is taken from the register after the Gray decode, so
  // a user's arithmetic on it does not follow the decode in one cycle.
  assign read_binary_synced = to_binary(read_gray_synced);
  assign wr_released        = read_binary_synced - read_binary_seen;
  assign wr_moved           = read_gray_synced != read_gray_seen;
  assign wr_read_pointer    = read_binary_seen;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      read_binary_seen <= '0;
      read_gray_seen   <= '0;
      wr_space         <= POINTER_BITS'(DEPTH);
    end else begin
      read_binary_seen <= read_binary_synced;
      read_gray_seen   <= read_gray_synced;
      wr_space         <= wr_space + wr_released - POINTER_BITS'(wr_push);
    end
  end

  // ----------------------------------------------------------------------
  // Storage
  // ----------------------------------------------------------------------

  logic [WIDTH-1:0] words [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] word;

    assign load         = wr_push && write_select[entry];
    assign words[entry] = word;

    if (CLOCK_GATE) begin : g_gated
      logic entry_clk;

      cpk_clock_gate u_gate (
        .clk         (wr_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= wr_data;
      end
    end else begin : g_plain
      always_ff @(posedge wr_clk) begin
        if (load) begin
          word <= wr_data;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------------

  logic [DEPTH-1:0] read_select;

  assign read_next = read_binary + POINTER_BITS'(1);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
      read_select <= DEPTH'(1);
    end else if (rd_pop) begin
      read_binary <= read_next;
      read_gray   <= to_gray(read_next);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_sync
    cpk_sync u_sync (
      .clk   (rd_clk),
      .rst_n (!rd_clear),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );
  end

  assign write_binary_synced = to_binary(write_gray_synced);
  assign rd_arrived          = write_binary_synced - write_binary_seen;
  assign rd_write_pointer    = write_binary_synced;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      write_binary_seen <= '0;
      rd_count          <= '0;
    end else begin
      write_binary_seen <= write_binary_synced;
      rd_count          <= rd_count + rd_arrived - POINTER_BITS'(rd_pop);
    end
  end

  // Head read through an AND-OR multiplexer on the one-hot read select,
  // so no pointer decode stands between the read pointer and the wide
  // word that travels to the AXI registers.
  always_comb begin
    rd_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      rd_data = rd_data | (words[entry] & {WIDTH{read_select[entry]}});
    end
  end

  // Head tag, the top TAG_BITS of the head word
  if (TAG_REGISTER) begin : g_tag_register
    logic [INDEX_BITS-1:0] even_index;
    logic [INDEX_BITS-1:0] odd_index;
    logic [TAG_BITS-1:0]   even_tag;
    logic [TAG_BITS-1:0]   odd_tag;

    // The head entry and the one behind it stand in two registers, one for
    // even and one for odd positions, each loaded in every cycle from the
    // entry that the read pointer gives it. A pop then moves only the
    // pointer, and the tag leaves a flip-flop through a two-way select on
    // the pointer's low bit. A word becomes visible in rd_count at least
    // two rd_clk edges after it was written, and its register samples it
    // again at that edge, so a sample taken while the word was written is
    // never used.
    assign even_index = read_binary[0] ? read_next[INDEX_BITS-1:0] : read_binary[INDEX_BITS-1:0];
    assign odd_index  = read_binary[0] ? read_binary[INDEX_BITS-1:0] : read_next[INDEX_BITS-1:0];

    always_ff @(posedge rd_clk) begin
      even_tag <= words[even_index][WIDTH-1 -: TAG_BITS];
      odd_tag  <= words[odd_index][WIDTH-1 -: TAG_BITS];
    end

    assign rd_head_tag = read_binary[0] ? odd_tag : even_tag;
  end else begin : g_tag_direct
    assign rd_head_tag = rd_data[WIDTH-1 -: TAG_BITS];
  end

endmodule
