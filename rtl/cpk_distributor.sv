// ----------------------------------------------------------------------
// cpk_distributor.sv
// Compressor stream framing, bank credits and routing
// ----------------------------------------------------------------------

module cpk_distributor
  import cpk_pkg::*;
#(
  parameter int PENDING_FREE_ENTRIES = cpk_pkg::PENDING_FREE_ENTRIES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 init_done,

  // Compressor stream
  input  logic [DATA_BITS-1:0] cmp_tdata,
  input  logic                 cmp_tlast,
  input  logic [USER_BITS-1:0] cmp_tuser,
  input  logic                 cmp_tvalid,
  output logic                 cmp_tready,

  // Credit returns from the banks
  input  logic [NUM_BANKS-1:0] row_credit,
  input  logic [NUM_BANKS-1:0] page_credit,

  // Map cache
  input  logic                 stall_valid,
  input  logic [PAGE_BITS-1:0] stall_page,
  output logic [1:0]           taken_valid,
  output logic [1:0][PAGE_BITS-1:0] taken_page,
  output logic                 acc_valid,
  output logic [PAGE_BITS-1:0] acc_page,

  // Write bus towards the spine
  output logic [NUM_BANKS-1:0] wr_valid,
  output logic [DATA_BITS-1:0] wr_data,
  output logic                 wr_first,
  output logic                 wr_last,
  output logic                 wr_drop,
  output logic [PAGE_BITS-1:0] wr_page,
  output logic [LEN_BITS-1:0]  wr_len,

  output logic                 evt_dropped
);

  localparam int BEAT_BITS        = 7;
  localparam int ROW_BITS         = 8;
  localparam int PAGE_CREDIT_BITS = $clog2(PENDING_FREE_ENTRIES + 1);

  // ----------------------------------------------------------------------
  // Input buffer
  // ----------------------------------------------------------------------

  // Two entries, head and skid, let tready come straight from a flip-flop
  // at one beat a cycle.
  typedef struct packed {
    logic                 last;
    logic                 marker;
    logic [PAGE_BITS-1:0] page;
    logic [LEN_BITS-1:0]  len;
    logic [BEAT_BITS-1:0] beats;
    logic                 bad_len;
  } beat_fields_t;

  beat_fields_t         in_fields;
  logic                 push;
  logic                 pop;

  logic                 head_valid;
  logic                 skid_valid;
  logic                 head_load;
  logic                 skid_load;
  logic                 head_from_skid;
  logic                 skid_valid_next;
  beat_fields_t         head_fields;
  beat_fields_t         skid_fields;
  logic [DATA_BITS-1:0] head_data;
  logic [DATA_BITS-1:0] skid_data;
  logic                 head_clk;
  logic                 skid_clk;

  assign in_fields.last    = cmp_tlast;
  assign in_fields.marker  = cmp_tuser[31];
  assign in_fields.page    = cmp_tuser[29:16];
  assign in_fields.len     = cmp_tuser[12:0];
  assign in_fields.beats   = cmp_tuser[12:6] + {6'd0, |cmp_tuser[5:0]};
  assign in_fields.bad_len = (cmp_tuser[12:0] == '0) | (cmp_tuser[12] & |cmp_tuser[11:0]);

  assign push           = cmp_tvalid & cmp_tready;
  assign head_from_skid = skid_valid;
  assign head_load      = (!head_valid | pop) & (skid_valid | push);
  assign skid_load      = push & head_valid & !pop;

  always_comb begin
    skid_valid_next = skid_valid;
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end else if (head_load & head_from_skid) begin
      skid_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      cmp_tready <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & !pop);
      skid_valid <= skid_valid_next;
      cmp_tready <= init_done & !skid_valid_next;
    end
  end

  cpk_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_fields <= head_from_skid ? skid_fields : in_fields;
    head_data   <= head_from_skid ? skid_data   : cmp_tdata;
  end

  cpk_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_fields <= in_fields;
    skid_data   <= cmp_tdata;
  end

  // Beats taken while a read is held at the map. Only a page started by
  // such a beat waits for the read. A page start taken earlier is already
  // accepted, so the map holds the read for it instead, and stalling it
  // would deadlock.
  logic head_late;
  logic skid_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_late <= 1'b0;
      skid_late <= 1'b0;
    end else begin
      head_late <= stall_valid & (head_load ? (!head_from_skid | skid_late) : head_late);
      skid_late <= stall_valid & (skid_load | skid_late);
    end
  end

  // Page starts taken and not yet forwarded, for the map's in-flight check
  assign taken_valid[0] = head_valid & head_fields.marker & !head_late;
  assign taken_page[0]  = head_fields.page;
  assign taken_valid[1] = skid_valid & skid_fields.marker & !skid_late;
  assign taken_page[1]  = skid_fields.page;

  // ----------------------------------------------------------------------
  // Bank credits
  // ----------------------------------------------------------------------

  logic [ROW_BITS-1:0]         row_credits  [NUM_BANKS];
  logic [PAGE_CREDIT_BITS-1:0] page_credits [NUM_BANKS];
  logic [NUM_BANKS-1:0]        row_debit;
  logic [NUM_BANKS-1:0]        page_debit;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_credits[bank]  <= ROW_BITS'(RING_ROWS);
        page_credits[bank] <= PAGE_CREDIT_BITS'(PENDING_FREE_ENTRIES);
      end else begin
        row_credits[bank]  <= row_credits[bank] + ROW_BITS'(row_credit[bank]) - ROW_BITS'(row_debit[bank]);
        page_credits[bank] <= page_credits[bank] + PAGE_CREDIT_BITS'(page_credit[bank])
                              - PAGE_CREDIT_BITS'(page_debit[bank]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Framing
  // ----------------------------------------------------------------------

  logic                 in_page;
  logic [1:0]           page_bank;
  logic [BEAT_BITS-1:0] remaining;

  logic [1:0]           head_bank;
  logic                 row_ok;
  logic                 page_ok;
  logic                 stall_hit;
  logic                 start_ok;
  logic                 last_by_count;

  logic                 forward;
  logic [1:0]           forward_bank;
  logic                 forward_first;
  logic                 forward_last;
  logic                 forward_drop;
  logic                 drop_event;
  logic                 in_page_next;
  logic [1:0]           page_bank_next;
  logic [BEAT_BITS-1:0] remaining_next;

  assign head_bank = head_fields.page[1:0];
  assign row_ok    = row_credits[head_bank] >= ROW_BITS'(head_fields.beats);
  assign page_ok   = page_credits[head_bank] != '0;
  assign stall_hit = stall_valid & head_late & (stall_page == head_fields.page);
  assign start_ok  = row_ok & page_ok & !stall_hit;

  assign last_by_count = in_page ? (remaining == BEAT_BITS'(1)) : (head_fields.beats == BEAT_BITS'(1));

  always_comb begin
    pop            = 1'b0;
    forward        = 1'b0;
    forward_bank   = page_bank;
    forward_first  = 1'b0;
    forward_last   = 1'b0;
    forward_drop   = 1'b0;
    drop_event     = 1'b0;
    in_page_next   = in_page;
    page_bank_next = page_bank;
    remaining_next = remaining;

    if (head_valid) begin
      if (in_page && head_fields.marker) begin
        // A marker in mid-page closes the open page with one extra beat
        // that carries last and drop. The marked beat stays at the head
        // and starts its own page in the next cycle.
        forward      = 1'b1;
        forward_last = 1'b1;
        forward_drop = 1'b1;
        drop_event   = 1'b1;
        in_page_next = 1'b0;
      end else if (in_page) begin
        pop            = 1'b1;
        forward        = 1'b1;
        remaining_next = remaining - BEAT_BITS'(1);
        if (head_fields.last || last_by_count) begin
          forward_last = 1'b1;
          forward_drop = !(head_fields.last && last_by_count);
          drop_event   = forward_drop;
          in_page_next = 1'b0;
        end
      end else if (!head_fields.marker) begin
        pop = 1'b1;
      end else if (head_fields.bad_len) begin
        pop        = 1'b1;
        drop_event = 1'b1;
      end else if (start_ok) begin
        pop            = 1'b1;
        forward        = 1'b1;
        forward_bank   = head_bank;
        forward_first  = 1'b1;
        page_bank_next = head_bank;
        remaining_next = head_fields.beats - BEAT_BITS'(1);
        if (head_fields.last || last_by_count) begin
          forward_last = 1'b1;
          forward_drop = !(head_fields.last && last_by_count);
          drop_event   = forward_drop;
        end else begin
          in_page_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_page   <= 1'b0;
      page_bank <= '0;
      remaining <= '0;
    end else begin
      in_page   <= in_page_next;
      page_bank <= page_bank_next;
      remaining <= remaining_next;
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_debit
    assign row_debit[bank]  = forward & (forward_bank == 2'(bank));
    assign page_debit[bank] = forward_first & (forward_bank == 2'(bank));
  end

  // ----------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------

  assign wr_valid = row_debit;
  assign wr_data  = head_data;
  assign wr_first = forward_first;
  assign wr_last  = forward_last;
  assign wr_drop  = forward_drop;
  assign wr_page  = head_fields.page;
  assign wr_len   = head_fields.len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid   <= 1'b0;
      evt_dropped <= 1'b0;
    end else begin
      acc_valid   <= forward_first;
      evt_dropped <= drop_event;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_first) begin
      acc_page <= head_fields.page;
    end
  end

endmodule
