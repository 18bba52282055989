// ----------------------------------------------------------------------
// cpk_map_cache.sv
// Four-way page map cache with non-blocking fills
// ----------------------------------------------------------------------

module cpk_map_cache
  import cpk_pkg::*;
#(
  parameter int PENDING_FREE_ENTRIES = cpk_pkg::PENDING_FREE_ENTRIES,
  parameter int MISS_ENTRIES         = 8,
  parameter int PREFETCH_ENTRIES     = 8,
  parameter int VICTIM_ENTRIES       = 64
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  output logic                       init_done,

  input  logic                       rq_valid,
  input  logic [PAGE_BITS-1:0]       rq_page,
  output logic                       rq_ready,

  input  logic                       acc_valid,
  input  logic [PAGE_BITS-1:0]       acc_page,
  input  logic [1:0]                 taken_valid,
  input  logic [1:0][PAGE_BITS-1:0]  taken_page,

  output logic                       stall_valid,
  output logic [PAGE_BITS-1:0]       stall_page,

  input  logic [3:0]                 cm_valid,
  input  logic [3:0]                 cm_kind,
  input  logic [3:0][PAGE_BITS-1:0]  cm_page,
  input  map_entry_t [3:0]           cm_entry,

  output logic [3:0]                 breq_valid,
  output logic [1:0]                 breq_kind,
  output logic [PAGE_BITS-1:0]       breq_page,
  output map_entry_t                 breq_entry,

  output logic                       ro_valid,
  output logic [1:0]                 ro_bank,
  input  logic                       ro_ready,

  input  logic                       read_done,

  output logic                       mw_aw_valid,
  output logic [ADDR_BITS-1:0]       mw_aw_addr,
  output logic [1:0]                 mw_aw_len,
  input  logic                       mw_aw_ready,
  output logic                       mw_w_valid,
  output logic [DATA_BITS-1:0]       mw_w_data,
  output logic [STRB_BITS-1:0]       mw_w_strb,
  output logic                       mw_w_last,
  input  logic                       mw_w_ready,
  input  logic                       mw_b_valid,
  input  logic [1:0]                 mw_b_resp,

  output logic                       mr_ar_valid,
  output logic [ADDR_BITS-1:0]       mr_ar_addr,
  input  logic                       mr_ar_ready,
  input  logic                       mr_r_valid,
  input  logic [DATA_BITS-1:0]       mr_r_data,
  input  logic [1:0]                 mr_r_resp,

  output logic                       evt_retry,

  input  logic                       bist_sel,
  input  logic                       bist_ce,
  input  logic                       bist_we,
  input  logic [7:0]                 bist_addr,
  input  logic [127:0]               bist_wdata,
  output logic [511:0]               map_rdata
);

  localparam int MISS_BITS     = $clog2(MISS_ENTRIES);
  localparam int PREFETCH_BITS = $clog2(PREFETCH_ENTRIES);
  localparam int ROW_BITS  = 8 + ENTRY_BITS;

  localparam logic [2:0] OP_READ     = 3'd0;
  localparam logic [2:0] OP_COMMIT   = 3'd1;
  localparam logic [2:0] OP_ABORT    = 3'd2;
  localparam logic [2:0] OP_PREFETCH = 3'd3;
  localparam logic [2:0] OP_INSTALL  = 3'd4;

  // A row holds the flags {valid, dirty, tag} in bits 127:120 and the
  // entry from bit 0 up
  if (ENTRY_BITS > 120) begin : g_row_check
    $error("map entry of %0d bits does not fit below the row flags", ENTRY_BITS);
  end

  // ----------------------------------------------------------------
  // Initialisation
  // ----------------------------------------------------------------

  logic                 init_sram_write;
  logic [7:0]           init_sram_addr;
  logic                 init_aw_valid;
  logic [ADDR_BITS-1:0] init_aw_addr;
  logic                 init_w_valid;
  logic                 init_w_last;
  logic                 init_retry;

  cpk_map_init u_init (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .sram_write (init_sram_write),
    .sram_addr  (init_sram_addr),
    .aw_valid   (init_aw_valid),
    .aw_addr    (init_aw_addr),
    .aw_ready   (mw_aw_ready & ~init_done),
    .w_valid    (init_w_valid),
    .w_last     (init_w_last),
    .w_ready    (mw_w_ready & ~init_done),
    .b_valid    (mw_b_valid & ~init_done),
    .b_resp     (mw_b_resp),
    .retry      (init_retry),
    .done       (init_done)
  );

  // ----------------------------------------------------------------
  // Request sources
  // ----------------------------------------------------------------

  // Commit and abort requests, one per bank
  logic [3:0]           cm_held;
  logic [3:0]           cm_held_kind;
  logic [PAGE_BITS-1:0] cm_held_page  [4];
  map_entry_t           cm_held_entry [4];
  logic [3:0]           cm_retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cm_held <= '0;
    end else begin
      cm_held <= (cm_held & ~cm_retire) | cm_valid;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_commit
    logic                 held_clk;
    logic                 held_kind;
    logic [PAGE_BITS-1:0] held_page;
    map_entry_t           held_entry;

    cpk_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (cm_valid[bank]),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_kind  <= cm_kind[bank];
      held_page  <= cm_page[bank];
      held_entry <= cm_entry[bank];
    end

    assign cm_held_kind[bank]  = held_kind;
    assign cm_held_page[bank]  = held_page;
    assign cm_held_entry[bank] = held_entry;
  end

  // Page read
  logic                 read_held;
  logic [PAGE_BITS-1:0] read_page;
  logic                 read_accept;
  logic                 read_retire;
  logic                 read_waited;

  assign rq_ready    = init_done & ~read_held;
  assign read_accept = rq_valid & rq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
    end else if (read_accept) begin
      read_held <= 1'b1;
    end else if (read_retire) begin
      read_held <= 1'b0;
    end
  end

  logic read_clk;

  cpk_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_page <= rq_page;
  end

  // Acceptances are registered once, because the distributor drives them
  // from its stream handshake late in the cycle
  logic                 accepted_valid;
  logic [PAGE_BITS-1:0] accepted_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= acc_valid;
    end
  end

  logic accepted_clk;

  cpk_clock_gate u_accepted_gate (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (scan_en),
    .gated_clk   (accepted_clk)
  );

  always_ff @(posedge accepted_clk) begin
    accepted_page <= acc_page;
  end

  // Prefetch queue, full queue drops
  logic [PAGE_BITS-1:0]     prefetch_page [PREFETCH_ENTRIES];
  logic [PREFETCH_BITS-1:0] prefetch_head;
  logic [PREFETCH_BITS-1:0] prefetch_tail;
  logic [PREFETCH_BITS:0]   prefetch_count;
  logic                     prefetch_full;
  logic                     prefetch_push;
  logic                     prefetch_pop;

  assign prefetch_full = prefetch_count[PREFETCH_BITS];
  assign prefetch_push = accepted_valid & ~prefetch_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_head  <= '0;
      prefetch_tail  <= '0;
      prefetch_count <= '0;
    end else begin
      if (prefetch_push) begin
        prefetch_tail <= prefetch_tail + 1'b1;
      end
      if (prefetch_pop) begin
        prefetch_head <= prefetch_head + 1'b1;
      end
      prefetch_count <= prefetch_count + (PREFETCH_BITS+1)'(prefetch_push) - (PREFETCH_BITS+1)'(prefetch_pop);
    end
  end

  for (genvar slot = 0; slot < PREFETCH_ENTRIES; slot++) begin : g_prefetch
    logic                 slot_clk;
    logic [PAGE_BITS-1:0] slot_page;

    cpk_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (prefetch_push && prefetch_tail == PREFETCH_BITS'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_page <= accepted_page;
    end

    assign prefetch_page[slot] = slot_page;
  end

  // ----------------------------------------------------------------
  // Pipeline registers
  // ----------------------------------------------------------------

  // Commits and installs are the writers. A writer in stage 2 owns the
  // SRAM port in that cycle, hit or not, so that no issue waits for the
  // tag compare.
  logic                 s0_valid;
  logic [2:0]           s0_op;
  logic                 s0_writer;
  logic [1:0]           s0_source;
  logic [PAGE_BITS-1:0] s0_page;
  logic [MISS_BITS-1:0] s0_entry;
  logic                 s0_generation;

  logic                 s1_valid;
  logic [2:0]           s1_op;
  logic                 s1_writer;
  logic [1:0]           s1_source;
  logic [PAGE_BITS-1:0] s1_page;
  logic [MISS_BITS-1:0] s1_entry;
  logic                 s1_generation;

  logic                 s2_valid;
  logic [2:0]           s2_op;
  logic                 s2_writer;
  logic [1:0]           s2_source;
  logic [PAGE_BITS-1:0] s2_page;
  logic [MISS_BITS-1:0] s2_entry;
  logic                 s2_generation;
  logic [3:0]           s2_way_valid;
  logic [3:0]           s2_way_dirty;
  logic [5:0]           s2_way_tag   [4];
  map_entry_t           s2_way_entry [4];

  // In-flight writes
  logic track_remove;
  logic track_hit;
  logic tracker_hit;
  logic ahead_hit;

  cpk_map_tracker #(
    .DEPTH (PENDING_FREE_ENTRIES)
  ) u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .insert_valid (accepted_valid),
    .insert_page  (accepted_page),
    .remove_valid (track_remove),
    .remove_bank  (s2_source),
    .probe_page   (read_page),
    .probe_hit    (tracker_hit)
  );

  // A page start that the distributor has taken from the stream counts as
  // in flight until the tracker holds it, also while it waits for credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_hit <= 1'b0;
    end else begin
      ahead_hit <= (taken_valid[0] & (taken_page[0] == read_page)) |
                   (taken_valid[1] & (taken_page[1] == read_page)) |
                   (acc_valid & (acc_page == read_page));
    end
  end

  assign track_hit = tracker_hit | ahead_hit;

  // ----------------------------------------------------------------
  // Miss queue state
  // ----------------------------------------------------------------

  logic [MISS_ENTRIES-1:0] entry_valid;
  logic [MISS_ENTRIES-1:0] entry_ready;
  logic [MISS_ENTRIES-1:0] entry_dirty;
  logic [PAGE_BITS-1:0]    entry_page  [MISS_ENTRIES];
  map_entry_t              entry_value [MISS_ENTRIES];

  logic                    miss_full;
  logic [MISS_BITS-1:0]    free_index;

  assign miss_full = &entry_valid;

  always_comb begin
    free_index = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_index = MISS_BITS'(entry);
      end
    end
  end

  // ----------------------------------------------------------------
  // Issue
  // ----------------------------------------------------------------

  logic                 victims_room;
  logic [3:0]           read_credits;
  logic                 read_generation;
  logic                 read_blocked;
  logic                 read_wait;
  logic [3:0]           cm_wait;

  logic                 port_busy;
  logic                 issue;
  logic [2:0]           issue_op;
  logic [1:0]           issue_source;
  logic [PAGE_BITS-1:0] issue_page;
  logic [MISS_BITS-1:0] issue_entry;

  // Set interlock: an operation reads its set only after every writer
  // issued before it has written
  logic       s0_writes;
  logic       s1_writes;
  logic [7:0] s0_set;
  logic [7:0] s1_set;

  assign s0_writes = s0_valid & s0_writer;
  assign s1_writes = s1_valid & s1_writer;
  assign s0_set    = s0_page[9:2];
  assign s1_set    = s1_page[9:2];

  function automatic logic set_blocked(input logic [PAGE_BITS-1:0] page,
                                       input logic first_writes, input logic [7:0] first_set,
                                       input logic second_writes, input logic [7:0] second_set);
    set_blocked = (first_writes & (first_set == page[9:2])) | (second_writes & (second_set == page[9:2]));
  endfunction

  assign port_busy = ~init_done | (s2_valid & s2_writer);

  // Operations already in the pipeline
  logic [3:0]              cm_busy;
  logic [MISS_ENTRIES-1:0] install_busy;
  logic                    read_busy;
  logic                    prefetch_busy;

  for (genvar bank = 0; bank < 4; bank++) begin : g_cm_busy
    assign cm_busy[bank] =
      (s0_valid & (s0_op == OP_COMMIT || s0_op == OP_ABORT) & (s0_source == 2'(bank))) |
      (s1_valid & (s1_op == OP_COMMIT || s1_op == OP_ABORT) & (s1_source == 2'(bank))) |
      (s2_valid & (s2_op == OP_COMMIT || s2_op == OP_ABORT) & (s2_source == 2'(bank)));
  end

  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_install_busy
    assign install_busy[entry] =
      (s0_valid & (s0_op == OP_INSTALL) & (s0_entry == MISS_BITS'(entry))) |
      (s1_valid & (s1_op == OP_INSTALL) & (s1_entry == MISS_BITS'(entry))) |
      (s2_valid & (s2_op == OP_INSTALL) & (s2_entry == MISS_BITS'(entry)));
  end

  assign read_busy     = (s0_valid & (s0_op == OP_READ)) | (s1_valid & (s1_op == OP_READ)) |
                         (s2_valid & (s2_op == OP_READ));
  assign prefetch_busy = (s0_valid & (s0_op == OP_PREFETCH)) | (s1_valid & (s1_op == OP_PREFETCH)) |
                         (s2_valid & (s2_op == OP_PREFETCH));

  // Candidates
  logic [MISS_ENTRIES-1:0] install_ready;
  logic [MISS_ENTRIES-1:0] install_pick;
  logic [3:0]              commit_ready;
  logic [3:0]              commit_pick;
  logic [PAGE_BITS-1:0]    read_issue_page;
  logic                    read_ready;
  logic                    prefetch_ready;
  logic                    prefetch_turn;

  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_install_ready
    assign install_ready[entry] = entry_ready[entry] & ~install_busy[entry] & victims_room &
                                  ~set_blocked(entry_page[entry], s0_writes, s0_set, s1_writes, s1_set);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_commit_ready
    assign commit_ready[bank] = cm_held[bank] & ~cm_wait[bank] & ~cm_busy[bank] &
                                ~set_blocked(cm_held_page[bank], s0_writes, s0_set, s1_writes, s1_set);
  end

  // A read that waits for a write in flight, for a credit or for read
  // order space is issued again in every free cycle, overlapping its own
  // earlier copies, so that a copy which reads the set after the write
  // reaches stage 2 at once. Copies left behind when one of them settles
  // carry the old generation and are ignored.
  assign read_issue_page = read_held ? read_page : rq_page;
  assign read_ready      = (read_held | rq_valid) & ~read_wait & (read_blocked | ~read_busy) &
                           ~set_blocked(read_issue_page, s0_writes, s0_set, s1_writes, s1_set);
  assign prefetch_ready  = (prefetch_count != '0) & ~prefetch_busy &
                           ~set_blocked(prefetch_page[prefetch_head], s0_writes, s0_set, s1_writes, s1_set);

  always_comb begin
    install_pick = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (install_ready[entry]) begin
        install_pick = MISS_ENTRIES'(1) << entry;
      end
    end
    commit_pick = '0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (commit_ready[bank]) begin
        commit_pick = 4'b0001 << bank;
      end
    end
  end

  // Installs, then commits, then the read, then prefetches. A blocked
  // read takes turns with prefetches, so that a page accepted meanwhile is
  // still looked up before its commit comes.
  logic issue_install;
  logic issue_commit;
  logic issue_read;
  logic issue_prefetch;

  assign issue_install  = |install_pick;
  assign issue_commit   = ~issue_install & (|commit_pick);
  assign issue_read     = ~issue_install & ~(|commit_pick) & read_ready &
                          ~(prefetch_turn & read_blocked & prefetch_ready);
  assign issue_prefetch = ~issue_install & ~(|commit_pick) & ~issue_read & prefetch_ready;
  assign issue          = ~port_busy & (issue_install | issue_commit | issue_read | issue_prefetch);

  logic [PAGE_BITS-1:0] install_page;
  logic [MISS_BITS-1:0] install_index;
  logic [PAGE_BITS-1:0] commit_page;
  logic                 commit_kind;
  logic [1:0]           commit_bank;

  always_comb begin
    install_page  = '0;
    install_index = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (install_pick[entry]) begin
        install_page  = install_page | entry_page[entry];
        install_index = install_index | MISS_BITS'(entry);
      end
    end
    commit_page = '0;
    commit_kind = 1'b0;
    commit_bank = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (commit_pick[bank]) begin
        commit_page = commit_page | cm_held_page[bank];
        commit_kind = commit_kind | cm_held_kind[bank];
        commit_bank = commit_bank | 2'(bank);
      end
    end

    issue_entry = install_index;
    if (issue_install) begin
      issue_op     = OP_INSTALL;
      issue_page   = install_page;
      issue_source = install_page[1:0];
    end else if (issue_commit) begin
      issue_op     = commit_kind ? OP_ABORT : OP_COMMIT;
      issue_page   = commit_page;
      issue_source = commit_bank;
    end else if (issue_read) begin
      issue_op     = OP_READ;
      issue_page   = read_issue_page;
      issue_source = read_issue_page[1:0];
    end else begin
      issue_op     = OP_PREFETCH;
      issue_page   = prefetch_page[prefetch_head];
      issue_source = prefetch_page[prefetch_head][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_turn <= 1'b0;
    end else if (issue && issue_prefetch) begin
      prefetch_turn <= 1'b0;
    end else if (issue && issue_read && read_blocked && prefetch_count != '0) begin
      prefetch_turn <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Map SRAMs
  // ----------------------------------------------------------------

  logic [127:0]          way_rdata [4];
  logic [3:0]            way_we;
  logic [7:0]            sram_addr;
  logic [ROW_BITS-1:0]   sram_wdata;
  logic [ROW_BITS-1:0]   port_wdata;
  logic [127:0]          port_row;
  logic                  commit_write;
  logic                  install_write;
  logic [3:0]            s2_hit_way;
  logic [3:0]            s2_victim_way;

  // Every access is registered before it reaches the macros, so the SRAMs
  // see each read and write one cycle after it is chosen here, in the same
  // order. Address and write data ignore the issue select, which comes late
  // in the cycle.
  always_comb begin
    if (init_sram_write) begin
      sram_addr = init_sram_addr;
    end else if (s2_valid && s2_writer) begin
      sram_addr = s2_page[9:2];
    end else begin
      sram_addr = issue_page[9:2];
    end
  end

  always_comb begin
    if (init_sram_write) begin
      sram_wdata = '0;
    end else if (s2_op == OP_INSTALL) begin
      sram_wdata = {1'b1, entry_dirty[s2_entry], s2_page[13:10], s2_page[1:0], entry_value[s2_entry]};
    end else begin
      sram_wdata = {1'b1, 1'b1, s2_page[13:10], s2_page[1:0], cm_held_entry[s2_source]};
    end
  end

  // Write data port register, only the row bits that can be set
  logic port_wdata_clk;

  cpk_clock_gate u_port_wdata_gate (
    .clk         (clk),
    .enable      (|way_we),
    .test_enable (scan_en),
    .gated_clk   (port_wdata_clk)
  );

  always_ff @(posedge port_wdata_clk) begin
    port_wdata <= sram_wdata;
  end

  always_comb begin
    port_row                   = '0;
    port_row[127:120]          = port_wdata[ROW_BITS-1 -: 8];
    port_row[ENTRY_BITS-1:0]   = port_wdata[ENTRY_BITS-1:0];
  end

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic       port_ce;
    logic       port_we;
    logic [7:0] port_addr;

    assign way_we[way] = init_sram_write | (install_write & s2_victim_way[way]) | (commit_write & s2_hit_way[way]);

    // Port registers, one set per macro so that each is placed beside it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_ce <= 1'b0;
        port_we <= 1'b0;
      end else begin
        port_ce <= issue | way_we[way];
        port_we <= way_we[way];
      end
    end

    always_ff @(posedge clk) begin
      port_addr <= sram_addr;
    end

    // The march's select is registered at each way, so that it reaches the
    // way's input multiplexers over a whole cycle and not across all four
    // ways at once. The march raises its chip enable a cycle after its
    // select, so its first access already sees this register's select,
    // and it drops the select with the enable already low.
    logic way_bist_sel;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        way_bist_sel <= 1'b0;
      end else begin
        way_bist_sel <= bist_sel;
      end
    end

    cpk_sram_256x128 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .ce         (port_ce),
      .we         (port_we),
      .addr       (port_addr),
      .wdata      (port_row),
      .rdata      (way_rdata[way]),
      .bist_sel   (way_bist_sel),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );

    assign map_rdata[128*way +: 128] = way_rdata[way];
  end

  // ----------------------------------------------------------------
  // Stages 0 and 1
  // ----------------------------------------------------------------

  // Stage 0 is the cycle in which the port registers drive the macros,
  // stage 1 the cycle in which their read data is valid. Nothing stalls
  // or leaves the pipeline before stage 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s0_valid <= issue;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  logic s0_clk;

  cpk_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_op         <= issue_op;
    s0_writer     <= (issue_op == OP_COMMIT) | (issue_op == OP_INSTALL);
    s0_source     <= issue_source;
    s0_page       <= issue_page;
    s0_entry      <= issue_entry;
    s0_generation <= read_generation;
  end

  logic s1_clk;

  cpk_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_op         <= s0_op;
    s1_writer     <= s0_writer;
    s1_source     <= s0_source;
    s1_page       <= s0_page;
    s1_entry      <= s0_entry;
    s1_generation <= s0_generation;
  end

  logic s2_clk;

  cpk_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_op         <= s1_op;
    s2_writer     <= s1_writer;
    s2_source     <= s1_source;
    s2_page       <= s1_page;
    s2_entry      <= s1_entry;
    s2_generation <= s1_generation;
    for (int way = 0; way < 4; way++) begin
      s2_way_valid[way] <= way_rdata[way][127];
      s2_way_dirty[way] <= way_rdata[way][126];
      s2_way_tag[way]   <= way_rdata[way][125:120];
      s2_way_entry[way] <= way_rdata[way][ENTRY_BITS-1:0];
    end
  end

  // ----------------------------------------------------------------
  // Stage 2 compare
  // ----------------------------------------------------------------

  logic        s2_hit;
  logic        s2_read;
  logic        s2_commit;
  logic        s2_abort;
  logic        s2_prefetch;
  logic        s2_install;
  logic        s2_read_clear;
  logic [1:0]  replace_next;
  map_entry_t  s2_hit_entry;
  logic        victim_valid;
  logic        victim_dirty;
  logic [5:0]  victim_tag;
  map_entry_t  victim_entry;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      s2_hit_way[way] = s2_way_valid[way] & (s2_way_tag[way] == {s2_page[13:10], s2_page[1:0]});
    end
  end

  assign s2_hit = |s2_hit_way;

  always_comb begin
    s2_hit_entry = '0;
    for (int way = 0; way < 4; way++) begin
      if (s2_hit_way[way]) begin
        s2_hit_entry = s2_hit_entry | s2_way_entry[way];
      end
    end
  end

  // Install victim: lowest invalid way, else round robin
  always_comb begin
    s2_victim_way = 4'b0001 << replace_next;
    for (int way = 3; way >= 0; way--) begin
      if (!s2_way_valid[way]) begin
        s2_victim_way = 4'b0001 << way;
      end
    end
  end

  always_comb begin
    victim_valid = 1'b0;
    victim_dirty = 1'b0;
    victim_tag   = '0;
    victim_entry = '0;
    for (int way = 0; way < 4; way++) begin
      if (s2_victim_way[way]) begin
        victim_valid = victim_valid | s2_way_valid[way];
        victim_dirty = victim_dirty | s2_way_dirty[way];
        victim_tag   = victim_tag | s2_way_tag[way];
        victim_entry = victim_entry | s2_way_entry[way];
      end
    end
  end

  // Operation decode. A read copy of an older generation does nothing.
  assign s2_read     = s2_valid & (s2_op == OP_READ) & (s2_generation == read_generation);
  assign s2_commit   = s2_valid & (s2_op == OP_COMMIT);
  assign s2_abort    = s2_valid & (s2_op == OP_ABORT);
  assign s2_prefetch = s2_valid & (s2_op == OP_PREFETCH);
  assign s2_install  = s2_valid & (s2_op == OP_INSTALL);

  // Credits, read order space and no write in flight for the page
  assign s2_read_clear = ~track_hit & (read_credits != 4'd0) & ro_ready & ~ro_valid;

  // ----------------------------------------------------------------
  // Stage 2 miss handling
  // ----------------------------------------------------------------

  // A miss that finds its page in the victim buffer takes it back into a
  // queue entry with its data in. Otherwise it allocates an entry for a
  // fill, unless an entry already holds the page or none is free; the
  // commit or read then waits for that entry, or for any, to free.
  logic                    victims_hit;
  logic                    taken_dirty;
  map_entry_t              taken_entry;
  logic                    lookup_miss;
  logic [MISS_ENTRIES-1:0] queue_match;
  logic                    queue_hit;
  logic [MISS_BITS-1:0]    queue_index;
  logic                    allocate;
  logic                    take;
  logic                    fill_request;
  logic                    wait_any;
  logic [MISS_BITS-1:0]    wait_entry;
  logic                    install_blocked;
  logic                    evict;

  assign lookup_miss = ~s2_hit & (s2_commit | s2_prefetch | (s2_read & s2_read_clear));

  always_comb begin
    queue_index = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      queue_match[entry] = entry_valid[entry] & (entry_page[entry] == s2_page);
      if (queue_match[entry]) begin
        queue_index = queue_index | MISS_BITS'(entry);
      end
    end
  end

  assign queue_hit    = |queue_match;
  assign allocate     = lookup_miss & ~queue_hit & ~miss_full;
  assign take         = allocate & victims_hit;
  assign fill_request = allocate & ~victims_hit;
  assign wait_any     = ~queue_hit & miss_full;
  assign wait_entry   = queue_hit ? queue_index : free_index;

  // An install whose dirty victim finds no free or clean entry in the
  // victim buffer leaves the pipeline without writing and is issued again.
  // A clean victim is kept only where there is room.
  assign install_blocked = victim_valid & victim_dirty & ~victims_room;
  assign install_write   = s2_install & ~install_blocked;
  assign evict           = install_write & victim_valid;
  assign commit_write    = s2_commit & s2_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_next <= '0;
    end else if (install_write && victim_valid) begin
      replace_next <= replace_next + 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Execute
  // ----------------------------------------------------------------

  logic read_park;
  logic dispatch;

  assign read_retire  = s2_read & s2_read_clear & s2_hit;
  assign read_park    = s2_read & s2_read_clear & ~s2_hit;
  assign track_remove = s2_abort | commit_write;
  assign dispatch     = read_retire | track_remove;

  assign prefetch_pop = s2_prefetch & (s2_hit | queue_hit | ~miss_full);

  always_comb begin
    cm_retire = '0;
    if (track_remove) begin
      cm_retire[s2_source] = 1'b1;
    end
  end

  // Waits for a queue entry, per bank and for the read
  logic                 entry_free;
  logic [3:0]           cm_wait_any;
  logic [MISS_BITS-1:0] cm_wait_entry [4];
  logic                 read_wait_any;
  logic [MISS_BITS-1:0] read_wait_entry;

  assign entry_free = install_write;

  for (genvar bank = 0; bank < 4; bank++) begin : g_cm_wait
    logic park;
    logic wake;

    assign park = s2_commit & ~s2_hit & (s2_source == 2'(bank));
    assign wake = entry_free & (cm_wait_any[bank] | (cm_wait_entry[bank] == s2_entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cm_wait[bank] <= 1'b0;
      end else if (park) begin
        cm_wait[bank] <= 1'b1;
      end else if (wake) begin
        cm_wait[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (park) begin
        cm_wait_any[bank]   <= wait_any;
        cm_wait_entry[bank] <= wait_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
    end else if (read_park) begin
      read_wait <= 1'b1;
    end else if (entry_free && (read_wait_any || read_wait_entry == s2_entry)) begin
      read_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_park) begin
      read_wait_any   <= wait_any;
      read_wait_entry <= wait_entry;
    end
  end

  // Read state: generation, blocked and the wait state towards the
  // distributor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_generation <= 1'b0;
      read_blocked    <= 1'b0;
      read_waited     <= 1'b0;
    end else begin
      if (read_retire || read_park) begin
        read_generation <= ~read_generation;
        read_blocked    <= 1'b0;
      end else if (s2_read) begin
        read_blocked    <= 1'b1;
      end
      if (read_retire) begin
        read_waited <= 1'b0;
      end else if (s2_read && track_hit) begin
        read_waited <= 1'b1;
      end
    end
  end

  assign stall_valid = read_waited;
  assign stall_page  = read_page;

  // Bank requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      breq_valid <= '0;
    end else begin
      breq_valid <= dispatch ? (4'b0001 << s2_source) : 4'b0000;
    end
  end

  logic breq_clk;

  cpk_clock_gate u_breq_gate (
    .clk         (clk),
    .enable      (dispatch),
    .test_enable (scan_en),
    .gated_clk   (breq_clk)
  );

  always_ff @(posedge breq_clk) begin
    breq_page <= s2_page;
    case (s2_op)
      OP_COMMIT: begin
        breq_kind  <= BREQ_COMMIT_ACK;
        breq_entry <= s2_hit_entry;
      end
      OP_ABORT: begin
        breq_kind  <= BREQ_ABORT_ACK;
        breq_entry <= '0;
      end
      default: begin
        breq_kind  <= BREQ_READ;
        breq_entry <= s2_hit_entry;
      end
    endcase
  end

  // Read order and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
    end else if (read_retire) begin
      ro_valid <= 1'b1;
    end else if (ro_ready) begin
      ro_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_retire) begin
      ro_bank <= s2_source;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_credits <= 4'(READ_OUTSTANDING);
    end else begin
      read_credits <= read_credits - {3'd0, read_retire} + {3'd0, read_done};
    end
  end

  // ----------------------------------------------------------------
  // Miss queue
  // ----------------------------------------------------------------

  logic                 fill_okay;
  logic                 fill_error;
  logic [MISS_BITS-1:0] fill_index;
  logic [1:0]           fill_lane;
  map_entry_t           fill_value;
  logic                 took;
  logic [MISS_BITS-1:0] took_index;

  assign fill_value = mr_r_data[128*fill_lane +: ENTRY_BITS];

  // A take's data comes from the victim buffer one cycle after s2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      took <= 1'b0;
    end else begin
      took <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      took_index <= free_index;
    end
  end

  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_entry
    logic allocated;
    logic filled;
    logic taken;
    logic installed;

    assign allocated = allocate & (free_index == MISS_BITS'(entry));
    assign filled    = fill_okay & (fill_index == MISS_BITS'(entry));
    assign taken     = took & (took_index == MISS_BITS'(entry));
    assign installed = install_write & (s2_entry == MISS_BITS'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_ready[entry] <= 1'b0;
        entry_dirty[entry] <= 1'b0;
      end else if (allocated) begin
        entry_valid[entry] <= 1'b1;
        entry_ready[entry] <= 1'b0;
        entry_dirty[entry] <= 1'b0;
      end else if (installed) begin
        entry_valid[entry] <= 1'b0;
        entry_ready[entry] <= 1'b0;
      end else if (taken) begin
        entry_ready[entry] <= 1'b1;
        entry_dirty[entry] <= taken_dirty;
      end else if (filled) begin
        entry_ready[entry] <= 1'b1;
      end
    end

    logic                 page_clk;
    logic                 value_clk;
    logic [PAGE_BITS-1:0] page;
    map_entry_t           value;

    cpk_clock_gate u_page_gate (
      .clk         (clk),
      .enable      (allocated),
      .test_enable (scan_en),
      .gated_clk   (page_clk)
    );

    always_ff @(posedge page_clk) begin
      page <= s2_page;
    end

    cpk_clock_gate u_value_gate (
      .clk         (clk),
      .enable      (taken | filled),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      value <= filled ? fill_value : taken_entry;
    end

    assign entry_page[entry]  = page;
    assign entry_value[entry] = value;
  end

  // Map-table reads leave in allocation order. A failed fill joins the
  // back of that order again, so fills can complete out of order.
  logic [MISS_BITS-1:0] ar_order [MISS_ENTRIES];
  logic [MISS_BITS-1:0] ar_head;
  logic [MISS_BITS-1:0] ar_tail;
  logic [MISS_BITS:0]   ar_count;
  logic                 ar_load;
  logic                 ar_sent;
  logic [MISS_BITS-1:0] ar_entry;
  logic [1:0]           ar_lane;

  assign ar_load = (~mr_ar_valid | mr_ar_ready) & (ar_count != '0);
  assign ar_sent = mr_ar_valid & mr_ar_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_head  <= '0;
      ar_tail  <= '0;
      ar_count <= '0;
    end else begin
      ar_tail  <= ar_tail + MISS_BITS'(fill_error) + MISS_BITS'(fill_request);
      ar_head  <= ar_head + MISS_BITS'(ar_load);
      ar_count <= ar_count + (MISS_BITS+1)'(fill_error) + (MISS_BITS+1)'(fill_request) -
                  (MISS_BITS+1)'(ar_load);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_error) begin
      ar_order[ar_tail] <= fill_index;
    end
    if (fill_request) begin
      ar_order[fill_error ? MISS_BITS'(ar_tail + 1'b1) : ar_tail] <= free_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mr_ar_valid <= 1'b0;
    end else if (ar_load) begin
      mr_ar_valid <= 1'b1;
    end else if (mr_ar_ready) begin
      mr_ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_entry   <= ar_order[ar_head];
      ar_lane    <= entry_page[ar_order[ar_head]][1:0];
      mr_ar_addr <= MAP_TABLE_BASE | {16'd0, entry_page[ar_order[ar_head]][13:2], 6'd0};
    end
  end

  // Reads sent, in the order their R beats return
  logic [MISS_BITS+1:0] sent_order [MISS_ENTRIES];
  logic [MISS_BITS-1:0] sent_head;
  logic [MISS_BITS-1:0] sent_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_head <= '0;
      sent_tail <= '0;
    end else begin
      if (ar_sent) begin
        sent_tail <= sent_tail + 1'b1;
      end
      if (mr_r_valid) begin
        sent_head <= sent_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_sent) begin
      sent_order[sent_tail] <= {ar_lane, ar_entry};
    end
  end

  assign fill_index = sent_order[sent_head][MISS_BITS-1:0];
  assign fill_lane  = sent_order[sent_head][MISS_BITS +: 2];
  assign fill_okay  = mr_r_valid & (mr_r_resp == RESP_OKAY);
  assign fill_error = mr_r_valid & (mr_r_resp != RESP_OKAY);

  // ----------------------------------------------------------------
  // Victim buffer and write-back
  // ----------------------------------------------------------------

  logic                 victims_aw_valid;
  logic [ADDR_BITS-1:0] victims_aw_addr;
  logic                 victims_w_valid;
  logic [DATA_BITS-1:0] victims_w_data;
  logic [STRB_BITS-1:0] victims_w_strb;
  logic                 victims_retry;

  cpk_map_victims #(
    .ENTRIES (VICTIM_ENTRIES)
  ) u_victims (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .insert_valid (evict),
    .insert_page  ({victim_tag[5:2], s2_page[9:2], victim_tag[1:0]}),
    .insert_dirty (victim_dirty),
    .insert_entry (victim_entry),
    .has_room     (victims_room),
    .search_page  (s2_page),
    .search_hit   (victims_hit),
    .take_valid   (take),
    .taken_dirty  (taken_dirty),
    .taken_entry  (taken_entry),
    .aw_valid     (victims_aw_valid),
    .aw_addr      (victims_aw_addr),
    .aw_ready     (mw_aw_ready & init_done),
    .w_valid      (victims_w_valid),
    .w_data       (victims_w_data),
    .w_strb       (victims_w_strb),
    .w_ready      (mw_w_ready & init_done),
    .b_valid      (mw_b_valid & init_done),
    .b_resp       (mw_b_resp),
    .retry        (victims_retry)
  );

  // Table clear until init_done, write-backs after
  assign mw_aw_valid = init_done ? victims_aw_valid : init_aw_valid;
  assign mw_aw_addr  = init_done ? victims_aw_addr  : init_aw_addr;
  assign mw_aw_len   = init_done ? 2'd0 : 2'd3;
  assign mw_w_valid  = init_done ? victims_w_valid  : init_w_valid;
  assign mw_w_data   = init_done ? victims_w_data   : '0;
  assign mw_w_strb   = init_done ? victims_w_strb   : '1;
  assign mw_w_last   = init_done ? 1'b1 : init_w_last;

  // ----------------------------------------------------------------
  // Retry events
  // ----------------------------------------------------------------

  // Two sources can fail in one cycle, so one pulse is held over
  logic [1:0] retry_owed;
  logic [2:0] retry_sum;

  assign retry_sum = {1'b0, retry_owed} + {2'd0, init_retry} + {2'd0, victims_retry} + {2'd0, fill_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_retry  <= 1'b0;
      retry_owed <= '0;
    end else begin
      evt_retry  <= (retry_sum != 3'd0);
      retry_owed <= (retry_sum != 3'd0) ? 2'(retry_sum - 3'd1) : 2'd0;
    end
  end

endmodule
