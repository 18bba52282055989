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

  // The queue has one entry less than the merge has credits. A page beat
  // stays in the queue only while both output slots are full, and one of
  // them then holds a page beat, so no more than seven are ever queued.
  localparam int QUEUE_ENTRIES = READ_MERGE_DEPTH - 1;
  localparam int PTR_BITS      = $clog2(QUEUE_ENTRIES);

  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic [STRB_BITS-1:0] keep;
    logic                 last;
    logic [USER_BITS-1:0] user;
  } beat_t;

  // ----------------------------------------------------------------------
  // Beat queue
  // ----------------------------------------------------------------------

  beat_t               queue [QUEUE_ENTRIES];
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

  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_entry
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
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(QUEUE_ENTRIES - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_BITS'(QUEUE_ENTRIES - 1)) ? '0 : read_ptr + 1'b1;
      end
      count     <= count + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
    end
  end

  // ----------------------------------------------------------------------
  // Output slots
  // ----------------------------------------------------------------------

  // Two output slots are filled and emptied in turn. A slot is loaded only
  // while its registered valid is low, so m_axis_rd_tready reaches the valid
  // flags and the slot select alone, never a clock-gate enable or a wide
  // register. Full rate needs both slots.
  // A register response goes out only between packets, so at_boundary
  // remembers whether the last beat loaded had tlast. The decoder is told
  // only once the response has left on the stream, which keeps the request
  // port closed until then, and response_sent stops a second copy meanwhile.
  localparam int BEAT_BITS     = $bits(beat_t);
  localparam int SELECT_COPIES = 16;

  beat_t                    response_beat;
  beat_t                    next_beat;
  beat_t                    slot_beat [2];
  beat_t                    out_beat;
  logic [SELECT_COPIES-1:0] read_select;
  logic [1:0]               slot_valid;
  logic [1:0]               slot_response;
  logic                     read_slot;
  logic                     write_slot;
  logic                     at_boundary;
  logic                     response_sent;
  logic                     select_response;
  logic                     slot_free;
  logic                     take_response;
  logic                     load;
  logic                     handshake;

  assign response_beat.data = {{(DATA_BITS-32){1'b0}}, regrsp_data};
  assign response_beat.keep = STRB_BITS'(16'h000F);
  assign response_beat.last = 1'b1;
  assign response_beat.user = {KIND_REGISTER, 8'd0, regrsp_addr, 16'd4};

  assign select_response = at_boundary & regrsp_valid & !response_sent;
  assign slot_free       = !slot_valid[write_slot];
  assign take_response   = slot_free & select_response;
  assign pop             = slot_free & !select_response & (count != '0);
  assign load            = take_response | pop;
  assign next_beat       = select_response ? response_beat : queue[read_ptr];
  assign handshake       = m_axis_rd_tvalid & m_axis_rd_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid    <= '0;
      slot_response <= '0;
      read_slot     <= 1'b0;
      read_select   <= '0;
      write_slot    <= 1'b0;
      at_boundary   <= 1'b1;
      response_sent <= 1'b0;
      regrsp_ready  <= 1'b0;
    end else begin
      if (handshake) begin
        slot_valid[read_slot] <= 1'b0;
        read_slot             <= !read_slot;
        read_select           <= ~read_select;
      end
      if (load) begin
        slot_valid[write_slot]    <= 1'b1;
        slot_response[write_slot] <= take_response;
        write_slot                <= !write_slot;
        at_boundary               <= take_response | queue[read_ptr].last;
      end
      if (take_response) begin
        response_sent <= 1'b1;
      end else if (regrsp_ready) begin
        response_sent <= 1'b0;
      end
      regrsp_ready <= handshake & slot_response[read_slot];
    end
  end

  // Sideband is reset so that no stream output is unknown after reset
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic  slot_clk;
    beat_t stored;

    cpk_clock_gate u_gate (
      .clk         (clk),
      .enable      ((load & write_slot == 1'(slot)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored.data <= next_beat.data;
      if (!rst_n) begin
        stored.keep <= '0;
        stored.last <= 1'b0;
        stored.user <= '0;
      end else begin
        stored.keep <= next_beat.keep;
        stored.last <= next_beat.last;
        stored.user <= next_beat.user;
      end
    end

    assign slot_beat[slot] = stored;
  end

  // The stream select is kept in sixteen copies of read_slot, each driving
  // a slice of the output multiplexer, so the outputs do not wait for one
  // flip-flop to drive all of it
  for (genvar bit_index = 0; bit_index < BEAT_BITS; bit_index++) begin : g_out_bit
    assign out_beat[bit_index] = read_select[bit_index % SELECT_COPIES] ? slot_beat[1][bit_index]
                                                                        : slot_beat[0][bit_index];
  end

  assign m_axis_rd_tvalid = slot_valid[read_slot];
  assign m_axis_rd_tdata  = out_beat.data;
  assign m_axis_rd_tkeep  = out_beat.keep;
  assign m_axis_rd_tlast  = out_beat.last;
  assign m_axis_rd_tuser  = out_beat.user;

  // ----------------------------------------------------------------------
  // Credits and packet count
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pop  <= 1'b0;
      credit_skip <= 1'b0;
      read_done   <= 1'b0;
    end else begin
      credit_pop  <= handshake & !slot_response[read_slot];
      credit_skip <= rd_skip;
      read_done   <= rd_valid & rd_last;
    end
  end

endmodule
