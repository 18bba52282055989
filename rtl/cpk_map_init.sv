// ----------------------------------------------------------------------
// cpk_map_init.sv
// Map invalidation and map table clear after reset
// ----------------------------------------------------------------------

module cpk_map_init
  import cpk_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  output logic                 sram_write,
  output logic [7:0]           sram_addr,

  output logic                 aw_valid,
  output logic [ADDR_BITS-1:0] aw_addr,
  input  logic                 aw_ready,
  output logic                 w_valid,
  output logic                 w_last,
  input  logic                 w_ready,
  input  logic                 b_valid,
  input  logic [1:0]           b_resp,

  output logic                 retry,
  output logic                 done
);

  // ----------------------------------------------------------------
  // Row invalidation
  // ----------------------------------------------------------------

  logic [8:0] row;

  assign sram_write = ~row[8];
  assign sram_addr  = row[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
    end else if (!row[8]) begin
      row <= row + 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Table clear
  // ----------------------------------------------------------------

  // An error response stops new bursts. Once every burst sent has its
  // response, sending restarts at the first failed burst, so the bursts
  // after it are written twice. Writing zero twice is harmless.
  // next_burst advances when the address is taken, so it gives the address
  // of the burst being sent.
  logic [10:0] next_burst;
  logic [10:0] next_response;
  logic [10:0] first_error;
  logic        error_seen;
  logic [1:0]  beats_left;
  logic        start;
  logic        drained;

  assign start   = ~error_seen & ~next_burst[10] & ~aw_valid & ~w_valid;
  assign drained = (next_response == next_burst) & ~aw_valid & ~w_valid;
  assign w_last  = (beats_left == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_burst    <= '0;
      next_response <= '0;
      error_seen    <= 1'b0;
      aw_valid      <= 1'b0;
      w_valid       <= 1'b0;
      beats_left    <= '0;
      retry         <= 1'b0;
    end else begin
      retry <= 1'b0;

      // Burst start
      if (start) begin
        aw_valid   <= 1'b1;
        w_valid    <= 1'b1;
        beats_left <= 2'd3;
      end else begin
        if (aw_valid && aw_ready) begin
          aw_valid   <= 1'b0;
          next_burst <= next_burst + 1'b1;
        end
        if (w_valid && w_ready) begin
          beats_left <= beats_left - 1'b1;
          if (w_last) begin
            w_valid <= 1'b0;
          end
        end
      end

      // Responses
      if (b_valid) begin
        next_response <= next_response + 1'b1;
        if (b_resp != RESP_OKAY) begin
          retry      <= 1'b1;
          error_seen <= 1'b1;
        end
      end

      // Rewind
      if (error_seen && drained && !b_valid) begin
        error_seen    <= 1'b0;
        next_burst    <= first_error;
        next_response <= first_error;
      end
    end
  end

  assign aw_addr = MAP_TABLE_BASE | {16'd0, next_burst[9:0], 8'd0};

  // First failed burst, read only while error_seen is set
  logic error_clk;

  cpk_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (b_valid && b_resp != RESP_OKAY && !error_seen),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    first_error <= next_response;
  end

  // ----------------------------------------------------------------
  // Done
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (row[8] && next_response[10] && next_burst[10] && !error_seen && !b_valid) begin
      done <= 1'b1;
    end
  end

endmodule
