// ----------------------------------------------------------------------
// cpk_read_merge.sv
// Read stream output queue and register responses
// ----------------------------------------------------------------------

module cpk_read_merge
  import cpk_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Merged read-out bus
  input  logic                 rd_valid,
  input  logic                 rd_skip,
  input  logic [DATA_BITS-1:0] rd_data,
  input  logic [STRB_BITS-1:0] rd_keep,
  input  logic                 rd_last,
  input  logic [USER_BITS-1:0] rd_user,

  // Register read response
  input  logic                 regrsp_valid,
  input  logic [5:0]           regrsp_addr,
  input  logic [31:0]          regrsp_data,
  output logic                 regrsp_ready,

  // Read stream
  output logic [DATA_BITS-1:0] m_axis_rd_tdata,
  output logic [STRB_BITS-1:0] m_axis_rd_tkeep,
  output logic                 m_axis_rd_tlast,
  output logic [USER_BITS-1:0] m_axis_rd_tuser,
  output logic                 m_axis_rd_tvalid,
  input  logic                 m_axis_rd_tready,

  // Credits and packet count
  output logic                 credit_pop,
  output logic                 credit_skip,
  output logic                 read_done
);

  localparam int PTR_BITS = $clog2(READ_MERGE_DEPTH);

  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic [STRB_BITS-1:0] keep;
    logic                 last;
    logic [USER_BITS-1:0] user;
  } beat_t;

  // ----------------------------------------------------------------------
  // Beat queue
  // ----------------------------------------------------------------------

  beat_t               queue [READ_MERGE_DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic                push;
  logic                pop;
  beat_t               in_beat;

  // Every beat is written without a full check. The arbiter sends a read
  // beat only against a credit, so at most eight page beats are inside.
  assign push = rd_valid;

  assign in_beat.data = rd_data;
  assign in_beat.keep = rd_keep;
  assign in_beat.last = rd_last;
  assign in_beat.user = rd_user;

  for (genvar entry = 0; entry < READ_MERGE_DEPTH; entry++) begin : g_entry
    logic  entry_clk;
    beat_t stored;

    cpk_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_beat;
    end

    assign queue[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(push);
      read_ptr  <= read_ptr + PTR_BITS'(pop);
      count     <= count + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
    end
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  // A register response goes out only between packets, so at_boundary
  // remembers whether the last beat sent had tlast. The decoder is told
  // only once the response has left on the stream, which keeps the request
  // port closed until then, and response_sent stops a second copy meanwhile.
  beat_t response_beat;
  beat_t out_beat;
  logic  at_boundary;
  logic  response_sent;
  logic  select_response;
  logic  out_free;
  logic  take_response;
  logic  load;
  logic  out_is_response;
  logic  out_clk;

  assign response_beat.data = {{(DATA_BITS-32){1'b0}}, regrsp_data};
  assign response_beat.keep = STRB_BITS'(16'h000F);
  assign response_beat.last = 1'b1;
  assign response_beat.user = {KIND_REGISTER, 8'd0, regrsp_addr, 16'd4};

  assign select_response = at_boundary & regrsp_valid & !response_sent;
  assign out_free        = !m_axis_rd_tvalid | m_axis_rd_tready;
  assign take_response   = out_free & select_response;
  assign pop             = out_free & !select_response & (count != '0);
  assign load            = take_response | pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_rd_tvalid <= 1'b0;
      at_boundary      <= 1'b1;
      out_is_response  <= 1'b0;
      response_sent    <= 1'b0;
      regrsp_ready     <= 1'b0;
    end else begin
      if (out_free) begin
        m_axis_rd_tvalid <= load;
      end
      if (load) begin
        at_boundary     <= take_response | queue[read_ptr].last;
        out_is_response <= take_response;
      end
      if (take_response) begin
        response_sent <= 1'b1;
      end else if (regrsp_ready) begin
        response_sent <= 1'b0;
      end
      regrsp_ready <= m_axis_rd_tvalid & m_axis_rd_tready & out_is_response;
    end
  end

  // Sideband is reset so that no stream output is unknown after reset
  cpk_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat.data <= select_response ? response_beat.data : queue[read_ptr].data;
    if (!rst_n) begin
      out_beat.keep <= '0;
      out_beat.last <= 1'b0;
      out_beat.user <= '0;
    end else if (select_response) begin
      out_beat.keep <= response_beat.keep;
      out_beat.last <= response_beat.last;
      out_beat.user <= response_beat.user;
    end else begin
      out_beat.keep <= queue[read_ptr].keep;
      out_beat.last <= queue[read_ptr].last;
      out_beat.user <= queue[read_ptr].user;
    end
  end

  assign m_axis_rd_tdata = out_beat.data;
  assign m_axis_rd_tkeep = out_beat.keep;
  assign m_axis_rd_tlast = out_beat.last;
  assign m_axis_rd_tuser = out_beat.user;

  // ----------------------------------------------------------------------
  // Credits and packet count
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pop  <= 1'b0;
      credit_skip <= 1'b0;
      read_done   <= 1'b0;
    end else begin
      credit_pop  <= m_axis_rd_tvalid & m_axis_rd_tready & !out_is_response;
      credit_skip <= rd_skip;
      read_done   <= rd_valid & rd_last;
    end
  end

endmodule
