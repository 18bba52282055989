// ----------------------------------------------------------------------
// cpk_bank_spine.sv
// Distributor, map and read-out side of a bank
// ----------------------------------------------------------------------

module cpk_bank_spine
  import cpk_pkg::*;
  import cpk_bank_ref::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  output logic                 wr_valid,
  output logic [DATA_BITS-1:0] wr_data,
  output logic                 wr_first,
  output logic                 wr_last,
  output logic [PAGE_BITS-1:0] wr_page,
  output logic [LEN_BITS-1:0]  wr_len,
  output logic                 wr_drop,
  input  logic                 wr_row_credit,
  input  logic                 wr_page_credit,

  output logic                 breq_valid,
  output logic [1:0]           breq_kind,
  output logic [PAGE_BITS-1:0] breq_page,
  output map_entry_t           breq_entry,
  input  logic                 map_valid,
  input  logic                 map_kind,
  input  logic [PAGE_BITS-1:0] map_page,
  input  map_entry_t           map_entry,

  input  logic                 rd_valid,
  input  logic                 rd_skip,
  input  logic [DATA_BITS-1:0] rd_data,
  input  logic [STRB_BITS-1:0] rd_keep,
  input  logic                 rd_last,
  input  logic [USER_BITS-1:0] rd_user,

  input  logic                 evt_commit,
  input  logic                 evt_abort,
  input  logic                 evt_read_error,
  input  logic                 evt_retry
);

  localparam int ROW_CREDITS  = RING_ROWS;
  localparam int PAGE_CREDITS = PENDING_FREE_ENTRIES;

  // ====================================================================
  // Settings
  // ====================================================================

  int gap_percent     = 10;
  int ack_latency_min = 2;
  int ack_latency_max = 12;
  int max_reads       = READ_OUTSTANDING;
  int read_percent    = 0;
  int read_pages[$];
  int read_span       = 16;

  // ====================================================================
  // Credits
  // ====================================================================

  int row_credits  = ROW_CREDITS;
  int page_credits = PAGE_CREDITS;

  always @(negedge clk) begin
    if (!rst_n) begin
      row_credits  = ROW_CREDITS;
      page_credits = PAGE_CREDITS;
    end else begin
      row_credits  += int'(wr_row_credit);
      page_credits += int'(wr_page_credit);
      if (row_credits > ROW_CREDITS) model.fail("more row credits returned than rows taken");
      if (page_credits > PAGE_CREDITS) model.fail("more page credits returned than pages taken");
    end
  end

  // ====================================================================
  // Page stream
  // ====================================================================

  typedef struct {
    int page;
    int len;
    int beats;
    bit drop;
  } job_t;

  job_t   jobs[$];
  bit     sending;
  job_t   job;
  int     beat;
  int     serial = 0;
  longint pages_accepted = 0;
  longint beats_sent     = 0;

  task automatic queue_page(input int page, input int len, input int drop_beats = 0);
    job_t j;
    j.page  = page;
    j.len   = len;
    j.beats = (drop_beats > 0) ? drop_beats : (len + 63) / 64;
    j.drop  = drop_beats > 0;
    jobs.push_back(j);
  endtask

  function automatic bit stream_idle();
    return jobs.size() == 0 && !sending;
  endfunction

  always @(negedge clk) begin
    // Every bank sees the shared stream fields; only wr_valid is its own
    wr_valid = 1'b0;
    wr_data  = {16{$urandom}};
    wr_first = 1'($urandom);
    wr_last  = 1'($urandom);
    wr_drop  = 1'($urandom);
    wr_page  = 14'($urandom);
    wr_len   = 13'($urandom);
    if (!rst_n) begin
      jobs.delete();
      sending = 0;
    end else begin
      if (!sending && jobs.size() > 0 &&
          row_credits >= (jobs[0].len + 63) / 64 && page_credits > 0) begin
        job     = jobs.pop_front();
        sending = 1;
        beat    = 0;
      end
      if (sending && (beat == 0 || $urandom_range(0, 99) >= gap_percent)) begin
        bit dropped;
        dropped  = job.drop;
        wr_valid = 1'b1;
        wr_first = beat == 0;
        wr_last  = beat == job.beats - 1;
        wr_drop  = dropped && (beat == job.beats - 1);
        wr_page  = 14'(job.page);
        wr_len   = 13'(job.len);
        if (beat == 0) begin
          serial++;
          void'(model.add_version(job.page, job.len, serial, dropped));
          page_credits--;
          pages_accepted++;
        end
        wr_data = page_data(serial, beat);
        row_credits--;
        beats_sent++;
        beat++;
        if (beat == job.beats) sending = 0;
      end
    end
  end

  // ====================================================================
  // Map: commit and abort requests, acknowledges, reads
  // ====================================================================

  bit         request_open;
  longint     ack_due;
  bit         ack_commit;
  int         ack_page;
  map_entry_t ack_previous;
  int         ack_replaced;
  bit         commit_seen;
  longint     commits        = 0;
  longint     aborts         = 0;
  longint     error_aborts   = 0;
  longint     reads_issued   = 0;
  longint     reads_finished = 0;
  longint     retry_events   = 0;
  longint     read_error_events = 0;
  int         out_order[$];

  function automatic int reads_open();
    return int'(reads_issued - reads_finished);
  endfunction

  always @(negedge clk) begin
    breq_valid = 1'b0;
    breq_kind  = 2'($urandom);
    breq_page  = 14'($urandom);
    breq_entry = {3{$urandom}};
    if (!rst_n) begin
      request_open = 0;
      commit_seen  = 0;
    end else begin
      // Events: commit one cycle after its acknowledge, abort with its request
      if (evt_commit !== commit_seen) model.fail($sformatf("commit event %b, acknowledge %b", evt_commit, commit_seen));
      commit_seen = 0;
      if (evt_retry) retry_events++;

      if (map_valid) begin
        if (request_open) model.fail("second map request before the acknowledge");
        if (model.in_flight.size() == 0) begin
          model.fail("map request with no page in flight");
        end else begin
          int       id;
          version_t v;
          id = model.in_flight.pop_front();
          v  = model.versions[id];
          if (int'(map_page) != v.page) begin
            model.fail($sformatf("map request for page %0d, oldest in flight is page %0d", map_page, v.page));
          end
          if (map_kind == MAP_COMMIT) begin
            if (v.dropped) model.fail($sformatf("dropped page %0d committed", v.page));
            if (evt_abort) model.fail("abort event with a commit request");
            model.check_commit(id, map_entry);
            ack_replaced = model.current_version(v.page);
            ack_previous = (ack_replaced >= 0) ? model.versions[ack_replaced].entry : '0;
            model.apply_commit(id, map_entry);
            model.current[v.page] = id;
            ack_commit = 1;
            commits++;
          end else begin
            bit error_seen;
            error_seen = 0;
            foreach (model.error_issue_cycles[i]) begin
              if (model.error_issue_cycles[i] >= v.accept_cycle) error_seen = 1;
            end
            if (!v.dropped && !error_seen) model.fail($sformatf("page %0d aborted without a write error", v.page));
            if (evt_abort !== !v.dropped) model.fail($sformatf("abort event %b for a page dropped %b", evt_abort, v.dropped));
            if (map_entry != '0) model.fail("abort request with an entry");
            model.versions[id].state = VERSION_ABORTED;
            ack_commit   = 0;
            ack_replaced = -1;
            ack_previous = '0;
            aborts++;
            if (!v.dropped) error_aborts++;
          end
          ack_page     = v.page;
          request_open = 1;
          ack_due      = model.cycle + longint'($urandom_range(ack_latency_min, ack_latency_max));
        end
      end else if (evt_abort) begin
        model.fail("abort event without an abort request");
      end

      if (request_open && model.cycle >= ack_due) begin
        breq_valid = 1'b1;
        breq_kind  = ack_commit ? BREQ_COMMIT_ACK : BREQ_ABORT_ACK;
        breq_page  = 14'(ack_page);
        breq_entry = ack_previous;
        if (ack_replaced >= 0) model.versions[ack_replaced].replaced_cycle = model.cycle;
        commit_seen  = ack_commit;
        request_open = 0;
      end else if (reads_open() < max_reads) begin
        int page;
        page = -1;
        if (read_pages.size() > 0) begin
          if (!model.page_in_flight(read_pages[0])) page = read_pages.pop_front();
        end else if (read_percent > 0 && $urandom_range(0, 99) < read_percent) begin
          page = (int'($urandom_range(0, read_span - 1)) << 2) | int'(model.bank);
          if (model.page_in_flight(page)) page = -1;
        end
        if (page >= 0) begin
          int id;
          int version_id;
          version_id = model.current_version(page);
          breq_valid = 1'b1;
          breq_kind  = BREQ_READ;
          breq_page  = 14'(page);
          breq_entry = (version_id >= 0) ? model.versions[version_id].entry : '0;
          id         = model.add_read(page, version_id, breq_entry);
          out_order.push_back(id);
          reads_issued++;
        end
      end
    end
  end

  // ====================================================================
  // Read-out check
  // ====================================================================

  // Each page-read beat at the bank gives exactly one rd_valid or rd_skip
  // three cycles later. An output beat is of kind 1 from the first beat
  // with page bytes and an error response onwards.
  always @(negedge clk) begin
    if (rst_n) begin
      bit     beat_there;
      longint beat_tag;
      beat_there = model.beat_at.exists(model.cycle - 3);
      beat_tag   = beat_there ? model.beat_at[model.cycle - 3] : 0;
      if (rd_valid && rd_skip) model.fail("rd_valid and rd_skip together");
      if ((rd_valid || rd_skip) !== beat_there) begin
        model.fail($sformatf("read-out %b/%b three cycles after a page-read beat %b", rd_valid, rd_skip, beat_there));
      end
      if (!rd_valid) begin
        if (rd_data != '0 || rd_keep != '0 || rd_last || rd_user != '0) model.fail("read-out fields set without rd_valid");
        if (evt_read_error) model.fail("read error event without a read-out beat");
      end else if (out_order.size() == 0) begin
        model.fail("read-out beat with no read outstanding");
      end else begin
        int         id;
        int         dram_beat;
        int         j;
        int         len;
        int         beats;
        logic [1:0] kind;
        logic [63:0] keep;
        read_t      r;
        id        = out_order[0];
        r         = model.reads[id];
        j         = r.out_beats;
        len       = int'(r.entry.len);
        dram_beat = int'(beat_tag & 255);
        if (beat_there && int'(beat_tag >> 8) != id) model.fail("read-out beat from another read's DRAM beat");
        if (!r.entry.mapped || len == 0) begin
          if (rd_user != {KIND_UNMAPPED, 14'(r.page), 16'd0} || rd_keep != '0 || !rd_last || rd_data != '0) begin
            model.fail($sformatf("unmapped read of page %0d: user %h keep %h last %b", r.page, rd_user, rd_keep, rd_last));
          end
          if (evt_read_error) model.fail("read error event on an unmapped read");
          beats = 1;
        end else begin
          beats = (len + 63) / 64;
          kind  = (r.used_error_beat >= 0 && r.used_error_beat <= dram_beat) ? KIND_ERROR : KIND_PAGE;
          keep  = cpk_ref_model::packet_keep(len, j);
          if (rd_user != {kind, 14'(r.page), 3'd0, 13'(len)}) begin
            model.fail($sformatf("read of page %0d beat %0d: user %h, expected kind %0d len %0d",
                                 r.page, j, rd_user, kind, len));
          end
          if (rd_keep != keep) model.fail($sformatf("read of page %0d beat %0d: keep %h, expected %h", r.page, j, rd_keep, keep));
          if (rd_last !== (j == beats - 1)) model.fail($sformatf("read of page %0d: rd_last on beat %0d of %0d", r.page, j, beats));
          for (int b = 0; b < 64; b++) begin
            if (!rd_keep[b] && rd_data[8*b +: 8] != 8'd0) begin
              model.fail("read-out byte outside keep not zero");
              break;
            end
            if (kind == KIND_PAGE && keep[b] &&
                rd_data[8*b +: 8] != page_byte(model.versions[r.version].serial, 64 * j + b)) begin
              model.fail($sformatf("read of page %0d serial %0d: byte %0d is %h, expected %h", r.page,
                                   model.versions[r.version].serial, 64 * j + b, rd_data[8*b +: 8],
                                   page_byte(model.versions[r.version].serial, 64 * j + b)));
              break;
            end
          end
          if (evt_read_error !== (rd_last && kind == KIND_ERROR)) model.fail("read error event out of place");
          if (rd_last && kind == KIND_ERROR) read_error_events++;
        end
        model.reads[id].out_beats++;
        if (rd_last) begin
          if (model.reads[id].out_beats != beats) model.fail($sformatf("read of page %0d ended after %0d beats", r.page, j + 1));
          if (!model.reads[id].done_dram) model.fail("read-out ended before the read's last DRAM beat");
          void'(out_order.pop_front());
          reads_finished++;
        end
      end
    end
  end

  function automatic bit idle();
    return stream_idle() && !request_open && out_order.size() == 0 && model.in_flight.size() == 0;
  endfunction

endmodule
