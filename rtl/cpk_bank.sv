// ----------------------------------------------------------------------
// cpk_bank.sv
// Packing bank partition
// ----------------------------------------------------------------------

module cpk_bank
  import cpk_pkg::*;
  import cpk_bank_pkg::*;
#(
  parameter int PENDING_FREE_ENTRIES = cpk_pkg::PENDING_FREE_ENTRIES
) (
  input  logic                 clk_core,
  input  logic                 rst_core_n,

  // Compressed pages
  input  logic                 wr_valid,
  input  logic [DATA_BITS-1:0] wr_data,
  input  logic                 wr_first,
  input  logic                 wr_last,
  input  logic [PAGE_BITS-1:0] wr_page,
  input  logic [LEN_BITS-1:0]  wr_len,
  input  logic                 wr_drop,
  output logic                 wr_row_credit,
  output logic                 wr_page_credit,

  // Memory port
  output logic                 mem_aw_valid,
  output logic [ADDR_BITS-1:0] mem_aw_addr,
  output logic [1:0]           mem_aw_len,
  input  logic                 mem_aw_credit,
  input  logic                 mem_w_gnt,
  output logic                 mem_w_valid,
  output logic [DATA_BITS-1:0] mem_w_data,
  output logic [STRB_BITS-1:0] mem_w_strb,
  output logic                 mem_w_last,
  input  logic                 mem_b_valid,
  input  logic [1:0]           mem_b_resp,
  output logic                 mem_ar_valid,
  output logic [ADDR_BITS-1:0] mem_ar_addr,
  output logic [1:0]           mem_ar_len,
  output logic                 mem_ar_last,
  output logic                 mem_ar_null,
  input  logic                 mem_ar_credit,
  output logic                 mem_cr_valid,
  output logic [ADDR_BITS-1:0] mem_cr_addr,
  input  logic                 mem_cr_credit,
  input  logic                 mem_r_valid,
  input  logic                 mem_r_ctl_valid,
  input  logic [DATA_BITS-1:0] mem_r_data,
  input  logic [1:0]           mem_r_resp,
  input  logic                 mem_r_last,
  input  logic                 mem_r_null,

  // Read stream
  output logic                 rd_valid,
  output logic                 rd_skip,
  output logic [DATA_BITS-1:0] rd_data,
  output logic [STRB_BITS-1:0] rd_keep,
  output logic                 rd_last,
  output logic [USER_BITS-1:0] rd_user,

  // Map
  input  logic                 breq_valid,
  input  logic [1:0]           breq_kind,
  input  logic [PAGE_BITS-1:0] breq_page,
  input  map_entry_t           breq_entry,
  output logic                 map_valid,
  output logic                 map_kind,
  output logic [PAGE_BITS-1:0] map_page,
  output map_entry_t           map_entry,

  // Configuration and events
  input  logic [1:0]           cfg_bank_id,
  input  logic [15:0]          cfg_flush_cycles,
  output logic                 cfg_evt_commit,
  output logic                 cfg_evt_abort,
  output logic                 cfg_evt_read_error,
  output logic                 cfg_evt_retry,

  // Test
  input  logic                 bist_run,
  output logic                 bist_done,
  output logic                 bist_fail,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  localparam int ENTRIES    = PENDING_FREE_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic clk;
  logic rst_n;

  assign clk      = clk_core;
  assign scan_out = 2'b00;

  // The reset input is registered once in the bank, so its fan-out starts
  // at a flip-flop and not at the port, whose budget is half a cycle.
  always_ff @(posedge clk) begin
    rst_n <= rst_core_n;
  end

  // ----------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------

  // The page stream and the flush limit are registered at the port, so no
  // logic follows the half-cycle input budget. The stream's credits and
  // the map's in-flight list do not depend on when a beat reaches the
  // bank, so the extra cycle changes no rule.
  logic                 beat_valid;
  logic [DATA_BITS-1:0] beat_data;
  logic                 beat_first;
  logic                 beat_last;
  logic [PAGE_BITS-1:0] beat_page;
  logic [LEN_BITS-1:0]  beat_len;
  logic                 beat_drop;
  logic [15:0]          flush_cycles;
  logic                 beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= wr_valid;
    end
  end

  cpk_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data  <= wr_data;
    beat_first <= wr_first;
    beat_last  <= wr_last;
    beat_page  <= wr_page;
    beat_len   <= wr_len;
    beat_drop  <= wr_drop;
  end

  always_ff @(posedge clk) begin
    flush_cycles <= cfg_flush_cycles;
  end

  // ----------------------------------------------------------------------
  // Map acknowledges and reads
  // ----------------------------------------------------------------------

  logic       accept;
  logic       read_request;
  logic       commit_ack;
  logic       abort_ack;
  logic       read_finished;

  assign accept       = beat_valid && beat_first;
  assign read_request = breq_valid && (breq_kind == BREQ_READ);
  assign commit_ack   = breq_valid && (breq_kind == BREQ_COMMIT_ACK);
  assign abort_ack    = breq_valid && (breq_kind == BREQ_ABORT_ACK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_evt_commit <= 1'b0;
    end else begin
      cfg_evt_commit <= commit_ack;
    end
  end

  // ----------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------

  // Test access
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata_wide;
  logic [31:0]  bist_wdata_narrow;
  logic [511:0] staging_rdata;
  logic [127:0] freelist_rdata;

  // Staging
  logic [7:0]   ring_row;
  logic         burst_read;
  logic [7:0]   burst_row;
  logic         burst_grant;
  logic         fold_write;
  logic         fold_write_pair;
  logic [7:0]   fold_write_row;
  logic [255:0] fold_write_data;
  logic         fold_write_grant;
  logic         fold_read;
  logic         fold_read_pair;
  logic [7:0]   fold_read_row;
  logic         fold_read_grant;

  // Allocation
  logic                   alloc_pending_any;
  logic [INDEX_BITS:0]    alloc_pending;
  logic [LEN_BITS-1:0]    alloc_len;
  logic [INDEX_BITS-1:0]  alloc_index;
  logic                   alloc_done;
  logic [4*SLOT_BITS-1:0] alloc_slots;
  logic                   page_valid;
  logic [INDEX_BITS-1:0]  page_index;
  logic [LEN_BITS-1:0]    page_len;
  logic [4*SLOT_BITS-1:0] page_slots;
  logic                   page_take;
  logic                   spare_valid;
  logic [SLOT_BITS-1:0]   spare_slot;
  logic                   spare_take;

  // Frees
  logic                 count_free_valid;
  logic [SLOT_BITS-1:0] count_free_slot;
  logic                 count_free_ready;
  logic                 free_valid;
  logic [1:0]           free_class;
  logic [SLOT_BITS-1:0] free_slot;
  logic                 free_ready;
  logic                 dec_valid;
  logic [SLOT_BITS-1:0] dec_slot;
  logic                 dec_ready;

  // Bursts and responses
  logic                         burst_valid;
  logic [ADDR_BITS-1:0]         burst_addr;
  logic                         burst_image;
  logic [RECORD_INDEX_BITS-1:0] burst_index;
  logic                         burst_final;
  logic [1:0]                   burst_len;
  logic [5:0]                   burst_bytes;
  logic [7:0]                   burst_first_row;
  logic                         burst_buffer;
  logic                         burst_ready;
  logic                         ring_busy;
  logic                         ring_row_freed;
  logic [1:0]                   image_freed;
  logic                         wb_valid;
  logic [ADDR_BITS-1:0]         wb_addr;
  logic [COUNT_INDEX_BITS-1:0]  wb_index;
  logic [4:0]                   wb_lane;
  logic [COUNT_BITS-1:0]        wb_value;
  logic                         wb_ready;
  logic                         spill_valid;
  logic [ADDR_BITS-1:0]         spill_addr;
  logic [1:0]                   spill_class;
  logic [16*SLOT_BITS-1:0]      spill_words;
  logic                         spill_ready;
  logic                         spill_sent;
  logic                         body_response;
  logic                         image_response;
  logic                         count_response;
  logic                         spill_response;
  logic [RECORD_INDEX_BITS-1:0] response_index;
  logic                         response_error;
  logic                         response_done;
  logic                         count_read_valid;
  logic [ADDR_BITS-1:0]         count_read_addr;
  logic [COUNT_INDEX_BITS-1:0]  count_read_index;
  logic                         count_read_ready;
  logic                         list_read_valid;
  logic [ADDR_BITS-1:0]         list_read_addr;
  logic                         list_read_ready;
  logic                         count_fill;
  logic [COUNT_INDEX_BITS-1:0]  count_fill_index;
  logic                         list_fill;
  logic                         fill_error;

  // Writer results
  logic                   count_valid;
  logic [1:0]             count_kind;
  logic [SLOT_BITS-1:0]   count_slot;
  logic                   count_ready;
  logic                   done_valid;
  logic [INDEX_BITS-1:0]  done_index;
  logic                   done_dropped;
  logic                   done_tail;
  logic [GEN_BITS-1:0]    done_gen;
  logic                   done_no_body;
  logic                   gen_open;
  logic [GEN_BITS-1:0]    gen_open_index;
  logic                   tail_write;
  logic [INDEX_BITS-1:0]  tail_index;
  logic [SLOT_BITS-1:0]   tail_slot;
  logic [OFFSET_BITS-1:0] tail_offset;

  // Commit
  logic [INDEX_BITS-1:0] accept_index;
  logic [INDEX_BITS-1:0] head_index;
  logic [PAGE_BITS-1:0]  head_page;
  map_entry_t            head_entry;
  logic                  table_busy;
  logic                  abort_free;
  logic                  abort_tail;
  logic                  abort_free_done;

  // Events
  logic allocator_retry;
  logic count_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pending <= '0;
    end else begin
      alloc_pending <= alloc_pending + (INDEX_BITS+1)'(accept) - (INDEX_BITS+1)'(alloc_done);
    end
  end

  assign alloc_pending_any = alloc_pending != '0;

  cpk_staging u_staging (
    .clk              (clk),
    .scan_mode        (scan_mode),
    .ring_write       (beat_valid),
    .ring_row         (ring_row),
    .ring_data        (beat_data),
    .burst_read       (burst_read),
    .burst_row        (burst_row),
    .burst_grant      (burst_grant),
    .fold_write       (fold_write),
    .fold_write_pair  (fold_write_pair),
    .fold_write_row   (fold_write_row),
    .fold_write_data  (fold_write_data),
    .fold_write_grant (fold_write_grant),
    .fold_read        (fold_read),
    .fold_read_pair   (fold_read_pair),
    .fold_read_row    (fold_read_row),
    .fold_read_grant  (fold_read_grant),
    .read_data        (staging_rdata),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata_wide)
  );

  cpk_writer #(
    .ENTRIES (ENTRIES)
  ) u_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bank_id          (cfg_bank_id),
    .cfg_flush_cycles (flush_cycles),
    .wr_valid         (beat_valid),
    .wr_first         (beat_first),
    .wr_last          (beat_last),
    .wr_drop          (beat_drop),
    .ring_row         (ring_row),
    .row_credit       (wr_row_credit),
    .page_valid       (page_valid),
    .page_index       (page_index),
    .page_len         (page_len),
    .page_slots       (page_slots),
    .page_take        (page_take),
    .spare_valid      (spare_valid),
    .spare_slot       (spare_slot),
    .spare_take       (spare_take),
    .burst_valid      (burst_valid),
    .burst_addr       (burst_addr),
    .burst_image      (burst_image),
    .burst_index      (burst_index),
    .burst_final      (burst_final),
    .burst_len        (burst_len),
    .burst_bytes      (burst_bytes),
    .burst_row        (burst_first_row),
    .burst_buffer     (burst_buffer),
    .burst_ready      (burst_ready),
    .ring_busy        (ring_busy),
    .ring_row_freed   (ring_row_freed),
    .image_freed      (image_freed),
    .fold_write       (fold_write),
    .fold_write_pair  (fold_write_pair),
    .fold_write_row   (fold_write_row),
    .fold_write_data  (fold_write_data),
    .fold_write_grant (fold_write_grant),
    .fold_read        (fold_read),
    .fold_read_pair   (fold_read_pair),
    .fold_read_row    (fold_read_row),
    .fold_read_grant  (fold_read_grant),
    .read_data        (staging_rdata),
    .count_valid      (count_valid),
    .count_kind       (count_kind),
    .count_slot       (count_slot),
    .count_ready      (count_ready),
    .done_valid       (done_valid),
    .done_index       (done_index),
    .done_dropped     (done_dropped),
    .done_tail        (done_tail),
    .done_gen         (done_gen),
    .done_no_body     (done_no_body),
    .gen_open         (gen_open),
    .gen_open_index   (gen_open_index),
    .tail_write       (tail_write),
    .tail_index       (tail_index),
    .tail_slot        (tail_slot),
    .tail_offset      (tail_offset)
  );

  cpk_allocator #(
    .ENTRIES (ENTRIES)
  ) u_allocator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .bank_id          (cfg_bank_id),
    .page_pending     (alloc_pending_any),
    .page_len         (alloc_len),
    .page_index       (alloc_index),
    .page_done        (alloc_done),
    .page_slots       (alloc_slots),
    .writer_valid     (page_valid),
    .writer_index     (page_index),
    .writer_len       (page_len),
    .writer_slots     (page_slots),
    .writer_take      (page_take),
    .spare_valid      (spare_valid),
    .spare_slot       (spare_slot),
    .spare_take       (spare_take),
    .count_free_valid (count_free_valid),
    .count_free_slot  (count_free_slot),
    .count_free_ready (count_free_ready),
    .free_valid       (free_valid),
    .free_class       (free_class),
    .free_slot        (free_slot),
    .free_ready       (free_ready),
    .spill_valid      (spill_valid),
    .spill_addr       (spill_addr),
    .spill_class      (spill_class),
    .spill_words      (spill_words),
    .spill_ready      (spill_ready),
    .spill_sent       (spill_sent),
    .spill_response   (spill_response),
    .spill_error      (response_error),
    .fill_read_valid  (list_read_valid),
    .fill_read_addr   (list_read_addr),
    .fill_read_ready  (list_read_ready),
    .fill_response    (list_fill),
    .fill_error       (fill_error),
    .fill_data        (mem_r_data),
    .evt_retry        (allocator_retry),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata_narrow),
    .bist_rdata       (freelist_rdata)
  );

  cpk_livecount u_livecount (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bank_id           (cfg_bank_id),
    .op_valid          (count_valid),
    .op_kind           (count_kind),
    .op_slot           (count_slot),
    .op_ready          (count_ready),
    .dec_valid         (dec_valid),
    .dec_slot          (dec_slot),
    .dec_ready         (dec_ready),
    .free_valid        (count_free_valid),
    .free_slot         (count_free_slot),
    .free_ready        (count_free_ready),
    .read_valid        (count_read_valid),
    .read_addr         (count_read_addr),
    .read_index        (count_read_index),
    .read_ready        (count_read_ready),
    .fill_valid        (count_fill),
    .fill_index        (count_fill_index),
    .fill_error        (fill_error),
    .fill_data         (mem_r_data),
    .wb_valid          (wb_valid),
    .wb_addr           (wb_addr),
    .wb_index          (wb_index),
    .wb_lane           (wb_lane),
    .wb_value          (wb_value),
    .wb_ready          (wb_ready),
    .wb_response       (count_response),
    .wb_response_index (response_index[COUNT_INDEX_BITS-1:0]),
    .wb_response_error (response_error),
    .evt_retry         (count_retry)
  );

  cpk_pending_free #(
    .ENTRIES (ENTRIES)
  ) u_pending_free (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .accept            (accept),
    .accept_page       (beat_page),
    .accept_len        (beat_len),
    .accept_index      (accept_index),
    .alloc_index       (alloc_index),
    .alloc_len         (alloc_len),
    .alloc_write       (alloc_done),
    .alloc_slots       (alloc_slots),
    .tail_write        (tail_write),
    .tail_index        (tail_index),
    .tail_slot         (tail_slot),
    .tail_offset       (tail_offset),
    .head_index        (head_index),
    .head_page         (head_page),
    .head_entry        (head_entry),
    .table_busy        (table_busy),
    .commit_ack        (commit_ack),
    .abort_ack         (abort_ack),
    .previous          (breq_entry),
    .commit_page       (map_page),
    .read_request      (read_request),
    .read_page         (breq_page),
    .read_finished     (read_finished),
    .abort_free        (abort_free),
    .abort_tail        (abort_tail),
    .abort_free_done   (abort_free_done),
    .free_valid        (free_valid),
    .free_class        (free_class),
    .free_slot         (free_slot),
    .free_ready        (free_ready),
    .dec_valid         (dec_valid),
    .dec_slot          (dec_slot),
    .dec_ready         (dec_ready),
    .page_credit       (wr_page_credit)
  );

  cpk_inflight #(
    .ENTRIES (ENTRIES)
  ) u_inflight (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .accept          (accept),
    .accept_index    (accept_index),
    .writer_done     (done_valid),
    .writer_index    (done_index),
    .writer_dropped  (done_dropped),
    .writer_tail     (done_tail),
    .writer_gen      (done_gen),
    .writer_no_body  (done_no_body),
    .gen_open        (gen_open),
    .gen_open_index  (gen_open_index),
    .body_response   (body_response),
    .image_response  (image_response),
    .response_index  (response_index),
    .response_error  (response_error),
    .response_done   (response_done),
    .head_index      (head_index),
    .head_page       (head_page),
    .head_entry      (head_entry),
    .table_busy      (table_busy),
    .abort_free      (abort_free),
    .abort_tail      (abort_tail),
    .abort_free_done (abort_free_done),
    .map_valid       (map_valid),
    .map_kind        (map_kind),
    .map_page        (map_page),
    .map_entry       (map_entry),
    .commit_ack      (commit_ack),
    .abort_ack       (abort_ack),
    .evt_abort       (cfg_evt_abort)
  );

  cpk_bank_memreq u_memreq (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .body_valid       (burst_valid),
    .body_addr        (burst_addr),
    .body_image       (burst_image),
    .body_index       (burst_index),
    .body_final       (burst_final),
    .body_len         (burst_len),
    .body_bytes       (burst_bytes),
    .body_row         (burst_first_row),
    .body_buffer      (burst_buffer),
    .body_ready       (burst_ready),
    .count_valid      (wb_valid),
    .count_addr       (wb_addr),
    .count_index      (wb_index),
    .count_lane       (wb_lane),
    .count_value      (wb_value),
    .count_ready      (wb_ready),
    .spill_valid      (spill_valid),
    .spill_addr       (spill_addr),
    .spill_class      (spill_class),
    .spill_words      (spill_words),
    .spill_ready      (spill_ready),
    .spill_sent       (spill_sent),
    .mem_aw_valid     (mem_aw_valid),
    .mem_aw_addr      (mem_aw_addr),
    .mem_aw_len       (mem_aw_len),
    .mem_aw_credit    (mem_aw_credit),
    .mem_w_gnt        (mem_w_gnt),
    .mem_w_valid      (mem_w_valid),
    .mem_w_data       (mem_w_data),
    .mem_w_strb       (mem_w_strb),
    .mem_w_last       (mem_w_last),
    .burst_read       (burst_read),
    .burst_row        (burst_row),
    .burst_grant      (burst_grant),
    .read_data        (staging_rdata),
    .ring_row_freed   (ring_row_freed),
    .ring_busy        (ring_busy),
    .image_freed      (image_freed),
    .mem_b_valid      (mem_b_valid),
    .mem_b_resp       (mem_b_resp),
    .body_response    (body_response),
    .image_response   (image_response),
    .count_response   (count_response),
    .spill_response   (spill_response),
    .response_index   (response_index),
    .response_error   (response_error),
    .response_done    (response_done),
    .count_read_valid (count_read_valid),
    .count_read_addr  (count_read_addr),
    .count_read_index (count_read_index),
    .count_read_ready (count_read_ready),
    .list_read_valid  (list_read_valid),
    .list_read_addr   (list_read_addr),
    .list_read_ready  (list_read_ready),
    .mem_cr_valid     (mem_cr_valid),
    .mem_cr_addr      (mem_cr_addr),
    .mem_cr_credit    (mem_cr_credit),
    .mem_r_ctl_valid  (mem_r_ctl_valid),
    .mem_r_resp       (mem_r_resp),
    .count_fill       (count_fill),
    .count_fill_index (count_fill_index),
    .list_fill        (list_fill),
    .fill_error       (fill_error)
  );

  cpk_read_splicer u_read_splicer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bank_id        (cfg_bank_id),
    .read_valid     (read_request),
    .read_page      (breq_page),
    .read_entry     (breq_entry),
    .read_finished  (read_finished),
    .mem_ar_valid   (mem_ar_valid),
    .mem_ar_addr    (mem_ar_addr),
    .mem_ar_len     (mem_ar_len),
    .mem_ar_last    (mem_ar_last),
    .mem_ar_null    (mem_ar_null),
    .mem_ar_credit  (mem_ar_credit),
    .mem_r_valid    (mem_r_valid),
    .mem_r_data     (mem_r_data),
    .mem_r_resp     (mem_r_resp),
    .mem_r_last     (mem_r_last),
    .mem_r_null     (mem_r_null),
    .rd_valid       (rd_valid),
    .rd_skip        (rd_skip),
    .rd_data        (rd_data),
    .rd_keep        (rd_keep),
    .rd_last        (rd_last),
    .rd_user        (rd_user),
    .evt_read_error (cfg_evt_read_error)
  );

  cpk_bank_mbist u_mbist (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .bist_run          (bist_run),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_sel          (bist_sel),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_wdata_wide   (bist_wdata_wide),
    .bist_wdata_narrow (bist_wdata_narrow),
    .staging_rdata     (staging_rdata),
    .freelist_rdata    (freelist_rdata)
  );

  // ----------------------------------------------------------------------
  // Retry events
  // ----------------------------------------------------------------------

  // Two units can repeat an access in the same cycle, and each gets its
  // own pulse.
  logic [1:0] retries_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retries_pending <= '0;
      cfg_evt_retry   <= 1'b0;
    end else begin
      retries_pending <= retries_pending + 2'(allocator_retry) + 2'(count_retry) -
                         2'(retries_pending != '0);
      cfg_evt_retry   <= retries_pending != '0;
    end
  end

endmodule
