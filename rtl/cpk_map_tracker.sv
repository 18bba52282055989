// ----------------------------------------------------------------------
// cpk_map_tracker.sv
// Per-bank lists of pages with writes in flight
// ----------------------------------------------------------------------

module cpk_map_tracker #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        insert_valid,
  input  logic [13:0] insert_page,

  input  logic        remove_valid,
  input  logic [1:0]  remove_bank,

  input  logic [13:0] probe_page,
  output logic        probe_hit
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // Only page[13:2] is kept because the list of bank b holds pages of bank b
  logic [DEPTH-1:0]      entry_valid [4];
  logic [INDEX_BITS-1:0] tail        [4];
  logic [INDEX_BITS-1:0] head        [4];

  logic [3:0] bank_hit;
  logic       insert_hit;

  // List updates
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic do_insert;
    logic do_remove;

    assign do_insert = insert_valid & (insert_page[1:0] == bank);
    assign do_remove = remove_valid & (remove_bank == bank);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[bank] <= '0;
        tail[bank]        <= '0;
        head[bank]        <= '0;
      end else begin
        if (do_insert) begin
          entry_valid[bank][tail[bank]] <= 1'b1;
          tail[bank] <= (tail[bank] == INDEX_BITS'(DEPTH - 1)) ? '0 : tail[bank] + 1'b1;
        end
        if (do_remove) begin
          entry_valid[bank][head[bank]] <= 1'b0;
          head[bank] <= (head[bank] == INDEX_BITS'(DEPTH - 1)) ? '0 : head[bank] + 1'b1;
        end
      end
    end

    // Entries and their match against the probe
    logic [DEPTH-1:0] entry_hit;

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic        entry_clk;
      logic [11:0] entry_page;

      cpk_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (do_insert && tail[bank] == INDEX_BITS'(index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_page <= insert_page[13:2];
      end

      assign entry_hit[index] = entry_valid[bank][index] & (entry_page == probe_page[13:2]);
    end

    assign bank_hit[bank] = |entry_hit;
  end

  // An insert in this cycle counts at once so the probe never misses it
  assign insert_hit = insert_valid & (insert_page == probe_page);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_hit <= 1'b0;
    end else begin
      probe_hit <= bank_hit[probe_page[1:0]] | insert_hit;
    end
  end

endmodule
