// ----------------------------------------------------------------------
// cpk_writer_tb.sv
// Unit testbench of the writer body bursts and tail fold
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cpk_writer_tb;

  import cpk_pkg::*;
  import cpk_bank_pkg::*;

  localparam int ENTRIES    = 32;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam logic [1:0] BANK = 2'd3;

  int unsigned seed;
  int          pages_total;
  int          flush_cycles;
  int          tail_only;
  int          gap_percent;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = !clk;

  // ----------------------------------------------------------------------
  // Writer, staging and write port
  // ----------------------------------------------------------------------

  logic                         wr_valid;
  logic [DATA_BITS-1:0]         wr_data;
  logic                         wr_first;
  logic                         wr_last;
  logic                         wr_drop;
  logic [7:0]                   ring_row;
  logic                         row_credit;
  logic                         page_valid;
  logic [INDEX_BITS-1:0]        page_index;
  logic [LEN_BITS-1:0]          page_len;
  logic [4*SLOT_BITS-1:0]       page_slots;
  logic                         page_take;
  logic                         spare_valid;
  logic [SLOT_BITS-1:0]         spare_slot;
  logic                         spare_take;
  logic                         burst_valid;
  logic [ADDR_BITS-1:0]         burst_addr;
  logic                         burst_image;
  logic [RECORD_INDEX_BITS-1:0] burst_index;
  logic                         burst_final;
  logic [1:0]                   burst_len;
  logic [5:0]                   burst_bytes;
  logic [7:0]                   burst_row;
  logic                         burst_buffer;
  logic                         burst_ready;
  logic                         ring_busy;
  logic                         ring_row_freed;
  logic [1:0]                   image_freed;
  logic                         fold_write;
  logic                         fold_write_pair;
  logic [7:0]                   fold_write_row;
  logic [255:0]                 fold_write_data;
  logic                         fold_write_grant;
  logic                         fold_read;
  logic                         fold_read_pair;
  logic [7:0]                   fold_read_row;
  logic                         fold_read_grant;
  logic [DATA_BITS-1:0]         read_data;
  logic                         count_valid;
  logic [1:0]                   count_kind;
  logic [SLOT_BITS-1:0]         count_slot;
  logic                         count_ready;
  logic                         done_valid;
  logic [INDEX_BITS-1:0]        done_index;
  logic                         done_dropped;
  logic                         done_tail;
  logic [GEN_BITS-1:0]          done_gen;
  logic                         done_no_body;
  logic                         gen_open;
  logic [GEN_BITS-1:0]          gen_open_index;
  logic                         tail_write;
  logic [INDEX_BITS-1:0]        tail_index;
  logic [SLOT_BITS-1:0]         tail_slot;
  logic [OFFSET_BITS-1:0]       tail_offset;
  logic                         staging_read;
  logic [7:0]                   staging_row;
  logic                         staging_grant;
  logic                         mem_aw_valid;
  logic [ADDR_BITS-1:0]         mem_aw_addr;
  logic [1:0]                   mem_aw_len;
  logic                         mem_aw_credit;
  logic                         mem_w_gnt;
  logic                         mem_w_valid;
  logic [DATA_BITS-1:0]         mem_w_data;
  logic [STRB_BITS-1:0]         mem_w_strb;
  logic                         mem_w_last;
  logic                         mem_b_valid;

  cpk_writer #(
    .ENTRIES (ENTRIES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .bank_id          (BANK),
    .cfg_flush_cycles (16'(flush_cycles)),
    .wr_valid         (wr_valid),
    .wr_first         (wr_first),
    .wr_last          (wr_last),
    .wr_drop          (wr_drop),
    .ring_row         (ring_row),
    .row_credit       (row_credit),
    .page_valid       (page_valid),
    .page_index       (page_index),
    .page_len         (page_len),
    .page_slots       (page_slots),
    .page_take        (page_take),
    .spare_valid      (spare_valid),
    .spare_slot       (spare_slot),
    .spare_take       (spare_take),
    .burst_valid      (burst_valid),
    .burst_addr       (burst_addr),
    .burst_image      (burst_image),
    .burst_index      (burst_index),
    .burst_final      (burst_final),
    .burst_len        (burst_len),
    .burst_bytes      (burst_bytes),
    .burst_row        (burst_row),
    .burst_buffer     (burst_buffer),
    .burst_ready      (burst_ready),
    .ring_busy        (ring_busy),
    .ring_row_freed   (ring_row_freed),
    .image_freed      (image_freed),
    .fold_write       (fold_write),
    .fold_write_pair  (fold_write_pair),
    .fold_write_row   (fold_write_row),
    .fold_write_data  (fold_write_data),
    .fold_write_grant (fold_write_grant),
    .fold_read        (fold_read),
    .fold_read_pair   (fold_read_pair),
    .fold_read_row    (fold_read_row),
    .fold_read_grant  (fold_read_grant),
    .read_data        (read_data),
    .count_valid      (count_valid),
    .count_kind       (count_kind),
    .count_slot       (count_slot),
    .count_ready      (count_ready),
    .done_valid       (done_valid),
    .done_index       (done_index),
    .done_dropped     (done_dropped),
    .done_tail        (done_tail),
    .done_gen         (done_gen),
    .done_no_body     (done_no_body),
    .gen_open         (gen_open),
    .gen_open_index   (gen_open_index),
    .tail_write       (tail_write),
    .tail_index       (tail_index),
    .tail_slot        (tail_slot),
    .tail_offset      (tail_offset)
  );

  cpk_staging u_staging (
    .clk              (clk),
    .scan_mode        (1'b0),
    .ring_write       (wr_valid),
    .ring_row         (ring_row),
    .ring_data        (wr_data),
    .burst_read       (staging_read),
    .burst_row        (staging_row),
    .burst_grant      (staging_grant),
    .fold_write       (fold_write),
    .fold_write_pair  (fold_write_pair),
    .fold_write_row   (fold_write_row),
    .fold_write_data  (fold_write_data),
    .fold_write_grant (fold_write_grant),
    .fold_read        (fold_read),
    .fold_read_pair   (fold_read_pair),
    .fold_read_row    (fold_read_row),
    .fold_read_grant  (fold_read_grant),
    .read_data        (read_data),
    .bist_sel         (1'b0),
    .bist_ce          (1'b0),
    .bist_we          (1'b0),
    .bist_addr        (8'd0),
    .bist_wdata       (128'd0)
  );

  logic                         response_done;
  logic                         image_response;
  logic [RECORD_INDEX_BITS-1:0] unused_index;
  logic [6:0]                   unused_flags;
  logic                         unused_cr_valid;
  logic [ADDR_BITS-1:0]         unused_cr_addr;
  logic [COUNT_INDEX_BITS-1:0]  unused_fill_index;
  logic                         unused_spill_sent;

  cpk_bank_memreq u_memreq (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .body_valid       (burst_valid),
    .body_addr        (burst_addr),
    .body_image       (burst_image),
    .body_index       (burst_index),
    .body_final       (burst_final),
    .body_len         (burst_len),
    .body_bytes       (burst_bytes),
    .body_row         (burst_row),
    .body_buffer      (burst_buffer),
    .body_ready       (burst_ready),
    .count_valid      (1'b0),
    .count_addr       ('0),
    .count_index      (4'd0),
    .count_lane       (5'd0),
    .count_value      (16'd0),
    .count_ready      (unused_flags[0]),
    .spill_valid      (1'b0),
    .spill_addr       ('0),
    .spill_class      (2'd0),
    .spill_words      ('0),
    .spill_ready      (unused_flags[1]),
    .spill_sent       (unused_spill_sent),
    .mem_aw_valid     (mem_aw_valid),
    .mem_aw_addr      (mem_aw_addr),
    .mem_aw_len       (mem_aw_len),
    .mem_aw_credit    (mem_aw_credit),
    .mem_w_gnt        (mem_w_gnt),
    .mem_w_valid      (mem_w_valid),
    .mem_w_data       (mem_w_data),
    .mem_w_strb       (mem_w_strb),
    .mem_w_last       (mem_w_last),
    .burst_read       (staging_read),
    .burst_row        (staging_row),
    .burst_grant      (staging_grant),
    .read_data        (read_data),
    .ring_row_freed   (ring_row_freed),
    .ring_busy        (ring_busy),
    .image_freed      (image_freed),
    .mem_b_valid      (mem_b_valid),
    .mem_b_resp       (RESP_OKAY),
    .body_response    (unused_flags[2]),
    .image_response   (image_response),
    .count_response   (unused_flags[4]),
    .spill_response   (unused_flags[5]),
    .response_index   (unused_index),
    .response_error   (unused_flags[6]),
    .response_done    (response_done),
    .count_read_valid (1'b0),
    .count_read_addr  ('0),
    .count_read_index (4'd0),
    .count_read_ready (),
    .list_read_valid  (1'b0),
    .list_read_addr   ('0),
    .list_read_ready  (),
    .mem_cr_valid     (unused_cr_valid),
    .mem_cr_addr      (unused_cr_addr),
    .mem_cr_credit    (1'b0),
    .mem_r_ctl_valid  (1'b0),
    .mem_r_resp       (RESP_OKAY),
    .count_fill       (),
    .count_fill_index (unused_fill_index),
    .list_fill        (),
    .fill_error       ()
  );

  int     errors;
  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [7:0] page_byte(input int w, input int j);
    logic [31:0] h;
    h = (32'(w) * 32'h9E37_79B1) ^ (32'(j) * 32'h0000_9E3B) ^ (32'(j >> 5) * 32'd97);
    h = h ^ (h >> 13);
    page_byte = h[7:0] ^ h[20:13];
  endfunction

  // ----------------------------------------------------------------------
  // Byte memory behind the write port
  // ----------------------------------------------------------------------

  // Tail slots come from the spare counter, which starts above every
  // body slot this bench uses
  localparam int SPARE_FIRST = 5000;

  int image_strobed [int];
  int image_top     [int];
  int image_beats   [int];
  int images_done;

  function automatic logic [ADDR_BITS-1:0] class_base(input int class_index, input int slot);
    class_base = slot_address(BANK, 2'(class_index), SLOT_BITS'(slot));
  endfunction

  function automatic bit image_address(input longint address);
    image_address = (address >= longint'(class_base(0, SPARE_FIRST))) &&
                    (address < longint'(class_base(0, 0)) + 512 * 16384);
  endfunction

  function automatic int image_slot(input longint address);
    image_slot = int'((address - longint'(class_base(0, 0))) / 512);
  endfunction

  logic [7:0] memory [longint];
  logic [ADDR_BITS-1:0] aw_queue [$];
  logic [1:0]           aw_len_queue [$];
  logic                 streaming;
  logic [ADDR_BITS-1:0] stream_addr;
  int                   stream_beat;
  int                   stream_len;
  int                   b_pending;
  longint               grant_cycle;
  longint               last_beat_cycle;
  int                   grant_latency = -1;

  always @(posedge clk) begin
    mem_w_gnt     <= 1'b0;
    mem_aw_credit <= 1'b0;
    mem_b_valid   <= 1'b0;
    if (!rst_n) begin
      streaming <= 1'b0;
      b_pending <= 0;
      aw_queue.delete();
      aw_len_queue.delete();
    end else begin
      if (mem_aw_valid) begin
        aw_queue.push_back(mem_aw_addr);
        aw_len_queue.push_back(mem_aw_len);
      end
      if (mem_w_valid) begin
        // Every burst starts a fixed time after its grant and has no gap
        if (stream_beat == 0) begin
          if (grant_latency < 0) begin
            grant_latency = int'(cycle - grant_cycle);
          end else if (int'(cycle - grant_cycle) != grant_latency) begin
            fail("first W beat at a different time after the grant");
          end
        end else if (cycle != last_beat_cycle + 1) begin
          fail("gap in a W burst");
        end
        last_beat_cycle = cycle;
        if (mem_w_last != (stream_beat == stream_len)) begin
          fail($sformatf("wlast %0d on beat %0d of a burst with len %0d", mem_w_last, stream_beat, stream_len));
        end
        for (int b = 0; b < 64; b++) begin
          longint address;
          address = longint'(stream_addr) + 64 * stream_beat + b;
          if (mem_w_strb[b]) memory[address] = mem_w_data[8*b +: 8];
          if (mem_w_strb[b] && image_address(address)) begin
            int slot;
            slot = image_slot(address);
            image_strobed[slot] = image_strobed.exists(slot) ? image_strobed[slot] + 1 : 1;
            if (!image_top.exists(slot) || image_top[slot] < int'(address - class_base(0, slot)) + 1) begin
              image_top[slot] = int'(address - class_base(0, slot)) + 1;
            end
          end
        end
        if (image_address(longint'(stream_addr))) begin
          int slot;
          slot = image_slot(longint'(stream_addr));
          image_beats[slot] = image_beats.exists(slot) ? image_beats[slot] + 1 : 1;
        end
        stream_beat <= stream_beat + 1;
        if (mem_w_last) begin
          streaming     <= 1'b0;
          mem_aw_credit <= 1'b1;
          void'(aw_queue.pop_front());
          void'(aw_len_queue.pop_front());
          b_pending     <= b_pending + 1;
        end
      end
      if (!streaming && aw_queue.size() > 0 && $urandom_range(0, 3) == 0) begin
        grant_cycle = cycle;
        mem_w_gnt   <= 1'b1;
        streaming   <= 1'b1;
        stream_addr <= aw_queue[0];
        stream_len  <= int'(aw_len_queue[0]);
        stream_beat <= 0;
      end
      if (b_pending > 0 && !(mem_w_valid && mem_w_last) && $urandom_range(0, 1) == 0) begin
        mem_b_valid <= 1'b1;
        b_pending   <= b_pending - 1;
      end
    end
  end

  // Image rows queued for a burst must be read out before a fold writes
  // them again, and every image completes exactly one response record
  int image_rows_pending [int];

  always @(posedge clk) begin
    if (!rst_n) begin
      image_rows_pending.delete();
      images_done <= 0;
    end else begin
      if (staging_grant && staging_row >= IMAGE_A_ROW) begin
        if (!image_rows_pending.exists(int'(staging_row)) || image_rows_pending[int'(staging_row)] == 0) begin
          fail($sformatf("image row %0d read with no burst queued", staging_row));
        end else begin
          image_rows_pending[int'(staging_row)]--;
        end
      end
      if (burst_valid && burst_ready && burst_image) begin
        for (int k = 0; k <= int'(burst_len); k++) begin
          int row;
          row = int'(burst_row) + k;
          image_rows_pending[row] = image_rows_pending.exists(row) ? image_rows_pending[row] + 1 : 1;
        end
      end
      if (fold_write && fold_write_grant && image_rows_pending.exists(int'(fold_write_row)) &&
          image_rows_pending[int'(fold_write_row)] != 0) begin
        fail($sformatf("image row %0d written before its burst read it", fold_write_row));
      end
      if (image_response && response_done) images_done <= images_done + 1;
    end
  end

  // ----------------------------------------------------------------------
  // Allocator and live-count stand-ins
  // ----------------------------------------------------------------------

  typedef struct {
    int index;
    int len;
    int slots [4];
    int serial;
    bit dropped;
  } page_t;

  page_t pages_waiting[$];
  page_t pages_by_index [ENTRIES];
  int    next_slot [4];
  int    next_spare;
  int    accept_index;

  assign page_valid  = pages_waiting.size() > 0;
  assign page_index  = INDEX_BITS'(pages_waiting.size() > 0 ? pages_waiting[0].index : 0);
  assign page_len    = LEN_BITS'(pages_waiting.size() > 0 ? pages_waiting[0].len : 0);
  assign spare_valid = 1'b1;
  assign spare_slot  = SLOT_BITS'(next_spare);
  logic count_allow;

  always @(posedge clk) begin
    count_allow <= $urandom_range(0, 3) != 0;
  end

  assign count_ready = count_allow;

  always_comb begin
    page_slots = '0;
    if (pages_waiting.size() > 0) begin
      for (int c = 0; c < 4; c++) begin
        page_slots[SLOT_BITS*c +: SLOT_BITS] = SLOT_BITS'(pages_waiting[0].slots[c]);
      end
    end
  end

  // Tail placement and results per page
  int tail_slot_of   [int];
  int tail_offset_of [int];
  int tails_in_slot  [int];
  int open_slot_seen;
  int done_count;
  int pages_committed [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (page_take) void'(pages_waiting.pop_front());
      if (spare_take) next_spare <= next_spare + 1;
      if (tail_write) begin
        page_t page;
        page = pages_by_index[int'(tail_index)];
        tail_slot_of[page.serial]   = int'(tail_slot);
        tail_offset_of[page.serial] = int'(tail_offset);
        if (int'(tail_offset) + tail_bytes(LEN_BITS'(page.len)) > 512) fail("tail runs past its slot");
      end
      if (done_valid) begin
        page_t page;
        page = pages_by_index[int'(done_index)];
        if (done_dropped != page.dropped) fail("drop flag of a finished page");
        if (!page.dropped && done_tail != (tail_bytes(LEN_BITS'(page.len)) != 0)) fail("tail flag of a finished page");
        if (!page.dropped) pages_committed.push_back(page.serial);
        done_count++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Page driver
  // ----------------------------------------------------------------------

  int row_credits;
  int serial;
  page_t sent [int];

  always @(posedge clk) begin
    if (rst_n) begin
      row_credits <= row_credits + int'(row_credit) - int'(wr_valid);
    end
  end

  function automatic int pick_len();
    if (tail_only != 0) begin
      pick_len = $urandom_range(1, 511);
    end else begin
      case ($urandom_range(0, 5))
        0:       pick_len = 4096;
        1:       pick_len = 512 * $urandom_range(1, 7);
        2:       pick_len = 512 * $urandom_range(0, 7) + $urandom_range(1, 40);
        3:       pick_len = 512 * $urandom_range(0, 7) + $urandom_range(470, 511);
        default: pick_len = $urandom_range(1, 4096);
      endcase
    end
  endfunction

  task automatic send_page();
    page_t page;
    int beats;
    int sent_beats;
    logic [3:0] classes;

    serial++;
    page.len     = pick_len();
    page.serial  = serial;
    page.dropped = $urandom_range(0, 99) < 4;
    page.index   = accept_index;
    classes = body_classes(LEN_BITS'(page.len));
    for (int c = 0; c < 4; c++) begin
      page.slots[c] = 0;
      if (classes[c]) begin
        page.slots[c] = next_slot[c];
        next_slot[c]  = (next_slot[c] + 1) % 8192;
      end
    end
    beats = (page.len + 63) / 64;
    sent_beats = page.dropped ? $urandom_range(1, beats) : beats;

    while (row_credits < beats || pages_waiting.size() >= ENTRIES - 2) @(negedge clk);
    pages_by_index[accept_index] = page;
    sent[serial] = page;
    accept_index = (accept_index + 1) % ENTRIES;

    for (int beat = 0; beat < sent_beats; beat++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        wr_valid <= 1'b0;
        @(negedge clk);
      end
      wr_valid <= 1'b1;
      wr_first <= beat == 0;
      wr_last  <= beat == sent_beats - 1;
      wr_drop  <= page.dropped && (beat == sent_beats - 1);
      for (int b = 0; b < 64; b++) begin
        wr_data[8*b +: 8] <= page_byte(serial, 64 * beat + b);
      end
      @(negedge clk);
      // The allocator finishes a page some time after its first beat
      if (beat == 0) pages_waiting.push_back(page);
      wr_valid <= 1'b0;
      wr_first <= 1'b0;
      wr_last  <= 1'b0;
      wr_drop  <= 1'b0;
    end
  endtask

  // ----------------------------------------------------------------------
  // Check
  // ----------------------------------------------------------------------

  task automatic check_page(input page_t page);
    logic [3:0] classes;
    int         position;
    int         tail;
    int         mismatches;
    classes    = body_classes(LEN_BITS'(page.len));
    position   = 0;
    mismatches = 0;
    for (int c = 3; c >= 0; c--) begin
      if (classes[c]) begin
        for (int j = 0; j < (512 << c); j++) begin
          longint address;
          address = longint'(class_base(c, page.slots[c])) + j;
          if (!memory.exists(address) || memory[address] != page_byte(page.serial, position + j)) begin
            mismatches++;
          end
        end
        position += 512 << c;
      end
    end
    tail = tail_bytes(LEN_BITS'(page.len));
    if (tail != 0) begin
      if (!tail_slot_of.exists(page.serial)) begin
        fail($sformatf("page serial %0d has no tail placement", page.serial));
      end else begin
        for (int j = 0; j < tail; j++) begin
          longint address;
          address = longint'(class_base(0, tail_slot_of[page.serial])) + tail_offset_of[page.serial] + j;
          if (!memory.exists(address) || memory[address] != page_byte(page.serial, position + j)) begin
            mismatches++;
          end
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("page serial %0d len %0d offset %0d: %0d bytes wrong", page.serial, page.len,
                     tail_offset_of.exists(page.serial) ? tail_offset_of[page.serial] : -1, mismatches));
    end
  endtask

  // An image write carries strobes for exactly the bytes below its fill,
  // in ceil(fill/64) beats
  task automatic check_images();
    int fill [int];
    int wrong;
    foreach (tail_slot_of[serial]) begin
      int tail;
      int slot;
      tail = tail_bytes(LEN_BITS'(sent[serial].len));
      slot = tail_slot_of[serial];
      if (tail != 0) begin
        if (!fill.exists(slot) || fill[slot] < tail_offset_of[serial] + tail) begin
          fill[slot] = tail_offset_of[serial] + tail;
        end
      end
    end
    wrong = 0;
    foreach (fill[slot]) begin
      if (!image_strobed.exists(slot) || image_strobed[slot] != fill[slot] || image_top[slot] != fill[slot] ||
          image_beats[slot] != (fill[slot] + 63) / 64) begin
        wrong++;
        if (wrong <= 5) begin
          fail($sformatf("image of slot %0d fill %0d: %0d bytes strobed up to %0d in %0d beats", slot, fill[slot],
                         image_strobed.exists(slot) ? image_strobed[slot] : 0,
                         image_top.exists(slot) ? image_top[slot] : 0,
                         image_beats.exists(slot) ? image_beats[slot] : 0));
        end
      end
    end
    foreach (image_beats[slot]) begin
      if (!fill.exists(slot)) fail($sformatf("image write to slot %0d that holds no tail", slot));
    end
    if (images_done != fill.num()) fail($sformatf("%0d image records done for %0d images", images_done, fill.num()));
    $display("images %0d written in %0d beats", fill.num(), image_beats.sum());
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("pages=%d", pages_total)) pages_total = 600;
    if (!$value$plusargs("flush=%d", flush_cycles)) flush_cycles = 300;
    if (!$value$plusargs("tails=%d", tail_only)) tail_only = 0;
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 33;
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    wr_valid = 1'b0;
    wr_first = 1'b0;
    wr_last = 1'b0;
    wr_drop = 1'b0;
    wr_data = '0;
    row_credits = RING_ROWS;
    serial = 0;
    accept_index = 0;
    next_spare = SPARE_FIRST;
    for (int c = 0; c < 4; c++) next_slot[c] = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Beats are driven on the falling edge, so the clock-gate latches see
    // the enables they cause before the rising edge.
    @(negedge clk);
    for (int p = 0; p < pages_total; p++) begin
      send_page();
    end

    // Drain: every page finished, every image written, every row back
    begin
      longint stop;
      stop = cycle + 100000;
      while ((done_count != pages_total || dut.image_open || dut.buffer_busy != 0 || u_memreq.buffer_busy || u_memreq.queued_valid ||
              aw_queue.size() != 0 || streaming || b_pending != 0 || row_credits != RING_ROWS) &&
             cycle < stop) begin
        @(posedge clk);
      end
      repeat (2) @(posedge clk);
      if (done_count != pages_total) fail($sformatf("%0d of %0d pages finished", done_count, pages_total));
      if (row_credits != RING_ROWS) fail($sformatf("row credits %0d at the end", row_credits));
    end

    foreach (pages_committed[i]) begin
      check_page(sent[pages_committed[i]]);
    end
    check_images();

    $display("pages %0d written %0d tails placed %0d cycles %0d", pages_total, pages_committed.size(),
             tail_slot_of.num(), cycle);
    if (errors == 0 && pages_committed.size() > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
