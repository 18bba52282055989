// ----------------------------------------------------------------------
// cpk_cfg_decode.sv
// Request port decoder, registers and event counters
// ----------------------------------------------------------------------

module cpk_cfg_decode
  import cpk_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 init_done,

  input  logic                 req_valid,
  input  logic [63:0]          req_data,
  output logic                 req_ready,

  output logic                 rq_valid,
  output logic [PAGE_BITS-1:0] rq_page,
  input  logic                 rq_ready,

  output logic [15:0]          flush_cycles,

  input  logic [3:0]           evt_commit,
  input  logic [3:0]           evt_abort,
  input  logic [3:0]           evt_read_error,
  input  logic [3:0]           evt_retry,
  input  logic                 evt_map_retry,
  input  logic                 evt_dropped,

  output logic                 regrsp_valid,
  output logic [5:0]           regrsp_addr,
  output logic [31:0]          regrsp_data,
  input  logic                 regrsp_ready
);

  localparam logic [1:0] OPCODE_READ     = 2'd0;
  localparam logic [1:0] OPCODE_WRITE    = 2'd1;
  localparam logic [1:0] OPCODE_REGISTER = 2'd2;

  // ----------------------------------------------------------------
  // Request buffer
  // ----------------------------------------------------------------

  // Two entries let req_ready come straight from flip-flops at full rate
  // Bits [55:32] are never used, so they are not stored
  logic [39:0] buffer [2];
  logic        buffer_head;
  logic        buffer_tail;
  logic [1:0]  buffer_count;
  logic        register_wait;
  logic        accept;
  logic        pop;
  logic [39:0] head;
  logic [1:0]  opcode;
  logic [5:0]  address;
  logic [31:0] write_data;

  assign req_ready = rst_n & init_done & ~register_wait & ~buffer_count[1];
  assign accept    = req_valid & req_ready;

  assign head       = buffer[buffer_head];
  assign opcode     = head[39:38];
  assign address    = head[37:32];
  assign write_data = head[31:0];

  assign rq_valid = (buffer_count != 2'd0) & (opcode == OPCODE_READ);
  assign rq_page  = head[PAGE_BITS-1:0];
  assign pop      = (buffer_count != 2'd0) & ((opcode != OPCODE_READ) | rq_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
      buffer_count <= '0;
    end else begin
      if (accept) begin
        buffer_tail <= ~buffer_tail;
      end
      if (pop) begin
        buffer_head <= ~buffer_head;
      end
      buffer_count <= buffer_count + {1'b0, accept} - {1'b0, pop};
    end
  end

  // A counter clear is decoded on entry to keep the decode out of the
  // 32-bit counter adders
  logic buffer_clear [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic        slot_clk;
    logic [39:0] slot_data;
    logic        slot_clear;

    cpk_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (accept && buffer_tail == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data  <= {req_data[63:56], req_data[31:0]};
      slot_clear <= (req_data[61:56] == REG_COUNTER_CLEAR);
    end

    assign buffer[slot]       = slot_data;
    assign buffer_clear[slot] = slot_clear;
  end

  // Register read outstanding from acceptance until its response is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_wait <= 1'b0;
    end else if (accept && req_data[63:62] == OPCODE_REGISTER) begin
      register_wait <= 1'b1;
    end else if (regrsp_valid && regrsp_ready) begin
      register_wait <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Writable registers
  // ----------------------------------------------------------------

  logic        write_strobe;
  logic        register_read;
  logic [15:0] flush_value;
  logic [31:0] scratch;
  logic [4:0]  counter_clear;

  assign write_strobe  = pop & (opcode == OPCODE_WRITE);
  assign register_read = pop & (opcode == OPCODE_REGISTER);

  // Reset is part of the gate enables, so both registers still take their
  // reset values behind the gated clock
  logic flush_clk;
  logic scratch_clk;

  cpk_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_strobe && address == REG_FLUSH_CYCLES)),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  cpk_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_strobe && address == REG_SCRATCH)),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge flush_clk) begin
    if (!rst_n) begin
      flush_value <= 16'(FLUSH_CYCLES_RESET);
    end else begin
      flush_value <= write_data[15:0];
    end
  end

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= write_data;
    end
  end

  // Zero reads back as written but times like one
  assign flush_cycles = {flush_value[15:1], flush_value[0] | (flush_value == 16'd0)};

  assign counter_clear = (write_strobe & buffer_clear[buffer_head]) ? write_data[4:0] : 5'd0;

  // ----------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------

  // Event counts are registered before the adders to keep the popcount
  // out of the carry path. A clear keeps the registered events.
  logic [2:0]  increment [5];
  logic [31:0] counter   [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        increment[i] <= '0;
      end
    end else begin
      increment[0] <= 3'(evt_commit[0]) + 3'(evt_commit[1]) + 3'(evt_commit[2]) + 3'(evt_commit[3]);
      increment[1] <= 3'(evt_abort[0]) + 3'(evt_abort[1]) + 3'(evt_abort[2]) + 3'(evt_abort[3]);
      increment[2] <= 3'(evt_dropped);
      increment[3] <= 3'(evt_read_error[0]) + 3'(evt_read_error[1]) + 3'(evt_read_error[2]) + 3'(evt_read_error[3]);
      increment[4] <= 3'(evt_retry[0]) + 3'(evt_retry[1]) + 3'(evt_retry[2]) + 3'(evt_retry[3]) + 3'(evt_map_retry);
    end
  end

  // Each counter is kept as a low half, a high half and the carry between
  // them, which the high half takes one cycle later. The 32-bit sum of
  // one cycle is then two 16-bit sums, and a read adds the carry back.
  for (genvar i = 0; i < 5; i++) begin : g_counter
    logic [15:0] low;
    logic [15:0] high;
    logic        carry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low   <= '0;
        high  <= '0;
        carry <= 1'b0;
      end else if (counter_clear[i]) begin
        low   <= 16'(increment[i]);
        high  <= '0;
        carry <= 1'b0;
      end else begin
        {carry, low} <= {1'b0, low} + 17'(increment[i]);
        high         <= high + 16'(carry);
      end
    end

    assign counter[i] = {high + 16'(carry), low};
  end

  // ----------------------------------------------------------------
  // Register read response
  // ----------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (address)
      REG_ID:              read_value = ID_VALUE;
      REG_FLUSH_CYCLES:    read_value = {16'd0, flush_value};
      REG_SCRATCH:         read_value = scratch;
      REG_PAGES_COMMITTED: read_value = counter[0];
      REG_WRITE_ABORTS:    read_value = counter[1];
      REG_PAGES_DROPPED:   read_value = counter[2];
      REG_READ_ERRORS:     read_value = counter[3];
      REG_META_RETRIES:    read_value = counter[4];
      REG_STATUS:          read_value = {31'd0, init_done};
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regrsp_valid <= 1'b0;
    end else if (register_read) begin
      regrsp_valid <= 1'b1;
    end else if (regrsp_ready) begin
      regrsp_valid <= 1'b0;
    end
  end

  logic response_clk;

  cpk_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (register_read),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    regrsp_addr <= address;
    regrsp_data <= read_value;
  end

endmodule
