// ----------------------------------------------------------------------
// terek_cpk.sv
// Terek-CPK top level
// ----------------------------------------------------------------------

module terek_cpk
  import cpk_pkg::*;
#(
  parameter int PENDING_FREE_ENTRIES = cpk_pkg::PENDING_FREE_ENTRIES
) (
  input  logic                 clk_core,
  input  logic                 clk_mem,
  input  logic                 tck,
  input  logic                 rst_core_n,
  input  logic                 rst_mem_n,
  input  logic                 trst_n,

  // Compressor stream
  input  logic [DATA_BITS-1:0] s_axis_cmp_tdata,
  input  logic [STRB_BITS-1:0] s_axis_cmp_tkeep,
  input  logic                 s_axis_cmp_tlast,
  input  logic [USER_BITS-1:0] s_axis_cmp_tuser,
  input  logic                 s_axis_cmp_tvalid,
  output logic                 s_axis_cmp_tready,

  // Read stream
  output logic [DATA_BITS-1:0] m_axis_rd_tdata,
  output logic [STRB_BITS-1:0] m_axis_rd_tkeep,
  output logic                 m_axis_rd_tlast,
  output logic [USER_BITS-1:0] m_axis_rd_tuser,
  output logic                 m_axis_rd_tvalid,
  input  logic                 m_axis_rd_tready,

  // Request port
  input  logic                 req_valid,
  input  logic [63:0]          req_data,
  output logic                 req_ready,

  // DRAM port
  output logic [3:0]           m_axi_awid,
  output logic [ADDR_BITS-1:0] m_axi_awaddr,
  output logic [7:0]           m_axi_awlen,
  output logic [2:0]           m_axi_awsize,
  output logic [1:0]           m_axi_awburst,
  output logic                 m_axi_awvalid,
  input  logic                 m_axi_awready,
  output logic [DATA_BITS-1:0] m_axi_wdata,
  output logic [STRB_BITS-1:0] m_axi_wstrb,
  output logic                 m_axi_wlast,
  output logic                 m_axi_wvalid,
  input  logic                 m_axi_wready,
  input  logic [3:0]           m_axi_bid,
  input  logic [1:0]           m_axi_bresp,
  input  logic                 m_axi_bvalid,
  output logic                 m_axi_bready,
  output logic [3:0]           m_axi_arid,
  output logic [ADDR_BITS-1:0] m_axi_araddr,
  output logic [7:0]           m_axi_arlen,
  output logic [2:0]           m_axi_arsize,
  output logic [1:0]           m_axi_arburst,
  output logic                 m_axi_arvalid,
  input  logic                 m_axi_arready,
  input  logic [3:0]           m_axi_rid,
  input  logic [DATA_BITS-1:0] m_axi_rdata,
  input  logic [1:0]           m_axi_rresp,
  input  logic                 m_axi_rlast,
  input  logic                 m_axi_rvalid,
  output logic                 m_axi_rready,

  // Scan
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [9:0]           scan_in,
  output logic [9:0]           scan_out,

  // JTAG
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo
);

  localparam int WR_WIDTH   = DATA_BITS + 3 + PAGE_BITS + LEN_BITS;
  localparam int W_WIDTH    = DATA_BITS + STRB_BITS + 1;
  localparam int RD_WIDTH   = DATA_BITS + STRB_BITS + 1 + USER_BITS;
  localparam int R_WIDTH    = DATA_BITS + 2;
  localparam int BREQ_WIDTH = 2 + PAGE_BITS + ENTRY_BITS;
  localparam int AW_WIDTH   = ADDR_BITS + 2;
  localparam int AR_WIDTH   = 1 + 22 + 2 + 1 + 1;
  localparam int MAP_WIDTH  = 1 + PAGE_BITS + ENTRY_BITS;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic rst_core_sync_n;
  logic rst_mem_sync_n;
  logic core_rst_n;

  cpk_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (rst_core_sync_n)
  );

  cpk_reset_sync u_mem_reset_sync (
    .clk       (clk_mem),
    .rst_in_n  (rst_mem_n),
    .rst_out_n (rst_mem_sync_n)
  );

  // ----------------------------------------------------------------------
  // Configuration decoder
  // ----------------------------------------------------------------------

  logic                 init_done;
  logic                 rq_valid;
  logic [PAGE_BITS-1:0] rq_page;
  logic                 rq_ready;
  logic [15:0]          flush_cycles;
  logic                 regrsp_valid;
  logic [5:0]           regrsp_addr;
  logic [31:0]          regrsp_data;
  logic                 regrsp_ready;
  logic                 evt_dropped;
  logic                 evt_map_retry;
  logic [NUM_BANKS-1:0] evt_commit;
  logic [NUM_BANKS-1:0] evt_abort;
  logic [NUM_BANKS-1:0] evt_read_error;
  logic [NUM_BANKS-1:0] evt_retry;

  cpk_cfg_decode u_cfg_decode (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .rq_valid       (rq_valid),
    .rq_page        (rq_page),
    .rq_ready       (rq_ready),
    .flush_cycles   (flush_cycles),
    .evt_commit     (evt_commit),
    .evt_abort      (evt_abort),
    .evt_read_error (evt_read_error),
    .evt_retry      (evt_retry),
    .evt_map_retry  (evt_map_retry),
    .evt_dropped    (evt_dropped),
    .regrsp_valid   (regrsp_valid),
    .regrsp_addr    (regrsp_addr),
    .regrsp_data    (regrsp_data),
    .regrsp_ready   (regrsp_ready)
  );

  // ----------------------------------------------------------------------
  // Map cache and its BIST
  // ----------------------------------------------------------------------

  logic                       acc_valid;
  logic [PAGE_BITS-1:0]       acc_page;
  logic                       stall_valid;
  logic [PAGE_BITS-1:0]       stall_page;
  logic [1:0]                 taken_valid;
  logic [1:0][PAGE_BITS-1:0]  taken_page;
  logic [NUM_BANKS-1:0]       cm_valid;
  logic [NUM_BANKS-1:0]       cm_kind;
  logic [NUM_BANKS-1:0][PAGE_BITS-1:0] cm_page;
  map_entry_t [NUM_BANKS-1:0] cm_entry;
  logic [NUM_BANKS-1:0]       breq_valid;
  logic [1:0]                 breq_kind;
  logic [PAGE_BITS-1:0]       breq_page;
  map_entry_t                 breq_entry;
  logic                       ro_valid;
  logic [1:0]                 ro_bank;
  logic                       ro_ready;
  logic                       read_done;

  logic                       mw_aw_valid;
  logic [ADDR_BITS-1:0]       mw_aw_addr;
  logic [1:0]                 mw_aw_len;
  logic                       mw_aw_ready;
  logic                       mw_w_valid;
  logic [DATA_BITS-1:0]       mw_w_data;
  logic [STRB_BITS-1:0]       mw_w_strb;
  logic                       mw_w_last;
  logic                       mw_w_ready;
  logic                       mw_b_valid;
  logic [1:0]                 mw_b_resp;
  logic                       mr_ar_valid;
  logic [ADDR_BITS-1:0]       mr_ar_addr;
  logic                       mr_ar_ready;
  logic                       mr_r_valid;
  logic [DATA_BITS-1:0]       mr_r_data;
  logic [1:0]                 mr_r_resp;

  logic                       bist_run_core;
  logic [4:0]                 bist_done;
  logic [4:0]                 bist_fail;
  logic                       map_bist_sel;
  logic                       map_bist_ce;
  logic                       map_bist_we;
  logic [7:0]                 map_bist_addr;
  logic [127:0]               map_bist_wdata;
  logic [4*128-1:0]           map_rdata;

  cpk_map_cache #(
    .PENDING_FREE_ENTRIES (PENDING_FREE_ENTRIES)
  ) u_map_cache (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .init_done    (init_done),
    .rq_valid     (rq_valid),
    .rq_page      (rq_page),
    .rq_ready     (rq_ready),
    .acc_valid    (acc_valid),
    .acc_page     (acc_page),
    .stall_valid  (stall_valid),
    .stall_page   (stall_page),
    .taken_valid  (taken_valid),
    .taken_page   (taken_page),
    .cm_valid     (cm_valid),
    .cm_kind      (cm_kind),
    .cm_page      (cm_page),
    .cm_entry     (cm_entry),
    .breq_valid   (breq_valid),
    .breq_kind    (breq_kind),
    .breq_page    (breq_page),
    .breq_entry   (breq_entry),
    .ro_valid     (ro_valid),
    .ro_bank      (ro_bank),
    .ro_ready     (ro_ready),
    .read_done    (read_done),
    .mw_aw_valid  (mw_aw_valid),
    .mw_aw_addr   (mw_aw_addr),
    .mw_aw_len    (mw_aw_len),
    .mw_aw_ready  (mw_aw_ready),
    .mw_w_valid   (mw_w_valid),
    .mw_w_data    (mw_w_data),
    .mw_w_strb    (mw_w_strb),
    .mw_w_last    (mw_w_last),
    .mw_w_ready   (mw_w_ready),
    .mw_b_valid   (mw_b_valid),
    .mw_b_resp    (mw_b_resp),
    .mr_ar_valid  (mr_ar_valid),
    .mr_ar_addr   (mr_ar_addr),
    .mr_ar_ready  (mr_ar_ready),
    .mr_r_valid   (mr_r_valid),
    .mr_r_data    (mr_r_data),
    .mr_r_resp    (mr_r_resp),
    .evt_retry    (evt_map_retry),
    .bist_sel     (map_bist_sel),
    .bist_ce      (map_bist_ce),
    .bist_we      (map_bist_we),
    .bist_addr    (map_bist_addr),
    .bist_wdata   (map_bist_wdata),
    .map_rdata    (map_rdata)
  );

  cpk_mbist u_mbist (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .bist_run   (bist_run_core),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[0]),
    .bist_sel   (map_bist_sel),
    .bist_ce    (map_bist_ce),
    .bist_we    (map_bist_we),
    .bist_addr  (map_bist_addr),
    .bist_wdata (map_bist_wdata),
    .map_rdata  (map_rdata)
  );

  // ----------------------------------------------------------------------
  // Test access port
  // ----------------------------------------------------------------------

  logic       bist_run_tck;
  logic [4:0] bist_done_tck;
  logic [4:0] bist_fail_tck;

  cpk_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .bist_run       (bist_run_tck),
    .bist_done_sync (bist_done_tck),
    .bist_fail_sync (bist_fail_tck)
  );

  // The run request is synchronized without the core reset. A request held
  // high across a core reset is then high from the first cycle after it, and
  // the controllers, which start only on a rise seen after their own reset,
  // do not start again.
  cpk_sync u_bist_run_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (bist_run_tck),
    .q     (bist_run_core)
  );

  // The tck side has no synchronous reset: trst_n is asynchronous and tck
  // may be stopped. Status settles two tck edges after it changes.
  for (genvar index = 0; index < 5; index++) begin : g_bist_status
    cpk_sync u_done_sync (
      .clk   (tck),
      .rst_n (1'b1),
      .d     (bist_done[index]),
      .q     (bist_done_tck[index])
    );

    cpk_sync u_fail_sync (
      .clk   (tck),
      .rst_n (1'b1),
      .d     (bist_fail[index]),
      .q     (bist_fail_tck[index])
    );
  end

  // ----------------------------------------------------------------------
  // Memory-port arbiter
  // ----------------------------------------------------------------------

  logic [NUM_BANKS-1:0]                bank_aw_valid;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0] bank_aw_addr;
  logic [NUM_BANKS-1:0][1:0]           bank_aw_len;
  logic [NUM_BANKS-1:0]                bank_aw_credit;
  logic [NUM_BANKS-1:0]                bank_w_gnt;
  logic                                w_valid;
  logic [DATA_BITS-1:0]                w_data;
  logic [STRB_BITS-1:0]                w_strb;
  logic                                w_last;
  logic [NUM_BANKS-1:0]                bank_b_valid;
  logic [1:0]                          b_resp;
  logic [NUM_BANKS-1:0]                bank_ar_valid;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0] bank_ar_addr;
  logic [NUM_BANKS-1:0][1:0]           bank_ar_len;
  logic [NUM_BANKS-1:0]                bank_ar_last;
  logic [NUM_BANKS-1:0]                bank_ar_null;
  logic [NUM_BANKS-1:0]                bank_ar_credit;
  logic [NUM_BANKS-1:0]                bank_cr_valid;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0] bank_cr_addr;
  logic [NUM_BANKS-1:0]                bank_cr_credit;
  logic [NUM_BANKS-1:0]                r_valid;
  logic [NUM_BANKS-1:0]                r_ctl_valid;
  logic [DATA_BITS-1:0]                r_data;
  logic [1:0]                          r_resp;
  logic                                credit_skip;
  logic                                credit_pop;

  cpk_mem_arbiter u_mem_arbiter (
    .clk_core        (clk_core),
    .clk_mem         (clk_mem),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_mem_sync_n  (rst_mem_sync_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .bank_aw_valid   (bank_aw_valid),
    .bank_aw_addr    (bank_aw_addr),
    .bank_aw_len     (bank_aw_len),
    .bank_aw_credit  (bank_aw_credit),
    .bank_w_gnt      (bank_w_gnt),
    .w_valid         (w_valid),
    .w_data          (w_data),
    .w_strb          (w_strb),
    .w_last          (w_last),
    .bank_b_valid    (bank_b_valid),
    .b_resp          (b_resp),
    .bank_ar_valid   (bank_ar_valid),
    .bank_ar_addr    (bank_ar_addr),
    .bank_ar_len     (bank_ar_len),
    .bank_ar_last    (bank_ar_last),
    .bank_ar_null    (bank_ar_null),
    .bank_ar_credit  (bank_ar_credit),
    .bank_cr_valid   (bank_cr_valid),
    .bank_cr_addr    (bank_cr_addr),
    .bank_cr_credit  (bank_cr_credit),
    .r_valid         (r_valid),
    .r_ctl_valid     (r_ctl_valid),
    .r_data          (r_data),
    .r_resp          (r_resp),
    .r_last          (),
    .r_null          (),
    .ro_valid        (ro_valid),
    .ro_bank         (ro_bank),
    .ro_ready        (ro_ready),
    .mw_aw_valid     (mw_aw_valid),
    .mw_aw_addr      (mw_aw_addr),
    .mw_aw_len       (mw_aw_len),
    .mw_aw_ready     (mw_aw_ready),
    .mw_w_valid      (mw_w_valid),
    .mw_w_data       (mw_w_data),
    .mw_w_strb       (mw_w_strb),
    .mw_w_last       (mw_w_last),
    .mw_w_ready      (mw_w_ready),
    .mw_b_valid      (mw_b_valid),
    .mw_b_resp       (mw_b_resp),
    .mr_ar_valid     (mr_ar_valid),
    .mr_ar_addr      (mr_ar_addr),
    .mr_ar_ready     (mr_ar_ready),
    .mr_r_valid      (mr_r_valid),
    .mr_r_data       (mr_r_data),
    .mr_r_resp       (mr_r_resp),
    .credit_skip     (credit_skip),
    .credit_pop      (credit_pop),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready)
  );

  // ----------------------------------------------------------------------
  // Distributor
  // ----------------------------------------------------------------------

  logic [NUM_BANKS-1:0] row_credit;
  logic [NUM_BANKS-1:0] page_credit;
  logic [NUM_BANKS-1:0] dist_valid;
  logic [WR_WIDTH-1:0]  dist_payload;
  logic [DATA_BITS-1:0] dist_data;
  logic                 dist_first;
  logic                 dist_last;
  logic                 dist_drop;
  logic [PAGE_BITS-1:0] dist_page;
  logic [LEN_BITS-1:0]  dist_len;

  cpk_distributor #(
    .PENDING_FREE_ENTRIES (PENDING_FREE_ENTRIES)
  ) u_distributor (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .init_done   (init_done),
    .cmp_tdata   (s_axis_cmp_tdata),
    .cmp_tlast   (s_axis_cmp_tlast),
    .cmp_tuser   (s_axis_cmp_tuser),
    .cmp_tvalid  (s_axis_cmp_tvalid),
    .cmp_tready  (s_axis_cmp_tready),
    .row_credit  (row_credit),
    .page_credit (page_credit),
    .stall_valid (stall_valid),
    .stall_page  (stall_page),
    .taken_valid (taken_valid),
    .taken_page  (taken_page),
    .acc_valid   (acc_valid),
    .acc_page    (acc_page),
    .wr_valid    (dist_valid),
    .wr_data     (dist_data),
    .wr_first    (dist_first),
    .wr_last     (dist_last),
    .wr_drop     (dist_drop),
    .wr_page     (dist_page),
    .wr_len      (dist_len),
    .evt_dropped (evt_dropped)
  );

  assign dist_payload = {dist_data, dist_first, dist_last, dist_drop, dist_page, dist_len};

  // ----------------------------------------------------------------------
  // Spine: write bus
  // ----------------------------------------------------------------------

  // Every bank has its own copy of the broadcast stages. Those of the far
  // banks 0 and 3 are placed at their pins, so the long run up the spine
  // is a whole-cycle path between top registers and a bank input gets
  // only a short stub.
  logic [NUM_BANKS-1:0]                wr_valid;
  logic [NUM_BANKS-1:0][DATA_BITS-1:0] wr_data;
  logic [NUM_BANKS-1:0]                wr_first;
  logic [NUM_BANKS-1:0]                wr_last;
  logic [NUM_BANKS-1:0]                wr_drop;
  logic [NUM_BANKS-1:0][PAGE_BITS-1:0] wr_page;
  logic [NUM_BANKS-1:0][LEN_BITS-1:0]  wr_len;

  // ----------------------------------------------------------------------
  // Spine: broadcast to the banks
  // ----------------------------------------------------------------------

  localparam int TO_BANK_PULSES = 5 + 2;

  logic [NUM_BANKS-1:0]                 spine_breq_valid;
  logic [NUM_BANKS-1:0][1:0]            spine_breq_kind;
  logic [NUM_BANKS-1:0][PAGE_BITS-1:0]  spine_breq_page;
  map_entry_t [NUM_BANKS-1:0]           spine_breq_entry;
  logic [2*NUM_BANKS-1:0]               spine_r_valid;
  logic [NUM_BANKS-1:0][DATA_BITS-1:0]  spine_r_data;
  logic [NUM_BANKS-1:0][1:0]            spine_r_resp;
  logic [NUM_BANKS-1:0]                 spine_aw_credit;
  logic [NUM_BANKS-1:0]                 spine_ar_credit;
  logic [NUM_BANKS-1:0]                 spine_cr_credit;
  logic [NUM_BANKS-1:0]                 spine_w_gnt;
  logic [NUM_BANKS-1:0]                 spine_b_valid;
  logic [NUM_BANKS-1:0][1:0]            spine_b_resp;
  logic [NUM_BANKS-1:0][15:0]           bank_flush_cycles;

  // ----------------------------------------------------------------------
  // Spine: bank branches
  // ----------------------------------------------------------------------

  logic [NUM_BANKS-1:0]                 bank_rst_n;

  logic [NUM_BANKS-1:0]                 wr_row_credit;
  logic [NUM_BANKS-1:0]                 wr_page_credit;
  logic [NUM_BANKS-1:0]                 mem_aw_valid;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0]  mem_aw_addr;
  logic [NUM_BANKS-1:0][1:0]            mem_aw_len;
  logic [NUM_BANKS-1:0]                 mem_w_valid;
  logic [NUM_BANKS-1:0][DATA_BITS-1:0]  mem_w_data;
  logic [NUM_BANKS-1:0][STRB_BITS-1:0]  mem_w_strb;
  logic [NUM_BANKS-1:0]                 mem_w_last;
  logic [NUM_BANKS-1:0]                 mem_ar_valid;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0]  mem_ar_addr;
  logic [NUM_BANKS-1:0][1:0]            mem_ar_len;
  logic [NUM_BANKS-1:0]                 mem_ar_last;
  logic [NUM_BANKS-1:0]                 mem_ar_null;
  logic [NUM_BANKS-1:0]                 mem_cr_valid;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0]  mem_cr_addr;
  logic [NUM_BANKS-1:0]                 rd_valid;
  logic [NUM_BANKS-1:0]                 rd_skip;
  logic [NUM_BANKS-1:0][DATA_BITS-1:0]  rd_data;
  logic [NUM_BANKS-1:0][STRB_BITS-1:0]  rd_keep;
  logic [NUM_BANKS-1:0]                 rd_last;
  logic [NUM_BANKS-1:0][USER_BITS-1:0]  rd_user;
  logic [NUM_BANKS-1:0]                 map_valid;
  logic [NUM_BANKS-1:0]                 map_kind;
  logic [NUM_BANKS-1:0][PAGE_BITS-1:0]  map_page;
  map_entry_t [NUM_BANKS-1:0]           map_entry;
  logic [NUM_BANKS-1:0]                 bank_evt_commit;
  logic [NUM_BANKS-1:0]                 bank_evt_abort;
  logic [NUM_BANKS-1:0]                 bank_evt_read_error;
  logic [NUM_BANKS-1:0]                 bank_evt_retry;
  logic [NUM_BANKS-1:0]                 bank_bist_done;
  logic [NUM_BANKS-1:0]                 bank_bist_fail;

  logic [NUM_BANKS-1:0][W_WIDTH-1:0]    bank_w_payload;
  logic [NUM_BANKS-1:0][1:0]            bank_rd_valid;
  logic [NUM_BANKS-1:0][RD_WIDTH-1:0]   bank_rd_payload;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_branch

    // Bank reset is registered at the bank's edge to keep the
    // synchronous reset tree inside the partition short.
    always_ff @(posedge clk_core) begin
      bank_rst_n[bank] <= core_rst_n;
    end

    // Broadcast stages into the bank, loaded only with its own valids
    if (1) begin : g_copy
      localparam int LAST = bank;

      cpk_spine_stage #(
        .VALIDS (LAST - bank + 1),
        .WIDTH  (WR_WIDTH)
      ) u_to_bank_write (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .valid_in    (dist_valid[LAST:bank]),
        .payload_in  (dist_payload),
        .valid_out   (wr_valid[LAST:bank]),
        .payload_out ({wr_data[bank], wr_first[bank], wr_last[bank], wr_drop[bank], wr_page[bank],
                       wr_len[bank]})
      );

      cpk_spine_stage #(
        .VALIDS (LAST - bank + 1),
        .WIDTH  (BREQ_WIDTH)
      ) u_to_bank_request (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .valid_in    (breq_valid[LAST:bank]),
        .payload_in  ({breq_kind, breq_page, breq_entry}),
        .valid_out   (spine_breq_valid[LAST:bank]),
        .payload_out ({spine_breq_kind[bank], spine_breq_page[bank], spine_breq_entry[bank]})
      );

      cpk_spine_stage #(
        .VALIDS (2 * (LAST - bank + 1)),
        .WIDTH  (R_WIDTH)
      ) u_to_bank_data (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .valid_in    ({r_ctl_valid[LAST:bank], r_valid[LAST:bank]}),
        .payload_in  ({r_data, r_resp}),
        .valid_out   ({spine_r_valid[NUM_BANKS+LAST:NUM_BANKS+bank], spine_r_valid[LAST:bank]}),
        .payload_out ({spine_r_data[bank], spine_r_resp[bank]})
      );
    end

    cpk_spine_pulse #(
      .WIDTH (TO_BANK_PULSES)
    ) u_to_bank_pulses (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .pulse_in  ({bank_aw_credit[bank], bank_ar_credit[bank], bank_cr_credit[bank], bank_w_gnt[bank],
                   bank_b_valid[bank], b_resp}),
      .pulse_out ({spine_aw_credit[bank], spine_ar_credit[bank], spine_cr_credit[bank], spine_w_gnt[bank],
                   spine_b_valid[bank], spine_b_resp[bank]})
    );

    // The flush limit is static between register writes, so its copy at
    // the bank needs no reset and no enable.
    logic [15:0] to_bank_flush;

    always_ff @(posedge clk_core) begin
      to_bank_flush <= flush_cycles;
    end

    assign bank_flush_cycles[bank] = to_bank_flush;

    // Requests towards the arbiter and the map
    cpk_spine_stage #(
      .VALIDS (1),
      .WIDTH  (AW_WIDTH)
    ) u_aw_stage (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .valid_in    (mem_aw_valid[bank]),
      .payload_in  ({mem_aw_addr[bank], mem_aw_len[bank]}),
      .valid_out   (bank_aw_valid[bank]),
      .payload_out ({bank_aw_addr[bank], bank_aw_len[bank]})
    );

    cpk_spine_stage #(
      .VALIDS (1),
      .WIDTH  (AR_WIDTH)
    ) u_ar_stage (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .valid_in    (mem_ar_valid[bank]),
      .payload_in  ({mem_ar_addr[bank][32], mem_ar_addr[bank][27:6], mem_ar_len[bank], mem_ar_last[bank],
                     mem_ar_null[bank]}),
      .valid_out   (bank_ar_valid[bank]),
      .payload_out ({bank_ar_addr[bank][32], bank_ar_addr[bank][27:6], bank_ar_len[bank], bank_ar_last[bank],
                     bank_ar_null[bank]})
    );

    // Page reads stay inside the slot pools in whole beats, so these bits
    // are constant in the bank's netlist and are rebuilt here unregistered.
    assign bank_ar_addr[bank][33]    = 1'b0;
    assign bank_ar_addr[bank][31:28] = 4'd0;
    assign bank_ar_addr[bank][5:0]   = 6'd0;

    cpk_spine_stage #(
      .VALIDS (1),
      .WIDTH  (ADDR_BITS)
    ) u_cr_stage (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .valid_in    (mem_cr_valid[bank]),
      .payload_in  (mem_cr_addr[bank]),
      .valid_out   (bank_cr_valid[bank]),
      .payload_out (bank_cr_addr[bank])
    );

    cpk_spine_stage #(
      .VALIDS (1),
      .WIDTH  (MAP_WIDTH)
    ) u_map_stage (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .valid_in    (map_valid[bank]),
      .payload_in  ({map_kind[bank], map_page[bank], map_entry[bank]}),
      .valid_out   (cm_valid[bank]),
      .payload_out ({cm_kind[bank], cm_page[bank], cm_entry[bank]})
    );

    cpk_spine_pulse #(
      .WIDTH (8)
    ) u_from_bank_pulses (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .pulse_in  ({wr_row_credit[bank], wr_page_credit[bank], bank_evt_commit[bank], bank_evt_abort[bank],
                   bank_evt_read_error[bank], bank_evt_retry[bank], bank_bist_done[bank], bank_bist_fail[bank]}),
      .pulse_out ({row_credit[bank], page_credit[bank], evt_commit[bank], evt_abort[bank],
                   evt_read_error[bank], evt_retry[bank], bist_done[bank+1], bist_fail[bank+1]})
    );

    assign bank_w_payload[bank]  = {mem_w_data[bank], mem_w_strb[bank], mem_w_last[bank]};
    assign bank_rd_valid[bank]   = {rd_skip[bank], rd_valid[bank]};
    assign bank_rd_payload[bank] = {rd_data[bank], rd_keep[bank], rd_last[bank], rd_user[bank]};
  end

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  // The banks are hardened and take no parameter override, so their write
  // table depth is the package default. PENDING_FREE_ENTRIES must match it.
  cpk_bank u_bank0 (
    .clk_core           (clk_core),
    .rst_core_n         (bank_rst_n[0]),
    .wr_valid           (wr_valid[0]),
    .wr_data            (wr_data[0]),
    .wr_first           (wr_first[0]),
    .wr_last            (wr_last[0]),
    .wr_page            (wr_page[0]),
    .wr_len             (wr_len[0]),
    .wr_drop            (wr_drop[0]),
    .wr_row_credit      (wr_row_credit[0]),
    .wr_page_credit     (wr_page_credit[0]),
    .mem_aw_valid       (mem_aw_valid[0]),
    .mem_aw_addr        (mem_aw_addr[0]),
    .mem_aw_len         (mem_aw_len[0]),
    .mem_aw_credit      (spine_aw_credit[0]),
    .mem_w_gnt          (spine_w_gnt[0]),
    .mem_w_valid        (mem_w_valid[0]),
    .mem_w_data         (mem_w_data[0]),
    .mem_w_strb         (mem_w_strb[0]),
    .mem_w_last         (mem_w_last[0]),
    .mem_b_valid        (spine_b_valid[0]),
    .mem_b_resp         (spine_b_resp[0]),
    .mem_ar_valid       (mem_ar_valid[0]),
    .mem_ar_addr        (mem_ar_addr[0]),
    .mem_ar_len         (mem_ar_len[0]),
    .mem_ar_last        (mem_ar_last[0]),
    .mem_ar_null        (mem_ar_null[0]),
    .mem_ar_credit      (spine_ar_credit[0]),
    .mem_cr_valid       (mem_cr_valid[0]),
    .mem_cr_addr        (mem_cr_addr[0]),
    .mem_cr_credit      (spine_cr_credit[0]),
    .mem_r_valid        (spine_r_valid[0]),
    .mem_r_ctl_valid    (spine_r_valid[NUM_BANKS+0]),
    .mem_r_data         (spine_r_data[0]),
    .mem_r_resp         (spine_r_resp[0]),
    .mem_r_last         (1'b0),
    .mem_r_null         (1'b0),
    .rd_valid           (rd_valid[0]),
    .rd_skip            (rd_skip[0]),
    .rd_data            (rd_data[0]),
    .rd_keep            (rd_keep[0]),
    .rd_last            (rd_last[0]),
    .rd_user            (rd_user[0]),
    .breq_valid         (spine_breq_valid[0]),
    .breq_kind          (spine_breq_kind[0]),
    .breq_page          (spine_breq_page[0]),
    .breq_entry         (spine_breq_entry[0]),
    .map_valid          (map_valid[0]),
    .map_kind           (map_kind[0]),
    .map_page           (map_page[0]),
    .map_entry          (map_entry[0]),
    .cfg_bank_id        (2'd0),
    .cfg_flush_cycles   (bank_flush_cycles[0]),
    .cfg_evt_commit     (bank_evt_commit[0]),
    .cfg_evt_abort      (bank_evt_abort[0]),
    .cfg_evt_read_error (bank_evt_read_error[0]),
    .cfg_evt_retry      (bank_evt_retry[0]),
    .bist_run           (bist_run_core),
    .bist_done          (bank_bist_done[0]),
    .bist_fail          (bank_bist_fail[0]),
    .scan_en            (scan_en),
    .scan_mode          (test_mode),
    .scan_in            (scan_in[1:0]),
    .scan_out           (scan_out[1:0])
  );

  cpk_bank u_bank1 (
    .clk_core           (clk_core),
    .rst_core_n         (bank_rst_n[1]),
    .wr_valid           (wr_valid[1]),
    .wr_data            (wr_data[1]),
    .wr_first           (wr_first[1]),
    .wr_last            (wr_last[1]),
    .wr_page            (wr_page[1]),
    .wr_len             (wr_len[1]),
    .wr_drop            (wr_drop[1]),
    .wr_row_credit      (wr_row_credit[1]),
    .wr_page_credit     (wr_page_credit[1]),
    .mem_aw_valid       (mem_aw_valid[1]),
    .mem_aw_addr        (mem_aw_addr[1]),
    .mem_aw_len         (mem_aw_len[1]),
    .mem_aw_credit      (spine_aw_credit[1]),
    .mem_w_gnt          (spine_w_gnt[1]),
    .mem_w_valid        (mem_w_valid[1]),
    .mem_w_data         (mem_w_data[1]),
    .mem_w_strb         (mem_w_strb[1]),
    .mem_w_last         (mem_w_last[1]),
    .mem_b_valid        (spine_b_valid[1]),
    .mem_b_resp         (spine_b_resp[1]),
    .mem_ar_valid       (mem_ar_valid[1]),
    .mem_ar_addr        (mem_ar_addr[1]),
    .mem_ar_len         (mem_ar_len[1]),
    .mem_ar_last        (mem_ar_last[1]),
    .mem_ar_null        (mem_ar_null[1]),
    .mem_ar_credit      (spine_ar_credit[1]),
    .mem_cr_valid       (mem_cr_valid[1]),
    .mem_cr_addr        (mem_cr_addr[1]),
    .mem_cr_credit      (spine_cr_credit[1]),
    .mem_r_valid        (spine_r_valid[1]),
    .mem_r_ctl_valid    (spine_r_valid[NUM_BANKS+1]),
    .mem_r_data         (spine_r_data[1]),
    .mem_r_resp         (spine_r_resp[1]),
    .mem_r_last         (1'b0),
    .mem_r_null         (1'b0),
    .rd_valid           (rd_valid[1]),
    .rd_skip            (rd_skip[1]),
    .rd_data            (rd_data[1]),
    .rd_keep            (rd_keep[1]),
    .rd_last            (rd_last[1]),
    .rd_user            (rd_user[1]),
    .breq_valid         (spine_breq_valid[1]),
    .breq_kind          (spine_breq_kind[1]),
    .breq_page          (spine_breq_page[1]),
    .breq_entry         (spine_breq_entry[1]),
    .map_valid          (map_valid[1]),
    .map_kind           (map_kind[1]),
    .map_page           (map_page[1]),
    .map_entry          (map_entry[1]),
    .cfg_bank_id        (2'd1),
    .cfg_flush_cycles   (bank_flush_cycles[1]),
    .cfg_evt_commit     (bank_evt_commit[1]),
    .cfg_evt_abort      (bank_evt_abort[1]),
    .cfg_evt_read_error (bank_evt_read_error[1]),
    .cfg_evt_retry      (bank_evt_retry[1]),
    .bist_run           (bist_run_core),
    .bist_done          (bank_bist_done[1]),
    .bist_fail          (bank_bist_fail[1]),
    .scan_en            (scan_en),
    .scan_mode          (test_mode),
    .scan_in            (scan_in[3:2]),
    .scan_out           (scan_out[3:2])
  );

  cpk_bank u_bank2 (
    .clk_core           (clk_core),
    .rst_core_n         (bank_rst_n[2]),
    .wr_valid           (wr_valid[2]),
    .wr_data            (wr_data[2]),
    .wr_first           (wr_first[2]),
    .wr_last            (wr_last[2]),
    .wr_page            (wr_page[2]),
    .wr_len             (wr_len[2]),
    .wr_drop            (wr_drop[2]),
    .wr_row_credit      (wr_row_credit[2]),
    .wr_page_credit     (wr_page_credit[2]),
    .mem_aw_valid       (mem_aw_valid[2]),
    .mem_aw_addr        (mem_aw_addr[2]),
    .mem_aw_len         (mem_aw_len[2]),
    .mem_aw_credit      (spine_aw_credit[2]),
    .mem_w_gnt          (spine_w_gnt[2]),
    .mem_w_valid        (mem_w_valid[2]),
    .mem_w_data         (mem_w_data[2]),
    .mem_w_strb         (mem_w_strb[2]),
    .mem_w_last         (mem_w_last[2]),
    .mem_b_valid        (spine_b_valid[2]),
    .mem_b_resp         (spine_b_resp[2]),
    .mem_ar_valid       (mem_ar_valid[2]),
    .mem_ar_addr        (mem_ar_addr[2]),
    .mem_ar_len         (mem_ar_len[2]),
    .mem_ar_last        (mem_ar_last[2]),
    .mem_ar_null        (mem_ar_null[2]),
    .mem_ar_credit      (spine_ar_credit[2]),
    .mem_cr_valid       (mem_cr_valid[2]),
    .mem_cr_addr        (mem_cr_addr[2]),
    .mem_cr_credit      (spine_cr_credit[2]),
    .mem_r_valid        (spine_r_valid[2]),
    .mem_r_ctl_valid    (spine_r_valid[NUM_BANKS+2]),
    .mem_r_data         (spine_r_data[2]),
    .mem_r_resp         (spine_r_resp[2]),
    .mem_r_last         (1'b0),
    .mem_r_null         (1'b0),
    .rd_valid           (rd_valid[2]),
    .rd_skip            (rd_skip[2]),
    .rd_data            (rd_data[2]),
    .rd_keep            (rd_keep[2]),
    .rd_last            (rd_last[2]),
    .rd_user            (rd_user[2]),
    .breq_valid         (spine_breq_valid[2]),
    .breq_kind          (spine_breq_kind[2]),
    .breq_page          (spine_breq_page[2]),
    .breq_entry         (spine_breq_entry[2]),
    .map_valid          (map_valid[2]),
    .map_kind           (map_kind[2]),
    .map_page           (map_page[2]),
    .map_entry          (map_entry[2]),
    .cfg_bank_id        (2'd2),
    .cfg_flush_cycles   (bank_flush_cycles[2]),
    .cfg_evt_commit     (bank_evt_commit[2]),
    .cfg_evt_abort      (bank_evt_abort[2]),
    .cfg_evt_read_error (bank_evt_read_error[2]),
    .cfg_evt_retry      (bank_evt_retry[2]),
    .bist_run           (bist_run_core),
    .bist_done          (bank_bist_done[2]),
    .bist_fail          (bank_bist_fail[2]),
    .scan_en            (scan_en),
    .scan_mode          (test_mode),
    .scan_in            (scan_in[5:4]),
    .scan_out           (scan_out[5:4])
  );

  cpk_bank u_bank3 (
    .clk_core           (clk_core),
    .rst_core_n         (bank_rst_n[3]),
    .wr_valid           (wr_valid[3]),
    .wr_data            (wr_data[3]),
    .wr_first           (wr_first[3]),
    .wr_last            (wr_last[3]),
    .wr_page            (wr_page[3]),
    .wr_len             (wr_len[3]),
    .wr_drop            (wr_drop[3]),
    .wr_row_credit      (wr_row_credit[3]),
    .wr_page_credit     (wr_page_credit[3]),
    .mem_aw_valid       (mem_aw_valid[3]),
    .mem_aw_addr        (mem_aw_addr[3]),
    .mem_aw_len         (mem_aw_len[3]),
    .mem_aw_credit      (spine_aw_credit[3]),
    .mem_w_gnt          (spine_w_gnt[3]),
    .mem_w_valid        (mem_w_valid[3]),
    .mem_w_data         (mem_w_data[3]),
    .mem_w_strb         (mem_w_strb[3]),
    .mem_w_last         (mem_w_last[3]),
    .mem_b_valid        (spine_b_valid[3]),
    .mem_b_resp         (spine_b_resp[3]),
    .mem_ar_valid       (mem_ar_valid[3]),
    .mem_ar_addr        (mem_ar_addr[3]),
    .mem_ar_len         (mem_ar_len[3]),
    .mem_ar_last        (mem_ar_last[3]),
    .mem_ar_null        (mem_ar_null[3]),
    .mem_ar_credit      (spine_ar_credit[3]),
    .mem_cr_valid       (mem_cr_valid[3]),
    .mem_cr_addr        (mem_cr_addr[3]),
    .mem_cr_credit      (spine_cr_credit[3]),
    .mem_r_valid        (spine_r_valid[3]),
    .mem_r_ctl_valid    (spine_r_valid[NUM_BANKS+3]),
    .mem_r_data         (spine_r_data[3]),
    .mem_r_resp         (spine_r_resp[3]),
    .mem_r_last         (1'b0),
    .mem_r_null         (1'b0),
    .rd_valid           (rd_valid[3]),
    .rd_skip            (rd_skip[3]),
    .rd_data            (rd_data[3]),
    .rd_keep            (rd_keep[3]),
    .rd_last            (rd_last[3]),
    .rd_user            (rd_user[3]),
    .breq_valid         (spine_breq_valid[3]),
    .breq_kind          (spine_breq_kind[3]),
    .breq_page          (spine_breq_page[3]),
    .breq_entry         (spine_breq_entry[3]),
    .map_valid          (map_valid[3]),
    .map_kind           (map_kind[3]),
    .map_page           (map_page[3]),
    .map_entry          (map_entry[3]),
    .cfg_bank_id        (2'd3),
    .cfg_flush_cycles   (bank_flush_cycles[3]),
    .cfg_evt_commit     (bank_evt_commit[3]),
    .cfg_evt_abort      (bank_evt_abort[3]),
    .cfg_evt_read_error (bank_evt_read_error[3]),
    .cfg_evt_retry      (bank_evt_retry[3]),
    .bist_run           (bist_run_core),
    .bist_done          (bank_bist_done[3]),
    .bist_fail          (bank_bist_fail[3]),
    .scan_en            (scan_en),
    .scan_mode          (test_mode),
    .scan_in            (scan_in[7:6]),
    .scan_out           (scan_out[7:6])
  );

  assign scan_out[9:8] = 2'b00;

  // ----------------------------------------------------------------------
  // Spine: merge trees
  // ----------------------------------------------------------------------

  logic [1:0]               w_pair_valid;
  logic [1:0][W_WIDTH-1:0]  w_pair_payload;
  logic [1:0][1:0]          rd_pair_valid;
  logic [1:0][RD_WIDTH-1:0] rd_pair_payload;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    cpk_spine_merge #(
      .VALIDS (1),
      .WIDTH  (W_WIDTH)
    ) u_w_merge (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .valid_a     (mem_w_valid[2*pair]),
      .payload_a   (bank_w_payload[2*pair]),
      .valid_b     (mem_w_valid[2*pair+1]),
      .payload_b   (bank_w_payload[2*pair+1]),
      .valid_out   (w_pair_valid[pair]),
      .payload_out (w_pair_payload[pair])
    );

    cpk_spine_merge #(
      .VALIDS (2),
      .WIDTH  (RD_WIDTH)
    ) u_rd_merge (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .valid_a     (bank_rd_valid[2*pair]),
      .payload_a   (bank_rd_payload[2*pair]),
      .valid_b     (bank_rd_valid[2*pair+1]),
      .payload_b   (bank_rd_payload[2*pair+1]),
      .valid_out   (rd_pair_valid[pair]),
      .payload_out (rd_pair_payload[pair])
    );
  end

  cpk_spine_merge #(
    .VALIDS (1),
    .WIDTH  (W_WIDTH)
  ) u_w_merge_root (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .valid_a     (w_pair_valid[0]),
    .payload_a   (w_pair_payload[0]),
    .valid_b     (w_pair_valid[1]),
    .payload_b   (w_pair_payload[1]),
    .valid_out   (w_valid),
    .payload_out ({w_data, w_strb, w_last})
  );

  logic [1:0]           rd_root_valid;
  logic [DATA_BITS-1:0] rd_root_data;
  logic [STRB_BITS-1:0] rd_root_keep;
  logic                 rd_root_last;
  logic [USER_BITS-1:0] rd_root_user;

  cpk_spine_merge #(
    .VALIDS (2),
    .WIDTH  (RD_WIDTH)
  ) u_rd_merge_root (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .valid_a     (rd_pair_valid[0]),
    .payload_a   (rd_pair_payload[0]),
    .valid_b     (rd_pair_valid[1]),
    .payload_b   (rd_pair_payload[1]),
    .valid_out   (rd_root_valid),
    .payload_out ({rd_root_data, rd_root_keep, rd_root_last, rd_root_user})
  );

  // ----------------------------------------------------------------------
  // Read merge
  // ----------------------------------------------------------------------

  cpk_read_merge u_read_merge (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rd_valid         (rd_root_valid[0]),
    .rd_skip          (rd_root_valid[1]),
    .rd_data          (rd_root_data),
    .rd_keep          (rd_root_keep),
    .rd_last          (rd_root_last),
    .rd_user          (rd_root_user),
    .regrsp_valid     (regrsp_valid),
    .regrsp_addr      (regrsp_addr),
    .regrsp_data      (regrsp_data),
    .regrsp_ready     (regrsp_ready),
    .m_axis_rd_tdata  (m_axis_rd_tdata),
    .m_axis_rd_tkeep  (m_axis_rd_tkeep),
    .m_axis_rd_tlast  (m_axis_rd_tlast),
    .m_axis_rd_tuser  (m_axis_rd_tuser),
    .m_axis_rd_tvalid (m_axis_rd_tvalid),
    .m_axis_rd_tready (m_axis_rd_tready),
    .credit_pop       (credit_pop),
    .credit_skip      (credit_skip),
    .read_done        (read_done)
  );

endmodule
