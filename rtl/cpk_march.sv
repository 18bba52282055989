// ----------------------------------------------------------------------
// cpk_march.sv
// March C- engine for a group of SRAMs
// ----------------------------------------------------------------------

module cpk_march #(
  parameter int WIDE_COUNT   = 4,
  parameter int NARROW_COUNT = 4,
  localparam int NARROW_BITS = (NARROW_COUNT > 0) ? 32 * NARROW_COUNT : 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // Run control
  input  logic                      run,
  output logic                      done,
  output logic                      fail,

  // Broadcast SRAM test port
  output logic                      sel,
  output logic                      ce,
  output logic                      we,
  output logic [7:0]                addr,
  output logic [127:0]              wdata_wide,
  output logic [31:0]               wdata_narrow,
  input  logic [128*WIDE_COUNT-1:0] rdata_wide,
  input  logic [NARROW_BITS-1:0]    rdata_narrow
);

  localparam int GROUPS = WIDE_COUNT + NARROW_COUNT;

  // Element order: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // ------------------------------------------------------------------
  // Start and stop
  // ------------------------------------------------------------------

  logic                   run_low;
  logic                   busy;
  logic                   sequencing;
  logic [1:0]             drain;
  logic                   start;
  logic [GROUPS-1:0]      compare_fail;

  // A request held high across reset is never taken as a start
  assign start = run && run_low && test_mode && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_low <= 1'b0;
    end else begin
      run_low <= !run;
    end
  end

  // ------------------------------------------------------------------
  // Element sequencer
  // ------------------------------------------------------------------

  logic                   checkerboard;
  logic [2:0]             element;
  logic                   second_op;
  logic [7:0]             address;
  logic                   two_ops;
  logic                   down;
  logic                   element_end;
  logic                   op_read;
  logic                   op_polarity;

  assign two_ops     = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down        = element >= 3'd3;
  assign element_end = down ? (address == 8'd0) : (address == 8'd255);
  assign op_read     = (element != 3'd0) && !second_op;

  // Reads expect 1 in elements 2 and 4, writes store 1 in elements 1 and 3
  always_comb begin
    if (op_read) begin
      op_polarity = (element == 3'd2) || (element == 3'd4);
    end else begin
      op_polarity = (element == 3'd1) || (element == 3'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      sequencing   <= 1'b0;
      drain        <= '0;
      done         <= 1'b0;
      fail         <= 1'b0;
      checkerboard <= 1'b0;
      element      <= '0;
      second_op    <= 1'b0;
      address      <= '0;
    end else if (start) begin
      busy         <= 1'b1;
      sequencing   <= 1'b1;
      done         <= 1'b0;
      fail         <= 1'b0;
      checkerboard <= 1'b0;
      element      <= '0;
      second_op    <= 1'b0;
      address      <= '0;
    end else if (busy && !test_mode) begin
      busy       <= 1'b0;
      sequencing <= 1'b0;
    end else if (busy) begin
      if (sequencing) begin
        if (two_ops && !second_op) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          if (!element_end) begin
            address <= down ? address - 8'd1 : address + 8'd1;
          end else if (element != LAST_ELEMENT) begin
            element <= element + 3'd1;
            address <= (element >= 3'd2) ? 8'd255 : 8'd0;
          end else if (!checkerboard) begin
            checkerboard <= 1'b1;
            element      <= '0;
            address      <= '0;
          end else begin
            sequencing <= 1'b0;
            drain      <= 2'd3;
          end
        end
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
      end else begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (|compare_fail) begin
        fail <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Test port registers
  // ------------------------------------------------------------------

  // Bit i of a checkerboard word is i[0] ^ addr[0]. Every pattern is a
  // pair of bits repeated, even bit first.
  function automatic logic [1:0] pattern(
    input logic use_checkerboard,
    input logic parity,
    input logic polarity
  );
    logic [1:0] pair;
    pair = use_checkerboard ? (2'b10 ^ {2{parity}}) : 2'b00;
    pattern = pair ^ {2{polarity}};
  endfunction

  logic [1:0]             write_pair;
  logic                   a_read;
  logic                   a_polarity;
  logic                   a_parity;
  logic                   a_checkerboard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce             <= 1'b0;
      we             <= 1'b0;
      addr           <= '0;
      write_pair     <= '0;
      a_read         <= 1'b0;
      a_polarity     <= 1'b0;
      a_parity       <= 1'b0;
      a_checkerboard <= 1'b0;
    end else begin
      ce             <= busy && test_mode && sequencing;
      we             <= busy && test_mode && sequencing && !op_read;
      addr           <= address;
      write_pair     <= pattern(checkerboard, address[0], op_polarity);
      a_read         <= busy && test_mode && sequencing && op_read;
      a_polarity     <= op_polarity;
      a_parity       <= address[0];
      a_checkerboard <= checkerboard;
    end
  end

  assign sel          = busy;
  assign wdata_wide   = {64{write_pair}};
  assign wdata_narrow = {16{write_pair}};

  // ------------------------------------------------------------------
  // Read compare
  // ------------------------------------------------------------------

  // Read data leaves the macro one cycle after the read and is registered
  // before the compare, so a read's result is known three cycles after it.
  // The capture registers take the SRAM outputs only on BIST reads, so
  // functional reads do not toggle them.
  logic                      b_read;
  logic                      b_polarity;
  logic                      b_parity;
  logic                      b_checkerboard;
  logic                      c_read;
  logic                      c_polarity;
  logic                      c_parity;
  logic                      c_checkerboard;
  logic [127:0]              c_expected;
  logic [128*WIDE_COUNT-1:0] c_wide;
  logic [NARROW_BITS-1:0]    c_narrow;
  logic [GROUPS-1:0]         mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_read <= 1'b0;
      c_read <= 1'b0;
    end else begin
      b_read <= a_read;
      c_read <= b_read;
    end
  end

  always_ff @(posedge clk) begin
    b_polarity     <= a_polarity;
    b_parity       <= a_parity;
    b_checkerboard <= a_checkerboard;
    c_polarity     <= b_polarity;
    c_parity       <= b_parity;
    c_checkerboard <= b_checkerboard;
    c_wide         <= rdata_wide & {128*WIDE_COUNT{b_read}};
    c_narrow       <= rdata_narrow & {NARROW_BITS{b_read}};
  end

  assign c_expected = {64{pattern(c_checkerboard, c_parity, c_polarity)}};

  for (genvar index = 0; index < WIDE_COUNT; index++) begin : g_wide
    assign mismatch[index] = |(c_wide[128*index +: 128] ^ c_expected);
  end

  for (genvar index = 0; index < NARROW_COUNT; index++) begin : g_narrow
    assign mismatch[WIDE_COUNT + index] = |(c_narrow[32*index +: 32] ^ c_expected[31:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_fail <= '0;
    end else begin
      compare_fail <= c_read ? mismatch : '0;
    end
  end

endmodule
