// ----------------------------------------------------------------------
// cpk_livecount.sv
// Cache of tail-slot live counts
// ----------------------------------------------------------------------

// A miss does not wait for its line. The entry is allocated at once with
// the decrements collected as a negative count, and the DRAM value is
// added when the fill returns. A dirty victim leaves the cache for the
// victim buffer, which keeps it until the write-back's OKAY and is
// searched on every miss, so a fill never races a write-back of its slot.
module cpk_livecount
  import cpk_pkg::*;
  import cpk_bank_pkg::*;
#(
  parameter int ENTRIES = COUNT_ENTRIES,
  parameter int VICTIMS = COUNT_VICTIMS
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
  localparam int VB            = $clog2(VICTIMS);
  localparam int SPARE_ENTRIES = 4;

  // A 512-byte slot holds at most 512 tails, so a count and a pending
  // decrement total fit in 11 bits; DRAM keeps the 16-bit field.
  localparam int LIVE_BITS     = 11;

  // Cache entries
  logic [ENTRIES-1:0]    valid;
  logic [SLOT_BITS-1:0]  tag [ENTRIES];
  logic [LIVE_BITS-1:0]  count [ENTRIES];
  logic [ENTRIES-1:0]    dirty;
  logic [ENTRIES-1:0]    open;
  logic [ENTRIES-1:0]    filling;
  logic [ENTRIES-1:0]    cr_needed;
  logic [EB-1:0]         open_index;

  // Victim buffer entries
  logic [VICTIMS-1:0]    victim_valid;
  logic [VICTIMS-1:0]    victim_send;
  logic [VICTIMS-1:0]    victim_superseded;
  logic [SLOT_BITS-1:0]  victim_tag [VICTIMS];
  logic [LIVE_BITS-1:0]  victim_count [VICTIMS];

  // ----------------------------------------------------------------------
  // Registered responses
  // ----------------------------------------------------------------------

  logic                  fill_applied;
  logic [EB-1:0]         fill_entry;
  logic                  fill_failed;
  logic [LIVE_BITS-1:0]  fill_value;
  logic                  wb_applied;
  logic [VB-1:0]         wb_entry;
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
      wb_entry  <= wb_response_index[VB-1:0];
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
  // Cache lookup and allocation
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
    assign unused[i] = !valid[i];
    assign victim[i] = valid[i] && !open[i] && !filling[i] && (count[i] != '0);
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
  // Victim buffer search
  // ----------------------------------------------------------------------

  // A slot has at most one victim entry that is not superseded, and then
  // no cache entry, so the take-back count is an AND-OR of the matches.
  logic [VICTIMS-1:0]   victim_hit;
  logic                 any_victim_hit;
  logic [LIVE_BITS-1:0] taken_count;
  logic [LIVE_BITS-1:0] back_count;
  logic                 any_victim_free;
  logic [VB-1:0]        victim_free_index;

  for (genvar v = 0; v < VICTIMS; v++) begin : g_victim_match
    assign victim_hit[v] = victim_valid[v] && !victim_superseded[v] && (victim_tag[v] == held_slot);
  end

  always_comb begin
    taken_count = '0;
    for (int v = 0; v < VICTIMS; v++) begin
      taken_count = taken_count | (victim_count[v] & {LIVE_BITS{victim_hit[v]}});
    end
  end

  always_comb begin
    victim_free_index = '0;
    for (int v = VICTIMS - 1; v >= 0; v--) begin
      if (!victim_valid[v]) begin
        victim_free_index = VB'(v);
      end
    end
  end

  assign any_victim_hit  = victim_hit != '0;
  assign any_victim_free = victim_valid != '1;
  assign back_count      = taken_count - LIVE_BITS'(1);

  // ----------------------------------------------------------------------
  // Operations, one a cycle
  // ----------------------------------------------------------------------

  logic do_increment;
  logic do_close;
  logic do_open;
  logic do_dec_hit;
  logic do_dec_back;
  logic do_dec_miss;
  logic need_entry;
  logic do_evict;
  logic evict_dirty;
  logic do_drop;
  logic busy;

  assign busy = fill_applied || wb_applied;

  always_comb begin
    do_increment = 1'b0;
    do_close     = 1'b0;
    do_open      = 1'b0;
    do_dec_hit   = 1'b0;
    do_dec_back  = 1'b0;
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
            do_open    = any_unused;
            op_ready   = any_unused;
            need_entry = !any_unused;
          end
        endcase
      end else if (held_valid) begin
        if (any_hit) begin
          do_dec_hit = 1'b1;
          held_done  = 1'b1;
        end else if (any_victim_hit) begin
          do_dec_back = any_unused;
          held_done   = any_unused;
          need_entry  = !any_unused;
        end else begin
          do_dec_miss = any_unused;
          held_done   = any_unused;
          need_entry  = !any_unused;
        end
      end
    end
  end

  // Entries are evicted ahead of need, so that a few are always free.
  // A dirty victim needs a free buffer entry. No entry is evicted in a
  // cycle with a decrement hit, which could be on the victim itself.
  logic [$clog2(ENTRIES):0] spare_count;

  always_comb begin
    spare_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      spare_count = spare_count + ($clog2(ENTRIES)+1)'(unused[i]);
    end
  end

  assign evict_dirty = dirty[victim_index];
  assign do_evict    = any_victim && !do_dec_hit && (!evict_dirty || any_victim_free) &&
                       (need_entry || (spare_count < ($clog2(ENTRIES)+1)'(SPARE_ENTRIES)));
  assign do_drop     = !free_valid && (zero != '0);

  // ----------------------------------------------------------------------
  // Requests out
  // ----------------------------------------------------------------------

  logic [VB-1:0] wb_pick;
  logic [EB-1:0] cr_pick;

  always_comb begin
    wb_pick = '0;
    for (int v = VICTIMS - 1; v >= 0; v--) begin
      if (victim_send[v]) begin
        wb_pick = VB'(v);
      end
    end
  end

  always_comb begin
    cr_pick = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (cr_needed[i]) begin
        cr_pick = EB'(i);
      end
    end
  end

  // The line address goes out; the strobe selects the count's two bytes
  assign wb_valid   = victim_send != '0;
  assign wb_index   = COUNT_INDEX_BITS'(wb_pick);
  assign wb_addr    = live_count_address(bank_id, victim_tag[wb_pick]) & ~ADDR_BITS'(63);
  assign wb_lane    = victim_tag[wb_pick][4:0];
  assign wb_value   = COUNT_BITS'(victim_count[wb_pick]);
  assign read_valid = cr_needed != '0;
  assign read_index = COUNT_INDEX_BITS'(cr_pick);
  assign read_addr  = live_count_address(bank_id, tag[cr_pick]) & ~ADDR_BITS'(63);

  // A superseded write-back is not repeated, because the cache holds a
  // newer count of the slot that a late repeat could overwrite.
  assign wb_repeat = !victim_superseded[wb_entry];

  // ----------------------------------------------------------------------
  // Victim buffer state
  // ----------------------------------------------------------------------

  logic [SLOT_BITS-1:0] evict_tag;
  logic [LIVE_BITS-1:0] evict_count;

  assign evict_tag   = tag[victim_index];
  assign evict_count = count[victim_index];

  for (genvar v = 0; v < VICTIMS; v++) begin : g_victim
    logic here_take;
    logic here_back;
    logic here_sent;
    logic here_response;

    assign here_take     = do_evict && evict_dirty && (victim_free_index == VB'(v));
    assign here_back     = do_dec_back && victim_hit[v];
    assign here_sent     = wb_valid && wb_ready && (wb_pick == VB'(v));
    assign here_response = wb_applied && (wb_entry == VB'(v));

    logic                 victim_clk;
    logic [SLOT_BITS-1:0] tag_q;
    logic [LIVE_BITS-1:0] count_q;

    cpk_clock_gate u_victim_gate (
      .clk         (clk),
      .enable      (here_take),
      .test_enable (scan_en),
      .gated_clk   (victim_clk)
    );

    always_ff @(posedge victim_clk) begin
      tag_q   <= evict_tag;
      count_q <= evict_count;
    end

    assign victim_tag[v]   = tag_q;
    assign victim_count[v] = count_q;

    // A take-back cancels a write-back not yet sent. One already sent
    // is superseded: it is freed at its response and never repeated.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        victim_valid[v]      <= 1'b0;
        victim_send[v]       <= 1'b0;
        victim_superseded[v] <= 1'b0;
      end else begin
        if (here_take) begin
          victim_valid[v]      <= 1'b1;
          victim_send[v]       <= 1'b1;
          victim_superseded[v] <= 1'b0;
        end

        if (here_sent) begin
          victim_send[v] <= 1'b0;
        end

        if (here_back) begin
          if (victim_send[v] && !here_sent) begin
            victim_valid[v] <= 1'b0;
            victim_send[v]  <= 1'b0;
          end else begin
            victim_superseded[v] <= 1'b1;
          end
        end

        if (here_response) begin
          if (wb_failed && !victim_superseded[v]) begin
            victim_send[v] <= 1'b1;
          end else begin
            victim_valid[v]      <= 1'b0;
            victim_superseded[v] <= 1'b0;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Cache entry state
  // ----------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic here_fill;
    logic here_increment;
    logic here_close;
    logic here_open;
    logic here_hit;
    logic here_back;
    logic here_miss;
    logic here_evict;
    logic here_drop;
    logic here_cr_sent;

    assign here_fill      = fill_applied && (fill_entry == EB'(i));
    assign here_increment = do_increment && (open_index == EB'(i));
    assign here_close     = do_close && (open_index == EB'(i));
    assign here_open      = do_open && (unused_index == EB'(i));
    assign here_hit       = do_dec_hit && (hit_index == EB'(i));
    assign here_back      = do_dec_back && (unused_index == EB'(i));
    assign here_miss      = do_dec_miss && (unused_index == EB'(i));
    assign here_evict     = do_evict && (victim_index == EB'(i));
    assign here_drop      = do_drop && (zero_index == EB'(i));
    assign here_cr_sent   = read_valid && read_ready && (cr_pick == EB'(i));

    // Tag and count load through clock gates. At most one of the count's
    // writers acts in a cycle, because a fill is applied alone.
    logic                 tag_clk;
    logic                 count_clk;
    logic [SLOT_BITS-1:0] tag_q;
    logic [LIVE_BITS-1:0] count_q;

    cpk_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (here_open || here_miss || here_back),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    cpk_clock_gate u_count_gate (
      .clk         (clk),
      .enable      ((here_fill && !fill_failed) || here_increment || here_open || here_hit || here_miss ||
                    here_back),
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
      end else if (here_back) begin
        count_q <= back_count;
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

        if (here_back) begin
          valid[i]   <= 1'b1;
          dirty[i]   <= 1'b1;
          open[i]    <= 1'b0;
          filling[i] <= 1'b0;
        end

        if (here_miss) begin
          valid[i]     <= 1'b1;
          dirty[i]     <= 1'b0;
          open[i]      <= 1'b0;
          filling[i]   <= 1'b1;
          cr_needed[i] <= 1'b1;
        end

        // A count of zero is never written back
        if (here_evict || here_drop) begin
          valid[i] <= 1'b0;
          dirty[i] <= 1'b0;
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
