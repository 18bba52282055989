// ----------------------------------------------------------------------
// cpk_read_splicer.sv
// Bank page reads, body and tail rejoined
// ----------------------------------------------------------------------

module cpk_read_splicer
  import cpk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             bank_id,

  // Reads from the map
  input  logic                   read_valid,
  input  logic [PAGE_BITS-1:0]   read_page,
  input  map_entry_t             read_entry,
  output logic                   read_finished,

  // Page-read requests
  output logic                   mem_ar_valid,
  output logic [ADDR_BITS-1:0]   mem_ar_addr,
  output logic [1:0]             mem_ar_len,
  output logic                   mem_ar_last,
  output logic                   mem_ar_null,
  input  logic                   mem_ar_credit,

  // Page-read beats
  input  logic                   mem_r_valid,
  input  logic [DATA_BITS-1:0]   mem_r_data,
  input  logic [1:0]             mem_r_resp,
  input  logic                   mem_r_last,
  input  logic                   mem_r_null,

  // Read-out
  output logic                   rd_valid,
  output logic                   rd_skip,
  output logic [DATA_BITS-1:0]   rd_data,
  output logic [STRB_BITS-1:0]   rd_keep,
  output logic                   rd_last,
  output logic [USER_BITS-1:0]   rd_user,
  output logic                   evt_read_error
);

  localparam int QUEUE_DEPTH = 8;

  // Source beat numbers within a page run from 0 to 72
  typedef logic [6:0] beat_t;

  typedef struct packed {
    logic [PAGE_BITS-1:0] page;
    map_entry_t           entry;
    logic                 null_read;
    logic                 extra;
    beat_t                body_beats;
    beat_t                tail_start;
    beat_t                data_last;
    beat_t                final_beat;
    beat_t                used_first;
    beat_t                used_last;
  } read_t;

  // ------------------------------------------------------------------
  // Read intake and beat plan
  // ------------------------------------------------------------------

  logic                   in_valid;
  logic [PAGE_BITS-1:0]   in_page;
  map_entry_t             in_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_page  <= read_page;
    in_entry <= read_entry;
  end

  // Tail source beats are numbered after the body. Output k of the tail
  // needs slot bytes up to O + 64k + 63, so with a nonzero offset within
  // the beat it leaves in the slot of tail beat s + k + 1. Where that is
  // past the slot's eighth beat, an extra one-beat burst of the slot's
  // last beat is requested to give the last output its cycle.
  //
  // The last output leaves with the page's final source beat, from data
  // held since beat data_last. A read then ends on the read stream only
  // after it has left the queue, which the outstanding-read credit needs.
  logic                   plan_null;
  logic [3:0]             plan_units;
  logic [8:0]             plan_tail;
  logic                   plan_has_tail;
  logic [2:0]             plan_start_beat;
  logic                   plan_offset_split;
  logic [3:0]             plan_tail_beats;
  logic [9:0]             plan_tail_end;
  logic                   plan_extra;
  beat_t                  plan_body;
  beat_t                  plan_tail_start;
  read_t                  plan;

  assign plan_null         = !in_entry.mapped || (in_entry.len == '0);
  assign plan_units        = in_entry.len[12:9];
  assign plan_tail         = in_entry.len[8:0];
  assign plan_has_tail     = plan_tail != '0;
  assign plan_start_beat   = in_entry.tail_offset[8:6];
  assign plan_offset_split = in_entry.tail_offset[5:0] != '0;
  assign plan_tail_beats   = {1'b0, plan_tail[8:6]} + {3'd0, plan_tail[5:0] != '0};
  assign plan_tail_end     = {1'b0, in_entry.tail_offset} + {1'b0, plan_tail} - 10'd1;
  assign plan_extra        = plan_has_tail && plan_offset_split && (({1'b0, plan_start_beat} + plan_tail_beats) == 4'd8);
  assign plan_body         = plan_units[3] ? 7'd64 : {1'b0, plan_units[2:0], 3'd0};
  assign plan_tail_start   = plan_body + {4'd0, plan_start_beat} + {6'd0, plan_offset_split};

  always_comb begin
    plan.page       = in_page;
    plan.entry      = in_entry;
    plan.null_read  = plan_null;
    plan.extra      = plan_extra;
    plan.body_beats = plan_body;
    plan.tail_start = plan_tail_start;
    plan.used_first = plan_body + {4'd0, plan_start_beat};
    if (plan_null) begin
      plan.body_beats = '0;
      plan.tail_start = '0;
      plan.data_last  = '0;
      plan.final_beat = '0;
      plan.used_first = '0;
      plan.used_last  = '0;
    end else if (plan_has_tail) begin
      plan.data_last  = plan_tail_start + {3'd0, plan_tail_beats} - 7'd1;
      plan.final_beat = plan_body + 7'd7 + {6'd0, plan_extra};
      plan.used_last  = plan_body + {3'd0, plan_tail_end[9:6]};
    end else begin
      plan.data_last  = plan_body - 7'd1;
      plan.final_beat = plan_body - 7'd1;
      plan.used_last  = plan_body - 7'd1;
    end
  end

  // ------------------------------------------------------------------
  // Read queue
  // ------------------------------------------------------------------

  read_t                  queue [QUEUE_DEPTH];
  logic [3:0]             write_pointer;
  logic [3:0]             issue_pointer;
  logic [3:0]             beat_pointer;
  logic                   page_issued;
  logic                   read_done;

  // One clock gate per queue entry
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic entry_clk;

    cpk_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid && (write_pointer[2:0] == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    read_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= plan;
    end

    assign queue[slot] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      beat_pointer  <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (page_issued) begin
        issue_pointer <= issue_pointer + 4'd1;
      end
      if (read_done) begin
        beat_pointer <= beat_pointer + 4'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Burst requests
  // ------------------------------------------------------------------

  read_t                  issue_read;

  assign issue_read = queue[issue_pointer[2:0]];

  cpk_splice_issue u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .bank_id       (bank_id),
    .page_pending  (issue_pointer != write_pointer),
    .page_entry    (issue_read.entry),
    .page_null     (issue_read.null_read),
    .page_extra    (issue_read.extra),
    .page_issued   (page_issued),
    .mem_ar_valid  (mem_ar_valid),
    .mem_ar_addr   (mem_ar_addr),
    .mem_ar_len    (mem_ar_len),
    .mem_ar_last   (mem_ar_last),
    .mem_ar_null   (mem_ar_null),
    .mem_ar_credit (mem_ar_credit)
  );

  // ------------------------------------------------------------------
  // Beat decode
  // ------------------------------------------------------------------

  read_t                  beat_read;
  beat_t                  beat_number;
  logic                   error_seen;
  logic                   in_gap;
  logic                   out_valid;
  logic                   out_last;
  logic                   final_beat;
  logic                   tail_beat;
  logic                   load_data;
  logic                   advance;
  logic                   byte_used;
  logic                   marked;
  logic [1:0]             kind;
  logic [LEN_BITS-1:0]    user_len;
  logic [1:0]             unit_select;
  logic [4:0]             byte_shift;
  logic [USER_BITS-1:0]   user;

  assign beat_read = queue[beat_pointer[2:0]];

  assign in_gap     = (beat_number >= beat_read.body_beats) && (beat_number < beat_read.tail_start);
  assign out_valid  = ((beat_number < beat_read.data_last) && !in_gap) || final_beat;
  assign out_last   = final_beat;
  assign load_data  = beat_number <= beat_read.data_last;
  assign advance    = tail_beat && (beat_number < beat_read.data_last);
  assign final_beat = beat_number == beat_read.final_beat;
  assign tail_beat  = beat_number >= beat_read.body_beats;

  // Only beats that hold page bytes can mark the packet
  assign byte_used = !beat_read.null_read
                  && (beat_number <= beat_read.used_last)
                  && !((beat_number >= beat_read.body_beats) && (beat_number < beat_read.used_first));
  assign marked    = error_seen || (byte_used && (mem_r_resp != RESP_OKAY));
  assign read_done = mem_r_valid && final_beat;

  always_comb begin
    kind        = marked ? KIND_ERROR : KIND_PAGE;
    user_len    = beat_read.entry.len;
    unit_select = 2'd2;
    byte_shift  = '0;
    if (beat_read.null_read) begin
      kind     = KIND_UNMAPPED;
      user_len = '0;
    end
    if (tail_beat && (beat_read.entry.tail_offset[5:0] != '0)) begin
      unit_select = {1'b0, beat_read.entry.tail_offset[5]};
      byte_shift  = beat_read.entry.tail_offset[4:0];
    end
  end

  assign user = {kind, beat_read.page, 3'b000, user_len};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_number   <= '0;
      error_seen    <= 1'b0;
      read_finished <= 1'b0;
    end else begin
      read_finished <= read_done;
      if (mem_r_valid) begin
        if (final_beat) begin
          beat_number <= '0;
          error_seen  <= 1'b0;
        end else begin
          beat_number <= beat_number + 7'd1;
          error_seen  <= marked;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Data path
  // ------------------------------------------------------------------

  cpk_splice_align u_align (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .beat_valid     (mem_r_valid),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .load_data      (load_data),
    .advance        (advance),
    .unit_select    (unit_select),
    .byte_shift     (byte_shift),
    .last_bytes     (beat_read.entry.len[5:0]),
    .null_beat      (beat_read.null_read),
    .user           (user),
    .error_event    (out_valid && out_last && marked),
    .data           (mem_r_data),
    .rd_valid       (rd_valid),
    .rd_skip        (rd_skip),
    .rd_data        (rd_data),
    .rd_keep        (rd_keep),
    .rd_last        (rd_last),
    .rd_user        (rd_user),
    .evt_read_error (evt_read_error)
  );

endmodule
