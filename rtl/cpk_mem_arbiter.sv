// ----------------------------------------------------------------------
// cpk_mem_arbiter.sv
// Memory-port arbiter, crossing FIFOs and reset link
// ----------------------------------------------------------------------

module cpk_mem_arbiter
  import cpk_pkg::*;
#(
  parameter bit W_OVERLAP = 1'b1
) (
  input  logic                                 clk_core,
  input  logic                                 clk_mem,
  input  logic                                 rst_core_sync_n,
  input  logic                                 rst_mem_sync_n,
  output logic                                 core_rst_n,
  input  logic                                 test_mode,
  input  logic                                 scan_en,

  // Bank write requests and data
  input  logic [NUM_BANKS-1:0]                 bank_aw_valid,
  input  logic [NUM_BANKS-1:0][ADDR_BITS-1:0]  bank_aw_addr,
  input  logic [NUM_BANKS-1:0][1:0]            bank_aw_len,
  output logic [NUM_BANKS-1:0]                 bank_aw_credit,
  output logic [NUM_BANKS-1:0]                 bank_w_gnt,
  input  logic                                 w_valid,
  input  logic [DATA_BITS-1:0]                 w_data,
  input  logic [STRB_BITS-1:0]                 w_strb,
  input  logic                                 w_last,
  output logic [NUM_BANKS-1:0]                 bank_b_valid,
  output logic [1:0]                           b_resp,

  // Bank read requests and data
  input  logic [NUM_BANKS-1:0]                 bank_ar_valid,
  input  logic [NUM_BANKS-1:0][ADDR_BITS-1:0]  bank_ar_addr,
  input  logic [NUM_BANKS-1:0][1:0]            bank_ar_len,
  input  logic [NUM_BANKS-1:0]                 bank_ar_last,
  input  logic [NUM_BANKS-1:0]                 bank_ar_null,
  output logic [NUM_BANKS-1:0]                 bank_ar_credit,
  input  logic [NUM_BANKS-1:0]                 bank_cr_valid,
  input  logic [NUM_BANKS-1:0][ADDR_BITS-1:0]  bank_cr_addr,
  output logic [NUM_BANKS-1:0]                 bank_cr_credit,
  output logic [NUM_BANKS-1:0]                 r_valid,
  output logic [NUM_BANKS-1:0]                 r_ctl_valid,
  output logic [DATA_BITS-1:0]                 r_data,
  output logic [1:0]                           r_resp,
  output logic                                 r_last,
  output logic                                 r_null,

  // Map cache
  input  logic                                 ro_valid,
  input  logic [1:0]                           ro_bank,
  output logic                                 ro_ready,
  input  logic                                 mw_aw_valid,
  input  logic [ADDR_BITS-1:0]                 mw_aw_addr,
  input  logic [1:0]                           mw_aw_len,
  output logic                                 mw_aw_ready,
  input  logic                                 mw_w_valid,
  input  logic [DATA_BITS-1:0]                 mw_w_data,
  input  logic [STRB_BITS-1:0]                 mw_w_strb,
  input  logic                                 mw_w_last,
  output logic                                 mw_w_ready,
  output logic                                 mw_b_valid,
  output logic [1:0]                           mw_b_resp,
  input  logic                                 mr_ar_valid,
  input  logic [ADDR_BITS-1:0]                 mr_ar_addr,
  output logic                                 mr_ar_ready,
  output logic                                 mr_r_valid,
  output logic [DATA_BITS-1:0]                 mr_r_data,
  output logic [1:0]                           mr_r_resp,

  // Read merge credits
  input  logic                                 credit_skip,
  input  logic                                 credit_pop,

  // AXI4 master
  output logic [3:0]                           m_axi_awid,
  output logic [ADDR_BITS-1:0]                 m_axi_awaddr,
  output logic [7:0]                           m_axi_awlen,
  output logic [2:0]                           m_axi_awsize,
  output logic [1:0]                           m_axi_awburst,
  output logic                                 m_axi_awvalid,
  input  logic                                 m_axi_awready,
  output logic [DATA_BITS-1:0]                 m_axi_wdata,
  output logic [STRB_BITS-1:0]                 m_axi_wstrb,
  output logic                                 m_axi_wlast,
  output logic                                 m_axi_wvalid,
  input  logic                                 m_axi_wready,
  input  logic [3:0]                           m_axi_bid,
  input  logic [1:0]                           m_axi_bresp,
  input  logic                                 m_axi_bvalid,
  output logic                                 m_axi_bready,
  output logic [3:0]                           m_axi_arid,
  output logic [ADDR_BITS-1:0]                 m_axi_araddr,
  output logic [7:0]                           m_axi_arlen,
  output logic [2:0]                           m_axi_arsize,
  output logic [1:0]                           m_axi_arburst,
  output logic                                 m_axi_arvalid,
  input  logic                                 m_axi_arready,
  input  logic [3:0]                           m_axi_rid,
  input  logic [DATA_BITS-1:0]                 m_axi_rdata,
  input  logic [1:0]                           m_axi_rresp,
  input  logic                                 m_axi_rlast,
  input  logic                                 m_axi_rvalid,
  output logic                                 m_axi_rready
);

  localparam int W_DEPTH      = 16;
  localparam int Q_DEPTH      = 8;
  localparam int ROUTE_DEPTH  = 16;
  localparam int W_POINTER    = 5;
  localparam int Q_POINTER    = 4;
  localparam int W_WIDTH      = DATA_BITS + STRB_BITS + 1;
  localparam int R_WIDTH      = DATA_BITS + 6;
  localparam int A_WIDTH      = ADDR_BITS + 6;
  localparam int SOURCES      = NUM_BANKS + 1;
  localparam int MAP_SOURCE   = NUM_BANKS;
  localparam int COUNT_BITS   = 10;
  localparam int READ_BITS    = 9;
  localparam int RECORD_DEPTH = SOURCES;

  // One-hot round-robin pick of the first request above the last
  // winner, else of the first request
  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] last);
    logic [7:0] upper;
    round_robin = '0;
    for (int index = 0; index < 8; index++) begin
      upper[index] = request[index] && (index > int'(last));
    end
    for (int index = 7; index >= 0; index--) begin
      if ((upper != '0) ? upper[index] : request[index]) begin
        round_robin = 8'(1) << index;
      end
    end
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    encode = '0;
    for (int index = 0; index < 8; index++) begin
      if (one_hot[index]) begin
        encode = 3'(index);
      end
    end
  endfunction

  // Counters step by one, selected late by their enables. A write count
  // covers the port's 511 outstanding writes plus the bursts held in the
  // AW and B crossing FIFOs, so it needs 10 bits. Read counts keep 9.
  function automatic logic [COUNT_BITS-1:0] step(input logic [COUNT_BITS-1:0] value,
                                                 input logic up, input logic down);
    case ({up, down})
      2'b10:   step = value + COUNT_BITS'(1);
      2'b01:   step = value - COUNT_BITS'(1);
      default: step = value;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Link state
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    CORE_RESET_REQUEST,
    CORE_RESET_CLEAR,
    CORE_WAIT_ACK_LOW,
    CORE_RUN,
    CORE_ANSWER
  } core_state_t;

  core_state_t state;
  core_state_t state_next;
  core_state_t state_update;
  logic        reset_request;
  logic        mem_down;
  logic        mem_ack;
  logic        mem_down_synced;
  logic        mem_ack_synced;
  logic        mem_reset_n_synced;
  logic        mem_down_seen;
  logic        mem_ack_seen;
  logic        mem_reset_n_seen;
  logic        core_down;
  logic        core_ack;
  logic        not_running;
  logic        core_released;
  logic        core_clear;
  logic        mem_clear;
  logic        link_run;
  logic        answering;
  logic        answer_entry;

  cpk_sync u_mem_down_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (mem_down),
    .q     (mem_down_synced)
  );

  cpk_sync u_mem_ack_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (mem_ack),
    .q     (mem_ack_synced)
  );

  cpk_sync u_mem_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_mem_sync_n),
    .q     (mem_reset_n_synced)
  );

  // The extra stage lets every pointer bit that changed before a link
  // flag settle before the flag is acted on.
  always_ff @(posedge clk_core) begin
    mem_down_seen    <= mem_down_synced;
    mem_ack_seen     <= mem_ack_synced;
    mem_reset_n_seen <= mem_reset_n_synced;
  end

  assign reset_request = !rst_core_sync_n;

  always_comb begin
    state_next = state;
    case (state)
      CORE_RESET_REQUEST: begin
        if (mem_ack_seen && !reset_request) begin
          state_next = CORE_RESET_CLEAR;
        end
      end
      CORE_RESET_CLEAR: begin
        state_next = reset_request ? CORE_RESET_REQUEST : CORE_WAIT_ACK_LOW;
      end
      CORE_WAIT_ACK_LOW: begin
        if (!mem_ack_seen) begin
          if (reset_request) begin
            state_next = CORE_RESET_REQUEST;
          end else if (mem_down_seen) begin
            state_next = CORE_ANSWER;
          end else begin
            state_next = CORE_RUN;
          end
        end
      end
      CORE_RUN: begin
        if (mem_down_seen) begin
          state_next = CORE_ANSWER;
        end
      end
      CORE_ANSWER: begin
        if (!mem_down_seen) begin
          state_next = CORE_RUN;
        end
      end
      default: begin
        state_next = CORE_RESET_REQUEST;
      end
    endcase
  end

  // A reset is taken at once unless this side is waiting for the memory
  // side to lower an acknowledge of an earlier handshake. Leaving that
  // state early would let a stale acknowledge start the next handshake.
  always_comb begin
    if (reset_request && (!mem_reset_n_seen || !mem_ack_seen)) begin
      state_update = CORE_RESET_REQUEST;
    end else begin
      state_update = state_next;
    end
  end

  always_ff @(posedge clk_core) begin
    state         <= state_update;
    core_released <= (state_update == CORE_WAIT_ACK_LOW) || (state_update == CORE_RUN) ||
                     (state_update == CORE_ANSWER);
    core_down     <= (state == CORE_RESET_REQUEST) || (state == CORE_RESET_CLEAR);
    not_running   <= state != CORE_RUN;
    core_ack      <= mem_down_seen && not_running;
  end

  assign core_rst_n   = rst_core_sync_n && core_released;
  assign core_clear   = (state == CORE_RESET_CLEAR) || (state == CORE_ANSWER);
  assign link_run     = core_rst_n && (state == CORE_RUN) && !mem_down_seen;
  assign answering    = core_rst_n && ((state == CORE_ANSWER) || ((state == CORE_RUN) && mem_down_seen));
  assign answer_entry = core_rst_n && (state == CORE_RUN) && mem_down_seen;

  // ----------------------------------------------------------------------
  // Crossing FIFOs
  // ----------------------------------------------------------------------

  logic                 w_push;
  logic [W_WIDTH-1:0]   w_push_data;
  logic                 w_moved;
  logic [W_POINTER-1:0] w_read_pointer;
  logic [W_WIDTH-1:0]   w_head;
  logic [W_POINTER-1:0] w_write_pointer;
  logic                 w_pop;
  logic                 aw_push;
  logic [A_WIDTH-1:0]   aw_push_data;
  logic [Q_POINTER-1:0] aw_released;
  logic [A_WIDTH-1:0]   aw_head;
  logic [1:0]           aw_head_len;
  logic [Q_POINTER-1:0] aw_count;
  logic [Q_POINTER-1:0] aw_arrived;
  logic                 aw_pop;
  logic                 ar_push;
  logic [A_WIDTH-1:0]   ar_push_data;
  logic [Q_POINTER-1:0] ar_space;
  logic [A_WIDTH-1:0]   ar_head;
  logic [Q_POINTER-1:0] ar_count;
  logic [Q_POINTER-1:0] ar_arrived;
  logic                 ar_pop;
  logic                 b_push;
  logic [5:0]           b_entry;
  logic [Q_POINTER-1:0] b_space;
  logic [Q_POINTER-1:0] b_released;
  logic [5:0]           b_head;
  logic [Q_POINTER-1:0] b_count;
  logic                 b_pop;
  logic                 r_push;
  logic [R_WIDTH-1:0]   r_entry;
  logic [Q_POINTER-1:0] r_space;
  logic [Q_POINTER-1:0] r_released;
  logic [R_WIDTH-1:0]   r_head;
  logic [Q_POINTER-1:0] r_count;
  logic                 r_pop;

  cpk_async_fifo #(
    .WIDTH      (W_WIDTH),
    .DEPTH      (W_DEPTH),
    .CLOCK_GATE (1'b1)
  ) u_w_fifo (
    .scan_en          (scan_en),
    .wr_clk           (clk_core),
    .wr_clear         (core_clear),
    .wr_push          (w_push),
    .wr_data          (w_push_data),
    .wr_space         (),
    .wr_released      (),
    .wr_moved         (w_moved),
    .wr_read_pointer  (w_read_pointer),
    .rd_clk           (clk_mem),
    .rd_clear         (mem_clear),
    .rd_pop           (w_pop),
    .rd_data          (w_head),
    .rd_head_tag      (),
    .rd_count         (),
    .rd_arrived       (),
    .rd_write_pointer (w_write_pointer)
  );

  // The AW word carries its burst length on top, where the FIFO's head
  // tag register samples it for the release check on clk_mem.
  cpk_async_fifo #(
    .WIDTH        (A_WIDTH),
    .DEPTH        (Q_DEPTH),
    .CLOCK_GATE   (1'b1),
    .TAG_BITS     (2),
    .TAG_REGISTER (1'b1)
  ) u_aw_fifo (
    .scan_en          (scan_en),
    .wr_clk           (clk_core),
    .wr_clear         (core_clear),
    .wr_push          (aw_push),
    .wr_data          (aw_push_data),
    .wr_space         (),
    .wr_released      (aw_released),
    .wr_moved         (),
    .wr_read_pointer  (),
    .rd_clk           (clk_mem),
    .rd_clear         (mem_clear),
    .rd_pop           (aw_pop),
    .rd_data          (aw_head),
    .rd_head_tag      (aw_head_len),
    .rd_count         (aw_count),
    .rd_arrived       (aw_arrived),
    .rd_write_pointer ()
  );

  cpk_async_fifo #(
    .WIDTH      (A_WIDTH),
    .DEPTH      (Q_DEPTH),
    .CLOCK_GATE (1'b1)
  ) u_ar_fifo (
    .scan_en          (scan_en),
    .wr_clk           (clk_core),
    .wr_clear         (core_clear),
    .wr_push          (ar_push),
    .wr_data          (ar_push_data),
    .wr_space         (ar_space),
    .wr_released      (),
    .wr_moved         (),
    .wr_read_pointer  (),
    .rd_clk           (clk_mem),
    .rd_clear         (mem_clear),
    .rd_pop           (ar_pop),
    .rd_data          (ar_head),
    .rd_head_tag      (),
    .rd_count         (ar_count),
    .rd_arrived       (ar_arrived),
    .rd_write_pointer ()
  );

  cpk_async_fifo #(
    .WIDTH        (6),
    .DEPTH        (Q_DEPTH),
    .CLOCK_GATE   (1'b0),
    .TAG_BITS     (6),
    .TAG_REGISTER (1'b1)
  ) u_b_fifo (
    .scan_en          (scan_en),
    .wr_clk           (clk_mem),
    .wr_clear         (mem_clear),
    .wr_push          (b_push),
    .wr_data          (b_entry),
    .wr_space         (b_space),
    .wr_released      (b_released),
    .wr_moved         (),
    .wr_read_pointer  (),
    .rd_clk           (clk_core),
    .rd_clear         (core_clear),
    .rd_pop           (b_pop),
    .rd_data          (),
    .rd_head_tag      (b_head),
    .rd_count         (b_count),
    .rd_arrived       (),
    .rd_write_pointer ()
  );

  // The whole head word is taken from the tag register, so the read data
  // leaves a flop on its way to the far banks' copies and the map cache.
  cpk_async_fifo #(
    .WIDTH        (R_WIDTH),
    .DEPTH        (Q_DEPTH),
    .CLOCK_GATE   (1'b1),
    .TAG_BITS     (R_WIDTH),
    .TAG_REGISTER (1'b1)
  ) u_r_fifo (
    .scan_en          (scan_en),
    .wr_clk           (clk_mem),
    .wr_clear         (mem_clear),
    .wr_push          (r_push),
    .wr_data          (r_entry),
    .wr_space         (r_space),
    .wr_released      (r_released),
    .wr_moved         (),
    .wr_read_pointer  (),
    .rd_clk           (clk_core),
    .rd_clear         (core_clear),
    .rd_pop           (r_pop),
    .rd_data          (),
    .rd_head_tag      (r_head),
    .rd_count         (r_count),
    .rd_arrived       (),
    .rd_write_pointer ()
  );

  // ----------------------------------------------------------------------
  // Memory side
  // ----------------------------------------------------------------------

  cpk_axi_master u_axi_master (
    .clk_mem         (clk_mem),
    .rst_mem_sync_n  (rst_mem_sync_n),
    .scan_en         (scan_en),
    .core_down       (core_down),
    .core_ack        (core_ack),
    .core_reset_n    (rst_core_sync_n),
    .mem_down        (mem_down),
    .mem_ack         (mem_ack),
    .fifo_clear      (mem_clear),
    .w_head          (w_head),
    .w_write_pointer (w_write_pointer),
    .w_pop           (w_pop),
    .aw_head         (aw_head),
    .aw_head_len     (aw_head_len),
    .aw_count        (aw_count),
    .aw_arrived      (aw_arrived),
    .aw_pop          (aw_pop),
    .ar_head         (ar_head),
    .ar_count        (ar_count),
    .ar_arrived      (ar_arrived),
    .ar_pop          (ar_pop),
    .b_push          (b_push),
    .b_entry         (b_entry),
    .b_space         (b_space),
    .b_released      (b_released),
    .r_push          (r_push),
    .r_entry         (r_entry),
    .r_space         (r_space),
    .r_released      (r_released),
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
  // Bank request queues
  // ----------------------------------------------------------------------

  logic [NUM_BANKS-1:0]                aw_queue_pop;
  logic [NUM_BANKS-1:0][ADDR_BITS+1:0] aw_queue_head;
  logic [NUM_BANKS-1:0][1:0]           aw_queue_count;
  logic [NUM_BANKS-1:0]                ar_queue_pop;
  logic [NUM_BANKS-1:0][ADDR_BITS+3:0] ar_queue_head;
  logic [NUM_BANKS-1:0][1:0]           ar_queue_count;
  logic [NUM_BANKS-1:0]                cr_queue_pop;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0] cr_queue_head;
  logic [NUM_BANKS-1:0]                cr_queue_count;
  logic [NUM_BANKS-1:0][1:0]           aw_credit_held;
  logic [NUM_BANKS-1:0][1:0]           ar_credit_held;
  logic [NUM_BANKS-1:0]                cr_credit_held;
  logic [NUM_BANKS-1:0]                aw_credit_send;
  logic [NUM_BANKS-1:0]                ar_credit_send;
  logic [NUM_BANKS-1:0]                cr_credit_send;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_queue
    cpk_mem_queue #(
      .WIDTH (ADDR_BITS + 2),
      .DEPTH (2)
    ) u_aw_queue (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .push      (bank_aw_valid[bank]),
      .push_data ({bank_aw_len[bank], bank_aw_addr[bank]}),
      .pop       (aw_queue_pop[bank]),
      .head      (aw_queue_head[bank]),
      .count     (aw_queue_count[bank])
    );

    cpk_mem_queue #(
      .WIDTH (ADDR_BITS + 4),
      .DEPTH (2)
    ) u_ar_queue (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .push      (bank_ar_valid[bank]),
      .push_data ({bank_ar_null[bank], bank_ar_last[bank], bank_ar_len[bank], bank_ar_addr[bank]}),
      .pop       (ar_queue_pop[bank]),
      .head      (ar_queue_head[bank]),
      .count     (ar_queue_count[bank])
    );

    cpk_mem_queue #(
      .WIDTH (ADDR_BITS),
      .DEPTH (1)
    ) u_cr_queue (
      .clk       (clk_core),
      .rst_n     (core_rst_n),
      .push      (bank_cr_valid[bank]),
      .push_data (bank_cr_addr[bank]),
      .pop       (cr_queue_pop[bank]),
      .head      (cr_queue_head[bank]),
      .count     (cr_queue_count[bank])
    );

    // Credits are held back while answering for a memory reset, so no
    // new request reaches a queue until the memory side is back.
    assign aw_credit_send[bank] = !answering && ((aw_credit_held[bank] != 2'd0) || aw_queue_pop[bank]);
    assign ar_credit_send[bank] = !answering && ((ar_credit_held[bank] != 2'd0) || ar_queue_pop[bank]);
    assign cr_credit_send[bank] = !answering && (cr_credit_held[bank] || cr_queue_pop[bank]);

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        aw_credit_held[bank] <= 2'd0;
        ar_credit_held[bank] <= 2'd0;
        cr_credit_held[bank] <= 1'b0;
        bank_aw_credit[bank] <= 1'b0;
        bank_ar_credit[bank] <= 1'b0;
        bank_cr_credit[bank] <= 1'b0;
      end else begin
        aw_credit_held[bank] <= aw_credit_held[bank] + 2'(aw_queue_pop[bank]) - 2'(aw_credit_send[bank]);
        ar_credit_held[bank] <= ar_credit_held[bank] + 2'(ar_queue_pop[bank]) - 2'(ar_credit_send[bank]);
        cr_credit_held[bank] <= (cr_credit_held[bank] || cr_queue_pop[bank]) && !cr_credit_send[bank];
        bank_aw_credit[bank] <= aw_credit_send[bank];
        bank_ar_credit[bank] <= ar_credit_send[bank];
        bank_cr_credit[bank] <= cr_credit_send[bank];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Write grant
  // ----------------------------------------------------------------------

  // Grants are spaced by the burst length, so the granted streams follow
  // each other on the merged bus without overlap. This relies on every
  // bank starting its stream a fixed time after its grant, without gaps.
  logic [NUM_BANKS-1:0]       bank_fits;
  logic [NUM_BANKS-1:0]       bank_candidate;
  logic [SOURCES-1:0]         w_candidate;
  logic [SOURCES-1:0]         w_candidate_forced;
  logic [SOURCES-1:0][1:0]    source_len;
  logic [NUM_BANKS-1:0]       bank_busy;
  logic                       map_busy;
  logic [1:0]                 gap_count;
  logic                       slot_free;
  logic [W_POINTER-1:0]       w_credit;
  logic [Q_POINTER-1:0]       aw_credit;
  logic [2:0]                 w_last_source;
  logic                       grant;
  logic [2:0]                 grant_source;
  logic [7:0]                 grant_one_hot;
  logic [7:0]                 grant_forced_one_hot;
  logic                       grant_reserve;
  logic [1:0]                 grant_len;
  logic [ADDR_BITS-1:0]       map_aw_addr;
  logic [4:0]                 record_head;
  logic [2:0]                 record_count;
  logic                       record_pop;
  logic                       map_eligible;

  // An entry seen leaving the FIFO this cycle counts at once, which
  // saves a cycle in the loop that keeps the W channel busy.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_w_candidate
    assign source_len[bank]     = aw_queue_head[bank][ADDR_BITS +: 2];
    assign bank_fits[bank]      = (W_POINTER'(source_len[bank]) < w_credit) ||
                                  (w_moved && (W_POINTER'(source_len[bank]) <= w_credit));
    assign bank_candidate[bank] = slot_free && (aw_queue_count[bank] != 2'd0) && !bank_busy[bank] &&
                                  (answering || (link_run && (aw_credit != '0) && bank_fits[bank]));
  end

  assign source_len[MAP_SOURCE] = mw_aw_len;

  assign slot_free    = (record_count != 3'(RECORD_DEPTH)) && (gap_count == 2'd0) &&
                        (W_OVERLAP || (record_count == 3'd0));

  // The map is offered a grant only with room for a 4-beat burst, so
  // mw_aw_ready does not depend on mw_aw_len.
  assign map_eligible = link_run && slot_free && !map_busy && (aw_credit != '0) &&
                        ((w_credit >= W_POINTER'(4)) || (w_moved && (w_credit >= W_POINTER'(3))));

  assign w_candidate        = {map_eligible && mw_aw_valid, bank_candidate};
  assign w_candidate_forced = {map_eligible, bank_candidate};

  assign grant_one_hot        = round_robin(8'(w_candidate), w_last_source);
  assign grant_forced_one_hot = round_robin(8'(w_candidate_forced), w_last_source);
  assign grant                = grant_one_hot != '0;
  assign grant_source         = encode(grant_one_hot);
  assign mw_aw_ready          = grant_forced_one_hot[MAP_SOURCE];

  always_comb begin
    grant_len = '0;
    for (int source = 0; source < SOURCES; source++) begin
      grant_len = grant_len | (grant_one_hot[source] ? source_len[source] : 2'd0);
    end
  end

  // The grant leaves without a register here because the spine registers
  // it at once. One cycle less from grant to beat keeps W busy.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_w_gnt
    assign bank_w_gnt[bank] = grant_one_hot[bank];
  end

  assign grant_reserve = grant && link_run;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bank_busy     <= '0;
      map_busy      <= 1'b0;
      gap_count     <= 2'd0;
      w_last_source <= 3'(MAP_SOURCE);
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (grant_one_hot[bank]) begin
          bank_busy[bank] <= 1'b1;
        end else if (aw_queue_pop[bank]) begin
          bank_busy[bank] <= 1'b0;
        end
      end
      if (grant_one_hot[MAP_SOURCE]) begin
        map_busy <= 1'b1;
      end else if (record_pop && (record_head[4:2] == 3'(MAP_SOURCE))) begin
        map_busy <= 1'b0;
      end
      if (grant) begin
        gap_count     <= grant_len;
        w_last_source <= grant_source;
      end else if (gap_count != 2'd0) begin
        gap_count <= gap_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (grant_one_hot[MAP_SOURCE]) begin
      map_aw_addr <= mw_aw_addr;
    end
  end

  // W and AW space is reserved at the grant. The W offset is the credit
  // less the read pointer already counted. The read pointer comes from the
  // register after the Gray decode, one cycle behind the synchronizer, so
  // the new credit adds one when w_moved shows an entry gone meanwhile.
  // Both results are formed from registers and w_moved only selects, which
  // keeps the decode and the adders off the synchronizer's path and the
  // credit as it was while at most one entry leaves per cycle.
  logic [W_POINTER-1:0] w_offset;
  logic [W_POINTER-1:0] w_credit_base;
  logic [W_POINTER-1:0] w_credit_still;
  logic [W_POINTER-1:0] w_credit_moved;
  logic [W_POINTER-1:0] w_reserve;
  logic [Q_POINTER-1:0] aw_credit_base;

  assign w_credit_base  = w_offset + w_read_pointer;
  assign w_reserve      = grant_reserve ? W_POINTER'(grant_len) + W_POINTER'(1) : '0;
  assign aw_credit_base = aw_credit + aw_released;

  always_comb begin
    w_credit_still = w_credit_base;
    w_credit_moved = w_credit_base + W_POINTER'(1);
    if (grant_reserve) begin
      case (grant_len)
        2'd0: begin
          w_credit_still = w_credit_base - W_POINTER'(1);
          w_credit_moved = w_credit_base;
        end
        2'd1: begin
          w_credit_still = w_credit_base - W_POINTER'(2);
          w_credit_moved = w_credit_base - W_POINTER'(1);
        end
        2'd2: begin
          w_credit_still = w_credit_base - W_POINTER'(3);
          w_credit_moved = w_credit_base - W_POINTER'(2);
        end
        default: begin
          w_credit_still = w_credit_base - W_POINTER'(4);
          w_credit_moved = w_credit_base - W_POINTER'(3);
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      w_offset  <= W_POINTER'(W_DEPTH);
      w_credit  <= W_POINTER'(W_DEPTH);
      aw_credit <= Q_POINTER'(Q_DEPTH);
    end else begin
      w_offset  <= w_offset - w_reserve;
      w_credit  <= w_moved ? w_credit_moved : w_credit_still;
      aw_credit <= aw_credit_base - Q_POINTER'(grant_reserve);
    end
  end

  // ----------------------------------------------------------------------
  // Write beats
  // ----------------------------------------------------------------------

  logic [2:0]           discard_count;
  logic [2:0]           discard_base;
  logic [2:0]           record_source;
  logic [1:0]           record_len;
  logic                 record_valid;
  logic                 record_is_map;
  logic                 record_discard;
  logic                 beat;
  logic                 beat_last;
  logic [1:0]           beat_count;
  logic [ADDR_BITS-1:0] record_addr;
  logic [SOURCES-1:0]   write_done;
  logic [SOURCES-1:0]   write_local;

  cpk_mem_queue #(
    .WIDTH (5),
    .DEPTH (RECORD_DEPTH)
  ) u_record_queue (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .push      (grant),
    .push_data ({grant_source, grant_len}),
    .pop       (record_pop),
    .head      (record_head),
    .count     (record_count)
  );

  assign record_source  = record_head[4:2];
  assign record_len     = record_head[1:0];
  assign record_valid   = record_count != 3'd0;
  assign record_is_map  = record_source == 3'(MAP_SOURCE);
  assign record_discard = (discard_count != 3'd0) || !link_run;
  assign discard_base   = answer_entry ? record_count : discard_count;
  assign mw_w_ready     = core_rst_n && record_valid && record_is_map;
  assign beat           = record_is_map ? (mw_w_valid && mw_w_ready) : (w_valid && record_valid && core_rst_n);
  assign beat_last      = beat && (beat_count == record_len);
  assign record_pop     = beat_last;
  assign record_addr    = record_is_map ? map_aw_addr : aw_queue_head[record_source[1:0]][ADDR_BITS-1:0];

  assign w_push       = beat && !record_discard;
  assign w_push_data  = record_is_map ? {beat_last, mw_w_strb, mw_w_data} : {beat_last, w_strb, w_data};
  assign aw_push      = beat_last && !record_discard;
  assign aw_push_data = {record_len, 1'b0, record_source, record_addr};

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_aw_pop
    assign aw_queue_pop[bank] = beat_last && (record_source == 3'(bank));
  end

  for (genvar source = 0; source < SOURCES; source++) begin : g_write_done
    assign write_done[source]  = beat_last && (record_source == 3'(source));
    assign write_local[source] = write_done[source] && record_discard;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      beat_count    <= 2'd0;
      discard_count <= 3'd0;
    end else begin
      if (beat_last) begin
        beat_count <= 2'd0;
      end else if (beat) begin
        beat_count <= beat_count + 2'd1;
      end
      case ({grant && answering, record_pop && (answer_entry || (discard_count != 3'd0))})
        2'b10:   discard_count <= discard_base + 3'd1;
        2'b01:   discard_count <= discard_base - 3'd1;
        default: discard_count <= discard_base;
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Write responses
  // ----------------------------------------------------------------------

  logic [SOURCES-1:0][COUNT_BITS-1:0] write_pending;
  logic [SOURCES-1:0][COUNT_BITS-1:0] write_owed;
  logic [SOURCES-1:0]                 write_owed_any;
  logic [SOURCES-1:0]                 write_answer;
  logic [SOURCES-1:0]                 write_pass;
  logic                               b_head_valid;
  logic [3:0]                         b_head_id;
  logic                               bank_answer;
  logic                               bank_pass;
  logic                               map_answer;
  logic                               map_pass;

  assign b_head_valid = link_run && (b_count != '0);
  assign b_head_id    = b_head[5:2];

  for (genvar source = 0; source < SOURCES; source++) begin : g_write_owed
    assign write_owed_any[source] = write_owed[source] != '0;
  end

  // Answers for one source always go out before its own later responses
  assign bank_answer = |write_owed_any[NUM_BANKS-1:0];
  assign bank_pass   = !bank_answer && b_head_valid && (b_head_id[3:2] == 2'b00);
  assign map_answer  = write_owed_any[MAP_SOURCE];
  assign map_pass    = !map_answer && b_head_valid && (b_head_id == 4'(MAP_SOURCE));
  assign b_pop       = bank_pass || map_pass;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_b
    assign write_answer[bank] = bank_answer && write_owed_any[bank];
    assign write_pass[bank]   = bank_pass && (b_head_id[1:0] == 2'(bank));
  end

  assign write_answer[MAP_SOURCE] = map_answer;
  assign write_pass[MAP_SOURCE]   = map_pass;

  // Pending counts the writes still to be answered. Owed counts the
  // oldest of them, which are answered here with SLVERR.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_pending <= '0;
      write_owed    <= '0;
      bank_b_valid  <= '0;
      b_resp        <= RESP_OKAY;
      mw_b_valid    <= 1'b0;
      mw_b_resp     <= RESP_OKAY;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        write_pending[source] <= step(write_pending[source], write_done[source],
                                      write_pass[source] || write_answer[source]);
        write_owed[source]    <= step(answer_entry ? write_pending[source] : write_owed[source],
                                      write_local[source], write_answer[source]);
      end
      bank_b_valid <= write_answer[NUM_BANKS-1:0] | write_pass[NUM_BANKS-1:0];
      b_resp       <= bank_answer ? RESP_SLVERR : b_head[1:0];
      mw_b_valid   <= map_answer || map_pass;
      mw_b_resp    <= map_answer ? RESP_SLVERR : b_head[1:0];
    end
  end

  // ----------------------------------------------------------------------
  // Read issue
  // ----------------------------------------------------------------------

  localparam int READ_SOURCES = NUM_BANKS + 2;
  localparam int PAGE_INDEX   = 0;
  localparam int MAP_INDEX    = NUM_BANKS + 1;

  logic                    ro_push;
  logic                    ro_pop;
  logic [1:0]              ro_head;
  logic [3:0]              ro_count;
  logic [ADDR_BITS+3:0]    page_request;
  logic                    page_null;
  logic                    page_last;
  logic [1:0]              page_len;
  logic                    route_push;
  logic                    route_pop;
  logic [4:0]              route_head;
  logic [4:0]              route_count;
  logic [4:0]              local_count;
  logic [4:0]              local_base;
  logic                    page_candidate;
  logic [NUM_BANKS-1:0]    control_candidate;
  logic [READ_SOURCES-1:0] ar_candidate;
  logic [READ_SOURCES-1:0] ar_candidate_forced;
  logic [2:0]              ar_last_source;
  logic                    issue;
  logic [2:0]              issue_source;
  logic [7:0]              issue_one_hot;
  logic [7:0]              issue_forced_one_hot;
  logic                    real_space;
  logic                    page_issue;
  logic [NUM_BANKS-1:0]    control_issue;
  logic                    map_issue;

  assign ro_ready = core_rst_n && !answering && (ro_count != 4'(READ_OUTSTANDING));
  assign ro_push  = ro_valid && ro_ready;

  cpk_mem_queue #(
    .WIDTH (2),
    .DEPTH (READ_OUTSTANDING)
  ) u_order_queue (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .push      (ro_push),
    .push_data (ro_bank),
    .pop       (ro_pop),
    .head      (ro_head),
    .count     (ro_count)
  );

  assign page_request = ar_queue_head[ro_head];
  assign page_null    = page_request[ADDR_BITS+3];
  assign page_last    = page_request[ADDR_BITS+2];
  assign page_len     = page_request[ADDR_BITS +: 2];
  assign real_space   = link_run && (ar_space != '0);

  // Page reads are issued only for the bank at the head of the read order
  assign page_candidate = (ro_count != 4'd0) && (ar_queue_count[ro_head] != 2'd0) &&
                          (route_count != 5'(ROUTE_DEPTH)) &&
                          (answering || (link_run && (page_null || (ar_space != '0))));

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_control_candidate
    assign control_candidate[bank] = cr_queue_count[bank] && (answering || real_space);
  end

  assign ar_candidate        = {real_space && mr_ar_valid, control_candidate, page_candidate};
  assign ar_candidate_forced = {real_space, control_candidate, page_candidate};

  assign issue_one_hot        = round_robin(8'(ar_candidate), ar_last_source);
  assign issue_forced_one_hot = round_robin(8'(ar_candidate_forced), ar_last_source);
  assign issue                = issue_one_hot != '0;
  assign issue_source         = encode(issue_one_hot);
  assign mr_ar_ready          = issue_forced_one_hot[MAP_INDEX];
  assign page_issue           = issue_one_hot[PAGE_INDEX];
  assign map_issue            = issue_one_hot[MAP_INDEX];
  assign ro_pop               = page_issue && page_last;
  assign route_push           = page_issue;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_control_issue
    assign control_issue[bank] = issue_one_hot[bank+1];
    assign cr_queue_pop[bank]  = control_issue[bank];
    assign ar_queue_pop[bank]  = page_issue && (ro_head == 2'(bank));
  end

  always_comb begin
    ar_push      = 1'b0;
    ar_push_data = {4'd0, page_len, page_request[ADDR_BITS-1:0]};
    if (page_issue) begin
      ar_push = link_run && !page_null;
    end else if (map_issue) begin
      ar_push      = 1'b1;
      ar_push_data = {4'(MAP_SOURCE), 2'd0, mr_ar_addr};
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (control_issue[bank]) begin
          ar_push      = link_run;
          ar_push_data = {4'd8 + 4'(bank), 2'd0, cr_queue_head[bank]};
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ar_last_source <= 3'(MAP_INDEX);
    end else if (issue) begin
      ar_last_source <= issue_source;
    end
  end

  // ----------------------------------------------------------------------
  // Read data routing
  // ----------------------------------------------------------------------

  logic                                 r_head_valid;
  logic [3:0]                           r_head_id;
  logic [1:0]                           r_head_resp;
  logic [1:0]                           route_bank;
  logic [1:0]                           route_len;
  logic                                 route_null;
  logic                                 route_valid;
  logic                                 route_local;
  logic                                 route_last;
  logic [1:0]                           route_beat;
  logic [3:0]                           merge_credits;
  logic                                 merge_ok;
  logic                                 control_pass;
  logic                                 page_pass;
  logic                                 inject;
  logic                                 control_answer;
  logic                                 map_read_answer;
  logic                                 map_read_pass;
  logic                                 route_advance;
  logic [NUM_BANKS-1:0][READ_BITS-1:0]  control_pending;
  logic [NUM_BANKS-1:0][READ_BITS-1:0]  control_owed;
  logic [NUM_BANKS-1:0]                 control_owed_any;
  logic [READ_BITS-1:0]                 map_read_pending;
  logic [READ_BITS-1:0]                 map_read_owed;

  cpk_mem_queue #(
    .WIDTH (5),
    .DEPTH (ROUTE_DEPTH)
  ) u_route_queue (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .push      (route_push),
    .push_data ({ro_head, page_null ? 2'd0 : page_len, page_null}),
    .pop       (route_pop),
    .head      (route_head),
    .count     (route_count)
  );

  assign r_head_valid = link_run && (r_count != '0);
  assign r_head_id    = r_head[R_WIDTH-1 -: 4];
  assign r_head_resp  = r_head[R_WIDTH-5 -: 2];
  assign route_bank   = route_head[4:3];
  assign route_len    = route_head[2:1];
  assign route_null   = route_head[0];
  assign route_valid  = route_count != 5'd0;
  assign route_local  = local_count != 5'd0;
  assign local_base   = answer_entry ? route_count : local_count;
  assign route_last   = route_null || (route_beat == route_len);
  assign merge_ok     = merge_credits != 4'd0;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_control_owed
    assign control_owed_any[bank] = control_owed[bank] != '0;
  end

  // One beat a cycle on the bank read bus, ordered per requester
  assign control_pass    = r_head_valid && (r_head_id[3:2] == 2'b10) && !control_owed_any[r_head_id[1:0]];
  assign page_pass       = !control_pass && r_head_valid && (r_head_id == 4'd0) && route_valid &&
                           !route_local && !route_null && merge_ok;
  assign inject          = core_rst_n && !control_pass && !page_pass && route_valid &&
                           (route_local || route_null) && merge_ok;
  assign control_answer  = core_rst_n && !control_pass && !page_pass && !inject && (|control_owed_any);
  assign map_read_answer = core_rst_n && (map_read_owed != '0);
  assign map_read_pass   = !map_read_answer && r_head_valid && (r_head_id == 4'(MAP_SOURCE));
  assign r_pop           = control_pass || page_pass || map_read_pass;
  assign route_advance   = page_pass || inject;
  assign route_pop       = route_advance && route_last;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_r_valid
    assign r_valid[bank]     = route_advance && (route_bank == 2'(bank));
    assign r_ctl_valid[bank] = (control_pass && (r_head_id[1:0] == 2'(bank))) ||
                               (control_answer && control_owed_any[bank]);
  end

  // Synthetic and answered beats carry whatever the FIFO head holds
  assign r_data = r_head[DATA_BITS-1:0];

  always_comb begin
    if (page_pass || control_pass) begin
      r_resp = r_head_resp;
    end else if (inject && route_null) begin
      r_resp = RESP_OKAY;
    end else begin
      r_resp = RESP_SLVERR;
    end
  end

  assign r_last     = route_advance ? route_last : 1'b1;
  assign r_null     = inject && route_null;
  assign mr_r_valid = map_read_answer || map_read_pass;
  assign mr_r_data  = r_head[DATA_BITS-1:0];
  assign mr_r_resp  = map_read_pass ? r_head_resp : RESP_SLVERR;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      route_beat    <= 2'd0;
      local_count   <= 5'd0;
      merge_credits <= 4'(READ_MERGE_DEPTH);
    end else begin
      if (route_pop) begin
        route_beat <= 2'd0;
      end else if (route_advance) begin
        route_beat <= route_beat + 2'd1;
      end
      case ({route_push && answering, route_pop && (answer_entry || route_local)})
        2'b10:   local_count <= local_base + 5'd1;
        2'b01:   local_count <= local_base - 5'd1;
        default: local_count <= local_base;
      endcase
      case (2'(credit_skip) + 2'(credit_pop))
        2'd2:    merge_credits <= route_advance ? merge_credits + 4'd1 : merge_credits + 4'd2;
        2'd1:    merge_credits <= route_advance ? merge_credits : merge_credits + 4'd1;
        default: merge_credits <= route_advance ? merge_credits - 4'd1 : merge_credits;
      endcase
    end
  end

  // Control and map read counts, kept like the write counts
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      control_pending  <= '0;
      control_owed     <= '0;
      map_read_pending <= '0;
      map_read_owed    <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        control_pending[bank] <= READ_BITS'(step(COUNT_BITS'(control_pending[bank]), control_issue[bank],
                                                 (control_pass && (r_head_id[1:0] == 2'(bank))) ||
                                                 (control_answer && control_owed_any[bank])));
        control_owed[bank]    <= READ_BITS'(step(COUNT_BITS'(answer_entry ? control_pending[bank] :
                                                                            control_owed[bank]),
                                                 control_issue[bank] && !link_run,
                                                 control_answer && control_owed_any[bank]));
      end
      map_read_pending <= READ_BITS'(step(COUNT_BITS'(map_read_pending), map_issue,
                                          map_read_pass || map_read_answer));
      map_read_owed    <= READ_BITS'(step(COUNT_BITS'(answer_entry ? map_read_pending : map_read_owed),
                                          1'b0, map_read_answer));
    end
  end

endmodule
