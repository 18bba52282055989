// ----------------------------------------------------------------------
// cpk_axi_master.sv
// AXI4 master and link control on clk_mem
// ----------------------------------------------------------------------

module cpk_axi_master
  import cpk_pkg::*;
#(
  parameter  int WRITE_LIMIT = 511,
  parameter  int READ_LIMIT  = 255,
  localparam int W_POINTER   = 5,
  localparam int Q_POINTER   = 4,
  localparam int W_WIDTH     = DATA_BITS + STRB_BITS + 1,
  localparam int R_WIDTH     = DATA_BITS + 6,
  localparam int A_WIDTH     = ADDR_BITS + 6
) (
  input  logic                 clk_mem,
  input  logic                 rst_mem_sync_n,
  input  logic                 scan_en,

  // Link handshake
  input  logic                 core_down,
  input  logic                 core_ack,
  input  logic                 core_reset_n,
  output logic                 mem_down,
  output logic                 mem_ack,
  output logic                 fifo_clear,

  // Crossing FIFOs
  input  logic [W_WIDTH-1:0]   w_head,
  input  logic [W_POINTER-1:0] w_write_pointer,
  output logic                 w_pop,
  input  logic [A_WIDTH-1:0]   aw_head,
  input  logic [1:0]           aw_head_len,
  input  logic [Q_POINTER-1:0] aw_count,
  input  logic [Q_POINTER-1:0] aw_arrived,
  output logic                 aw_pop,
  input  logic [A_WIDTH-1:0]   ar_head,
  input  logic [Q_POINTER-1:0] ar_count,
  input  logic [Q_POINTER-1:0] ar_arrived,
  output logic                 ar_pop,
  output logic                 b_push,
  output logic [5:0]           b_entry,
  input  logic [Q_POINTER-1:0] b_space,
  input  logic [Q_POINTER-1:0] b_released,
  output logic                 r_push,
  output logic [R_WIDTH-1:0]   r_entry,
  input  logic [Q_POINTER-1:0] r_space,
  input  logic [Q_POINTER-1:0] r_released,

  // AXI4 master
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
  output logic                 m_axi_rready
);

  // ----------------------------------------------------------------------
  // Link state
  // ----------------------------------------------------------------------

  typedef enum logic [2:0] {
    MEM_RESET_REQUEST,
    MEM_RESET_CLEAR,
    MEM_WAIT_ACK_LOW,
    MEM_RUN,
    MEM_DRAIN,
    MEM_DRAIN_CLEAR,
    MEM_ACKED
  } mem_state_t;

  mem_state_t state;
  mem_state_t state_next;
  logic       reset_request;
  logic       core_down_synced;
  logic       core_ack_synced;
  logic       core_reset_n_synced;
  logic       core_down_seen;
  logic       core_ack_seen;
  logic       core_reset_n_seen;
  logic       drained;

  cpk_sync u_core_down_sync (
    .clk   (clk_mem),
    .rst_n (1'b1),
    .d     (core_down),
    .q     (core_down_synced)
  );

  cpk_sync u_core_ack_sync (
    .clk   (clk_mem),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (core_ack_synced)
  );

  cpk_sync u_core_reset_sync (
    .clk   (clk_mem),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_reset_n_synced)
  );

  // The extra stage lets every pointer bit that changed before a link
  // flag settle before the flag is acted on.
  always_ff @(posedge clk_mem) begin
    core_down_seen    <= core_down_synced;
    core_ack_seen     <= core_ack_synced;
    core_reset_n_seen <= core_reset_n_synced;
  end

  assign reset_request = !rst_mem_sync_n;

  always_comb begin
    state_next = state;
    case (state)
      MEM_RESET_REQUEST: begin
        if (core_ack_seen && !reset_request) begin
          state_next = MEM_RESET_CLEAR;
        end
      end
      MEM_RESET_CLEAR: begin
        state_next = reset_request ? MEM_RESET_REQUEST : MEM_WAIT_ACK_LOW;
      end
      MEM_WAIT_ACK_LOW: begin
        if (!core_ack_seen) begin
          if (reset_request) begin
            state_next = MEM_RESET_REQUEST;
          end else if (core_down_seen) begin
            state_next = MEM_DRAIN;
          end else begin
            state_next = MEM_RUN;
          end
        end
      end
      MEM_RUN: begin
        if (core_down_seen) begin
          state_next = MEM_DRAIN;
        end
      end
      MEM_DRAIN: begin
        if (drained) begin
          state_next = MEM_DRAIN_CLEAR;
        end
      end
      MEM_DRAIN_CLEAR: begin
        state_next = MEM_ACKED;
      end
      MEM_ACKED: begin
        if (!core_down_seen) begin
          state_next = MEM_RUN;
        end
      end
      default: begin
        state_next = MEM_RESET_REQUEST;
      end
    endcase
  end

  // A reset is taken at once unless this side is waiting for the core
  // to lower an acknowledge of an earlier handshake. Leaving that state
  // early would let a stale acknowledge start the next handshake.
  always_ff @(posedge clk_mem) begin
    if (reset_request && (!core_reset_n_seen || !core_ack_seen)) begin
      state <= MEM_RESET_REQUEST;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk_mem) begin
    mem_down <= (state == MEM_RESET_REQUEST) || (state == MEM_RESET_CLEAR);
    mem_ack  <= state == MEM_ACKED;
  end

  // The clear is held while acknowledged, because the core side clears
  // its own pointers only after it sees the acknowledge. Counts taken in
  // between would start from pointers that are about to jump.
  assign fifo_clear = (state == MEM_RESET_CLEAR) || (state == MEM_DRAIN_CLEAR) || (state == MEM_ACKED);

  // ----------------------------------------------------------------------
  // Write address and data
  // ----------------------------------------------------------------------

  logic                 run;
  logic                 streaming;
  logic [W_POINTER-1:0] unreleased_offset;
  logic [W_POINTER-1:0] unreleased_now;
  logic [W_POINTER-1:0] released;
  logic [W_POINTER-1:0] aw_beats;
  logic                 aw_load;
  logic                 aw_valid;
  logic                 aw_output_load;
  logic                 aw_spare_valid;
  logic [3:0]           aw_spare_id;
  logic [1:0]           aw_spare_len;
  logic [ADDR_BITS-1:0] aw_spare_addr;
  logic                 w_valid;
  logic [8:0]           write_outstanding;
  logic [7:0]           read_outstanding;
  logic                 b_fire;
  logic                 r_fire;

  assign run       = (state == MEM_RUN) && rst_mem_sync_n;
  assign streaming = ((state == MEM_RUN) || (state == MEM_DRAIN)) && rst_mem_sync_n;
  assign aw_beats  = W_POINTER'(aw_head_len) + W_POINTER'(1);

  // An AW leaves only when every beat of its burst is in the W FIFO. The
  // offset is the count of unreleased beats less the write pointer already
  // seen, so the current count takes one adder after the synchronizer.
  // The burst length comes from the FIFO's head tag register, which keeps
  // the clk_core storage off this path. The AW then goes through a
  // two-entry slice, so the pop waits for a free spare entry and never
  // for m_axi_awready.
  assign unreleased_now = unreleased_offset + w_write_pointer;
  assign aw_load = run && ((aw_count | aw_arrived) != '0) &&
                   (unreleased_now > W_POINTER'(aw_head_len)) && !aw_spare_valid &&
                   (write_outstanding != 9'(WRITE_LIMIT));
  assign aw_pop  = aw_load;

  // AW output slice
  assign aw_output_load = !aw_valid || m_axi_awready;
  assign w_pop   = streaming && (released != '0) && (!w_valid || m_axi_wready);

  always_ff @(posedge clk_mem) begin
    if (fifo_clear) begin
      unreleased_offset <= '0;
      released          <= '0;
    end else begin
      unreleased_offset <= unreleased_offset - (aw_load ? aw_beats : '0);
      released          <= released + (aw_load ? aw_beats : '0) - W_POINTER'(w_pop);
    end
  end

  always_ff @(posedge clk_mem) begin
    if (!rst_mem_sync_n) begin
      aw_valid       <= 1'b0;
      aw_spare_valid <= 1'b0;
      w_valid        <= 1'b0;
    end else begin
      if (aw_output_load) begin
        aw_valid <= aw_spare_valid || aw_load;
      end
      if (aw_spare_valid) begin
        aw_spare_valid <= !aw_output_load;
      end else begin
        aw_spare_valid <= aw_load && !aw_output_load;
      end
      if (w_pop) begin
        w_valid <= 1'b1;
      end else if (m_axi_wready) begin
        w_valid <= 1'b0;
      end
    end
  end

  // The valids are masked by the reset itself, so none is seen in the
  // cycle in which the reset reaches these flops.
  assign m_axi_awvalid = aw_valid && rst_mem_sync_n;
  assign m_axi_wvalid  = w_valid && rst_mem_sync_n;

  // Address and last bits are reset so that no control output is unknown
  // after reset. Data and strobes are not.
  always_ff @(posedge clk_mem) begin
    if (!rst_mem_sync_n) begin
      m_axi_awid   <= '0;
      m_axi_awlen  <= '0;
      m_axi_awaddr <= '0;
      m_axi_wlast  <= 1'b0;
    end else begin
      if (aw_output_load && aw_spare_valid) begin
        m_axi_awid   <= aw_spare_id;
        m_axi_awlen  <= {6'd0, aw_spare_len};
        m_axi_awaddr <= aw_spare_addr;
      end else if (aw_output_load && aw_load) begin
        m_axi_awid   <= aw_head[ADDR_BITS +: 4];
        m_axi_awlen  <= {6'd0, aw_head[A_WIDTH-1 -: 2]};
        m_axi_awaddr <= aw_head[ADDR_BITS-1:0];
      end
      if (w_pop) begin
        m_axi_wlast <= w_head[W_WIDTH-1];
      end
    end
  end

  always_ff @(posedge clk_mem) begin
    if (aw_load && !aw_output_load) begin
      aw_spare_id   <= aw_head[ADDR_BITS +: 4];
      aw_spare_len  <= aw_head[A_WIDTH-1 -: 2];
      aw_spare_addr <= aw_head[ADDR_BITS-1:0];
    end
  end

  logic w_clk;

  cpk_clock_gate u_w_gate (
    .clk         (clk_mem),
    .enable      (w_pop),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    {m_axi_wstrb, m_axi_wdata} <= w_head[W_WIDTH-2:0];
  end

  assign m_axi_awsize  = 3'd6;
  assign m_axi_awburst = 2'b01;

  // ----------------------------------------------------------------------
  // Read address
  // ----------------------------------------------------------------------

  logic ar_load;
  logic ar_valid;

  assign ar_load = run && ((ar_count | ar_arrived) != '0) && (!ar_valid || m_axi_arready) &&
                   (read_outstanding != 8'(READ_LIMIT));
  assign ar_pop  = ar_load;

  always_ff @(posedge clk_mem) begin
    if (!rst_mem_sync_n) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
    end else if (m_axi_arready) begin
      ar_valid <= 1'b0;
    end
  end

  assign m_axi_arvalid = ar_valid && rst_mem_sync_n;

  always_ff @(posedge clk_mem) begin
    if (!rst_mem_sync_n) begin
      m_axi_arid   <= '0;
      m_axi_arlen  <= '0;
      m_axi_araddr <= '0;
    end else if (ar_load) begin
      m_axi_arid   <= ar_head[A_WIDTH-1 -: 4];
      m_axi_arlen  <= {6'd0, ar_head[ADDR_BITS +: 2]};
      m_axi_araddr <= ar_head[ADDR_BITS-1:0];
    end
  end

  assign m_axi_arsize  = 3'd6;
  assign m_axi_arburst = 2'b01;

  // ----------------------------------------------------------------------
  // Responses
  // ----------------------------------------------------------------------

  // Responses are pushed while running and dropped while draining after
  // a core reset. The ready outputs come straight from flops.
  logic [Q_POINTER-1:0] b_space_next;
  logic [Q_POINTER-1:0] r_space_next;

  assign b_fire  = m_axi_bvalid && m_axi_bready;
  assign r_fire  = m_axi_rvalid && m_axi_rready;
  assign b_push  = b_fire && run;
  assign b_entry = {m_axi_bid, m_axi_bresp};

  // R beats are registered at the pins and pushed a cycle later, because
  // the R FIFO's words stand across the hub from the port, whose budget
  // leaves no time for that run. A beat taken in the last running cycle
  // is dropped with the others of the drain.
  logic r_taken;
  logic r_held;

  assign r_taken = r_fire && run;
  assign r_push  = r_held && run;

  always_ff @(posedge clk_mem) begin
    if (!rst_mem_sync_n) begin
      r_held <= 1'b0;
    end else begin
      r_held <= r_taken;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (r_fire) begin
      r_entry <= {m_axi_rid, m_axi_rresp, m_axi_rdata};
    end
  end

  assign b_space_next = b_space + b_released - Q_POINTER'(b_push);
  assign r_space_next = r_space + r_released - Q_POINTER'(r_push) - Q_POINTER'(r_taken);

  always_ff @(posedge clk_mem) begin
    if (!rst_mem_sync_n) begin
      m_axi_bready <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_bready <= ((state_next == MEM_RUN) && (b_space_next != '0)) || (state_next == MEM_DRAIN);
      m_axi_rready <= ((state_next == MEM_RUN) && (r_space_next != '0)) || (state_next == MEM_DRAIN);
    end
  end

  // Outstanding bursts
  // A response is counted off a cycle after it is taken, because the port's
  // input budget leaves no time for the count's adder. The count is then
  // one too high for a cycle, which only holds an AW back.
  logic b_taken;

  always_ff @(posedge clk_mem) begin
    if (!rst_mem_sync_n) begin
      write_outstanding <= '0;
      read_outstanding  <= '0;
      b_taken           <= 1'b0;
    end else begin
      b_taken           <= b_fire;
      write_outstanding <= write_outstanding + 9'(aw_load) - 9'(b_taken);
      read_outstanding  <= read_outstanding + 8'(ar_load) - 8'(r_fire && m_axi_rlast);
    end
  end

  assign drained = (write_outstanding == '0) && !b_taken && (read_outstanding == '0) && (released == '0) &&
                   !aw_valid && !aw_spare_valid && !w_valid && !ar_valid;

endmodule
