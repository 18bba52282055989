// ----------------------------------------------------------------------
// cpk_livecount.sv
// Cache of tail-slot live counts
// ----------------------------------------------------------------------

// A miss does not wait for its line. The entry is allocated at once with
// the decrements collected as a negative count, and the DRAM value is
// added when the fill returns. An entry being written back stays valid
// and is looked up as usual, so a fill never races its own write-back.
module cpk_livecount
  import cpk_pkg::*;
  import cpk_bank_pkg::*;
#(
  parameter int ENTRIES = COUNT_ENTRIES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            bank_id,

  // Writer: open, append, close
  input  logic                  op_valid,
  input  logic [1:0]            op_kind,
  input  logic [SLOT_BITS-1:0]  op_slot,
  output logic                  op_ready,

  // Releases and aborts
  input  logic                  dec_valid,
  input  logic [SLOT_BITS-1:0]  dec_slot,
  output logic                  dec_ready,

  // Slot whose count reached zero
  output logic                  free_valid,
  output logic [SLOT_BITS-1:0]  free_slot,
  input  logic                  free_ready,

  // Line fill
  output logic                  read_valid,
  output logic [ADDR_BITS-1:0]  read_addr,
  output logic [COUNT_INDEX_BITS-1:0] read_index,
  input  logic                  read_ready,
  input  logic                  fill_valid,
  input  logic [COUNT_INDEX_BITS-1:0] fill_index,
  input  logic                  fill_error,
  input  logic [DATA_BITS-1:0]  fill_data,

  // Write-back
  output logic                  wb_valid,
  output logic [ADDR_BITS-1:0]  wb_addr,
  output logic [COUNT_INDEX_BITS-1:0] wb_index,
  output logic [4:0]            wb_lane,
  output logic [COUNT_BITS-1:0] wb_value,
  input  logic                  wb_ready,
  input  logic                  wb_response,
  input  logic [COUNT_INDEX_BITS-1:0] wb_response_index,
  input  logic                  wb_response_error,

  output logic                  evt_retry
);

  localparam int EB            = $clog2(ENTRIES);
  localparam int SPARE_ENTRIES = 4;

  // A 512-byte slot holds at most 512 tails, so a count and a pending
  // decrement total fit in 11 bits; DRAM keeps the 16-bit field.
  localparam int LIVE_BITS     = 11;

  logic [ENTRIES-1:0]    valid;
  logic [SLOT_BITS-1:0]  tag [ENTRIES];
  logic [LIVE_BITS-1:0]  count [ENTRIES];
  logic [ENTRIES-1:0]    dirty;
  logic [ENTRIES-1:0]    open;
  logic [ENTRIES-1:0]    filling;
  logic [ENTRIES-1:0]    writeback;
  logic [ENTRIES-1:0]    aw_needed;
  logic [ENTRIES-1:0]    cr_needed;
  logic [EB-1:0]         open_index;

  // ----------------------------------------------------------------------
  // Registered responses
  // ----------------------------------------------------------------------

  logic                  fill_applied;
  logic [EB-1:0]         fill_entry;
  logic                  fill_failed;
  logic [LIVE_BITS-1:0]  fill_value;
  logic                  wb_applied;
  logic [EB-1:0]         wb_entry;
  logic                  wb_failed;
  logic [4:0]            fill_lane;
  logic                  wb_repeat;

  assign fill_lane = tag[fill_index[EB-1:0]][4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_applied <= 1'b0;
      wb_applied   <= 1'b0;
      evt_retry    <= 1'b0;
    end else begin
      fill_applied <= fill_valid;
      wb_applied   <= wb_response;
      evt_retry    <= (fill_applied && fill_failed) || (wb_applied && wb_failed && wb_repeat);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_entry  <= fill_index[EB-1:0];
      fill_failed <= fill_error;
      fill_value  <= fill_data[COUNT_BITS*fill_lane +: LIVE_BITS];
    end
    if (wb_response) begin
      wb_entry  <= wb_response_index[EB-1:0];
      wb_failed <= wb_response_error;
    end
  end

  // ----------------------------------------------------------------------
  // Decrement request register
  // ----------------------------------------------------------------------

  // The slot number comes through the write table's read mux, so it is
  // registered before the tag compare.
  logic                 held_valid;
  logic [SLOT_BITS-1:0] held_slot;
  logic                 held_done;

  assign dec_ready = !held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_slot  <= '0;
    end else if (dec_valid && dec_ready) begin
      held_valid <= 1'b1;
      held_slot  <= dec_slot;
    end else if (held_done) begin
      held_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Lookup and allocation
  // ----------------------------------------------------------------------

  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] unused;
  logic [ENTRIES-1:0] victim;
  logic [ENTRIES-1:0] zero;
  logic               any_hit;
  logic               any_unused;
  logic               any_victim;
  logic [EB-1:0]      hit_index;
  logic [EB-1:0]      unused_index;
  logic [EB-1:0]      victim_index;
  logic [EB-1:0]      zero_index;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign hit[i]    = valid[i] && (tag[i] == held_slot);
    assign unused[i] = !valid[i] && !writeback[i];
    assign victim[i] = valid[i] && !open[i] && !filling[i] && !writeback[i] && (count[i] != '0);
    assign zero[i]   = valid[i] && !open[i] && !filling[i] && (count[i] == '0);
  end

  assign any_hit    = hit != '0;
  assign any_unused = unused != '0;
  assign any_victim = victim != '0;

  always_comb begin
    hit_index    = '0;
    unused_index = '0;
    victim_index = '0;
    zero_index   = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (hit[i]) begin
        hit_index = EB'(i);
      end
      if (unused[i]) begin
        unused_index = EB'(i);
      end
      if (victim[i]) begin
        victim_index = EB'(i);
      end
      if (zero[i]) begin
        zero_index = EB'(i);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Operations, one a cycle
  // ----------------------------------------------------------------------

  logic op_slot_free;
  logic do_increment;
  logic do_close;
  logic do_open;
  logic do_dec_hit;
  logic do_dec_miss;
  logic need_entry;
  logic do_evict;
  logic do_drop;
  logic busy;

  assign busy         = fill_applied || wb_applied;
  assign op_slot_free = any_unused;

  always_comb begin
    do_increment = 1'b0;
    do_close     = 1'b0;
    do_open      = 1'b0;
    do_dec_hit   = 1'b0;
    do_dec_miss  = 1'b0;
    need_entry   = 1'b0;
    op_ready     = 1'b0;
    held_done    = 1'b0;
    if (!busy) begin
      if (op_valid) begin
        case (op_kind)
          COUNT_INCREMENT: begin
            do_increment = 1'b1;
            op_ready     = 1'b1;
          end
          COUNT_CLOSE: begin
            do_close = 1'b1;
            op_ready = 1'b1;
          end
          default: begin
            do_open    = op_slot_free;
            op_ready   = op_slot_free;
            need_entry = !op_slot_free;
          end
        endcase
      end else if (held_valid) begin
        if (any_hit) begin
          do_dec_hit = 1'b1;
          held_done  = 1'b1;
        end else begin
          do_dec_miss = any_unused;
          held_done   = any_unused;
          need_entry  = !any_unused;
        end
      end
    end
  end

  // Entries are evicted ahead of need, so that a few are always free or
  // on their way out. A write-back holds its entry until the response,
  // which can take a whole DRAM round trip.
  logic [$clog2(ENTRIES):0] spare_count;

  always_comb begin
    spare_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      spare_count = spare_count + ($clog2(ENTRIES)+1)'(unused[i] || (valid[i] && writeback[i]));
    end
  end

  assign do_evict = any_victim && (need_entry || (spare_count < ($clog2(ENTRIES)+1)'(SPARE_ENTRIES)));
  assign do_drop  = !free_valid && (zero != '0);

  // A failed write-back is repeated only for an entry that stays valid
  assign wb_repeat = valid[wb_entry] && !(do_drop && (zero_index == wb_entry));

  // ----------------------------------------------------------------------
  // Requests out
  // ----------------------------------------------------------------------

  logic [EB-1:0] wb_pick;
  logic [EB-1:0] cr_pick;

  always_comb begin
    wb_pick = '0;
    cr_pick = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (aw_needed[i]) begin
        wb_pick = EB'(i);
      end
      if (cr_needed[i]) begin
        cr_pick = EB'(i);
      end
    end
  end

  // The line address goes out; the strobe selects the count's two bytes
  assign wb_valid   = aw_needed != '0;
  assign wb_index   = COUNT_INDEX_BITS'(wb_pick);
  assign wb_addr    = live_count_address(bank_id, tag[wb_pick]) & ~ADDR_BITS'(63);
  assign wb_lane    = tag[wb_pick][4:0];
  assign wb_value   = COUNT_BITS'(count[wb_pick]);
  assign read_valid = cr_needed != '0;
  assign read_index = COUNT_INDEX_BITS'(cr_pick);
  assign read_addr  = live_count_address(bank_id, tag[cr_pick]) & ~ADDR_BITS'(63);

  // ----------------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic here_fill;
    logic here_wb;
    logic here_increment;
    logic here_close;
    logic here_open;
    logic here_hit;
    logic here_miss;
    logic here_evict;
    logic here_drop;
    logic here_wb_sent;
    logic here_cr_sent;

    assign here_fill      = fill_applied && (fill_entry == EB'(i));
    assign here_wb        = wb_applied && (wb_entry == EB'(i));
    assign here_increment = do_increment && (open_index == EB'(i));
    assign here_close     = do_close && (open_index == EB'(i));
    assign here_open      = do_open && (unused_index == EB'(i));
    assign here_hit       = do_dec_hit && (hit_index == EB'(i));
    assign here_miss      = do_dec_miss && (unused_index == EB'(i));
    assign here_evict     = do_evict && (victim_index == EB'(i));
    assign here_drop      = do_drop && (zero_index == EB'(i));
    assign here_wb_sent   = wb_valid && wb_ready && (wb_pick == EB'(i));
    assign here_cr_sent   = read_valid && read_ready && (cr_pick == EB'(i));

    // Tag and count load through clock gates. At most one of the count's
    // writers acts in a cycle, because a fill is applied alone.
    logic                 tag_clk;
    logic                 count_clk;
    logic [SLOT_BITS-1:0] tag_q;
    logic [LIVE_BITS-1:0] count_q;

    cpk_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (here_open || here_miss),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    cpk_clock_gate u_count_gate (
      .clk         (clk),
      .enable      ((here_fill && !fill_failed) || here_increment || here_open || here_hit || here_miss),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= here_open ? op_slot : held_slot;
    end

    always_ff @(posedge count_clk) begin
      if (here_fill) begin
        count_q <= count_q + fill_value;
      end else if (here_increment) begin
        count_q <= count_q + LIVE_BITS'(1);
      end else if (here_hit) begin
        count_q <= count_q - LIVE_BITS'(1);
      end else if (here_miss) begin
        count_q <= '1;
      end else begin
        count_q <= '0;
      end
    end

    assign tag[i]   = tag_q;
    assign count[i] = count_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i]     <= 1'b0;
        dirty[i]     <= 1'b0;
        open[i]      <= 1'b0;
        filling[i]   <= 1'b0;
        writeback[i] <= 1'b0;
        aw_needed[i] <= 1'b0;
        cr_needed[i] <= 1'b0;
      end else begin
        if (here_fill) begin
          if (fill_failed) begin
            cr_needed[i] <= 1'b1;
          end else begin
            filling[i] <= 1'b0;
            dirty[i]   <= count[i] != '0;
          end
        end

        // A repeat after a drop could overwrite a newer count of the slot
        // once it is reused, so a dropped entry's failed write-back ends.
        if (here_wb) begin
          if (wb_failed && wb_repeat) begin
            aw_needed[i] <= 1'b1;
          end else if (wb_failed) begin
            writeback[i] <= 1'b0;
          end else begin
            writeback[i] <= 1'b0;
            if (valid[i] && !dirty[i] && (count[i] != '0)) begin
              valid[i] <= 1'b0;
            end
          end
        end

        if (here_increment) begin
          dirty[i] <= 1'b1;
        end

        if (here_close) begin
          open[i] <= 1'b0;
        end

        // A slot just taken from the free list has no valid DRAM count
        if (here_open) begin
          valid[i]   <= 1'b1;
          dirty[i]   <= 1'b1;
          open[i]    <= 1'b1;
          filling[i] <= 1'b0;
        end

        if (here_hit) begin
          if (!filling[i]) begin
            dirty[i] <= 1'b1;
          end
        end

        if (here_miss) begin
          valid[i]     <= 1'b1;
          dirty[i]     <= 1'b0;
          open[i]      <= 1'b0;
          filling[i]   <= 1'b1;
          cr_needed[i] <= 1'b1;
        end

        if (here_evict) begin
          if (dirty[i]) begin
            writeback[i] <= 1'b1;
            aw_needed[i] <= 1'b1;
            dirty[i]     <= 1'b0;
          end else begin
            valid[i] <= 1'b0;
          end
        end

        if (here_wb_sent) begin
          aw_needed[i] <= 1'b0;
        end

        // A count of zero is never written back, and a write-back not
        // yet sent is cancelled.
        if (here_drop) begin
          valid[i] <= 1'b0;
          dirty[i] <= 1'b0;
          if (aw_needed[i] && !here_wb_sent) begin
            aw_needed[i] <= 1'b0;
            writeback[i] <= 1'b0;
          end
        end

        if (here_cr_sent) begin
          cr_needed[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_index <= '0;
    end else if (do_open) begin
      open_index <= unused_index;
    end
  end

  // ----------------------------------------------------------------------
  // Freed slot
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_slot  <= '0;
    end else if (do_drop) begin
      free_valid <= 1'b1;
      free_slot  <= tag[zero_index];
    end else if (free_ready) begin
      free_valid <= 1'b0;
    end
  end

endmodule
