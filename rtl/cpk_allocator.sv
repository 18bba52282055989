// ----------------------------------------------------------------------
// cpk_allocator.sv
// Body slot allocation, spare tail slot, free-list spill and fill
// ----------------------------------------------------------------------

module cpk_allocator
  import cpk_pkg::*;
  import cpk_bank_pkg::*;
#(
  parameter int ENTRIES     = 32,
  parameter int INDEX_BITS  = $clog2(ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [1:0]              bank_id,

  // Pages waiting for slots, in acceptance order
  input  logic                    page_pending,
  input  logic [LEN_BITS-1:0]     page_len,
  output logic [INDEX_BITS-1:0]   page_index,

  // Slots of a finished page, to the table and the writer
  output logic                    page_done,
  output logic [4*SLOT_BITS-1:0]  page_slots,
  output logic                    writer_valid,
  output logic [INDEX_BITS-1:0]   writer_index,
  output logic [LEN_BITS-1:0]     writer_len,
  output logic [4*SLOT_BITS-1:0]  writer_slots,
  input  logic                    writer_take,

  // Spare tail slot
  output logic                    spare_valid,
  output logic [SLOT_BITS-1:0]    spare_slot,
  input  logic                    spare_take,

  // Freed slots
  input  logic                    count_free_valid,
  input  logic [SLOT_BITS-1:0]    count_free_slot,
  output logic                    count_free_ready,
  input  logic                    free_valid,
  input  logic [1:0]              free_class,
  input  logic [SLOT_BITS-1:0]    free_slot,
  output logic                    free_ready,

  // Spill writes and fill reads
  output logic                    spill_valid,
  output logic [ADDR_BITS-1:0]    spill_addr,
  output logic [1:0]              spill_class,
  output logic [16*SLOT_BITS-1:0] spill_words,
  input  logic                    spill_ready,
  input  logic                    spill_sent,
  input  logic                    spill_response,
  input  logic                    spill_error,
  output logic                    fill_read_valid,
  output logic [ADDR_BITS-1:0]    fill_read_addr,
  input  logic                    fill_read_ready,
  input  logic                    fill_response,
  input  logic                    fill_error,
  input  logic [DATA_BITS-1:0]    fill_data,
  output logic                    evt_retry,

  // Test access
  input  logic                    bist_sel,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [7:0]              bist_addr,
  input  logic [31:0]             bist_wdata,
  output logic [127:0]            bist_rdata
);

  // ----------------------------------------------------------------------
  // Free lists
  // ----------------------------------------------------------------------

  logic [3:0]               head_valid;
  logic [SLOT_BITS-1:0]     head_slot [4];
  logic [3:0]               pop;
  logic [3:0]               push_valid;
  logic [SLOT_BITS-1:0]     push_slot [4];
  logic [3:0]               push_ready;
  logic [8:0]               available [4];
  logic [8:0]               space [4];
  logic [SPILL_BEAT_BITS:0] stack_depth [4];
  logic [3:0]               fill_pending;
  logic [3:0]               spill_reserve;
  logic [3:0]               spill_read;
  logic [3:0]               spill_commit;
  logic [3:0]               fill_write;
  logic [3:0]               fill_commit;
  logic [SLOT_BITS-1:0]     read_slot [4];
  logic [3:0]               word;
  logic [SLOT_BITS-1:0]     buffer [16];

  for (genvar c = 0; c < 4; c++) begin : g_class
    logic [31:0] sram_rdata;

    cpk_freelist #(
      .SLOTS (c == 0 ? CLASS0_SLOTS : BODY_SLOTS)
    ) u_list (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_mode     (scan_mode),
      .scan_en       (scan_en),
      .head_valid    (head_valid[c]),
      .head_slot     (head_slot[c]),
      .pop           (pop[c]),
      .push_valid    (push_valid[c]),
      .push_slot     (push_slot[c]),
      .push_ready    (push_ready[c]),
      .available     (available[c]),
      .space         (space[c]),
      .stack_depth   (stack_depth[c]),
      .fill_pending  (fill_pending[c]),
      .spill_reserve (spill_reserve[c]),
      .spill_read    (spill_read[c]),
      .spill_word    (word),
      .spill_commit  (spill_commit[c]),
      .fill_write    (fill_write[c]),
      .fill_slot     (buffer[word]),
      .fill_commit   (fill_commit[c]),
      .read_slot     (read_slot[c]),
      .sram_rdata    (sram_rdata),
      .bist_sel      (bist_sel),
      .bist_ce       (bist_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata)
    );

    assign bist_rdata[32*c +: 32] = sram_rdata;
  end

  // ----------------------------------------------------------------------
  // Class pick and pop
  // ----------------------------------------------------------------------

  // The pick reads only registers (remaining mask and head valids), and
  // the pop refills each head from its prefetch buffer, so consecutive
  // picks of one page run on consecutive cycles.
  logic                   page_active;
  logic [3:0]             remaining;
  logic [1:0]             pick_class;
  logic                   pick;
  logic [3:0]             pick_bit;
  logic [3:0]             remaining_next;
  logic                   spare_fill;
  logic [SLOT_BITS-1:0]   slot_taken [4];
  logic [LEN_BITS-1:0]    active_len;
  logic                   writer_room;

  always_comb begin
    if (remaining[3]) begin
      pick_class = 2'd3;
    end else if (remaining[2]) begin
      pick_class = 2'd2;
    end else if (remaining[1]) begin
      pick_class = 2'd1;
    end else begin
      pick_class = 2'd0;
    end
  end

  assign pick           = page_active && (remaining != 4'd0) && head_valid[pick_class];
  assign pick_bit       = pick ? (4'd1 << pick_class) : 4'd0;
  assign remaining_next = remaining & ~pick_bit;
  assign page_done      = page_active && (remaining_next == 4'd0);
  assign spare_fill     = !spare_valid && head_valid[0] && !(pick && (pick_class == 2'd0));

  assign pop[0] = pick_bit[0] || spare_fill;
  assign pop[1] = pick_bit[1];
  assign pop[2] = pick_bit[2];
  assign pop[3] = pick_bit[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_active <= 1'b0;
      remaining   <= '0;
      page_index  <= '0;
      active_len  <= '0;
    end else if (page_active) begin
      remaining <= remaining_next;
      if (page_done) begin
        page_active <= 1'b0;
        page_index  <= (page_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : page_index + INDEX_BITS'(1);
      end
    end else if (page_pending && writer_room) begin
      page_active <= 1'b1;
      remaining   <= body_classes(page_len);
      active_len  <= page_len;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_taken
    logic                 taken_clk;
    logic [SLOT_BITS-1:0] taken_q;

    cpk_clock_gate u_gate (
      .clk         (clk),
      .enable      (!page_active || pick_bit[c]),
      .test_enable (scan_en),
      .gated_clk   (taken_clk)
    );

    always_ff @(posedge taken_clk) begin
      taken_q <= page_active ? head_slot[c] : '0;
    end

    assign slot_taken[c] = taken_q;
  end

  // Slots of the page including the pick made in its last cycle
  for (genvar c = 0; c < 4; c++) begin : g_slots
    assign page_slots[SLOT_BITS*c +: SLOT_BITS] = pick_bit[c] ? head_slot[c] : slot_taken[c];
  end

  // Spare tail slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_slot  <= '0;
    end else if (spare_fill) begin
      spare_valid <= 1'b1;
      spare_slot  <= head_slot[0];
    end else if (spare_take) begin
      spare_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Pages for the writer
  // ----------------------------------------------------------------------

  logic [1:0]             queue_count;
  logic [INDEX_BITS-1:0]  queue_index [2];
  logic [LEN_BITS-1:0]    queue_len   [2];
  logic [4*SLOT_BITS-1:0] queue_slots [2];
  logic                   queue_head;
  logic                   queue_tail;

  // Two entries: the page being written and the next one
  assign writer_room  = queue_count != 2'd2;
  assign writer_valid = queue_count != 2'd0;
  assign writer_index = queue_index[queue_head];
  assign writer_len   = queue_len[queue_head];
  assign writer_slots = queue_slots[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      if (page_done) begin
        queue_tail <= !queue_tail;
      end
      if (writer_take) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + 2'(page_done) - 2'(writer_take);
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic                   entry_clk;
    logic [INDEX_BITS-1:0]  index_q;
    logic [LEN_BITS-1:0]    len_q;
    logic [4*SLOT_BITS-1:0] slots_q;

    cpk_clock_gate u_gate (
      .clk         (clk),
      .enable      (page_done && (queue_tail == 1'(q))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      index_q <= page_index;
      len_q   <= active_len;
      slots_q <= page_slots;
    end

    assign queue_index[q] = index_q;
    assign queue_len[q]   = len_q;
    assign queue_slots[q] = slots_q;
  end

  // ----------------------------------------------------------------------
  // Freed slots
  // ----------------------------------------------------------------------

  // A slot freed by the live counts is always class 0 and goes first
  assign count_free_ready = push_ready[0];
  assign free_ready       = push_ready[free_class] && !(count_free_valid && (free_class == 2'd0));

  for (genvar c = 0; c < 4; c++) begin : g_push
    if (c == 0) begin : g_zero
      assign push_valid[c] = count_free_valid || (free_valid && (free_class == 2'd0));
      assign push_slot[c]  = count_free_valid ? count_free_slot : free_slot;
    end else begin : g_other
      assign push_valid[c] = free_valid && (free_class == 2'(c));
      assign push_slot[c]  = free_slot;
    end
  end

  // ----------------------------------------------------------------------
  // Spill and fill
  // ----------------------------------------------------------------------

  // One spill or fill runs at a time for all four classes, because they
  // share the 16-word buffer.
  typedef enum logic [2:0] {
    META_IDLE,
    META_SPILL_READ,
    META_SPILL_SEND,
    META_SPILL_WAIT,
    META_FILL_READ,
    META_FILL_WAIT,
    META_FILL_WRITE
  } meta_state_t;

  meta_state_t meta_state;
  logic [1:0]  meta_class;
  logic        capture;
  logic [3:0]  capture_word;
  logic [3:0]  want_spill;
  logic [3:0]  want_fill;
  logic        start_spill;
  logic        start_fill;
  logic [1:0]  start_class;
  logic        sent;

  for (genvar c = 0; c < 4; c++) begin : g_want
    assign want_spill[c] = (available[c] > 9'd224) && (stack_depth[c] != (SPILL_BEAT_BITS+1)'(1 << SPILL_BEAT_BITS));
    assign want_fill[c]  = (available[c] < 9'd32) && (stack_depth[c] != '0) && (space[c] >= 9'd16);
  end

  always_comb begin
    start_fill  = want_fill != 4'd0;
    start_spill = !start_fill && (want_spill != 4'd0);
    start_class = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (start_fill ? want_fill[c] : want_spill[c]) begin
        start_class = 2'(c);
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_steps
    assign fill_pending[c]  = (meta_state == META_FILL_READ || meta_state == META_FILL_WAIT ||
                               meta_state == META_FILL_WRITE) && (meta_class == 2'(c));
    assign spill_reserve[c] = (meta_state == META_IDLE) && start_spill && (start_class == 2'(c));
    assign spill_read[c]    = (meta_state == META_SPILL_READ) && (meta_class == 2'(c));
    assign spill_commit[c]  = (meta_state == META_SPILL_WAIT) && spill_response && !spill_error &&
                              (meta_class == 2'(c));
    assign fill_write[c]    = (meta_state == META_FILL_WRITE) && (meta_class == 2'(c));
    assign fill_commit[c]   = fill_write[c] && (word == 4'd15);
  end

  assign spill_valid     = (meta_state == META_SPILL_SEND) && !capture && !sent;
  assign spill_addr      = spill_address(bank_id, meta_class, stack_depth[meta_class][SPILL_BEAT_BITS-1:0]);
  assign spill_class     = meta_class;
  assign fill_read_valid = meta_state == META_FILL_READ;
  assign fill_read_addr  = spill_address(bank_id, meta_class, SPILL_BEAT_BITS'(stack_depth[meta_class] - 1'b1));

  for (genvar w = 0; w < 16; w++) begin : g_words
    assign spill_words[SLOT_BITS*w +: SLOT_BITS] = buffer[w];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_state   <= META_IDLE;
      meta_class   <= '0;
      word         <= '0;
      capture      <= 1'b0;
      capture_word <= '0;
      sent         <= 1'b0;
      evt_retry    <= 1'b0;
    end else begin
      capture      <= |spill_read;
      capture_word <= word;
      evt_retry    <= 1'b0;
      case (meta_state)
        META_IDLE: begin
          word <= '0;
          sent <= 1'b0;
          if (start_fill || start_spill) begin
            meta_class <= start_class;
            meta_state <= start_fill ? META_FILL_READ : META_SPILL_READ;
          end
        end
        META_SPILL_READ: begin
          word <= word + 4'd1;
          if (word == 4'd15) begin
            meta_state <= META_SPILL_SEND;
          end
        end
        META_SPILL_SEND: begin
          if (spill_valid && spill_ready) begin
            sent <= 1'b1;
          end
          if (spill_sent) begin
            meta_state <= META_SPILL_WAIT;
          end
        end
        META_SPILL_WAIT: begin
          // The words stay in the buffer and in the SRAM, so a failed
          // write is simply sent again.
          if (spill_response) begin
            sent <= 1'b0;
            if (spill_error) begin
              evt_retry  <= 1'b1;
              meta_state <= META_SPILL_SEND;
            end else begin
              meta_state <= META_IDLE;
            end
          end
        end
        META_FILL_READ: begin
          if (fill_read_ready) begin
            meta_state <= META_FILL_WAIT;
          end
        end
        META_FILL_WAIT: begin
          if (fill_response) begin
            if (fill_error) begin
              evt_retry  <= 1'b1;
              meta_state <= META_FILL_READ;
            end else if (space[meta_class] >= 9'd16) begin
              meta_state <= META_FILL_WRITE;
            end else begin
              meta_state <= META_IDLE;
            end
          end
        end
        META_FILL_WRITE: begin
          word <= word + 4'd1;
          if (word == 4'd15) begin
            meta_state <= META_IDLE;
          end
        end
        default: begin
          meta_state <= META_IDLE;
        end
      endcase
    end
  end

  // Shared buffer loads, one gate a word
  logic fill_load;

  assign fill_load = (meta_state == META_FILL_WAIT) && fill_response && !fill_error;

  for (genvar w = 0; w < 16; w++) begin : g_buffer
    logic                 word_clk;
    logic [SLOT_BITS-1:0] word_q;

    cpk_clock_gate u_gate (
      .clk         (clk),
      .enable      ((capture && (capture_word == 4'(w))) || fill_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= capture ? read_slot[meta_class] : fill_data[32*w +: SLOT_BITS];
    end

    assign buffer[w] = word_q;
  end

endmodule
