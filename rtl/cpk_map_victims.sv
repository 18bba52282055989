// ----------------------------------------------------------------------
// cpk_map_victims.sv
// Map victim buffer and its write-backs
// ----------------------------------------------------------------------

module cpk_map_victims
  import cpk_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 insert_valid,
  input  logic [13:0]          insert_page,
  input  logic                 insert_dirty,
  input  map_entry_t           insert_entry,
  output logic                 has_room,

  input  logic [13:0]          search_page,
  output logic                 search_hit,
  input  logic                 take_valid,
  output logic                 taken_dirty,
  output map_entry_t           taken_entry,

  output logic                 aw_valid,
  output logic [ADDR_BITS-1:0] aw_addr,
  input  logic                 aw_ready,
  output logic                 w_valid,
  output logic [DATA_BITS-1:0] w_data,
  output logic [STRB_BITS-1:0] w_strb,
  input  logic                 w_ready,
  input  logic                 b_valid,
  input  logic [1:0]           b_resp,

  output logic                 retry
);

  // A write-back carries its beat number, so that a response finds its
  // entry without a record per beat. Beat numbers cover twice the entries,
  // because a beat whose entry was taken back still waits for its response.
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int BEAT_BITS  = INDEX_BITS + 1;

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------

  logic [ENTRIES-1:0]   valid;
  logic [ENTRIES-1:0]   dirty;
  logic [ENTRIES-1:0]   sent;
  logic [BEAT_BITS-1:0] beat  [ENTRIES];
  logic [13:0]          page  [ENTRIES];
  map_entry_t           entry [ENTRIES];

  logic [ENTRIES-1:0]   free;
  logic [ENTRIES-1:0]   clean;
  logic [ENTRIES-1:0]   live;
  logic [ENTRIES-1:0]   line_live;
  logic [ENTRIES-1:0]   target_one_hot;
  logic [ENTRIES-1:0]   insert_one_hot;
  logic [ENTRIES-1:0]   search_one_hot;
  logic [ENTRIES-1:0]   first_live;
  logic [ENTRIES-1:0]   first_line_live;
  logic [11:0]          beat_line;

  assign free     = ~valid;
  assign clean    = valid & ~dirty;
  assign live     = valid & dirty & ~sent;
  assign has_room = (|free) | (|clean);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_line
    assign line_live[i] = live[i] & (page[i][13:2] == beat_line);
  end

  // Insert target: a free entry, else a clean one, which is dropped
  always_comb begin
    target_one_hot = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (clean[i]) begin
        target_one_hot = ENTRIES'(1) << i;
      end
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        target_one_hot = ENTRIES'(1) << i;
      end
    end
  end

  assign insert_one_hot = insert_valid ? target_one_hot : '0;

  always_comb begin
    first_live      = '0;
    first_line_live = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (live[i]) begin
        first_live = ENTRIES'(1) << i;
      end
      if (line_live[i]) begin
        first_line_live = ENTRIES'(1) << i;
      end
    end
  end

  // Search
  for (genvar i = 0; i < ENTRIES; i++) begin : g_search
    assign search_one_hot[i] = valid[i] & (page[i] == search_page);
  end

  assign search_hit = |search_one_hot;

  // A take at s2 reads its entry in the next cycle and frees it then. An
  // insert in that cycle may go to the same clean entry, because it writes
  // only at the end of the cycle.
  logic               take_held;
  logic               take_clk;
  logic [ENTRIES-1:0] take_held_one_hot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_held <= 1'b0;
    end else begin
      take_held <= take_valid;
    end
  end

  cpk_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take_valid),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_held_one_hot <= search_one_hot;
    taken_dirty       <= |(search_one_hot & dirty);
  end

  // ----------------------------------------------------------------
  // Read port
  // ----------------------------------------------------------------

  // A held take owns the one read port. Otherwise the write-back reads
  // the entry that it picked in the cycle before, so that the read select
  // comes from a register: the first live entry opens a beat, and live
  // entries of its line join it until none is left.
  logic               assembling;
  logic               picked;
  logic [ENTRIES-1:0] pick_one_hot;
  logic [ENTRIES-1:0] read_one_hot;
  map_entry_t         read_entry;
  logic [13:0]        read_page;

  assign read_one_hot = take_held ? take_held_one_hot : pick_one_hot;

  always_comb begin
    read_entry = '0;
    read_page  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_one_hot[i]) begin
        read_entry = read_entry | entry[i];
        read_page  = read_page | page[i];
      end
    end
  end

  assign taken_entry = read_entry;

  // ----------------------------------------------------------------
  // Write-back beat
  // ----------------------------------------------------------------

  logic                 beat_busy;
  logic                 order_full;
  logic                 pick;
  logic                 step;
  logic [ENTRIES-1:0]   pick_live;
  logic                 open_beat;
  logic                 join_beat;
  logic                 issue;
  logic [BEAT_BITS-1:0] order_head;
  logic [BEAT_BITS-1:0] order_tail;
  logic [BEAT_BITS:0]   order_count;

  // The picked entry is checked again when it is read, because a take may
  // have freed it or an insert filled it again meanwhile
  logic pick_stale;

  assign beat_busy  = aw_valid | w_valid;
  assign order_full = order_count[BEAT_BITS];
  assign pick       = ~picked & ~beat_busy & ~order_full;
  assign step       = picked & ~take_held;
  assign pick_live  = pick_stale ? '0 : (pick_one_hot & live);
  assign open_beat  = step & ~assembling & (|pick_live);
  assign join_beat  = step & assembling & (|pick_live);
  assign issue      = step & assembling & ~(|pick_live);

  logic pick_clk;

  cpk_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_one_hot <= assembling ? first_line_live : first_live;
  end

  // Beat register: the line, a strobe per lane and the entry bits of each
  // lane, because the other bits of the beat are constant
  logic                  line_clk;
  logic [3:0]            beat_lanes;
  logic [ENTRY_BITS-1:0] beat_entry [4];
  logic [3:0]            lane_load;

  cpk_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (open_beat),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    beat_line <= read_page[13:2];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic                  lane_clk;
    logic [ENTRY_BITS-1:0] lane_entry;

    assign lane_load[lane] = (open_beat | join_beat) & (read_page[1:0] == 2'(lane));

    cpk_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_entry <= read_entry;
    end

    assign beat_entry[lane] = lane_entry;

    assign w_data[128*lane +: 128] = 128'(beat_entry[lane]);
    assign w_strb[16*lane +: 16]   = {16{beat_lanes[lane]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked     <= 1'b0;
      pick_stale <= 1'b0;
      assembling <= 1'b0;
      beat_lanes <= '0;
      aw_valid   <= 1'b0;
      w_valid    <= 1'b0;
    end else begin
      if (pick) begin
        picked <= 1'b1;
      end else if (step) begin
        picked <= 1'b0;
      end
      if (pick) begin
        pick_stale <= 1'b0;
      end else if (|(insert_one_hot & pick_one_hot)) begin
        pick_stale <= 1'b1;
      end
      if (open_beat) begin
        assembling <= 1'b1;
      end else if (issue) begin
        assembling <= 1'b0;
      end
      if (open_beat) begin
        beat_lanes <= lane_load;
      end else if (join_beat) begin
        beat_lanes <= beat_lanes | lane_load;
      end
      if (issue) begin
        aw_valid <= 1'b1;
      end else if (aw_ready) begin
        aw_valid <= 1'b0;
      end
      if (issue) begin
        w_valid <= 1'b1;
      end else if (w_ready) begin
        w_valid <= 1'b0;
      end
    end
  end

  assign aw_addr = MAP_TABLE_BASE | {16'd0, beat_line, 6'd0};

  // ----------------------------------------------------------------
  // Responses
  // ----------------------------------------------------------------

  logic               response_okay;
  logic [ENTRIES-1:0] response_one_hot;

  assign response_okay = (b_resp == RESP_OKAY);

  // Counts are formed ahead, so that the late issue only selects
  logic [BEAT_BITS-1:0] tail_next;
  logic [BEAT_BITS:0]   count_up;
  logic [BEAT_BITS:0]   count_down;

  assign tail_next  = order_tail + 1'b1;
  assign count_up   = order_count + 1'b1;
  assign count_down = order_count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end else begin
      if (issue) begin
        order_tail <= tail_next;
      end
      if (b_valid) begin
        order_head <= order_head + 1'b1;
      end
      case ({issue, b_valid})
        2'b10:   order_count <= count_up;
        2'b01:   order_count <= count_down;
        default: order_count <= order_count;
      endcase
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_response
    assign response_one_hot[i] = b_valid & valid[i] & sent[i] & (beat[i] == order_head);
  end

  // ----------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------

  // A take frees its entry in the cycle after s2, in which its data is
  // read, also while its write-back is out. The cache then holds the page
  // as dirty, so that beat's response finds no entry and a failed one is
  // not repeated over the newer value. A search in that cycle still sees
  // the entry, but it finds the page's queue entry first and takes nothing.
  // An insert goes only to a free or clean entry, whose sent bit is clear.
  logic [ENTRIES-1:0] issue_one_hot;
  logic [ENTRIES-1:0] release_one_hot;

  assign issue_one_hot   = (open_beat | join_beat) ? pick_live : '0;
  assign release_one_hot = (take_held ? take_held_one_hot : '0) | (response_okay ? response_one_hot : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      sent  <= '0;
      retry <= 1'b0;
    end else begin
      valid <= insert_one_hot | (valid & ~release_one_hot);
      sent  <= (sent | issue_one_hot) & ~release_one_hot & ~response_one_hot;
      retry <= b_valid & ~response_okay;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic          entry_clk;
    logic          beat_number_clk;
    logic          entry_dirty;
    logic [13:0]   entry_page;
    map_entry_t    entry_value;
    logic [BEAT_BITS-1:0] entry_beat;

    cpk_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert_one_hot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_dirty <= insert_dirty;
      entry_page  <= insert_page;
      entry_value <= insert_entry;
    end

    cpk_clock_gate u_beat_number_gate (
      .clk         (clk),
      .enable      (issue_one_hot[i]),
      .test_enable (scan_en),
      .gated_clk   (beat_number_clk)
    );

    always_ff @(posedge beat_number_clk) begin
      entry_beat <= order_tail;
    end

    assign dirty[i] = entry_dirty;
    assign page[i]  = entry_page;
    assign entry[i] = entry_value;
    assign beat[i]  = entry_beat;
  end

endmodule
