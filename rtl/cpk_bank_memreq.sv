// ----------------------------------------------------------------------
// cpk_bank_memreq.sv
// Bank write bursts, write responses and control reads
// ----------------------------------------------------------------------

module cpk_bank_memreq
  import cpk_pkg::*;
  import cpk_bank_pkg::*;
#(
  parameter int RECORD_DEPTH = 128
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Body and image bursts from the writer
  input  logic                         body_valid,
  input  logic [ADDR_BITS-1:0]         body_addr,
  input  logic                         body_image,
  input  logic [RECORD_INDEX_BITS-1:0] body_index,
  input  logic                         body_final,
  input  logic [1:0]                   body_len,
  input  logic [5:0]                   body_bytes,
  input  logic [7:0]                   body_row,
  input  logic                         body_buffer,
  output logic                         body_ready,

  // Live-count write-back
  input  logic                         count_valid,
  input  logic [ADDR_BITS-1:0]         count_addr,
  input  logic [COUNT_INDEX_BITS-1:0]  count_index,
  input  logic [4:0]                   count_lane,
  input  logic [COUNT_BITS-1:0]        count_value,
  output logic                         count_ready,

  // Free-list spill
  input  logic                         spill_valid,
  input  logic [ADDR_BITS-1:0]         spill_addr,
  input  logic [1:0]                   spill_class,
  input  logic [16*SLOT_BITS-1:0]      spill_words,
  output logic                         spill_ready,
  output logic                         spill_sent,

  // Write request and data ports
  output logic                         mem_aw_valid,
  output logic [ADDR_BITS-1:0]         mem_aw_addr,
  output logic [1:0]                   mem_aw_len,
  input  logic                         mem_aw_credit,
  input  logic                         mem_w_gnt,
  output logic                         mem_w_valid,
  output logic [DATA_BITS-1:0]         mem_w_data,
  output logic [STRB_BITS-1:0]         mem_w_strb,
  output logic                         mem_w_last,

  // Staging read-out
  output logic                         burst_read,
  output logic [7:0]                   burst_row,
  input  logic                         burst_grant,
  input  logic [DATA_BITS-1:0]         read_data,
  output logic                         ring_row_freed,
  output logic                         ring_busy,
  output logic [1:0]                   image_freed,

  // Write responses
  input  logic                         mem_b_valid,
  input  logic [1:0]                   mem_b_resp,
  output logic                         body_response,
  output logic                         image_response,
  output logic                         count_response,
  output logic                         spill_response,
  output logic [RECORD_INDEX_BITS-1:0] response_index,
  output logic                         response_error,
  output logic                         response_done,

  // Control reads
  input  logic                         count_read_valid,
  input  logic [ADDR_BITS-1:0]         count_read_addr,
  input  logic [COUNT_INDEX_BITS-1:0]  count_read_index,
  output logic                         count_read_ready,
  input  logic                         list_read_valid,
  input  logic [ADDR_BITS-1:0]         list_read_addr,
  output logic                         list_read_ready,
  output logic                         mem_cr_valid,
  output logic [ADDR_BITS-1:0]         mem_cr_addr,
  input  logic                         mem_cr_credit,
  input  logic                         mem_r_ctl_valid,
  input  logic [1:0]                   mem_r_resp,
  output logic                         count_fill,
  output logic [COUNT_INDEX_BITS-1:0]  count_fill_index,
  output logic                         list_fill,
  output logic                         fill_error
);

  localparam int RECORD_POINTER_BITS = $clog2(RECORD_DEPTH);
  localparam int DESCRIPTOR_DEPTH    = 4;
  localparam int BUFFER_BEATS        = 4;
  localparam int CONTROL_DEPTH       = 16;
  localparam int CONTROL_BITS        = $clog2(CONTROL_DEPTH);

  // ----------------------------------------------------------------------
  // Burst buffer
  // ----------------------------------------------------------------------

  // Incoming beats own the staging port, and the merged write bus needs
  // every burst gap-free a fixed time after its grant. So a page-data
  // burst is first read into this buffer, and its AW is sent only when
  // all its beats are held. The next burst may be read in as soon as
  // the held one starts to stream: beat k leaves the cycle before the
  // next burst's beat k can arrive. An image burst can be shorter than
  // four beats, and its last beat carries strobes only for the bytes
  // below the image's fill (body_bytes, 0 for all 64).
  //
  // One more burst is taken while the buffer is busy and waits in the
  // queue entry, so an image close does not hold the writer until the
  // first burst's grant. The entry holds the request only, not data.
  logic                         buffer_busy;
  logic                         buffer_sent;
  logic [2:0]                   buffer_count;
  logic [ADDR_BITS-1:0]         buffer_addr;
  logic                         buffer_image;
  logic [RECORD_INDEX_BITS-1:0] buffer_index;
  logic                         buffer_final;
  logic [1:0]                   buffer_len;
  logic [5:0]                   buffer_bytes;
  logic [DATA_BITS-1:0]         buffer_data [BUFFER_BEATS];

  logic                         fill_active;
  logic                         fill_ring;
  logic [7:0]                   fill_row;
  logic [1:0]                   fill_step;
  logic                         fill_free;
  logic                         fill_buffer;
  logic                         fill_last;
  logic                         capture;
  logic [1:0]                   capture_slot;
  logic                         accept;
  logic                         load;
  logic                         buffer_full;
  logic                         buffer_release;
  logic [7:0]                   ring_pending;

  // Queue entry
  logic                         queued_valid;
  logic [ADDR_BITS-1:0]         queued_addr;
  logic                         queued_image;
  logic [RECORD_INDEX_BITS-1:0] queued_index;
  logic                         queued_final;
  logic [1:0]                   queued_len;
  logic [5:0]                   queued_bytes;
  logic [7:0]                   queued_row;
  logic                         queued_buffer;
  logic                         queue_clk;

  // Burst loaded into the buffer, the queued one first
  logic [ADDR_BITS-1:0]         load_addr;
  logic                         load_image;
  logic [RECORD_INDEX_BITS-1:0] load_index;
  logic                         load_final;
  logic [1:0]                   load_len;
  logic [5:0]                   load_bytes;
  logic [7:0]                   load_row;
  logic                         load_buffer;

  assign accept      = body_valid && body_ready;
  assign body_ready  = !queued_valid;
  assign load        = !buffer_busy && (queued_valid || body_valid);

  always_comb begin
    if (queued_valid) begin
      load_addr   = queued_addr;
      load_image  = queued_image;
      load_index  = queued_index;
      load_final  = queued_final;
      load_len    = queued_len;
      load_bytes  = queued_bytes;
      load_row    = queued_row;
      load_buffer = queued_buffer;
    end else begin
      load_addr   = body_addr;
      load_image  = body_image;
      load_index  = body_index;
      load_final  = body_final;
      load_len    = body_len;
      load_bytes  = body_bytes;
      load_row    = body_row;
      load_buffer = body_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
    end else if (accept && buffer_busy) begin
      queued_valid <= 1'b1;
    end else if (load) begin
      queued_valid <= 1'b0;
    end
  end

  cpk_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (accept && buffer_busy),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queued_addr   <= body_addr;
    queued_image  <= body_image;
    queued_index  <= body_index;
    queued_final  <= body_final;
    queued_len    <= body_len;
    queued_bytes  <= body_bytes;
    queued_row    <= body_row;
    queued_buffer <= body_buffer;
  end

  assign burst_read  = fill_active;
  assign burst_row   = fill_row;
  assign fill_last   = fill_step == buffer_len;
  assign buffer_full = buffer_busy && !buffer_sent && (buffer_count == (3'(buffer_len) + 3'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy  <= 1'b0;
      fill_active  <= 1'b0;
      fill_ring    <= 1'b0;
      fill_row     <= '0;
      fill_step    <= '0;
      fill_free    <= 1'b0;
      fill_buffer  <= 1'b0;
      capture      <= 1'b0;
      capture_slot <= '0;
      buffer_count <= '0;
    end else begin
      capture      <= burst_grant;
      capture_slot <= fill_step;
      if (load) begin
        buffer_busy <= 1'b1;
        fill_active <= 1'b1;
        fill_ring   <= !load_image;
        fill_row    <= load_row;
        fill_step   <= '0;
        fill_free   <= load_image && load_final;
        fill_buffer <= load_buffer;
      end else if (burst_grant) begin
        fill_row  <= fill_ring ? ring_add(fill_row, 8'd1) : fill_row + 8'd1;
        fill_step <= fill_step + 2'd1;
        if (fill_last) begin
          fill_active <= 1'b0;
        end
      end
      if (buffer_release) begin
        buffer_busy  <= 1'b0;
        buffer_count <= '0;
      end else if (capture) begin
        buffer_count <= buffer_count + 3'd1;
      end
    end
  end

  logic load_clk;

  cpk_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    buffer_addr  <= load_addr;
    buffer_image <= load_image;
    buffer_index <= load_index;
    buffer_final <= load_final;
    buffer_len   <= load_len;
    buffer_bytes <= load_bytes;
  end

  for (genvar beat = 0; beat < BUFFER_BEATS; beat++) begin : g_beat
    logic beat_clk;

    cpk_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (capture && (capture_slot == 2'(beat))),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    // Each beat is its own variable, so every gated clock drives a whole one
    logic [DATA_BITS-1:0] beat_data;

    always_ff @(posedge beat_clk) begin
      beat_data <= read_data;
    end

    assign buffer_data[beat] = beat_data;
  end

  assign ring_row_freed = burst_grant && fill_ring;
  assign image_freed[0] = burst_grant && fill_last && !fill_ring && fill_free && !fill_buffer;
  assign image_freed[1] = burst_grant && fill_last && !fill_ring && fill_free && fill_buffer;

  // Ring bursts accepted and not yet read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_pending <= '0;
    end else begin
      ring_pending <= ring_pending + 8'(accept && !body_image) - 8'(burst_grant && fill_last && fill_ring);
    end
  end

  assign ring_busy = ring_pending != '0;

  // ----------------------------------------------------------------------
  // Request selection
  // ----------------------------------------------------------------------

  logic [1:0]                   aw_credits;
  logic [2:0]                   descriptor_count;
  logic [RECORD_POINTER_BITS:0] record_count;

  logic                         issue;
  logic [1:0]                   issue_source;
  logic [ADDR_BITS-1:0]         issue_addr;
  logic [1:0]                   issue_len;
  logic [1:0]                   issue_kind;
  logic [RECORD_INDEX_BITS-1:0] issue_index;
  logic                         issue_final;
  logic                         issue_merge;
  logic                         record_room;
  logic                         can_issue;

  logic [RECORD_POINTER_BITS-1:0] record_head;
  logic [RECORD_POINTER_BITS-1:0] record_tail;
  logic [RECORD_POINTER_BITS-1:0] record_last;
  logic [1:0]                     record_kind  [RECORD_DEPTH];
  logic [RECORD_INDEX_BITS-1:0]   record_index [RECORD_DEPTH];
  logic [4:0]                     record_beats [RECORD_DEPTH];
  logic                           record_final [RECORD_DEPTH];
  logic                           head_pop;

  // Spill first, then live counts, then the buffered burst
  always_comb begin
    issue_source = SOURCE_BUFFER;
    issue_addr   = buffer_addr;
    issue_len    = buffer_len;
    issue_kind   = buffer_image ? RECORD_IMAGE : RECORD_BODY;
    issue_index  = buffer_index;
    issue_final  = buffer_final;
    if (spill_valid) begin
      issue_source = SOURCE_SPILL;
      issue_addr   = spill_addr;
      issue_len    = 2'd0;
      issue_kind   = RECORD_SPILL;
      issue_index  = RECORD_INDEX_BITS'(spill_class);
      issue_final  = 1'b1;
    end else if (count_valid) begin
      issue_source = SOURCE_COUNT;
      issue_addr   = count_addr;
      issue_len    = 2'd0;
      issue_kind   = RECORD_COUNT;
      issue_index  = RECORD_INDEX_BITS'(count_index);
      issue_final  = 1'b1;
    end
  end

  // Spill and live-count records are final when pushed, so only the
  // buffered burst can join the newest record. The merge test compares
  // the buffer's own fields, which keeps the write-back pick off this path.
  assign record_last = record_tail - RECORD_POINTER_BITS'(1);
  assign issue_merge = !spill_valid && !count_valid && (record_count != '0) &&
                       (record_kind[record_last] == (buffer_image ? RECORD_IMAGE : RECORD_BODY)) &&
                       (record_index[record_last] == buffer_index) &&
                       !record_final[record_last] &&
                       !((record_count == (RECORD_POINTER_BITS+1)'(1)) && head_pop);
  assign record_room = issue_merge || (record_count != (RECORD_POINTER_BITS+1)'(RECORD_DEPTH));
  assign can_issue   = (aw_credits != 2'd0) && (descriptor_count != 3'(DESCRIPTOR_DEPTH)) && record_room;
  assign issue       = can_issue && (spill_valid || count_valid || buffer_full);

  assign spill_ready = can_issue;
  assign count_ready = can_issue && !spill_valid;

  logic aw_clk;

  cpk_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (!rst_n) begin
      mem_aw_addr <= '0;
      mem_aw_len  <= '0;
    end else begin
      mem_aw_addr <= issue_addr;
      mem_aw_len  <= issue_len;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_credits   <= 2'd2;
      mem_aw_valid <= 1'b0;
      buffer_sent  <= 1'b0;
    end else begin
      aw_credits   <= aw_credits + 2'(mem_aw_credit) - 2'(issue);
      mem_aw_valid <= issue;
      if (buffer_release) begin
        buffer_sent <= 1'b0;
      end else if (issue && !spill_valid && !count_valid) begin
        buffer_sent <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Response records
  // ----------------------------------------------------------------------

  // Responses return in issue order. Consecutive bursts of one page body
  // or one image share a record, so the table holds pages, not bursts.
  logic [1:0]                   head_kind;
  logic                         head_final;
  logic                         record_push;
  logic [4:0]                   head_taken;
  logic [4:0]                   last_beats;

  // A record holds its burst count. Only the newest record grows, and
  // responses are counted against the oldest one.
  assign head_kind   = record_kind[record_head];
  assign head_final  = record_final[record_head];
  assign head_pop    = mem_b_valid && ((head_taken + 5'd1) == record_beats[record_head]);
  assign record_push = issue && !issue_merge;
  assign last_beats  = record_beats[record_last];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_head  <= '0;
      record_tail  <= '0;
      record_count <= '0;
      head_taken   <= '0;
    end else begin
      if (record_push) begin
        record_tail <= record_tail + RECORD_POINTER_BITS'(1);
      end
      if (head_pop) begin
        record_head <= record_head + RECORD_POINTER_BITS'(1);
        head_taken  <= '0;
      end else if (mem_b_valid) begin
        head_taken <= head_taken + 5'd1;
      end
      record_count <= record_count + (RECORD_POINTER_BITS+1)'(record_push) -
                      (RECORD_POINTER_BITS+1)'(head_pop);
    end
  end

  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_record
    logic                         push_here;
    logic                         grow_here;
    logic                         name_clk;
    logic                         count_clk;
    logic [1:0]                   kind_q;
    logic [RECORD_INDEX_BITS-1:0] index_q;
    logic [4:0]                   beats_q;
    logic                         final_q;

    assign push_here = record_push && (record_tail == RECORD_POINTER_BITS'(i));
    assign grow_here = issue && !record_push && (record_last == RECORD_POINTER_BITS'(i));

    cpk_clock_gate u_name_gate (
      .clk         (clk),
      .enable      (push_here),
      .test_enable (scan_en),
      .gated_clk   (name_clk)
    );

    cpk_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (push_here || grow_here),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge name_clk) begin
      kind_q  <= issue_kind;
      index_q <= issue_index;
    end

    always_ff @(posedge count_clk) begin
      beats_q <= push_here ? 5'd1 : last_beats + 5'd1;
      final_q <= issue_final;
    end

    assign record_kind[i]  = kind_q;
    assign record_index[i] = index_q;
    assign record_beats[i] = beats_q;
    assign record_final[i] = final_q;
  end

  assign body_response  = mem_b_valid && (head_kind == RECORD_BODY);
  assign image_response = mem_b_valid && (head_kind == RECORD_IMAGE);
  assign count_response = mem_b_valid && (head_kind == RECORD_COUNT);
  assign spill_response = mem_b_valid && (head_kind == RECORD_SPILL);
  assign response_index = record_index[record_head];
  assign response_error = mem_b_resp != RESP_OKAY;
  assign response_done  = head_pop && head_final;

  // ----------------------------------------------------------------------
  // Burst descriptors
  // ----------------------------------------------------------------------

  logic [1:0]            descriptor_source [DESCRIPTOR_DEPTH];
  logic [4:0]            descriptor_lane   [DESCRIPTOR_DEPTH];
  logic [COUNT_BITS-1:0] descriptor_value  [DESCRIPTOR_DEPTH];
  logic [1:0]            descriptor_head;
  logic [1:0]            descriptor_tail;
  logic                  stream_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_head  <= '0;
      descriptor_tail  <= '0;
      descriptor_count <= '0;
    end else begin
      if (issue) begin
        descriptor_tail <= descriptor_tail + 2'd1;
      end
      if (stream_start) begin
        descriptor_head <= descriptor_head + 2'd1;
      end
      descriptor_count <= descriptor_count + 3'(issue) - 3'(stream_start);
    end
  end

  for (genvar i = 0; i < DESCRIPTOR_DEPTH; i++) begin : g_descriptor
    logic                  entry_clk;
    logic [1:0]            source_q;
    logic [4:0]            lane_q;
    logic [COUNT_BITS-1:0] value_q;

    cpk_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue && (descriptor_tail == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      source_q <= issue_source;
      lane_q   <= count_lane;
      value_q  <= count_value;
    end

    assign descriptor_source[i] = source_q;
    assign descriptor_lane[i]   = lane_q;
    assign descriptor_value[i]  = value_q;
  end

  // ----------------------------------------------------------------------
  // Write data stream
  // ----------------------------------------------------------------------

  // The grant is registered, the burst starts in the next cycle and its
  // beats leave on the cycles after that without a gap. A grant seen in
  // cycle t therefore puts beat 0 on mem_w_valid in cycle t+2, for every
  // burst.
  logic                  grant_seen;
  logic [1:0]            grants_pending;
  logic                  stream_active;
  logic [1:0]            stream_source;
  logic [1:0]            stream_beat;
  logic [1:0]            stream_end;
  logic [5:0]            stream_bytes;
  logic                  stream_next;
  logic                  stream_meta;
  logic [1:0]            start_source;
  logic [DATA_BITS-1:0]  spill_data;
  logic                  strobe_last;
  logic [5:0]            strobe_bytes;
  logic [STRB_BITS-1:0]  strobe_mask;

  assign start_source = descriptor_source[descriptor_head];
  assign stream_next  = stream_active && (stream_source == SOURCE_BUFFER) && (stream_beat != stream_end);
  assign stream_start = ((grants_pending != 2'd0) || grant_seen) && !stream_next && (descriptor_count != 3'd0);
  assign stream_meta  = (start_source == SOURCE_COUNT) || (start_source == SOURCE_SPILL);
  assign buffer_release = stream_start && (start_source == SOURCE_BUFFER);
  assign spill_sent   = stream_start && (start_source == SOURCE_SPILL);

  // Strobes of a buffer beat. The buffer still holds the starting burst,
  // and later beats use the copy taken at the start because the buffer
  // may take the next burst meanwhile.
  assign strobe_last  = stream_next ? ((stream_beat + 2'd1) == stream_end) : (buffer_len == 2'd0);
  assign strobe_bytes = stream_next ? stream_bytes : buffer_bytes;
  assign strobe_mask  = (strobe_last && (strobe_bytes != 6'd0)) ? ~({STRB_BITS{1'b1}} << strobe_bytes) : '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_seen     <= 1'b0;
      grants_pending <= '0;
      stream_active  <= 1'b0;
      stream_source  <= SOURCE_BUFFER;
      stream_beat    <= '0;
      stream_end     <= '0;
      stream_bytes   <= '0;
      mem_w_valid    <= 1'b0;
      mem_w_last     <= 1'b0;
      mem_w_strb     <= '0;
    end else begin
      grant_seen     <= mem_w_gnt;
      grants_pending <= grants_pending + 2'(grant_seen) - 2'(stream_start);
      if (stream_start) begin
        stream_active <= 1'b1;
        stream_source <= start_source;
        stream_beat   <= '0;
        stream_end    <= buffer_len;
        stream_bytes  <= buffer_bytes;
        mem_w_valid   <= 1'b1;
        mem_w_last    <= stream_meta || (buffer_len == 2'd0);
        if (start_source == SOURCE_COUNT) begin
          mem_w_strb <= STRB_BITS'(2'b11) << {descriptor_lane[descriptor_head], 1'b0};
        end else if (start_source == SOURCE_SPILL) begin
          mem_w_strb <= '1;
        end else begin
          mem_w_strb <= strobe_mask;
        end
      end else if (stream_next) begin
        stream_beat <= stream_beat + 2'd1;
        mem_w_valid <= 1'b1;
        mem_w_last  <= strobe_last;
        mem_w_strb  <= strobe_mask;
      end else begin
        stream_active <= 1'b0;
        mem_w_valid   <= 1'b0;
        mem_w_last    <= 1'b0;
      end
    end
  end

  // Spill words are held by the allocator until the write response, and
  // sampled when the beat starts
  always_comb begin
    spill_data = '0;
    for (int word = 0; word < 16; word++) begin
      spill_data[32*word +: 32] = 32'(spill_words[SLOT_BITS*word +: SLOT_BITS]);
    end
  end

  // The data register is loaded through a select that depends only on
  // registers; the grant itself only opens the clock gate.
  logic                 data_clk;
  logic [DATA_BITS-1:0] data_next;
  logic [1:0]           next_beat;

  assign next_beat = stream_next ? stream_beat + 2'd1 : 2'd0;

  always_comb begin
    if (stream_next || (start_source == SOURCE_BUFFER)) begin
      data_next = buffer_data[next_beat];
    end else if (start_source == SOURCE_COUNT) begin
      data_next = {32{descriptor_value[descriptor_head]}};
    end else begin
      data_next = spill_data;
    end
  end

  cpk_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (stream_start || stream_next),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    mem_w_data <= data_next;
  end

  // ----------------------------------------------------------------------
  // Control reads
  // ----------------------------------------------------------------------

  logic                        cr_credits;
  logic [CONTROL_BITS:0]       control_count;
  logic [CONTROL_BITS-1:0]     control_head;
  logic [CONTROL_BITS-1:0]     control_tail;
  logic                        control_list  [CONTROL_DEPTH];
  logic [COUNT_INDEX_BITS-1:0] control_index [CONTROL_DEPTH];
  logic                        control_issue;
  logic                        control_room;

  assign control_room     = cr_credits && (control_count != (CONTROL_BITS+1)'(CONTROL_DEPTH));
  assign list_read_ready  = control_room;
  assign count_read_ready = control_room && !list_read_valid;
  assign control_issue    = control_room && (list_read_valid || count_read_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_credits    <= 1'b1;
      control_count <= '0;
      control_head  <= '0;
      control_tail  <= '0;
      mem_cr_valid  <= 1'b0;
    end else begin
      cr_credits    <= (cr_credits && !control_issue) || mem_cr_credit;
      control_count <= control_count + (CONTROL_BITS+1)'(control_issue) - (CONTROL_BITS+1)'(mem_r_ctl_valid);
      mem_cr_valid  <= control_issue;
      if (control_issue) begin
        control_tail <= control_tail + CONTROL_BITS'(1);
      end
      if (mem_r_ctl_valid) begin
        control_head <= control_head + CONTROL_BITS'(1);
      end
    end
  end

  logic cr_clk;

  cpk_clock_gate u_cr_gate (
    .clk         (clk),
    .enable      (control_issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cr_clk)
  );

  always_ff @(posedge cr_clk) begin
    if (!rst_n) begin
      mem_cr_addr <= '0;
    end else begin
      mem_cr_addr <= list_read_valid ? list_read_addr : count_read_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (control_issue) begin
      control_list[control_tail]  <= list_read_valid;
      control_index[control_tail] <= count_read_index;
    end
  end

  assign list_fill        = mem_r_ctl_valid && control_list[control_head];
  assign count_fill       = mem_r_ctl_valid && !control_list[control_head];
  assign count_fill_index = control_index[control_head];
  assign fill_error       = mem_r_resp != RESP_OKAY;

endmodule
