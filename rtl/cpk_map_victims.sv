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
  output logic                 search_dirty,
  output map_entry_t           search_entry,
  input  logic                 take_valid,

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

  assign search_hit   = |search_one_hot;
  assign search_dirty = |(search_one_hot & dirty);

  // ----------------------------------------------------------------
  // Read port
  // ----------------------------------------------------------------

  // A take owns the one read port. In other cycles the write-back reads
  // one entry: the first live entry opens a beat, and live entries of its
  // line join it one a cycle until none is left.
  logic               assembling;
  logic [ENTRIES-1:0] read_one_hot;
  map_entry_t         read_entry;
  logic [13:0]        read_page;

  assign read_one_hot = take_valid ? search_one_hot : (assembling ? first_line_live : first_live);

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

  assign search_entry = read_entry;

  // ----------------------------------------------------------------
  // Write-back beat
  // ----------------------------------------------------------------

  logic                 beat_busy;
  logic                 order_full;
  logic                 step;
  logic                 open_beat;
  logic                 join_beat;
  logic                 issue;
  logic [BEAT_BITS-1:0] order_head;
  logic [BEAT_BITS-1:0] order_tail;
  logic [BEAT_BITS:0]   order_count;

  assign beat_busy  = aw_valid | w_valid;
  assign order_full = order_count[BEAT_BITS];
  assign step       = ~beat_busy & ~order_full & ~take_valid;
  assign open_beat  = step & ~assembling & (|live);
  assign join_beat  = step & assembling & (|line_live);
  assign issue      = step & assembling & ~(|line_live);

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
      assembling <= 1'b0;
      beat_lanes <= '0;
      aw_valid   <= 1'b0;
      w_valid    <= 1'b0;
    end else begin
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end else begin
      order_tail  <= order_tail + BEAT_BITS'(issue);
      order_head  <= order_head + BEAT_BITS'(b_valid);
      order_count <= order_count + (BEAT_BITS+1)'(issue) - (BEAT_BITS+1)'(b_valid);
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_response
    assign response_one_hot[i] = b_valid & valid[i] & sent[i] & (beat[i] == order_head);
  end

  // ----------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------

  // A take frees its entry at once, also while its write-back is out. The
  // cache then holds the page as dirty, so that beat's response finds no
  // entry and a failed one is not repeated over the newer value.
  logic [ENTRIES-1:0] issue_one_hot;
  logic [ENTRIES-1:0] take_one_hot;

  assign issue_one_hot = (open_beat | join_beat) ? read_one_hot : '0;
  assign take_one_hot  = take_valid ? search_one_hot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      sent  <= '0;
      retry <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (insert_one_hot[i]) begin
          valid[i] <= 1'b1;
          sent[i]  <= 1'b0;
        end else if (take_one_hot[i]) begin
          valid[i] <= 1'b0;
          sent[i]  <= 1'b0;
        end else if (response_one_hot[i]) begin
          valid[i] <= ~response_okay;
          sent[i]  <= 1'b0;
        end else if (issue_one_hot[i]) begin
          sent[i]  <= 1'b1;
        end
      end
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
