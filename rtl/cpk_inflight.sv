// ----------------------------------------------------------------------
// cpk_inflight.sv
// In-order commit and abort of written pages
// ----------------------------------------------------------------------

module cpk_inflight
  import cpk_pkg::*;
  import cpk_bank_pkg::*;
#(
  parameter int ENTRIES    = 32,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Acceptance
  input  logic                         accept,
  input  logic [INDEX_BITS-1:0]        accept_index,

  // Writer results
  input  logic                         writer_done,
  input  logic [INDEX_BITS-1:0]        writer_index,
  input  logic                         writer_dropped,
  input  logic                         writer_tail,
  input  logic [GEN_BITS-1:0]          writer_gen,
  input  logic                         writer_no_body,
  input  logic                         gen_open,
  input  logic [GEN_BITS-1:0]          gen_open_index,

  // Write responses
  input  logic                         body_response,
  input  logic                         image_response,
  input  logic [RECORD_INDEX_BITS-1:0] response_index,
  input  logic                         response_error,
  input  logic                         response_done,

  // Oldest page in flight
  output logic [INDEX_BITS-1:0]        head_index,
  input  logic [PAGE_BITS-1:0]         head_page,
  input  map_entry_t                   head_entry,
  input  logic                         table_busy,

  // Frees of an aborted page
  output logic                         abort_free,
  output logic                         abort_tail,
  input  logic                         abort_free_done,

  // Map requests and acknowledges
  output logic                         map_valid,
  output logic                         map_kind,
  output logic [PAGE_BITS-1:0]         map_page,
  output map_entry_t                   map_entry,
  input  logic                         commit_ack,
  input  logic                         abort_ack,

  output logic                         evt_abort
);

  // ----------------------------------------------------------------------
  // Per-entry progress
  // ----------------------------------------------------------------------

  logic [ENTRIES-1:0]  written;
  logic [ENTRIES-1:0]  dropped;
  logic [ENTRIES-1:0]  has_tail;
  logic [ENTRIES-1:0]  body_done;
  logic [ENTRIES-1:0]  body_error;
  logic [GEN_BITS-1:0] gen [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic here_accept;
    logic here_writer;
    logic here_body;

    assign here_accept = accept && (accept_index == INDEX_BITS'(i));
    assign here_writer = writer_done && (writer_index == INDEX_BITS'(i));
    assign here_body   = body_response && (response_index == RECORD_INDEX_BITS'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        written[i]    <= 1'b0;
        dropped[i]    <= 1'b0;
        has_tail[i]   <= 1'b0;
        body_done[i]  <= 1'b0;
        body_error[i] <= 1'b0;
        gen[i]        <= '0;
      end else if (here_accept) begin
        written[i]    <= 1'b0;
        dropped[i]    <= 1'b0;
        has_tail[i]   <= 1'b0;
        body_done[i]  <= 1'b0;
        body_error[i] <= 1'b0;
      end else begin
        if (here_writer) begin
          written[i]  <= 1'b1;
          dropped[i]  <= writer_dropped;
          has_tail[i] <= writer_tail;
          gen[i]      <= writer_gen;
          if (writer_no_body) begin
            body_done[i] <= 1'b1;
          end
        end
        if (here_body) begin
          if (response_error) begin
            body_error[i] <= 1'b1;
          end
          if (response_done) begin
            body_done[i] <= 1'b1;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Tail images
  // ----------------------------------------------------------------------

  // Images complete in generation order. At most one generation per page
  // in flight is outstanding, so 64 error bits and a 7-bit compare cover
  // every case.
  logic [GEN_BITS-1:0] completed_gen;
  logic [63:0]         gen_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed_gen <= '0;
      gen_error     <= '0;
    end else begin
      if (image_response && response_done) begin
        completed_gen <= completed_gen + GEN_BITS'(1);
      end
      for (int g = 0; g < 64; g++) begin
        if (gen_open && (gen_open_index[5:0] == 6'(g))) begin
          gen_error[g] <= 1'b0;
        end else if (image_response && response_error && (response_index[5:0] == 6'(g))) begin
          gen_error[g] <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Commit check, one cycle ahead
  // ----------------------------------------------------------------------

  logic [INDEX_BITS:0]   flight_count;
  logic                  check_valid;
  logic [INDEX_BITS-1:0] check_index;
  logic                  check_ready;
  logic                  check_error;
  logic                  check_dropped;
  logic                  check_tail;
  logic [GEN_BITS-1:0]   head_gen;
  logic [GEN_BITS-1:0]   gen_distance;
  logic                  tail_written;

  assign head_gen     = gen[head_index];
  assign gen_distance = completed_gen - head_gen;
  assign tail_written = !gen_distance[GEN_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid   <= 1'b0;
      check_index   <= '0;
      check_ready   <= 1'b0;
      check_error   <= 1'b0;
      check_dropped <= 1'b0;
      check_tail    <= 1'b0;
    end else begin
      check_valid   <= flight_count != '0;
      check_index   <= head_index;
      check_ready   <= written[head_index] && body_done[head_index] &&
                       (!has_tail[head_index] || tail_written);
      check_error   <= body_error[head_index] || (has_tail[head_index] && gen_error[head_gen[5:0]]);
      check_dropped <= dropped[head_index];
      check_tail    <= has_tail[head_index];
    end
  end

  // ----------------------------------------------------------------------
  // Map requests
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_FREE,
    COMMIT_WAIT
  } commit_state_t;

  commit_state_t commit_state;
  logic          start;
  logic          acknowledge;
  logic          send_abort;

  assign start       = (commit_state == COMMIT_IDLE) && check_valid && check_ready &&
                       (check_index == head_index) && (flight_count != '0) && !table_busy;
  assign acknowledge = commit_ack || abort_ack;
  assign abort_free  = commit_state == COMMIT_FREE;
  assign abort_tail  = check_tail;
  assign send_abort  = (commit_state == COMMIT_FREE) && abort_free_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state <= COMMIT_IDLE;
      head_index   <= '0;
      flight_count <= '0;
      map_valid    <= 1'b0;
      map_kind     <= MAP_COMMIT;
      evt_abort    <= 1'b0;
    end else begin
      map_valid    <= 1'b0;
      evt_abort    <= 1'b0;
      flight_count <= flight_count + (INDEX_BITS+1)'(accept) - (INDEX_BITS+1)'(acknowledge);
      case (commit_state)
        COMMIT_IDLE: begin
          if (start) begin
            if (check_error || check_dropped) begin
              commit_state <= COMMIT_FREE;
            end else begin
              commit_state <= COMMIT_WAIT;
              map_valid    <= 1'b1;
              map_kind     <= MAP_COMMIT;
            end
          end
        end
        COMMIT_FREE: begin
          if (send_abort) begin
            commit_state <= COMMIT_WAIT;
            map_valid    <= 1'b1;
            map_kind     <= MAP_ABORT;
            evt_abort    <= !check_dropped;
          end
        end
        default: begin
          if (acknowledge) begin
            commit_state <= COMMIT_IDLE;
            head_index   <= (head_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : head_index + INDEX_BITS'(1);
          end
        end
      endcase
    end
  end

  // Request fields, loaded with each request and cleared in reset
  logic request_load;
  logic request_clk;

  assign request_load = (start && !(check_error || check_dropped)) || send_abort;

  cpk_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      map_page  <= '0;
      map_entry <= '0;
    end else begin
      map_page  <= head_page;
      map_entry <= send_abort ? '0 : head_entry;
    end
  end

endmodule
