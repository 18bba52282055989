// ----------------------------------------------------------------------
// cpk_map_cache.sv
// Four-way page map cache with fill and write-back
// ----------------------------------------------------------------------

module cpk_map_cache
  import cpk_pkg::*;
#(
  parameter int PENDING_FREE_ENTRIES = cpk_pkg::PENDING_FREE_ENTRIES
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

  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_COMMIT   = 2'd1;
  localparam logic [1:0] OP_ABORT    = 2'd2;
  localparam logic [1:0] OP_PREFETCH = 2'd3;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_EVICT,
    ENGINE_SEARCH,
    ENGINE_ADDRESS,
    ENGINE_DATA,
    ENGINE_INSTALL
  } engine_state_t;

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
  logic [PAGE_BITS-1:0] prefetch_page [4];
  logic [1:0]           prefetch_head;
  logic [1:0]           prefetch_tail;
  logic [2:0]           prefetch_count;
  logic                 prefetch_push;
  logic                 prefetch_pop;

  assign prefetch_push = accepted_valid & ~prefetch_count[2];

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
      prefetch_count <= prefetch_count + {2'd0, prefetch_push} - {2'd0, prefetch_pop};
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_prefetch
    logic                 slot_clk;
    logic [PAGE_BITS-1:0] slot_page;

    cpk_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (prefetch_push && prefetch_tail == 2'(slot)),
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

  logic                 s0_valid;
  logic [1:0]           s0_op;
  logic [1:0]           s0_source;
  logic [PAGE_BITS-1:0] s0_page;

  logic                 s1_valid;
  logic [1:0]           s1_op;
  logic [1:0]           s1_source;
  logic [PAGE_BITS-1:0] s1_page;

  logic                 s2_valid;
  logic [1:0]           s2_op;
  logic [1:0]           s2_source;
  logic [PAGE_BITS-1:0] s2_page;
  logic [3:0]           s2_way_valid;
  logic [3:0]           s2_way_dirty;
  logic [5:0]           s2_way_tag   [4];
  map_entry_t           s2_way_entry [4];

  logic                 s3_valid;
  logic [1:0]           s3_op;
  logic [1:0]           s3_source;
  logic [PAGE_BITS-1:0] s3_page;
  logic [3:0]           s3_way;
  logic                 s3_way_valid;
  logic                 s3_way_dirty;
  logic [5:0]           s3_way_tag;
  map_entry_t           s3_entry;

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
  // Issue
  // ----------------------------------------------------------------

  engine_state_t engine_state;
  logic          replay_valid;
  logic [3:0]    read_credits;

  logic                 s2_go;
  logic                 pipe_idle;
  logic                 copies_only;
  logic                 issue;
  logic [1:0]           issue_op;
  logic [1:0]           issue_source;
  logic [PAGE_BITS-1:0] issue_page;
  logic [1:0]           cm_first;

  always_comb begin
    cm_first = 2'd0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (cm_held[bank]) begin
        cm_first = 2'(bank);
      end
    end
  end

  assign pipe_idle = init_done & (engine_state == ENGINE_IDLE) & ~s0_valid & ~s1_valid & ~s2_valid & ~s3_valid;

  // A read that waits for a write in flight is issued again every cycle,
  // overlapping its own earlier copies, until one copy passes stage 2.
  assign copies_only = init_done & (engine_state == ENGINE_IDLE) & ~s3_valid & ~s2_go &
                       (~s0_valid | (s0_op == OP_READ)) &
                       (~s1_valid | (s1_op == OP_READ)) &
                       (~s2_valid | (s2_op == OP_READ));

  // A waiting read takes turns with prefetches, so that a page accepted
  // meanwhile is still looked up before its commit comes
  logic prefetch_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_turn <= 1'b0;
    end else if (issue && issue_op == OP_PREFETCH) begin
      prefetch_turn <= 1'b0;
    end else if (issue && issue_op == OP_READ && read_waited && prefetch_count != 3'd0) begin
      prefetch_turn <= 1'b1;
    end
  end

  always_comb begin
    issue        = 1'b0;
    issue_op     = OP_READ;
    issue_source = 2'd0;
    issue_page   = read_held ? read_page : rq_page;
    if (replay_valid) begin
      issue        = pipe_idle;
      issue_op     = s3_op;
      issue_source = s3_source;
      if (s3_op != OP_READ) begin
        issue_page = cm_held_page[s3_source];
      end
    end else if (|cm_held) begin
      issue        = pipe_idle;
      issue_op     = cm_held_kind[cm_first] ? OP_ABORT : OP_COMMIT;
      issue_source = cm_first;
      issue_page   = cm_held_page[cm_first];
    end else if ((read_held || rq_valid) && !(prefetch_turn && read_waited && prefetch_count != 3'd0)) begin
      issue        = pipe_idle | copies_only;
      issue_op     = OP_READ;
      issue_source = issue_page[1:0];
    end else if (prefetch_count != 3'd0) begin
      issue        = pipe_idle;
      issue_op     = OP_PREFETCH;
      issue_page   = prefetch_page[prefetch_head];
      issue_source = issue_page[1:0];
    end
  end

  // ----------------------------------------------------------------
  // Map SRAMs
  // ----------------------------------------------------------------

  logic [127:0] way_rdata [4];
  logic [3:0]   way_ce;
  logic [3:0]   way_we;
  logic [7:0]   sram_addr;
  logic [ENTRY_BITS+7:0] sram_wdata;
  logic [ENTRY_BITS+7:0] port_wdata;
  logic         commit_write;
  logic         install_write;

  logic                 fill_dirty;
  map_entry_t           fill_entry;

  assign commit_write  = s2_valid & (s2_op == OP_COMMIT) & (|s2_hit_way);
  assign install_write = (engine_state == ENGINE_INSTALL);

  // Every access is registered before it reaches the macros, so the SRAMs
  // see each read and write one cycle after it is chosen here, in the same
  // order. Address and write data ignore the issue select, which comes late
  // in the cycle. An issue never meets a write, and without one ce is low.
  always_comb begin
    if (init_sram_write) begin
      sram_addr = init_sram_addr;
    end else if (install_write) begin
      sram_addr = s3_page[9:2];
    end else if (commit_write) begin
      sram_addr = s2_page[9:2];
    end else begin
      sram_addr = issue_page[9:2];
    end
  end

  always_comb begin
    if (init_sram_write) begin
      sram_wdata = '0;
    end else if (install_write) begin
      sram_wdata = {1'b1, fill_dirty, s3_page[13:10], s3_page[1:0], fill_entry};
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

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic       port_ce;
    logic       port_we;
    logic [7:0] port_addr;

    assign way_we[way] = init_sram_write | (install_write & s3_way[way]) | (commit_write & s2_hit_way[way]);
    assign way_ce[way] = issue | way_we[way];

    // Port registers, one set per macro so that each is placed beside it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_ce <= 1'b0;
        port_we <= 1'b0;
      end else begin
        port_ce <= way_ce[way];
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
      .wdata      ({port_wdata[ENTRY_BITS +: 8], {(120 - ENTRY_BITS){1'b0}}, port_wdata[ENTRY_BITS-1:0]}),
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
  // Stages 0 and 1 and read data register
  // ----------------------------------------------------------------

  // Stage 0 is the cycle in which the port registers drive the macros,
  // stage 1 the cycle in which their read data is valid. A copy behind a
  // read that passes stage 2 is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      s0_valid <= issue;
      s1_valid <= s0_valid & ~s2_go;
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
    s0_op     <= issue_op;
    s0_source <= issue_source;
    s0_page   <= issue_page;
  end

  logic s1_clk;

  cpk_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_op     <= s0_op;
    s1_source <= s0_source;
    s1_page   <= s0_page;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & ~s2_go;
    end
  end

  logic s2_clk;

  cpk_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_op     <= s1_op;
    s2_source <= s1_source;
    s2_page   <= s1_page;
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

  logic [3:0]  s2_hit_way;
  logic [1:0]  replace_next;
  logic [3:0]  s2_victim_way;
  logic [3:0]  s2_way;
  logic        s2_select_valid;
  logic        s2_select_dirty;
  logic [5:0]  s2_select_tag;
  map_entry_t  s2_select_entry;
  logic        s2_read_clear;
  logic        s2_read_hit;
  logic        s2_advance;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      s2_hit_way[way] = s2_way_valid[way] & (s2_way_tag[way] == {s2_page[13:10], s2_page[1:0]});
    end
  end

  // Invalid way first, else round robin
  always_comb begin
    s2_victim_way = 4'b0001 << replace_next;
    for (int way = 3; way >= 0; way--) begin
      if (!s2_way_valid[way]) begin
        s2_victim_way = 4'b0001 << way;
      end
    end
  end

  // The hit way on a hit, the victim way on a miss
  assign s2_way = (|s2_hit_way) ? s2_hit_way : s2_victim_way;

  always_comb begin
    s2_select_valid = 1'b0;
    s2_select_dirty = 1'b0;
    s2_select_tag   = '0;
    s2_select_entry = '0;
    for (int way = 0; way < 4; way++) begin
      if (s2_way[way]) begin
        s2_select_valid = s2_select_valid | s2_way_valid[way];
        s2_select_dirty = s2_select_dirty | s2_way_dirty[way];
        s2_select_tag   = s2_select_tag | s2_way_tag[way];
        s2_select_entry = s2_select_entry | s2_way_entry[way];
      end
    end
  end

  // Credits, read order space and no write in flight for the page. Every
  // operation that hits, and every abort, finishes here, which keeps four
  // cycles from the request to breq and one operation every four cycles
  // with the port registers in front of the macros. Only a miss goes on to
  // stage 3 and the miss engine, and nothing else is in stage 3 meanwhile.
  assign s2_read_clear = ~track_hit & (read_credits != 4'd0) & ro_ready & ~ro_valid;
  assign s2_go         = s2_valid & (s2_op == OP_READ) & s2_read_clear;
  assign s2_read_hit   = s2_go & (|s2_hit_way);
  assign s2_advance    = s2_valid & ~(|s2_hit_way) & (s2_op != OP_ABORT) & ((s2_op != OP_READ) | s2_read_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_advance;
    end
  end

  // Stage 3 keeps a missing operation and its victim until the replay is
  // issued, because nothing else is issued while the miss engine is busy.
  // The miss engine and the replay use these registers directly.
  logic s3_clk;

  cpk_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_advance),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_op        <= s2_op;
    s3_source    <= s2_source;
    s3_page      <= s2_page;
    s3_way       <= s2_way;
    s3_way_valid <= s2_select_valid;
    s3_way_dirty <= s2_select_dirty;
    s3_way_tag   <= s2_select_tag;
    s3_entry     <= s2_select_entry;
  end

  // Wait state towards the distributor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waited <= 1'b0;
    end else if (read_retire) begin
      read_waited <= 1'b0;
    end else if (s2_valid && s2_op == OP_READ && track_hit) begin
      read_waited <= 1'b1;
    end
  end

  assign stall_valid = read_waited;
  assign stall_page  = read_page;

  // ----------------------------------------------------------------
  // Execute
  // ----------------------------------------------------------------

  logic s3_miss;
  logic dispatch;

  assign s3_miss      = s3_valid;
  assign read_retire  = s2_read_hit;
  assign track_remove = s2_valid & ((s2_op == OP_ABORT) | ((s2_op == OP_COMMIT) & (|s2_hit_way)));
  assign dispatch     = read_retire | track_remove;

  always_comb begin
    cm_retire = '0;
    if (track_remove) begin
      cm_retire[s2_source] = 1'b1;
    end
  end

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
        breq_entry <= s2_select_entry;
      end
      OP_ABORT: begin
        breq_kind  <= BREQ_ABORT_ACK;
        breq_entry <= '0;
      end
      default: begin
        breq_kind  <= BREQ_READ;
        breq_entry <= s2_select_entry;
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
  // Miss engine
  // ----------------------------------------------------------------

  logic        victims_free;
  logic        victims_hit;
  map_entry_t  victims_entry;
  logic        evict;
  logic        take;
  logic        fill_error;
  logic        fill_okay;

  assign evict      = (engine_state == ENGINE_EVICT) & s3_way_valid & s3_way_dirty & victims_free;
  assign take       = (engine_state == ENGINE_SEARCH) & victims_hit;
  assign fill_error = (engine_state == ENGINE_DATA) & mr_r_valid & (mr_r_resp != RESP_OKAY);
  assign fill_okay  = (engine_state == ENGINE_DATA) & mr_r_valid & (mr_r_resp == RESP_OKAY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      mr_ar_valid  <= 1'b0;
      replay_valid <= 1'b0;
      replace_next <= '0;
    end else begin
      if (issue) begin
        replay_valid <= 1'b0;
      end
      case (engine_state)
        ENGINE_IDLE: begin
          if (s3_miss) begin
            engine_state <= ENGINE_EVICT;
          end
        end
        ENGINE_EVICT: begin
          if (!(s3_way_valid && s3_way_dirty) || victims_free) begin
            engine_state <= ENGINE_SEARCH;
          end
        end
        ENGINE_SEARCH: begin
          if (victims_hit) begin
            engine_state <= ENGINE_INSTALL;
          end else begin
            engine_state <= ENGINE_ADDRESS;
            mr_ar_valid  <= 1'b1;
          end
        end
        ENGINE_ADDRESS: begin
          if (mr_ar_ready) begin
            engine_state <= ENGINE_DATA;
            mr_ar_valid  <= 1'b0;
          end
        end
        ENGINE_DATA: begin
          if (fill_error) begin
            engine_state <= ENGINE_ADDRESS;
            mr_ar_valid  <= 1'b1;
          end else if (fill_okay) begin
            engine_state <= ENGINE_INSTALL;
          end
        end
        ENGINE_INSTALL: begin
          engine_state <= ENGINE_IDLE;
          if (s3_way_valid) begin
            replace_next <= replace_next + 1'b1;
          end
          if (s3_op != OP_PREFETCH) begin
            replay_valid <= 1'b1;
          end
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Row to install
  logic fill_clk;

  cpk_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (take | fill_okay),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_entry <= take ? victims_entry : mr_r_data[128*s3_page[1:0] +: ENTRY_BITS];
    fill_dirty <= take;
  end

  assign prefetch_pop = (s2_valid & (s2_op == OP_PREFETCH) & (|s2_hit_way)) |
                        (install_write & (s3_op == OP_PREFETCH));

  assign mr_ar_addr = MAP_TABLE_BASE | {16'd0, s3_page[13:2], 6'd0};

  // ----------------------------------------------------------------
  // Victim buffer and write-back
  // ----------------------------------------------------------------

  logic                 victims_aw_valid;
  logic [ADDR_BITS-1:0] victims_aw_addr;
  logic                 victims_w_valid;
  logic [DATA_BITS-1:0] victims_w_data;
  logic [STRB_BITS-1:0] victims_w_strb;
  logic                 victims_retry;

  cpk_map_victims u_victims (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .insert_valid (evict),
    .insert_page  ({s3_way_tag[5:2], s3_page[9:2], s3_way_tag[1:0]}),
    .insert_entry (s3_entry),
    .has_free     (victims_free),
    .search_page  (s3_page),
    .search_hit   (victims_hit),
    .search_entry (victims_entry),
    .take_valid   (take),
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
