// ----------------------------------------------------------------------
// cpk_bank_tb.sv
// Unit testbench of one bank against memory and map models
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cpk_bank_tb;

  import cpk_pkg::*;

  parameter int  ENTRIES   = 32;
  localparam logic [1:0] BANK = 2'd2;

  // Run length and stress knobs (plusargs)
  int unsigned seed;
  int          max_reads;
  int          phased;
  int          r_delay_max;
  int          gap_percent;
  int          duty_percent;
  int          last_beats;
  int          beats_sent;
  longint      first_beat_cycle;
  int          pages_total;
  int          page_span;
  int          error_percent;
  int          drop_percent;
  int          read_percent;
  int          b_delay_max;
  int          flush_cycles;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = !clk;

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------

  logic                 wr_valid;
  logic [DATA_BITS-1:0] wr_data;
  logic                 wr_first;
  logic                 wr_last;
  logic [PAGE_BITS-1:0] wr_page;
  logic [LEN_BITS-1:0]  wr_len;
  logic                 wr_drop;
  logic                 wr_row_credit;
  logic                 wr_page_credit;
  logic                 mem_aw_valid;
  logic [ADDR_BITS-1:0] mem_aw_addr;
  logic [1:0]           mem_aw_len;
  logic                 mem_aw_credit;
  logic                 mem_w_gnt;
  logic                 mem_w_valid;
  logic [DATA_BITS-1:0] mem_w_data;
  logic [STRB_BITS-1:0] mem_w_strb;
  logic                 mem_w_last;
  logic                 mem_b_valid;
  logic [1:0]           mem_b_resp;
  logic                 mem_ar_valid;
  logic [ADDR_BITS-1:0] mem_ar_addr;
  logic [1:0]           mem_ar_len;
  logic                 mem_ar_last;
  logic                 mem_ar_null;
  logic                 mem_ar_credit;
  logic                 mem_cr_valid;
  logic [ADDR_BITS-1:0] mem_cr_addr;
  logic                 mem_cr_credit;
  logic                 mem_r_valid;
  logic                 mem_r_ctl_valid;
  logic [DATA_BITS-1:0] mem_r_data;
  logic [1:0]           mem_r_resp;
  logic                 mem_r_last;
  logic                 mem_r_null;
  logic                 rd_valid;
  logic                 rd_skip;
  logic [DATA_BITS-1:0] rd_data;
  logic [STRB_BITS-1:0] rd_keep;
  logic                 rd_last;
  logic [USER_BITS-1:0] rd_user;
  logic                 breq_valid;
  logic [1:0]           breq_kind;
  logic [PAGE_BITS-1:0] breq_page;
  map_entry_t           breq_entry;
  logic                 map_valid;
  logic                 map_kind;
  logic [PAGE_BITS-1:0] map_page;
  map_entry_t           map_entry;
  logic                 evt_commit;
  logic                 evt_abort;
  logic                 evt_read_error;
  logic                 evt_retry;
  logic                 bist_run;
  logic                 scan_mode;
  logic                 bist_done;
  logic                 bist_fail;
  logic [1:0]           scan_out;

  cpk_bank #(
    .PENDING_FREE_ENTRIES (ENTRIES)
  ) dut (
    .clk_core           (clk),
    .rst_core_n         (rst_n),
    .wr_valid           (wr_valid),
    .wr_data            (wr_data),
    .wr_first           (wr_first),
    .wr_last            (wr_last),
    .wr_page            (wr_page),
    .wr_len             (wr_len),
    .wr_drop            (wr_drop),
    .wr_row_credit      (wr_row_credit),
    .wr_page_credit     (wr_page_credit),
    .mem_aw_valid       (mem_aw_valid),
    .mem_aw_addr        (mem_aw_addr),
    .mem_aw_len         (mem_aw_len),
    .mem_aw_credit      (mem_aw_credit),
    .mem_w_gnt          (mem_w_gnt),
    .mem_w_valid        (mem_w_valid),
    .mem_w_data         (mem_w_data),
    .mem_w_strb         (mem_w_strb),
    .mem_w_last         (mem_w_last),
    .mem_b_valid        (mem_b_valid),
    .mem_b_resp         (mem_b_resp),
    .mem_ar_valid       (mem_ar_valid),
    .mem_ar_addr        (mem_ar_addr),
    .mem_ar_len         (mem_ar_len),
    .mem_ar_last        (mem_ar_last),
    .mem_ar_null        (mem_ar_null),
    .mem_ar_credit      (mem_ar_credit),
    .mem_cr_valid       (mem_cr_valid),
    .mem_cr_addr        (mem_cr_addr),
    .mem_cr_credit      (mem_cr_credit),
    .mem_r_valid        (mem_r_valid),
    .mem_r_ctl_valid    (mem_r_ctl_valid),
    .mem_r_data         (mem_r_data),
    .mem_r_resp         (mem_r_resp),
    .mem_r_last         (mem_r_last),
    .mem_r_null         (mem_r_null),
    .rd_valid           (rd_valid),
    .rd_skip            (rd_skip),
    .rd_data            (rd_data),
    .rd_keep            (rd_keep),
    .rd_last            (rd_last),
    .rd_user            (rd_user),
    .breq_valid         (breq_valid),
    .breq_kind          (breq_kind),
    .breq_page          (breq_page),
    .breq_entry         (breq_entry),
    .map_valid          (map_valid),
    .map_kind           (map_kind),
    .map_page           (map_page),
    .map_entry          (map_entry),
    .cfg_bank_id        (BANK),
    .cfg_flush_cycles   (16'(flush_cycles)),
    .cfg_evt_commit     (evt_commit),
    .cfg_evt_abort      (evt_abort),
    .cfg_evt_read_error (evt_read_error),
    .cfg_evt_retry      (evt_retry),
    .bist_run           (bist_run),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .scan_en            (1'b0),
    .scan_mode          (scan_mode),
    .scan_in            (2'b00),
    .scan_out           (scan_out)
  );

  // ----------------------------------------------------------------------
  // Checking helpers
  // ----------------------------------------------------------------------

  int errors;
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

  // Byte j of the page written as serial number w
  function automatic logic [7:0] page_byte(input int w, input int j);
    logic [31:0] h;
    h = (32'(w) * 32'h9E37_79B1) ^ (32'(j) * 32'h0000_9E3B) ^ (32'(j >> 5) * 32'd97);
    h = h ^ (h >> 13);
    page_byte = h[7:0] ^ h[20:13];
  endfunction

  // ----------------------------------------------------------------------
  // Memory model
  // ----------------------------------------------------------------------

  logic [511:0] memory [longint];

  function automatic logic [511:0] read_line(input logic [ADDR_BITS-1:0] addr);
    longint key;
    key = longint'(addr >> 6);
    if (memory.exists(key)) begin
      read_line = memory[key];
    end else begin
      read_line = {16{32'hDEAD_BEEF}};
    end
  endfunction

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    int                   beats;
  } burst_t;

  typedef struct {
    longint     due;
    logic [1:0] resp;
  } response_t;

  typedef struct {
    longint               due;
    logic [ADDR_BITS-1:0] addr;
    int                   beats;
    logic                 null_read;
  } read_burst_t;

  burst_t      aw_queue[$];
  response_t   b_queue[$];
  read_burst_t ar_queue[$];
  read_burst_t cr_queue[$];
  int          aw_count;
  int          w_streams;
  int          error_writes;
  int          error_reads;

  // Write side: one granted stream at a time, credit back after its last beat
  logic                 streaming;
  burst_t               stream;
  int                   stream_beat;
  logic                 stream_error;
  int                   grant_wait;
  longint               grant_cycle;
  longint               last_beat_cycle;
  int                   grant_latency = -1;

  always @(posedge clk) begin
    mem_w_gnt     <= 1'b0;
    mem_aw_credit <= 1'b0;
    if (!rst_n) begin
      streaming   <= 1'b0;
      grant_wait  <= 0;
      aw_queue.delete();
      b_queue.delete();
    end else begin
      if (mem_aw_valid) begin
        burst_t request;
        request.addr  = mem_aw_addr;
        request.beats = int'(mem_aw_len) + 1;
        aw_queue.push_back(request);
        aw_count++;
        if (aw_queue.size() > 2) begin
          fail("bank sent an AW without credit");
        end
        if (mem_aw_len != 2'd0 && mem_aw_addr[7:0] != 8'd0) begin
          fail($sformatf("burst at %h crosses 256 B", mem_aw_addr));
        end
      end

      if (mem_w_valid) begin
        if (!streaming) begin
          fail("W beat without a grant");
        end else begin
          logic [ADDR_BITS-1:0] line;
          logic [511:0]         value;
          // Every burst starts a fixed time after its grant and has no gap
          if (stream_beat == 0) begin
            // mem_w_gnt is high in the cycle after grant_cycle, beat 0 two
            // cycles later, and this process sees it at the end of that cycle
            if (grant_latency < 0) begin
              grant_latency = int'(cycle - grant_cycle);
              if (grant_latency != 3) begin
                fail($sformatf("first W beat %0d cycles after the grant cycle, expected 2", grant_latency - 1));
              end
            end else if (int'(cycle - grant_cycle) != grant_latency) begin
              fail($sformatf("first W beat %0d cycles after the grant, earlier %0d", cycle - grant_cycle, grant_latency));
            end
          end else if (cycle != last_beat_cycle + 1) begin
            fail("gap in a W burst");
          end
          last_beat_cycle = cycle;
          line  = stream.addr + ADDR_BITS'(64 * stream_beat);
          value = read_line(line);
          for (int b = 0; b < 64; b++) begin
            if (mem_w_strb[b]) begin
              value[8*b +: 8] = mem_w_data[8*b +: 8];
            end
          end
          if (!stream_error) begin
            memory[longint'(line >> 6)] = value;
          end
          if (mem_w_last != (stream_beat == stream.beats - 1)) begin
            fail("wlast on the wrong beat");
          end
          if (stream_beat == stream.beats - 1) begin
            response_t response;
            response.due  = cycle + 4 + longint'($urandom_range(0, b_delay_max));
            response.resp = stream_error ? RESP_SLVERR : RESP_OKAY;
            if (b_queue.size() > 0 && b_queue[$].due > response.due) begin
              response.due = b_queue[$].due;
            end
            b_queue.push_back(response);
            streaming     <= 1'b0;
            mem_aw_credit <= 1'b1;
            void'(aw_queue.pop_front());
            w_streams++;
          end
          stream_beat <= stream_beat + 1;
        end
      end

      if (!streaming && aw_queue.size() > 0) begin
        if (grant_wait == 0) begin
          grant_cycle  = cycle;
          mem_w_gnt    <= 1'b1;
          streaming    <= 1'b1;
          stream       <= aw_queue[0];
          stream_beat  <= 0;
          stream_error <= ($urandom_range(0, 99) < error_percent);
          grant_wait   <= $urandom_range(0, 6);
        end else begin
          grant_wait <= grant_wait - 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    mem_b_valid <= 1'b0;
    mem_b_resp  <= RESP_OKAY;
    if (rst_n && b_queue.size() > 0 && b_queue[0].due <= cycle) begin
      mem_b_valid <= 1'b1;
      mem_b_resp  <= b_queue[0].resp;
      if (b_queue[0].resp != RESP_OKAY) begin
        error_writes++;
      end
      void'(b_queue.pop_front());
    end
  end

  // Read side: control reads and page reads share the R bus
  int ar_credit_delay;

  always @(posedge clk) begin
    mem_ar_credit   <= 1'b0;
    mem_cr_credit   <= 1'b0;
    mem_r_valid     <= 1'b0;
    mem_r_ctl_valid <= 1'b0;
    mem_r_last      <= 1'b0;
    mem_r_null      <= 1'b0;
    mem_r_resp      <= RESP_OKAY;
    if (!rst_n) begin
      ar_queue.delete();
      cr_queue.delete();
    end else begin
      if (mem_ar_valid) begin
        read_burst_t request;
        request.due       = cycle + 8 + longint'($urandom_range(0, r_delay_max));
        request.addr      = mem_ar_addr;
        request.beats     = mem_ar_null ? 1 : int'(mem_ar_len) + 1;
        request.null_read = mem_ar_null;
        if (ar_queue.size() > 0 && ar_queue[$].due > request.due) begin
          request.due = ar_queue[$].due;
        end
        ar_queue.push_back(request);
        mem_ar_credit <= 1'b1;
      end
      if (mem_cr_valid) begin
        read_burst_t request;
        request.due       = cycle + 8 + longint'($urandom_range(0, 40));
        request.addr      = mem_cr_addr;
        request.beats     = 1;
        request.null_read = 1'b0;
        if (cr_queue.size() > 0 && cr_queue[$].due > request.due) begin
          request.due = cr_queue[$].due;
        end
        cr_queue.push_back(request);
        mem_cr_credit <= 1'b1;
      end

      if (cr_queue.size() > 0 && cr_queue[0].due <= cycle && $urandom_range(0, 1) == 0) begin
        mem_r_ctl_valid <= 1'b1;
        mem_r_data      <= read_line(cr_queue[0].addr);
        mem_r_last      <= 1'b1;
        if ($urandom_range(0, 99) < error_percent) begin
          mem_r_resp <= RESP_SLVERR;
          error_reads++;
        end
        void'(cr_queue.pop_front());
      end else if (ar_queue.size() > 0 && ar_queue[0].due <= cycle) begin
        mem_r_valid <= 1'b1;
        mem_r_null  <= ar_queue[0].null_read;
        mem_r_data  <= ar_queue[0].null_read ? '0 : read_line(ar_queue[0].addr);
        ar_queue[0].addr  = ar_queue[0].addr + 64;
        ar_queue[0].beats = ar_queue[0].beats - 1;
        if (ar_queue[0].beats == 0) begin
          mem_r_last <= 1'b1;
          void'(ar_queue.pop_front());
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Map model
  // ----------------------------------------------------------------------

  map_entry_t map_table   [int];
  int         map_version [int];

  typedef struct {
    int page;
    int serial;
    int len;
    bit dropped;
  } accepted_t;

  typedef struct {
    longint     due;
    logic [1:0] kind;
    int         page;
    map_entry_t entry;
  } breq_t;

  accepted_t in_flight[$];
  breq_t     ack_queue[$];
  int        in_flight_pages [int];
  int        commits;
  int        aborts;
  int        drops_sent;
  int        map_requests_open;

  // Expected reads in dispatch order
  typedef struct {
    int page;
    int serial;
    int len;
  } read_t;

  read_t reads_expected[$];
  int    final_pages[$];
  int    reads_open;
  int    reads_done;
  int    reads_issued;
  bit    reading_enabled;

  always @(posedge clk) begin
    breq_valid <= 1'b0;
    breq_kind  <= BREQ_READ;
    if (!rst_n) begin
      ack_queue.delete();
      map_requests_open = 0;
    end else begin
      if (map_valid) begin
        breq_t ack;
        accepted_t oldest;
        map_requests_open++;
        if (map_requests_open > 1) begin
          fail("second map request before the acknowledge");
        end
        if (in_flight.size() == 0) begin
          fail("map request with nothing in flight");
        end else begin
          oldest = in_flight[0];
          if (int'(map_page) != oldest.page) begin
            fail($sformatf("map request for page %0d, oldest in flight is %0d", map_page, oldest.page));
          end
          if (map_kind == MAP_COMMIT) begin
            if (oldest.dropped) begin
              fail("dropped page committed");
            end
            if (int'(map_entry.len) != oldest.len || !map_entry.mapped) begin
              fail($sformatf("commit entry len %0d, expected %0d", map_entry.len, oldest.len));
            end
          end
        end
        ack.due  = cycle + longint'($urandom_range(1, 30));
        ack.kind = (map_kind == MAP_COMMIT) ? BREQ_COMMIT_ACK : BREQ_ABORT_ACK;
        ack.page = int'(map_page);
        ack.entry = map_entry;
        ack_queue.push_back(ack);
      end

      if (ack_queue.size() > 0 && ack_queue[0].due <= cycle) begin
        breq_t     ack;
        accepted_t oldest;
        ack    = ack_queue.pop_front();
        oldest = in_flight.pop_front();
        map_requests_open--;
        breq_valid <= 1'b1;
        breq_kind  <= ack.kind;
        breq_page  <= 14'(ack.page);
        if (ack.kind == BREQ_COMMIT_ACK) begin
          breq_entry <= '0;
          if (map_table.exists(ack.page)) begin
            breq_entry <= map_table[ack.page];
          end
          map_table[ack.page]   = ack.entry;
          map_version[ack.page] = oldest.serial;
          commits++;
        end else begin
          breq_entry <= '0;
          aborts++;
        end
        in_flight_pages[ack.page]--;
      end else if (reads_open < max_reads &&
                   (final_pages.size() > 0 || (reading_enabled && $urandom_range(0, 99) < read_percent))) begin
        // Read a page with no write in flight
        int page;
        read_t expected;
        if (final_pages.size() > 0) begin
          page = final_pages.pop_front();
        end else begin
          page = (int'($urandom_range(0, page_span - 1)) << 2) | int'(BANK);
        end
        if (!in_flight_pages.exists(page) || in_flight_pages[page] == 0) begin
          breq_valid <= 1'b1;
          breq_kind  <= BREQ_READ;
          breq_page  <= 14'(page);
          expected.page   = page;
          expected.serial = -1;
          expected.len    = 0;
          breq_entry      <= '0;
          if (map_table.exists(page)) begin
            breq_entry      <= map_table[page];
            expected.serial = map_version[page];
            expected.len    = int'(map_table[page].len);
          end
          reads_expected.push_back(expected);
          reads_open++;
          reads_issued++;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read-stream checker
  // ----------------------------------------------------------------------

  int read_beat;
  int read_mismatches;

  always @(posedge clk) begin
    if (rst_n && rd_valid) begin
      if (reads_expected.size() == 0) begin
        fail("read beat with no read expected");
      end else begin
        read_t expected;
        expected = reads_expected[0];
        if (int'(rd_user[29:16]) != expected.page) begin
          fail($sformatf("read beat for page %0d, expected %0d", rd_user[29:16], expected.page));
        end
        if (expected.serial < 0) begin
          if (rd_user[31:30] != KIND_UNMAPPED || !rd_last) begin
            fail("unmapped page read not marked");
          end
        end else begin
          int last_beat;
          last_beat = (expected.len - 1) / 64;
          if (rd_user[31:30] != KIND_PAGE) begin
            fail($sformatf("page %0d read kind %0d serial %0d len %0d", expected.page, rd_user[31:30], expected.serial, expected.len));
          end
          if (int'(rd_user[12:0]) != expected.len) begin
            fail("read length field");
          end
          if (rd_last != (read_beat == last_beat)) begin
            fail($sformatf("rd_last on beat %0d of %0d", read_beat, last_beat));
          end
          for (int b = 0; b < 64; b++) begin
            int j;
            j = 64 * read_beat + b;
            if (j < expected.len) begin
              if (!rd_keep[b]) begin
                fail("keep low on a page byte");
              end
              if (rd_data[8*b +: 8] != page_byte(expected.serial, j)) begin
                read_mismatches++;
                if (read_mismatches <= 5) begin
                  fail($sformatf("page %0d serial %0d len %0d byte %0d: read %h expected %h",
                                 expected.page, expected.serial, expected.len, j,
                                 rd_data[8*b +: 8], page_byte(expected.serial, j)));
                end
              end
            end else if (rd_keep[b]) begin
              fail("keep high past the page end");
            end
          end
        end
        if (rd_last) begin
          void'(reads_expected.pop_front());
          read_beat <= 0;
          reads_open--;
          reads_done++;
        end else begin
          read_beat <= read_beat + 1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Page driver
  // ----------------------------------------------------------------------

  // Beats are driven on the falling edge. Inputs set by a task resumed on
  // the rising edge can reach the flops in that same edge, before the
  // clock-gate latches have seen their enables.

  int row_credits;
  int page_credits;
  int serial;
  int pages_sent;

  always @(posedge clk) begin
    if (rst_n) begin
      row_credits  <= row_credits + int'(wr_row_credit) - int'(wr_valid);
      page_credits <= page_credits + int'(wr_page_credit) - int'(wr_valid && wr_first);
    end
  end

  function automatic int pick_len();
    int choice;
    if (phased) begin
      // Large pages, then small ones that free them, then large again
      if (pages_sent < pages_total / 3 || pages_sent >= 2 * pages_total / 3) begin
        pick_len = 4096;
      end else begin
        pick_len = $urandom_range(1, 700);
      end
      return pick_len;
    end
    choice = $urandom_range(0, 9);
    case (choice)
      0:       pick_len = 4096;
      1:       pick_len = 512 * $urandom_range(1, 7);
      2:       pick_len = $urandom_range(1, 64);
      3:       pick_len = 512 * $urandom_range(0, 7) + $urandom_range(400, 511);
      default: pick_len = $urandom_range(1, 4096);
    endcase
  endfunction

  task automatic send_page();
    int page;
    int len;
    int beats;
    int sent_beats;
    bit drop;
    accepted_t accepted;

    if (phased) begin
      page = ((pages_sent % page_span) << 2) | int'(BANK);
    end else begin
      page = (int'($urandom_range(0, page_span - 1)) << 2) | int'(BANK);
    end
    len   = pick_len();
    beats = (len + 63) / 64;
    drop  = $urandom_range(0, 99) < drop_percent;
    sent_beats = drop ? $urandom_range(1, beats) : beats;
    last_beats = sent_beats;

    while (row_credits < beats || page_credits == 0) begin
      @(negedge clk);
    end

    serial++;
    accepted.page    = page;
    accepted.serial  = serial;
    accepted.len     = len;
    accepted.dropped = drop;
    in_flight.push_back(accepted);
    if (!in_flight_pages.exists(page)) begin
      in_flight_pages[page] = 0;
    end
    in_flight_pages[page]++;
    if (drop) begin
      drops_sent++;
    end

    for (int beat = 0; beat < sent_beats; beat++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        wr_valid <= 1'b0;
        @(negedge clk);
      end
      wr_valid <= 1'b1;
      beats_sent++;
      if (beats_sent == 1) first_beat_cycle = cycle;
      wr_first <= beat == 0;
      wr_last  <= beat == sent_beats - 1;
      wr_drop  <= drop && (beat == sent_beats - 1);
      wr_page  <= 14'(page);
      wr_len   <= 13'(len);
      for (int b = 0; b < 64; b++) begin
        wr_data[8*b +: 8] <= page_byte(serial, 64 * beat + b);
      end
      @(negedge clk);
      wr_valid <= 1'b0;
      wr_first <= 1'b0;
      wr_last  <= 1'b0;
      wr_drop  <= 1'b0;
    end
    pages_sent++;
  endtask

  // ----------------------------------------------------------------------
  // Slot audit
  // ----------------------------------------------------------------------

  // After the drain every slot below its class's bump counter is either
  // held by a mapped page (tail slots by one or more) or free exactly once.
  int free_seen [4][int];
  int used_seen [4][int];

  task automatic note_free(input int class_index, input int slot);
    if (free_seen[class_index].exists(slot)) begin
      fail($sformatf("class %0d slot %0d free twice", class_index, slot));
    end
    free_seen[class_index][slot] = 1;
  endtask

  task automatic note_list(input int class_index, input int read_pointer, input int write_pointer,
                           input int prefetch_count, input int prefetch0, input int prefetch1,
                           input bit head_valid, input int head_slot, input int stack);
    for (int p = read_pointer; p != write_pointer; p = (p + 1) % 512) begin
      int slot;
      case (class_index)
        0: slot = int'(dut.u_allocator.g_class[0].u_list.u_sram.u_macro.mem[p % 256][SLOT_BITS-1:0]);
        1: slot = int'(dut.u_allocator.g_class[1].u_list.u_sram.u_macro.mem[p % 256][SLOT_BITS-1:0]);
        2: slot = int'(dut.u_allocator.g_class[2].u_list.u_sram.u_macro.mem[p % 256][SLOT_BITS-1:0]);
        default: slot = int'(dut.u_allocator.g_class[3].u_list.u_sram.u_macro.mem[p % 256][SLOT_BITS-1:0]);
      endcase
      note_free(class_index, slot);
    end
    if (prefetch_count > 0) note_free(class_index, prefetch0);
    if (prefetch_count > 1) note_free(class_index, prefetch1);
    if (head_valid) note_free(class_index, head_slot);
    for (int beat = 0; beat < stack; beat++) begin
      logic [511:0] line;
      line = read_line(spill_address(BANK, 2'(class_index), SPILL_BEAT_BITS'(beat)));
      for (int w = 0; w < 16; w++) begin
        note_free(class_index, int'(line[32*w +: SLOT_BITS]));
      end
    end
  endtask

  task automatic audit_slots();
    int bump [4];
    for (int c = 0; c < 4; c++) begin
      free_seen[c].delete();
      used_seen[c].delete();
    end
    note_list(0, int'(dut.u_allocator.g_class[0].u_list.read_pointer), int'(dut.u_allocator.g_class[0].u_list.write_pointer),
              int'(dut.u_allocator.g_class[0].u_list.prefetch_count), int'(dut.u_allocator.g_class[0].u_list.prefetch_first),
              int'(dut.u_allocator.g_class[0].u_list.prefetch_second), dut.u_allocator.g_class[0].u_list.head_valid,
              int'(dut.u_allocator.g_class[0].u_list.head_slot), int'(dut.u_allocator.g_class[0].u_list.stack_depth));
    note_list(1, int'(dut.u_allocator.g_class[1].u_list.read_pointer), int'(dut.u_allocator.g_class[1].u_list.write_pointer),
              int'(dut.u_allocator.g_class[1].u_list.prefetch_count), int'(dut.u_allocator.g_class[1].u_list.prefetch_first),
              int'(dut.u_allocator.g_class[1].u_list.prefetch_second), dut.u_allocator.g_class[1].u_list.head_valid,
              int'(dut.u_allocator.g_class[1].u_list.head_slot), int'(dut.u_allocator.g_class[1].u_list.stack_depth));
    note_list(2, int'(dut.u_allocator.g_class[2].u_list.read_pointer), int'(dut.u_allocator.g_class[2].u_list.write_pointer),
              int'(dut.u_allocator.g_class[2].u_list.prefetch_count), int'(dut.u_allocator.g_class[2].u_list.prefetch_first),
              int'(dut.u_allocator.g_class[2].u_list.prefetch_second), dut.u_allocator.g_class[2].u_list.head_valid,
              int'(dut.u_allocator.g_class[2].u_list.head_slot), int'(dut.u_allocator.g_class[2].u_list.stack_depth));
    note_list(3, int'(dut.u_allocator.g_class[3].u_list.read_pointer), int'(dut.u_allocator.g_class[3].u_list.write_pointer),
              int'(dut.u_allocator.g_class[3].u_list.prefetch_count), int'(dut.u_allocator.g_class[3].u_list.prefetch_first),
              int'(dut.u_allocator.g_class[3].u_list.prefetch_second), dut.u_allocator.g_class[3].u_list.head_valid,
              int'(dut.u_allocator.g_class[3].u_list.head_slot), int'(dut.u_allocator.g_class[3].u_list.stack_depth));
    bump[0] = int'(dut.u_allocator.g_class[0].u_list.bump);
    bump[1] = int'(dut.u_allocator.g_class[1].u_list.bump);
    bump[2] = int'(dut.u_allocator.g_class[2].u_list.bump);
    bump[3] = int'(dut.u_allocator.g_class[3].u_list.bump);
    if (dut.u_allocator.spare_valid) note_free(0, int'(dut.u_allocator.spare_slot));

    // Slots held by mapped pages and by the open tail slot
    foreach (map_table[page]) begin
      map_entry_t e;
      logic [3:0] classes;
      e = map_table[page];
      classes = cpk_bank_pkg::body_classes(e.len);
      if (classes[0]) used_seen[0][int'(e.slot0)]++;
      if (classes[1]) used_seen[1][int'(e.slot1)]++;
      if (classes[2]) used_seen[2][int'(e.slot2)]++;
      if (classes[3]) used_seen[3][int'(e.slot3)]++;
      if (cpk_bank_pkg::tail_bytes(e.len) != 0) used_seen[0][int'(e.tail_slot)] = -1;
    end
    if (dut.u_writer.image_open) used_seen[0][int'(dut.u_writer.open_slot)] = -1;

    for (int c = 0; c < 4; c++) begin
      for (int slot = 0; slot < bump[c]; slot++) begin
        bit is_free;
        bit is_used;
        is_free = free_seen[c].exists(slot);
        is_used = used_seen[c].exists(slot);
        if (is_used && used_seen[c][slot] > 1) begin
          fail($sformatf("class %0d slot %0d holds %0d page bodies", c, slot, used_seen[c][slot]));
        end
        if (is_free && is_used) begin
          fail($sformatf("class %0d slot %0d is both free and in use", c, slot));
        end
        if (!is_free && !is_used) begin
          fail($sformatf("class %0d slot %0d leaked", c, slot));
        end
      end
      foreach (free_seen[c][slot]) begin
        if (slot >= bump[c]) fail($sformatf("class %0d slot %0d free but never allocated", c, slot));
      end
    end
    $display("slot audit: bump %0d %0d %0d %0d, free %0d %0d %0d %0d", bump[0], bump[1], bump[2], bump[3],
             free_seen[0].num(), free_seen[1].num(), free_seen[2].num(), free_seen[3].num());
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  // Coverage of the metadata paths
  int count_fills;
  int count_writebacks;
  int count_frees;
  int spills;
  int fills;
  int held_writes;

  always @(posedge clk) begin
    if (rst_n) begin
      count_fills      <= count_fills + int'(dut.count_read_valid && dut.count_read_ready);
      count_writebacks <= count_writebacks + int'(dut.wb_valid && dut.wb_ready);
      count_frees      <= count_frees + int'(dut.count_free_valid && dut.count_free_ready);
      spills           <= spills + int'(dut.spill_valid && dut.spill_ready);
      fills            <= fills + int'(dut.list_read_valid && dut.list_read_ready);
      held_writes      <= held_writes + int'(dut.commit_ack && (dut.alloc_done || dut.tail_write));
    end
  end

  int commit_events;
  int abort_events;
  int retry_events;

  always @(posedge clk) begin
    if (rst_n) begin
      commit_events <= commit_events + int'(evt_commit);
      abort_events  <= abort_events + int'(evt_abort);
      retry_events  <= retry_events + int'(evt_retry);
      if (rd_valid && rd_skip) begin
        fail("rd_valid and rd_skip together");
      end
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("maxreads=%d", max_reads)) max_reads = READ_OUTSTANDING;
    if (!$value$plusargs("phased=%d", phased)) phased = 0;
    if (!$value$plusargs("rdelay=%d", r_delay_max)) r_delay_max = 20;
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 25;
    if (!$value$plusargs("duty=%d", duty_percent)) duty_percent = 0;
    if (!$value$plusargs("pages=%d", pages_total)) pages_total = 400;
    if (!$value$plusargs("span=%d", page_span)) page_span = 24;
    if (!$value$plusargs("errors=%d", error_percent)) error_percent = 0;
    if (!$value$plusargs("drops=%d", drop_percent)) drop_percent = 5;
    if (!$value$plusargs("reads=%d", read_percent)) read_percent = 10;
    if (!$value$plusargs("bdelay=%d", b_delay_max)) b_delay_max = 60;
    if (!$value$plusargs("flush=%d", flush_cycles)) flush_cycles = 200;
    void'($urandom(seed));

    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    bist_run = 1'b0;
    scan_mode = 1'b0;
    wr_valid = 1'b0;
    wr_first = 1'b0;
    wr_last = 1'b0;
    wr_drop = 1'b0;
    wr_page = '0;
    wr_len = '0;
    wr_data = '0;
    row_credits = RING_ROWS;
    page_credits = ENTRIES;
    read_beat = 0;
    reading_enabled = 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    reading_enabled = 1'b1;
    @(negedge clk);
    for (int p = 0; p < pages_total; p++) begin
      int idle;
      send_page();
      while ($urandom_range(0, 99) < gap_percent / 2) begin
        @(negedge clk);
      end
      // Offered load: idle after each page so that beats take duty percent of the cycles
      idle = (duty_percent > 0) ? (last_beats * (100 - duty_percent)) / duty_percent : 0;
      repeat (idle) @(negedge clk);
    end

    $display("input rate: %0d beats in %0d cycles", beats_sent, cycle - first_beat_cycle);

    // Drain: every page acknowledged, every read returned, every credit back
    begin
      longint limit;
      limit = cycle + 200000;
      while ((in_flight.size() != 0 || reads_open != 0 || row_credits != RING_ROWS ||
              page_credits != ENTRIES) && cycle < limit) begin
        if (in_flight.size() == 0) begin
          reading_enabled = 1'b0;
        end
        @(posedge clk);
      end
      reading_enabled = 1'b0;
      repeat (50) @(posedge clk);
      if (in_flight.size() != 0) fail($sformatf("%0d pages never acknowledged", in_flight.size()));
      if (reads_open != 0) fail($sformatf("%0d reads never returned", reads_open));
      if (row_credits != RING_ROWS) fail($sformatf("row credits %0d at the end", row_credits));
      if (page_credits != ENTRIES) fail($sformatf("page credits %0d at the end", page_credits));
    end

    // Final read of every page
    for (int p = 0; p < page_span; p++) begin
      final_pages.push_back((p << 2) | int'(BANK));
    end
    begin
      longint limit;
      limit = cycle + 50000;
      while ((reads_open != 0 || final_pages.size() != 0) && cycle < limit) @(posedge clk);
      if (reads_open != 0) fail("final reads did not return");
    end

    audit_slots();

    // Memory BIST of the eight SRAMs through the bank's wiring
    scan_mode <= 1'b1;
    repeat (4) @(posedge clk);
    bist_run <= 1'b1;
    begin
      longint limit;
      limit = cycle + 20000;
      while (bist_done !== 1'b1 && cycle < limit) @(posedge clk);
      if (bist_done !== 1'b1) fail("memory BIST did not finish");
      if (bist_fail !== 1'b0) fail("memory BIST failed");
    end
    bist_run  <= 1'b0;
    scan_mode <= 1'b0;

    if (commit_events != commits) fail($sformatf("commit events %0d, commits %0d", commit_events, commits));
    if (aborts < drops_sent) fail($sformatf("%0d aborts for %0d drops", aborts, drops_sent));
    if (error_percent == 0 && (aborts != drops_sent)) fail("abort without an error");
    if (abort_events != aborts - drops_sent) fail($sformatf("abort events %0d, error aborts %0d",
                                                            abort_events, aborts - drops_sent));
    if (retry_events < 0) fail("retry count");

    $display("pages %0d commits %0d aborts %0d drops %0d reads %0d write errors %0d read errors %0d retries %0d cycles %0d",
             pages_sent, commits, aborts, drops_sent, reads_done, error_writes, error_reads, retry_events, cycle);
    $display("live-count fills %0d write-backs %0d tail slots freed %0d, free-list spills %0d fills %0d, table writes held %0d",
             count_fills, count_writebacks, count_frees, spills, fills, held_writes);
    if (errors == 0 && commits > 0 && reads_done > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
