// ----------------------------------------------------------------------
// cpk_writer.sv
// Page body bursts and tail fold into the open image
// ----------------------------------------------------------------------

// Pages are written one after another, in acceptance order, once all of
// their beats are in the ring. A page's tail is folded only after its
// body bursts have been read out, so ring rows are freed in ring order.
module cpk_writer
  import cpk_pkg::*;
  import cpk_bank_pkg::*;
#(
  parameter int ENTRIES    = 32,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [1:0]                   bank_id,
  input  logic [15:0]                  cfg_flush_cycles,

  // Incoming beats
  input  logic                         wr_valid,
  input  logic                         wr_first,
  input  logic                         wr_last,
  input  logic                         wr_drop,
  output logic [7:0]                   ring_row,
  output logic                         row_credit,

  // Pages with their slots
  input  logic                         page_valid,
  input  logic [INDEX_BITS-1:0]        page_index,
  input  logic [LEN_BITS-1:0]          page_len,
  input  logic [4*SLOT_BITS-1:0]       page_slots,
  output logic                         page_take,

  // Spare tail slot
  input  logic                         spare_valid,
  input  logic [SLOT_BITS-1:0]         spare_slot,
  output logic                         spare_take,

  // Write bursts
  output logic                         burst_valid,
  output logic [ADDR_BITS-1:0]         burst_addr,
  output logic                         burst_image,
  output logic [RECORD_INDEX_BITS-1:0] burst_index,
  output logic                         burst_final,
  output logic [1:0]                   burst_len,
  output logic [5:0]                   burst_bytes,
  output logic [7:0]                   burst_row,
  output logic                         burst_buffer,
  input  logic                         burst_ready,
  input  logic                         ring_busy,
  input  logic                         ring_row_freed,
  input  logic [1:0]                   image_freed,

  // Staging access of the fold
  output logic                         fold_write,
  output logic                         fold_write_pair,
  output logic [7:0]                   fold_write_row,
  output logic [255:0]                 fold_write_data,
  input  logic                         fold_write_grant,
  output logic                         fold_read,
  output logic                         fold_read_pair,
  output logic [7:0]                   fold_read_row,
  input  logic                         fold_read_grant,
  input  logic [DATA_BITS-1:0]         read_data,

  // Live counts
  output logic                         count_valid,
  output logic [1:0]                   count_kind,
  output logic [SLOT_BITS-1:0]         count_slot,
  input  logic                         count_ready,

  // Results
  output logic                         done_valid,
  output logic [INDEX_BITS-1:0]        done_index,
  output logic                         done_dropped,
  output logic                         done_tail,
  output logic [GEN_BITS-1:0]          done_gen,
  output logic                         done_no_body,
  output logic                         gen_open,
  output logic [GEN_BITS-1:0]          gen_open_index,
  output logic                         tail_write,
  output logic [INDEX_BITS-1:0]        tail_index,
  output logic [SLOT_BITS-1:0]         tail_slot,
  output logic [OFFSET_BITS-1:0]       tail_offset
);

  // ----------------------------------------------------------------------
  // Incoming pages
  // ----------------------------------------------------------------------

  logic [6:0]            beat_count;
  logic [6:0]            received_beats [ENTRIES];
  logic                  received_drop  [ENTRIES];
  logic [INDEX_BITS-1:0] received_head;
  logic [INDEX_BITS-1:0] received_tail;
  logic [INDEX_BITS:0]   received_count;
  logic                  received_pop;
  logic [6:0]            head_beats;
  logic                  head_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_row   <= '0;
      beat_count <= '0;
    end else if (wr_valid) begin
      ring_row   <= ring_add(ring_row, 8'd1);
      beat_count <= wr_first ? 7'd1 : beat_count + 7'd1;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_received
    logic       entry_clk;
    logic [6:0] beats_q;
    logic       drop_q;

    cpk_clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_valid && wr_last && (received_tail == INDEX_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beats_q <= wr_first ? 7'd1 : beat_count + 7'd1;
      drop_q  <= wr_drop;
    end

    assign received_beats[i] = beats_q;
    assign received_drop[i]  = drop_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_head  <= '0;
      received_tail  <= '0;
      received_count <= '0;
    end else begin
      if (wr_valid && wr_last) begin
        received_tail <= (received_tail == INDEX_BITS'(ENTRIES - 1)) ? '0 : received_tail + INDEX_BITS'(1);
      end
      if (received_pop) begin
        received_head <= (received_head == INDEX_BITS'(ENTRIES - 1)) ? '0 : received_head + INDEX_BITS'(1);
      end
      received_count <= received_count + (INDEX_BITS+1)'(wr_valid && wr_last) -
                        (INDEX_BITS+1)'(received_pop);
    end
  end

  assign head_beats = received_beats[received_head];
  assign head_drop  = received_drop[received_head];

  // ----------------------------------------------------------------------
  // Page sequence
  // ----------------------------------------------------------------------

  typedef enum logic [3:0] {
    WRITER_IDLE,
    WRITER_BODY,
    WRITER_TAIL_WAIT,
    WRITER_OPEN,
    WRITER_APPEND,
    WRITER_FOLD,
    WRITER_FINISH,
    WRITER_CLOSE_FLUSH,
    WRITER_CLOSE_FIRST,
    WRITER_CLOSE_SECOND,
    WRITER_CLOSE_COUNT
  } writer_state_t;

  writer_state_t         state;
  logic                  close_to_idle;
  logic [7:0]            page_base;
  logic [7:0]            next_row;
  logic [3:0]            classes;
  logic [1:0]            body_class;
  logic [3:0]            burst_number;
  logic [3:0]            burst_last;
  logic [8:0]            tail_length;
  logic                  page_tail;
  logic [7:0]            tail_row;

  logic                  image_open;
  logic                  image_buffer;
  logic [1:0]            buffer_busy;
  logic [SLOT_BITS-1:0]  open_slot;
  logic [9:0]            open_offset;
  logic [2:0]            image_last_beat;
  logic [GEN_BITS-1:0]   gen;
  logic                  timer_on;
  logic [15:0]           timer;
  logic                  flush_due;
  logic                  image_full;
  logic                  tail_fits;

  logic                  idle_close;
  logic                  idle_page;
  logic                  drop_pop;
  logic                  fold_start;
  logic                  fold_finished;
  logic                  pipe_empty;
  logic [7:0]            rows_to_free;
  logic [6:0]            rows_freed_now;
  logic [6:0]            rows_added;
  logic [6:0]            tail_rows;

  always_comb begin
    if (classes[3]) begin
      body_class = 2'd3;
    end else if (classes[2]) begin
      body_class = 2'd2;
    end else if (classes[1]) begin
      body_class = 2'd1;
    end else begin
      body_class = 2'd0;
    end
  end

  // A class-c slot is 2^(c+1) bursts of 256 bytes
  assign burst_last = 4'((5'd2 << body_class) - 5'd1);
  assign tail_fits  = ({1'b0, open_offset} + 11'(tail_length)) <= 11'd512;
  assign image_full = open_offset == 10'd512;

  // A closing image is written up to its last written beat only. The
  // offset is never 0 here, as an image opens with its first tail.
  assign image_last_beat = 3'((open_offset - 10'd1) >> 6);

  // Burst requests
  always_comb begin
    burst_valid  = 1'b0;
    burst_addr   = slot_address(bank_id, body_class, page_slots[SLOT_BITS*body_class +: SLOT_BITS]) +
                   ADDR_BITS'({burst_number, 8'd0});
    burst_image  = 1'b0;
    burst_index  = RECORD_INDEX_BITS'(page_index);
    burst_final  = (burst_number == burst_last) && ((classes & ~(4'd1 << body_class)) == 4'd0);
    burst_len    = 2'd3;
    burst_bytes  = 6'd0;
    burst_row    = next_row;
    burst_buffer = image_buffer;
    case (state)
      WRITER_BODY: begin
        burst_valid = 1'b1;
      end
      WRITER_CLOSE_FIRST, WRITER_CLOSE_SECOND: begin
        burst_valid = 1'b1;
        burst_image = 1'b1;
        burst_index = RECORD_INDEX_BITS'(gen);
        burst_final = (state == WRITER_CLOSE_SECOND) || !image_last_beat[2];
        if (burst_final) begin
          burst_len   = image_last_beat[1:0];
          burst_bytes = open_offset[5:0];
        end
        burst_addr  = slot_address(bank_id, 2'd0, open_slot) +
                      ((state == WRITER_CLOSE_SECOND) ? ADDR_BITS'(256) : '0);
        burst_row   = (image_buffer ? IMAGE_B_ROW : IMAGE_A_ROW) +
                      ((state == WRITER_CLOSE_SECOND) ? 8'd4 : 8'd0);
      end
      default: begin
      end
    endcase
  end

  // Live-count operations
  always_comb begin
    count_valid = 1'b0;
    count_kind  = COUNT_INCREMENT;
    count_slot  = open_slot;
    case (state)
      WRITER_OPEN: begin
        count_valid = spare_valid && !buffer_busy[!image_buffer];
        count_kind  = COUNT_OPEN;
        count_slot  = spare_slot;
      end
      WRITER_APPEND: begin
        count_valid = 1'b1;
      end
      WRITER_CLOSE_COUNT: begin
        count_valid = 1'b1;
        count_kind  = COUNT_CLOSE;
      end
      default: begin
      end
    endcase
  end

  assign spare_take = (state == WRITER_OPEN) && count_valid && count_ready;

  assign idle_close   = image_open && (flush_due || image_full);
  assign idle_page    = page_valid && (received_count != '0);
  assign drop_pop     = (state == WRITER_IDLE) && !idle_close && idle_page && head_drop && !ring_busy;
  assign received_pop = drop_pop || (state == WRITER_FINISH);
  assign page_take    = received_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= WRITER_IDLE;
      close_to_idle <= 1'b0;
      page_base     <= '0;
      next_row      <= '0;
      classes       <= '0;
      burst_number  <= '0;
      tail_length   <= '0;
      page_tail     <= 1'b0;
      tail_row      <= '0;
      image_open    <= 1'b0;
      image_buffer  <= 1'b1;
      open_slot     <= '0;
      open_offset   <= '0;
      gen           <= '0;
      timer_on      <= 1'b0;
      timer         <= '0;
      flush_due     <= 1'b0;
    end else begin
      if (timer_on) begin
        timer <= timer + 16'd1;
      end

      // The flush compare is registered, one cycle late
      flush_due <= timer_on && !((state == WRITER_CLOSE_COUNT) && count_ready) &&
                   (timer >= ((cfg_flush_cycles == 16'd0) ? 16'd1 : cfg_flush_cycles));

      case (state)
        WRITER_IDLE: begin
          page_tail <= 1'b0;
          if (idle_close) begin
            close_to_idle <= 1'b1;
            state         <= WRITER_CLOSE_FLUSH;
          end else if (idle_page) begin
            if (head_drop) begin
              if (drop_pop) begin
                page_base <= ring_add(page_base, 8'(head_beats));
              end
            end else begin
              classes      <= body_classes(page_len);
              tail_length  <= tail_bytes(page_len);
              next_row     <= page_base;
              burst_number <= '0;
              state        <= (body_classes(page_len) != 4'd0) ? WRITER_BODY : WRITER_TAIL_WAIT;
            end
          end
        end

        WRITER_BODY: begin
          if (burst_ready) begin
            next_row     <= ring_add(next_row, 8'd4);
            burst_number <= burst_number + 4'd1;
            if (burst_number == burst_last) begin
              burst_number         <= '0;
              classes[body_class]  <= 1'b0;
              if ((classes & ~(4'd1 << body_class)) == 4'd0) begin
                state <= WRITER_TAIL_WAIT;
              end
            end
          end
        end

        WRITER_TAIL_WAIT: begin
          tail_row <= next_row;
          if (tail_length == 9'd0) begin
            state <= WRITER_FINISH;
          end else if (!ring_busy) begin
            if (image_open && (!tail_fits || flush_due)) begin
              close_to_idle <= 1'b0;
              state         <= WRITER_CLOSE_FLUSH;
            end else if (!image_open) begin
              state <= WRITER_OPEN;
            end else begin
              state <= WRITER_APPEND;
            end
          end
        end

        WRITER_OPEN: begin
          if (spare_take) begin
            image_open   <= 1'b1;
            image_buffer <= !image_buffer;
            open_slot    <= spare_slot;
            open_offset  <= '0;
            gen          <= gen + GEN_BITS'(1);
            state        <= WRITER_APPEND;
          end
        end

        WRITER_APPEND: begin
          if (count_ready) begin
            if (!timer_on) begin
              timer_on <= 1'b1;
              timer    <= '0;
            end
            state <= WRITER_FOLD;
          end
        end

        WRITER_FOLD: begin
          if (fold_finished) begin
            page_tail   <= 1'b1;
            open_offset <= open_offset + 10'(tail_length);
            state       <= WRITER_FINISH;
          end
        end

        WRITER_FINISH: begin
          page_base <= ring_add(page_base, 8'(head_beats));
          state     <= WRITER_IDLE;
        end

        WRITER_CLOSE_FLUSH: begin
          if (pipe_empty && ((open_offset[4:0] == 5'd0) || fold_write_grant)) begin
            state <= WRITER_CLOSE_FIRST;
          end
        end

        WRITER_CLOSE_FIRST: begin
          if (burst_ready) begin
            state <= image_last_beat[2] ? WRITER_CLOSE_SECOND : WRITER_CLOSE_COUNT;
          end
        end

        WRITER_CLOSE_SECOND: begin
          if (burst_ready) begin
            state <= WRITER_CLOSE_COUNT;
          end
        end

        WRITER_CLOSE_COUNT: begin
          if (count_ready) begin
            image_open <= 1'b0;
            timer_on   <= 1'b0;
            state      <= close_to_idle ? WRITER_IDLE : WRITER_TAIL_WAIT;
          end
        end

        default: begin
          state <= WRITER_IDLE;
        end
      endcase
    end
  end

  // Image buffers wait for their read-out before reuse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if ((state == WRITER_CLOSE_FIRST) && burst_ready && (image_buffer == 1'(b))) begin
          buffer_busy[b] <= 1'b1;
        end else if (image_freed[b]) begin
          buffer_busy[b] <= 1'b0;
        end
      end
    end
  end

  assign gen_open       = spare_take;
  assign gen_open_index = gen + GEN_BITS'(1);

  // Results
  assign done_valid   = received_pop;
  assign done_index   = page_index;
  assign done_dropped = drop_pop;
  assign done_tail    = (state == WRITER_FINISH) && page_tail;
  assign done_gen     = gen;
  assign done_no_body = drop_pop || (body_classes(page_len) == 4'd0);

  // Tail fields of every written page, zero when it has no tail
  assign tail_write  = fold_finished || ((state == WRITER_FINISH) && !page_tail);
  assign tail_index  = page_index;
  assign tail_slot   = fold_finished ? open_slot : '0;
  assign tail_offset = fold_finished ? open_offset[OFFSET_BITS-1:0] : '0;

  // ----------------------------------------------------------------------
  // Ring row credits
  // ----------------------------------------------------------------------

  // Rows are freed in ring order. A dropped page and a tail wait until
  // every earlier body burst has been read, so at most one source frees
  // rows in a cycle.
  always_comb begin
    rows_freed_now = 7'(ring_row_freed);
    if (drop_pop) begin
      rows_freed_now = head_beats;
    end else if (fold_finished) begin
      rows_freed_now = tail_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_to_free <= '0;
      rows_added   <= '0;
      row_credit   <= 1'b0;
    end else begin
      rows_added   <= rows_freed_now;
      rows_to_free <= rows_to_free + 8'(rows_added) - 8'(rows_to_free != '0);
      row_credit   <= rows_to_free != '0;
    end
  end

  // ----------------------------------------------------------------------
  // Tail fold
  // ----------------------------------------------------------------------

  // Destination unit k of this tail is image unit (offset/32 + k). Its
  // bytes below offset mod 32 come from the carry (the previous tail's
  // partial unit, or the previous source unit after rotation), the rest
  // from source unit k rotated by offset mod 32.
  logic [4:0]   shift;
  logic [3:0]   first_unit;
  logic [4:0]   source_units;
  logic [4:0]   dest_units;
  logic [9:0]   tail_end;
  logic         end_partial;
  logic [7:0]   image_row;

  assign shift        = open_offset[4:0];
  assign first_unit   = open_offset[8:5];
  // Unit counts of the tail are fixed during the fold, so they are
  // registered in the cycle before it starts.
  assign tail_end = open_offset + 10'(tail_length);

  always_ff @(posedge clk) begin
    if (state == WRITER_APPEND) begin
      source_units <= 5'((10'(tail_length) + 10'd31) >> 5);
      dest_units   <= 5'(((tail_end - 10'd1) >> 5) - 10'(first_unit) + 10'd1);
      end_partial  <= tail_end[4:0] != 5'd0;
      tail_rows    <= 7'((10'(tail_length) + 10'd63) >> 6);
    end
  end
  assign image_row    = image_buffer ? IMAGE_B_ROW : IMAGE_A_ROW;

  logic         fold_active;
  logic [4:0]   issue_step;
  logic         issue;
  logic         issue_source;
  logic         read_valid;
  logic [3:0]   read_step;
  logic         read_source;
  logic         read_pair;
  logic         source_valid;
  logic [3:0]   source_step;
  logic         source_has;
  logic [255:0] source_data;
  logic         rotated_valid;
  logic [3:0]   rotated_step;
  logic         rotated_has;
  logic [255:0] rotated_data;
  logic [1:0]   rotated_count;
  logic         rotated_head;
  logic         rotated_tail;
  logic [3:0]   entry_step [2];
  logic         entry_has  [2];
  logic [255:0] entry_data [2];
  logic [255:0] rotator_out;
  logic [255:0] carry;
  logic [255:0] merged;
  logic [31:0]  low_bytes;
  logic         merge_last;
  logic         merge_keep;
  logic         merge_fire;
  logic [3:0]   merge_unit;
  logic [2:0]   occupancy;
  logic         rotate_load;
  logic         source_clk;
  logic         carry_clk;

  assign fold_start   = (state == WRITER_APPEND) && count_ready;
  assign issue_source = issue_step < source_units;

  // At most three steps between the read and the merge, one for the
  // source register and two for the rotated entries, so a read issued now
  // always finds a free register when its data arrives.
  assign occupancy = 3'(read_valid) + 3'(source_valid) + 3'(rotated_count) - 3'(merge_fire);
  assign fold_read      = fold_active && (issue_step != dest_units) && issue_source && (occupancy <= 3'd2);
  assign fold_read_pair = issue_step[0];
  assign fold_read_row  = ring_add(tail_row, 8'(issue_step[4:1]));
  assign issue          = fold_active && (issue_step != dest_units) && (occupancy <= 3'd2) &&
                          (!issue_source || fold_read_grant);

  assign rotated_valid = rotated_count != 2'd0;
  assign pipe_empty    = !read_valid && !source_valid && !rotated_valid;
  assign rotate_load   = source_valid && ((rotated_count != 2'd2) || merge_fire);
  assign fold_finished = fold_active && (issue_step == dest_units) && pipe_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_active   <= 1'b0;
      issue_step    <= '0;
      read_valid    <= 1'b0;
      source_valid  <= 1'b0;
      rotated_count <= '0;
      rotated_head  <= 1'b0;
      rotated_tail  <= 1'b0;
    end else begin
      if (fold_start) begin
        fold_active <= 1'b1;
        issue_step  <= '0;
      end else if (fold_finished) begin
        fold_active <= 1'b0;
      end else if (issue) begin
        issue_step <= issue_step + 5'd1;
      end

      read_valid <= issue;

      if (read_valid) begin
        source_valid <= 1'b1;
      end else if (rotate_load) begin
        source_valid <= 1'b0;
      end

      rotated_count <= rotated_count + 2'(rotate_load) - 2'(merge_fire);
      if (rotate_load) begin
        rotated_tail <= !rotated_tail;
      end
      if (merge_fire) begin
        rotated_head <= !rotated_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_step   <= issue_step[3:0];
      read_source <= issue_source;
      read_pair   <= issue_step[0];
    end
  end

  cpk_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source_step <= read_step;
    source_has  <= read_source;
    source_data <= read_pair ? read_data[511:256] : read_data[255:0];
  end

  // Rotated entries
  // The rotator output only fans out to both entries, and the entry is
  // picked after the registers, to keep the rotator path as it is.
  for (genvar e = 0; e < 2; e++) begin : g_rotated
    logic         entry_clk;
    logic [3:0]   step_q;
    logic         has_q;
    logic [255:0] data_q;

    cpk_clock_gate u_gate (
      .clk         (clk),
      .enable      (rotate_load && (rotated_tail == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      step_q <= source_step;
      has_q  <= source_has;
      data_q <= rotator_out;
    end

    assign entry_step[e] = step_q;
    assign entry_has[e]  = has_q;
    assign entry_data[e] = data_q;
  end

  assign rotated_step = entry_step[rotated_head];
  assign rotated_has  = entry_has[rotated_head];
  assign rotated_data = entry_data[rotated_head];

  cpk_byte_rotator u_rotator (
    .data_in  (source_data),
    .amount   (shift),
    .data_out (rotator_out)
  );

  // Merge with the carry
  assign low_bytes = ~(32'hFFFF_FFFF << shift);

  for (genvar i = 0; i < 32; i++) begin : g_merge
    assign merged[8*i +: 8]    = (rotated_valid && rotated_has && !low_bytes[i]) ? rotated_data[8*i +: 8] :
                                                                                     carry[8*i +: 8];
  end

  assign merge_unit = first_unit + rotated_step;
  assign merge_last = 5'(rotated_step) == (dest_units - 5'd1);
  assign merge_keep = merge_last && end_partial;
  assign merge_fire = rotated_valid && (merge_keep || fold_write_grant);

  cpk_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (merge_fire),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= merge_keep ? merged : rotated_data;
  end

  // Unit writes, and the partial unit when the image closes. The pipe is
  // empty then, so the merge passes the carry through unchanged.
  assign fold_write_data = merged;

  always_comb begin
    if (state == WRITER_CLOSE_FLUSH) begin
      fold_write      = pipe_empty && (open_offset[4:0] != 5'd0);
      fold_write_pair = open_offset[5];
      fold_write_row  = image_row + 8'(open_offset[8:6]);
    end else begin
      fold_write      = rotated_valid && !merge_keep;
      fold_write_pair = merge_unit[0];
      fold_write_row  = image_row + 8'(merge_unit[3:1]);
    end
  end

endmodule
