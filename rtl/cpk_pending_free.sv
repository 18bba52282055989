// ----------------------------------------------------------------------
// cpk_pending_free.sv
// Bank write table, release and slot frees
// ----------------------------------------------------------------------

// An entry holds the page's new slot list until its acknowledge, and the
// previous version's slot list after a commit acknowledge. Entries are
// released in acceptance order.
module cpk_pending_free
  import cpk_pkg::*;
  import cpk_bank_pkg::*;
#(
  parameter int ENTRIES    = 32,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Acceptance
  input  logic                   accept,
  input  logic [PAGE_BITS-1:0]   accept_page,
  input  logic [LEN_BITS-1:0]    accept_len,
  output logic [INDEX_BITS-1:0]  accept_index,

  // Allocation
  input  logic [INDEX_BITS-1:0]  alloc_index,
  output logic [LEN_BITS-1:0]    alloc_len,
  input  logic                   alloc_write,
  input  logic [4*SLOT_BITS-1:0] alloc_slots,

  // Tail placement
  input  logic                   tail_write,
  input  logic [INDEX_BITS-1:0]  tail_index,
  input  logic [SLOT_BITS-1:0]   tail_slot,
  input  logic [OFFSET_BITS-1:0] tail_offset,

  // Oldest page in flight
  input  logic [INDEX_BITS-1:0]  head_index,
  output logic [PAGE_BITS-1:0]   head_page,
  output map_entry_t             head_entry,
  output logic                   table_busy,

  // Acknowledges from the map
  input  logic                   commit_ack,
  input  logic                   abort_ack,
  input  map_entry_t             previous,
  input  logic [PAGE_BITS-1:0]   commit_page,

  // Page reads
  input  logic                   read_request,
  input  logic [PAGE_BITS-1:0]   read_page,
  input  logic                   read_finished,

  // Frees of an aborted page's new slots
  input  logic                   abort_free,
  input  logic                   abort_tail,
  output logic                   abort_free_done,

  // Slot frees and live-count decrements
  output logic                   free_valid,
  output logic [1:0]             free_class,
  output logic [SLOT_BITS-1:0]   free_slot,
  input  logic                   free_ready,
  output logic                   dec_valid,
  output logic [SLOT_BITS-1:0]   dec_slot,
  input  logic                   dec_ready,

  output logic                   page_credit
);

  localparam logic [1:0] STATE_FREE      = 2'd0;
  localparam logic [1:0] STATE_FLIGHT    = 2'd1;
  localparam logic [1:0] STATE_COMMITTED = 2'd2;
  localparam logic [1:0] STATE_ABORTED   = 2'd3;

  logic [1:0]             state      [ENTRIES];
  logic [PAGE_BITS-1:0]   page       [ENTRIES];
  logic [LEN_BITS-1:0]    len        [ENTRIES];
  logic [4*SLOT_BITS-1:0] slots      [ENTRIES];
  logic [SLOT_BITS-1:0]   tail       [ENTRIES];
  logic [OFFSET_BITS-1:0] offset     [ENTRIES];
  logic                   keep       [ENTRIES];
  logic [3:0]             wait_reads [ENTRIES];
  logic [3:0]             commit_wait;

  logic [INDEX_BITS-1:0]  release_index;
  logic                   release_now;
  logic                   job_active;
  logic [INDEX_BITS-1:0]  job_index;

  // ----------------------------------------------------------------------
  // Read ports
  // ----------------------------------------------------------------------

  // One wide read port serves the commit head and the free engine. The
  // commit sequencer starts a request only while the engine is idle.
  logic [INDEX_BITS-1:0] port_index;

  assign port_index = job_active ? job_index : head_index;
  assign table_busy = job_active;
  assign alloc_len  = len[alloc_index];
  assign head_page  = page[port_index];

  always_comb begin
    head_entry             = '0;
    head_entry.mapped      = 1'b1;
    head_entry.len         = len[port_index];
    head_entry.slot0       = slots[port_index][0*SLOT_BITS +: SLOT_BITS];
    head_entry.slot1       = slots[port_index][1*SLOT_BITS +: SLOT_BITS];
    head_entry.slot2       = slots[port_index][2*SLOT_BITS +: SLOT_BITS];
    head_entry.slot3       = slots[port_index][3*SLOT_BITS +: SLOT_BITS];
    head_entry.tail_slot   = tail[port_index];
    head_entry.tail_offset = offset[port_index];
  end

  // ----------------------------------------------------------------------
  // Write buses
  // ----------------------------------------------------------------------

  // A commit acknowledge shares the slot bus with the allocator and the
  // tail bus with the writer, and takes them. The other write then waits
  // one cycle in its buffer. Acknowledges are at least four cycles apart
  // because one map request is outstanding at a time, so one buffer each
  // is enough. The allocator writes all four slot fields (zero for unused
  // classes) and the writer writes the tail fields of every page it writes.
  logic                   slots_held;
  logic [INDEX_BITS-1:0]  slots_held_index;
  logic [4*SLOT_BITS-1:0] slots_held_value;
  logic                   slots_write;
  logic [INDEX_BITS-1:0]  slots_write_index;
  logic [4*SLOT_BITS-1:0] slots_bus;
  logic                   place_held;
  logic [INDEX_BITS-1:0]  place_held_index;
  logic [SLOT_BITS-1:0]   place_held_slot;
  logic [OFFSET_BITS-1:0] place_held_offset;
  logic                   place_write;
  logic [INDEX_BITS-1:0]  place_write_index;
  logic [OFFSET_BITS-1:0] place_write_offset;
  logic [SLOT_BITS-1:0]   tail_bus;

  assign slots_write       = !commit_ack && (slots_held || alloc_write);
  assign slots_write_index = slots_held ? slots_held_index : alloc_index;
  assign slots_bus         = commit_ack ? {previous.slot3, previous.slot2, previous.slot1, previous.slot0} :
                             slots_held ? slots_held_value : alloc_slots;

  assign place_write        = !commit_ack && (place_held || tail_write);
  assign place_write_index  = place_held ? place_held_index : tail_index;
  assign place_write_offset = place_held ? place_held_offset : tail_offset;
  assign tail_bus           = commit_ack ? previous.tail_slot : place_held ? place_held_slot : tail_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_held <= 1'b0;
      place_held <= 1'b0;
    end else begin
      slots_held <= alloc_write ? (commit_ack || slots_held) : (slots_held && commit_ack);
      place_held <= tail_write ? (commit_ack || place_held) : (place_held && commit_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_write && (commit_ack || slots_held)) begin
      slots_held_index <= alloc_index;
      slots_held_value <= alloc_slots;
    end
    if (tail_write && (commit_ack || place_held)) begin
      place_held_index  <= tail_index;
      place_held_slot   <= tail_slot;
      place_held_offset <= tail_offset;
    end
  end

  // ----------------------------------------------------------------------
  // Outstanding reads
  // ----------------------------------------------------------------------

  // Pages of the bank's outstanding reads in dispatch order. Reads finish
  // in that order, so a finish always removes the oldest. The pointers
  // wrap because READ_OUTSTANDING is a power of two.
  localparam int READS      = READ_OUTSTANDING;
  localparam int READ_BITS  = $clog2(READS);

  logic [PAGE_BITS-1:0] record_page [READS];
  logic [READS-1:0]     record_open;
  logic [READ_BITS-1:0] record_head;
  logic [READ_BITS-1:0] record_tail;
  logic [READS-1:0]     record_match;
  logic [READS-1:0]     match_by_age;

  for (genvar j = 0; j < READS; j++) begin : g_record
    logic here_push;
    logic record_clk;

    assign here_push       = read_request && (record_tail == READ_BITS'(j));
    assign record_match[j] = record_open[j] && (record_page[j] == commit_page);
    assign match_by_age[j] = record_match[READ_BITS'(record_head + READ_BITS'(j))];

    cpk_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (here_push),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    logic [PAGE_BITS-1:0] page_q;

    always_ff @(posedge record_clk) begin
      page_q <= read_page;
    end

    assign record_page[j] = page_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_open[j] <= 1'b0;
      end else if (here_push) begin
        record_open[j] <= 1'b1;
      end else if (read_finished && (record_head == READ_BITS'(j))) begin
        record_open[j] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_head <= '0;
      record_tail <= '0;
    end else begin
      if (read_request) begin
        record_tail <= record_tail + READ_BITS'(1);
      end
      if (read_finished) begin
        record_head <= record_head + READ_BITS'(1);
      end
    end
  end

  // Reads to wait for at a commit acknowledge: up to and including the
  // youngest outstanding read of the committed page. Reads of other pages
  // cannot be under the previous version's slots. A read and an
  // acknowledge never share a cycle, because both come over breq. The
  // committed page is taken from the map request's register, which holds
  // until the acknowledge because one request is outstanding at a time.
  always_comb begin
    commit_wait = '0;
    for (int k = 0; k < READS; k++) begin
      if (match_by_age[k]) begin
        commit_wait = 4'(k + 1);
      end
    end
    if (read_finished && (commit_wait != '0)) begin
      commit_wait = commit_wait - 4'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic here_accept;
    logic here_alloc;
    logic here_tail;
    logic here_commit;
    logic here_abort;
    logic here_release;

    assign here_accept  = accept && (accept_index == INDEX_BITS'(i));
    assign here_alloc   = slots_write && (slots_write_index == INDEX_BITS'(i));
    assign here_tail    = place_write && (place_write_index == INDEX_BITS'(i));
    assign here_commit  = commit_ack && (head_index == INDEX_BITS'(i));
    assign here_abort   = abort_ack && (head_index == INDEX_BITS'(i));
    assign here_release = release_now && (release_index == INDEX_BITS'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[i]      <= STATE_FREE;
        wait_reads[i] <= '0;
      end else begin
        if (here_accept) begin
          state[i] <= STATE_FLIGHT;
        end else if (here_commit) begin
          state[i] <= STATE_COMMITTED;
        end else if (here_abort) begin
          state[i] <= STATE_ABORTED;
        end else if (here_release) begin
          state[i] <= STATE_FREE;
        end

        // Reads of the page dispatched before the acknowledge finish first
        if (here_commit) begin
          wait_reads[i] <= commit_wait;
        end else if (here_abort) begin
          wait_reads[i] <= '0;
        end else if (read_finished && (wait_reads[i] != '0)) begin
          wait_reads[i] <= wait_reads[i] - 4'd1;
        end
      end
    end

    // Slot fields load through their own clock gates, one per writer set
    logic page_clk;
    logic len_clk;
    logic slots_clk;
    logic tail_clk;

    cpk_clock_gate u_page_gate (
      .clk         (clk),
      .enable      (here_accept),
      .test_enable (scan_en),
      .gated_clk   (page_clk)
    );

    cpk_clock_gate u_len_gate (
      .clk         (clk),
      .enable      (here_accept || here_commit),
      .test_enable (scan_en),
      .gated_clk   (len_clk)
    );

    logic offset_clk;

    cpk_clock_gate u_slots_gate (
      .clk         (clk),
      .enable      (here_commit || here_alloc),
      .test_enable (scan_en),
      .gated_clk   (slots_clk)
    );

    cpk_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (here_commit || here_tail),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    cpk_clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (here_tail),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    // Each entry keeps its own registers, so every gated clock drives
    // whole variables
    logic [PAGE_BITS-1:0]   page_q;
    logic [LEN_BITS-1:0]    len_q;
    logic [4*SLOT_BITS-1:0] slots_q;
    logic [SLOT_BITS-1:0]   tail_q;
    logic [OFFSET_BITS-1:0] offset_q;

    always_ff @(posedge page_clk) begin
      page_q <= accept_page;
    end

    always_ff @(posedge len_clk) begin
      len_q <= here_commit ? previous.len : accept_len;
    end

    always_ff @(posedge slots_clk) begin
      slots_q <= slots_bus;
    end

    always_ff @(posedge tail_clk) begin
      tail_q <= tail_bus;
    end

    always_ff @(posedge offset_clk) begin
      offset_q <= place_write_offset;
    end

    assign page[i]   = page_q;
    assign len[i]    = len_q;
    assign slots[i]  = slots_q;
    assign tail[i]   = tail_q;
    assign offset[i] = offset_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        keep[i] <= 1'b0;
      end else if (here_commit) begin
        keep[i] <= previous.mapped;
      end else if (here_accept || here_abort) begin
        keep[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_index <= '0;
    end else if (accept) begin
      accept_index <= (accept_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : accept_index + INDEX_BITS'(1);
    end
  end

  // ----------------------------------------------------------------------
  // Free engine
  // ----------------------------------------------------------------------

  // One slot list at a time, body slots from the highest class down and
  // then the tail's live count
  logic                   job_abort;
  logic [3:0]             job_classes;
  logic                   job_tail;
  logic [1:0]             job_class;
  logic                   release_ready;
  logic                   release_start;
  logic                   abort_start;
  logic                   job_done;
  logic [1:0]             release_state;

  assign release_state = state[release_index];
  assign release_ready = ((release_state == STATE_COMMITTED) || (release_state == STATE_ABORTED)) &&
                         (wait_reads[release_index] == '0);

  assign abort_start   = !job_active && abort_free;
  assign release_start = !job_active && !abort_free && release_ready && keep[release_index];

  always_comb begin
    if (job_classes[3]) begin
      job_class = 2'd3;
    end else if (job_classes[2]) begin
      job_class = 2'd2;
    end else if (job_classes[1]) begin
      job_class = 2'd1;
    end else begin
      job_class = 2'd0;
    end
  end

  always_comb begin
    case (job_class)
      2'd3:    free_slot = head_entry.slot3;
      2'd2:    free_slot = head_entry.slot2;
      2'd1:    free_slot = head_entry.slot1;
      default: free_slot = head_entry.slot0;
    endcase
  end

  assign free_valid = job_active && (job_classes != 4'd0);
  assign free_class = job_class;
  assign dec_valid  = job_active && (job_classes == 4'd0) && job_tail;
  assign dec_slot   = head_entry.tail_slot;
  assign job_done   = job_active && (job_classes == 4'd0) && (!job_tail || dec_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active  <= 1'b0;
      job_abort   <= 1'b0;
      job_classes <= '0;
      job_tail    <= 1'b0;
      job_index   <= '0;
    end else if (abort_start) begin
      job_active  <= 1'b1;
      job_abort   <= 1'b1;
      job_classes <= body_classes(head_entry.len);
      job_tail    <= abort_tail;
      job_index   <= head_index;
    end else if (release_start) begin
      job_active  <= 1'b1;
      job_abort   <= 1'b0;
      job_classes <= body_classes(len[release_index]);
      job_tail    <= tail_bytes(len[release_index]) != 9'd0;
      job_index   <= release_index;
    end else if (job_active) begin
      if (free_valid && free_ready) begin
        job_classes[job_class] <= 1'b0;
      end
      if (job_done) begin
        job_active <= 1'b0;
      end
    end
  end

  assign abort_free_done = job_done && job_abort;

  // ----------------------------------------------------------------------
  // Release
  // ----------------------------------------------------------------------

  // An entry with nothing to free leaves as soon as it is ready; one
  // with a slot list leaves when its free job completes.
  assign release_now = (!job_active && !abort_free && release_ready && !keep[release_index]) ||
                       (job_done && !job_abort);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_index <= '0;
      page_credit   <= 1'b0;
    end else begin
      page_credit <= release_now;
      if (release_now) begin
        release_index <= (release_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : release_index + INDEX_BITS'(1);
      end
    end
  end

endmodule
