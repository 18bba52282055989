// ----------------------------------------------------------------------
// cpk_map_victims.sv
// Map victim buffer and its merged write-backs
// ----------------------------------------------------------------------

module cpk_map_victims
  import cpk_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 insert_valid,
  input  logic [13:0]          insert_page,
  input  map_entry_t           insert_entry,
  output logic                 has_free,

  input  logic [13:0]          search_page,
  output logic                 search_hit,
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

  // ----------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------

  // An in-flight entry that a miss takes back is marked superseded. It
  // leaves on its response whatever the response is, because the cache
  // now holds the newer copy and a repeat could overwrite a later one.
  logic [3:0]  valid;
  logic [3:0]  in_flight;
  logic [3:0]  superseded;
  logic [13:0] page  [4];
  map_entry_t  entry [4];

  logic [3:0]  live;
  logic [3:0]  free_one_hot;
  logic [3:0]  insert_one_hot;
  logic [3:0]  search_one_hot;

  assign live     = valid & ~in_flight & ~superseded;
  assign has_free = ~&valid;

  always_comb begin
    free_one_hot = '0;
    for (int i = 3; i >= 0; i--) begin
      if (!valid[i]) begin
        free_one_hot = 4'b0001 << i;
      end
    end
  end

  assign insert_one_hot = insert_valid ? free_one_hot : 4'b0000;

  // Search
  always_comb begin
    search_entry = '0;
    for (int i = 0; i < 4; i++) begin
      search_one_hot[i] = valid[i] & ~superseded[i] & (page[i] == search_page);
      if (search_one_hot[i]) begin
        search_entry = search_entry | entry[i];
      end
    end
  end

  assign search_hit = |search_one_hot;

  // ----------------------------------------------------------------
  // Write-back issue
  // ----------------------------------------------------------------

  logic [3:0]  first_live;
  logic [11:0] line;
  logic [3:0]  line_mask;
  logic        beat_busy;
  logic        order_full;
  logic        issue;

  always_comb begin
    first_live = '0;
    for (int i = 3; i >= 0; i--) begin
      if (live[i]) begin
        first_live = 4'b0001 << i;
      end
    end
  end

  always_comb begin
    line = '0;
    for (int i = 0; i < 4; i++) begin
      if (first_live[i]) begin
        line = line | page[i][13:2];
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_mask
    assign line_mask[i] = live[i] & (page[i][13:2] == line);
  end

  assign beat_busy = aw_valid | w_valid;
  assign issue     = (|live) & ~beat_busy & ~order_full;

  // Beat lanes
  logic [3:0]            lanes;
  logic [ENTRY_BITS-1:0] lane_entry [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane]      = 1'b0;
      lane_entry[lane] = '0;
      for (int i = 0; i < 4; i++) begin
        if (line_mask[i] && page[i][1:0] == lane[1:0]) begin
          lanes[lane]      = 1'b1;
          lane_entry[lane] = lane_entry[lane] | entry[i];
        end
      end
    end
  end

  // Beat register
  // Only the line, one strobe per lane and the entry bits of each lane are
  // stored, because the other bits of the beat are constant.
  logic                  beat_clk;
  logic [11:0]           beat_line;
  logic [3:0]            beat_lanes;
  logic [ENTRY_BITS-1:0] beat_entry [4];

  cpk_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_line  <= line;
    beat_lanes <= lanes;
    beat_entry <= lane_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      w_valid  <= 1'b0;
    end else begin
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

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign w_data[128*lane +: 128] = 128'(beat_entry[lane]);
    assign w_strb[16*lane +: 16]   = {16{beat_lanes[lane]}};
  end

  // ----------------------------------------------------------------
  // Response order
  // ----------------------------------------------------------------

  logic [3:0] order_mask [4];
  logic [1:0] order_head;
  logic [1:0] order_tail;
  logic [2:0] order_count;
  logic [3:0] response_mask;
  logic       response_okay;

  assign order_full    = order_count[2];
  assign response_mask = b_valid ? order_mask[order_head] : 4'b0000;
  assign response_okay = (b_resp == RESP_OKAY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end else begin
      if (issue) begin
        order_tail <= order_tail + 1'b1;
      end
      if (b_valid) begin
        order_head <= order_head + 1'b1;
      end
      order_count <= order_count + {2'd0, issue} - {2'd0, b_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      order_mask[order_tail] <= line_mask;
    end
  end

  // ----------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------

  logic [3:0] release_mask;
  logic [3:0] repeat_mask;

  assign release_mask = response_okay ? response_mask : (response_mask & superseded);
  assign repeat_mask  = response_okay ? 4'b0000 : (response_mask & ~superseded);

  // Entry taken back while its beat is out, including one sent this cycle
  logic [3:0] still_out;
  assign still_out = (in_flight | (issue ? line_mask : 4'b0000)) & ~response_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= '0;
      in_flight  <= '0;
      superseded <= '0;
      retry      <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (insert_one_hot[i]) begin
          valid[i]      <= 1'b1;
          in_flight[i]  <= 1'b0;
          superseded[i] <= 1'b0;
        end else if (release_mask[i]) begin
          valid[i]      <= 1'b0;
          in_flight[i]  <= 1'b0;
          superseded[i] <= 1'b0;
        end else if (take_valid && search_one_hot[i]) begin
          valid[i]      <= still_out[i];
          in_flight[i]  <= still_out[i];
          superseded[i] <= still_out[i];
        end else if (repeat_mask[i]) begin
          in_flight[i] <= 1'b0;
        end else if (issue && line_mask[i]) begin
          in_flight[i] <= 1'b1;
        end
      end
      retry <= b_valid & ~response_okay;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [13:0] entry_page;
    map_entry_t  entry_value;

    cpk_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert_one_hot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_page  <= insert_page;
      entry_value <= insert_entry;
    end

    assign page[i]  = entry_page;
    assign entry[i] = entry_value;
  end

endmodule
