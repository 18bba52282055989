// ----------------------------------------------------------------------
// cpk_map_cache_tb.sv
// Unit testbench of the page map cache
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cpk_map_cache_tb;
  import cpk_pkg::*;

  // ----------------------------------------------------------------
  // Clock, reset and design
  // ----------------------------------------------------------------

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                      rst_n;
  logic                      init_done;
  logic                      rq_valid;
  logic [PAGE_BITS-1:0]      rq_page;
  logic                      rq_ready;
  logic                      acc_valid;
  logic [PAGE_BITS-1:0]      acc_page;
  logic [1:0]                taken_valid;
  logic [1:0][PAGE_BITS-1:0] taken_page;
  logic                      stall_valid;
  logic [PAGE_BITS-1:0]      stall_page;
  logic [3:0]                cm_valid;
  logic [3:0]                cm_kind;
  logic [3:0][PAGE_BITS-1:0] cm_page;
  map_entry_t [3:0]          cm_entry;
  logic [3:0]                breq_valid;
  logic [1:0]                breq_kind;
  logic [PAGE_BITS-1:0]      breq_page;
  map_entry_t                breq_entry;
  logic                      ro_valid;
  logic [1:0]                ro_bank;
  logic                      ro_ready;
  logic                      read_done;
  logic                      mw_aw_valid;
  logic [ADDR_BITS-1:0]      mw_aw_addr;
  logic [1:0]                mw_aw_len;
  logic                      mw_aw_ready;
  logic                      mw_w_valid;
  logic [DATA_BITS-1:0]      mw_w_data;
  logic [STRB_BITS-1:0]      mw_w_strb;
  logic                      mw_w_last;
  logic                      mw_w_ready;
  logic                      mw_b_valid;
  logic [1:0]                mw_b_resp;
  logic                      mr_ar_valid;
  logic [ADDR_BITS-1:0]      mr_ar_addr;
  logic                      mr_ar_ready;
  logic                      mr_r_valid;
  logic [DATA_BITS-1:0]      mr_r_data;
  logic [1:0]                mr_r_resp;
  logic                      evt_retry;
  logic [511:0]              map_rdata;

  cpk_map_cache #(
    .PREFETCH_ENTRIES (4),
    .VICTIM_ENTRIES   (4)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .init_done   (init_done),
    .rq_valid    (rq_valid),
    .rq_page     (rq_page),
    .rq_ready    (rq_ready),
    .acc_valid   (acc_valid),
    .acc_page    (acc_page),
    .taken_valid (taken_valid),
    .taken_page  (taken_page),
    .stall_valid (stall_valid),
    .stall_page  (stall_page),
    .cm_valid    (cm_valid),
    .cm_kind     (cm_kind),
    .cm_page     (cm_page),
    .cm_entry    (cm_entry),
    .breq_valid  (breq_valid),
    .breq_kind   (breq_kind),
    .breq_page   (breq_page),
    .breq_entry  (breq_entry),
    .ro_valid    (ro_valid),
    .ro_bank     (ro_bank),
    .ro_ready    (ro_ready),
    .read_done   (read_done),
    .mw_aw_valid (mw_aw_valid),
    .mw_aw_addr  (mw_aw_addr),
    .mw_aw_len   (mw_aw_len),
    .mw_aw_ready (mw_aw_ready),
    .mw_w_valid  (mw_w_valid),
    .mw_w_data   (mw_w_data),
    .mw_w_strb   (mw_w_strb),
    .mw_w_last   (mw_w_last),
    .mw_w_ready  (mw_w_ready),
    .mw_b_valid  (mw_b_valid),
    .mw_b_resp   (mw_b_resp),
    .mr_ar_valid (mr_ar_valid),
    .mr_ar_addr  (mr_ar_addr),
    .mr_ar_ready (mr_ar_ready),
    .mr_r_valid  (mr_r_valid),
    .mr_r_data   (mr_r_data),
    .mr_r_resp   (mr_r_resp),
    .evt_retry   (evt_retry),
    .bist_sel    (1'b0),
    .bist_ce     (1'b0),
    .bist_we     (1'b0),
    .bist_addr   (8'd0),
    .bist_wdata  (128'd0),
    .map_rdata   (map_rdata)
  );

  int  failures = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    $display("FAIL %0d: %s", cycle, message);
    failures++;
  endfunction

  // ----------------------------------------------------------------
  // DRAM model
  // ----------------------------------------------------------------

  logic [511:0] dram [4096];

  int  aw_ready_percent    = 100;
  int  w_ready_percent     = 100;
  int  ar_ready_percent    = 100;
  int  write_error_percent = 0;
  int  read_error_percent  = 0;
  bit  hold_b              = 0;
  int  injected_errors     = 0;
  int  aw_count            = 0;
  int  ar_count            = 0;
  int  widest_merge        = 0;
  int  write_errors_next   = 0;
  int  read_errors_next    = 0;
  int  read_latency_min    = 2;
  int  read_latency_max    = 15;
  int  ar_outstanding      = 0;
  int  most_ar_outstanding = 0;

  // A write lands in the table when its response is sent, so a fill that
  // overtakes a write-back sees the old line
  typedef struct {
    longint       due;
    logic [1:0]   resp;
    logic [33:0]  addr;
    int           beats;
    logic [511:0] data [4];
    logic [63:0]  strb [4];
  } response_t;

  typedef struct {
    longint      due;
    logic [33:0] addr;
  } read_t;

  logic [33:0]  aw_addr_queue [$];
  int           aw_len_queue  [$];
  logic [511:0] w_data_queue  [$];
  logic [63:0]  w_strb_queue  [$];
  bit           w_last_queue  [$];
  response_t    b_queue       [$];
  read_t        r_queue       [$];

  initial begin
    mw_aw_ready = 1'b0;
    mw_w_ready  = 1'b0;
    mw_b_valid  = 1'b0;
    mw_b_resp   = 2'b00;
    mr_ar_ready = 1'b0;
    mr_r_valid  = 1'b0;
    mr_r_data   = '0;
    mr_r_resp   = 2'b00;
  end

  always @(posedge clk) begin
    mw_aw_ready <= ($urandom_range(99) < aw_ready_percent);
    mw_w_ready  <= ($urandom_range(99) < w_ready_percent);
    mr_ar_ready <= ($urandom_range(99) < ar_ready_percent);

    if (rst_n && mw_aw_valid && mw_aw_ready) begin
      aw_addr_queue.push_back(mw_aw_addr);
      aw_len_queue.push_back(int'(mw_aw_len));
      aw_count++;
      if (mw_aw_addr[5:0] != 6'd0 || mw_aw_addr >= 34'h4_0000) begin
        fail($sformatf("write address %h outside the map table", mw_aw_addr));
      end
    end
    if (rst_n && mw_w_valid && mw_w_ready) begin
      int lanes;
      w_data_queue.push_back(mw_w_data);
      w_strb_queue.push_back(mw_w_strb);
      w_last_queue.push_back(mw_w_last);
      lanes = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (mw_w_strb[16*lane +: 16] == 16'hFFFF) begin
          lanes++;
        end else if (mw_w_strb[16*lane +: 16] != 16'h0000) begin
          fail("write strobe covers part of an entry");
        end
      end
      if (init_done && lanes > widest_merge) begin
        widest_merge = lanes;
      end
    end

    // Complete a burst once its address and every beat are in
    if (aw_addr_queue.size() > 0 && w_data_queue.size() > aw_len_queue[0]) begin
      response_t response;
      bit        error;
      response.addr  = aw_addr_queue.pop_front();
      response.beats = aw_len_queue.pop_front() + 1;
      response.due   = cycle + $urandom_range(2, 12);
      error          = ($urandom_range(99) < write_error_percent) || (write_errors_next > 0);
      if (write_errors_next > 0) begin
        write_errors_next--;
      end
      response.resp  = error ? RESP_SLVERR : RESP_OKAY;
      if (error) begin
        injected_errors++;
      end
      for (int beat = 0; beat < response.beats; beat++) begin
        bit last;
        response.data[beat] = w_data_queue.pop_front();
        response.strb[beat] = w_strb_queue.pop_front();
        last                = w_last_queue.pop_front();
        if (last != (beat == response.beats - 1)) begin
          fail("wlast on the wrong beat");
        end
      end
      b_queue.push_back(response);
    end

    mw_b_valid <= 1'b0;
    if (!hold_b && b_queue.size() > 0 && b_queue[0].due <= cycle) begin
      response_t response;
      response = b_queue.pop_front();
      mw_b_valid <= 1'b1;
      mw_b_resp  <= response.resp;
      if (response.resp == RESP_OKAY) begin
        for (int beat = 0; beat < response.beats; beat++) begin
          for (int byte_index = 0; byte_index < 64; byte_index++) begin
            if (response.strb[beat][byte_index]) begin
              dram[response.addr[17:6] + 12'(beat)][8*byte_index +: 8] = response.data[beat][8*byte_index +: 8];
            end
          end
        end
      end
    end

    if (rst_n && mr_ar_valid && mr_ar_ready) begin
      r_queue.push_back('{due: cycle + $urandom_range(read_latency_min, read_latency_max), addr: mr_ar_addr});
      ar_count++;
      ar_outstanding++;
      if (ar_outstanding > most_ar_outstanding) begin
        most_ar_outstanding = ar_outstanding;
      end
      if (mr_ar_addr[5:0] != 6'd0 || mr_ar_addr >= 34'h4_0000) begin
        fail($sformatf("read address %h outside the map table", mr_ar_addr));
      end
    end

    mr_r_valid <= 1'b0;
    if (r_queue.size() > 0 && r_queue[0].due <= cycle) begin
      read_t request;
      bit    error;
      request = r_queue.pop_front();
      ar_outstanding--;
      error   = ($urandom_range(99) < read_error_percent) || (read_errors_next > 0);
      if (read_errors_next > 0) begin
        read_errors_next--;
      end
      mr_r_valid <= 1'b1;
      if (error) begin
        injected_errors++;
        mr_r_resp <= RESP_SLVERR;
        mr_r_data <= {16{$urandom()}};
      end else begin
        mr_r_resp <= RESP_OKAY;
        mr_r_data <= dram[request.addr[17:6]];
      end
    end
  end

  // ----------------------------------------------------------------
  // Reference state
  // ----------------------------------------------------------------

  map_entry_t golden [16384];
  int         in_flight [4][$];
  bit         commit_out [4];
  bit         commit_kind [4];
  map_entry_t commit_entry [4];
  int         expected_reads [$];
  int         retry_events = 0;
  int         reads_checked = 0;
  int         commits_checked = 0;
  int         aborts_checked = 0;
  int         outstanding_reads = 0;
  longint     done_due [$];
  int         done_min = 1;
  int         done_max = 6;
  bit         hold_done = 0;

  always @(posedge clk) begin
    if (rst_n && evt_retry) begin
      retry_events++;
    end
  end

  // Coverage of the random run
  int victim_hits      = 0;
  int prefetch_drops   = 0;
  int stall_cycles     = 0;
  int most_outstanding = 0;
  int queue_full       = 0;
  int install_waits    = 0;
  int install_order [$];

  always @(posedge clk) begin
    if (rst_n) begin
      victim_hits    += int'(dut.take);
      prefetch_drops += int'(dut.accepted_valid & dut.prefetch_full);
      stall_cycles   += int'(stall_valid);
      queue_full     += int'(dut.miss_full);
      install_waits  += int'(dut.entry_ready != '0 && !dut.victims_room);
      if (dut.install_write) begin
        install_order.push_back(int'(dut.s2_page));
      end
      if (outstanding_reads > most_outstanding) begin
        most_outstanding = outstanding_reads;
      end
    end
  end

  function automatic map_entry_t random_entry();
    map_entry_t entry;
    entry = map_entry_t'({$urandom(), $urandom(), $urandom()});
    entry.mapped = 1'b1;
    return entry;
  endfunction

  // Bank requests and read order
  always @(posedge clk) begin
    read_done <= 1'b0;
    if (!hold_done && done_due.size() > 0 && done_due[0] <= cycle) begin
      void'(done_due.pop_front());
      read_done <= 1'b1;
      outstanding_reads--;
    end

    if (rst_n && breq_valid != 4'b0000) begin
      int bank;
      bank = int'(breq_page[1:0]);
      if (!$onehot(breq_valid)) begin
        fail("breq_valid is not one-hot");
      end
      if (breq_valid != (4'b0001 << bank)) begin
        fail("breq sent to the wrong bank");
      end
      case (breq_kind)
        BREQ_READ: begin
          if (expected_reads.size() == 0) begin
            fail("read dispatched that was never requested");
          end else begin
            int page;
            page = expected_reads.pop_front();
            if (page != int'(breq_page)) begin
              fail($sformatf("read order: got page %0d, expected %0d", breq_page, page));
            end
          end
          if (breq_entry !== golden[breq_page]) begin
            fail($sformatf("read of page %0d returned %h, expected %h", breq_page, breq_entry, golden[breq_page]));
          end
          if (!ro_valid || ro_bank != breq_page[1:0]) begin
            fail("read-order push missing with the read");
          end
          outstanding_reads++;
          if (outstanding_reads > READ_OUTSTANDING) begin
            fail("more than READ_OUTSTANDING reads dispatched");
          end
          done_due.push_back(cycle + $urandom_range(done_min, done_max));
          reads_checked++;
        end
        BREQ_COMMIT_ACK, BREQ_ABORT_ACK: begin
          if (!commit_out[bank] || in_flight[bank].size() == 0) begin
            fail("acknowledge without a request");
          end else if (in_flight[bank][0] != int'(breq_page)) begin
            fail("acknowledge for the wrong page");
          end else if (commit_kind[bank] != (breq_kind == BREQ_ABORT_ACK)) begin
            fail("acknowledge of the wrong kind");
          end else begin
            if (breq_kind == BREQ_COMMIT_ACK) begin
              if (breq_entry !== golden[breq_page]) begin
                fail($sformatf("commit of page %0d returned previous %h, expected %h", breq_page, breq_entry, golden[breq_page]));
              end
              golden[breq_page] = commit_entry[bank];
              commits_checked++;
            end else begin
              aborts_checked++;
            end
            void'(in_flight[bank].pop_front());
            commit_out[bank] = 0;
          end
        end
        default: fail("unknown breq kind");
      endcase
    end else if (rst_n && ro_valid) begin
      fail("read-order push without a read");
    end
  end

  // ----------------------------------------------------------------
  // Stimulus helpers
  // ----------------------------------------------------------------

  initial begin
    rq_valid  = 1'b0;
    rq_page   = '0;
    acc_valid   = 1'b0;
    acc_page    = '0;
    taken_valid = '0;
    taken_page  = '0;
    cm_valid    = '0;
    cm_kind   = '0;
    cm_page   = '0;
    cm_entry  = '0;
    ro_ready  = 1'b1;
  end

  // Directed stimulus changes at the falling edge, where every design
  // output is settled, so a handshake seen here happens at the next rise.
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic request_read(int page);
    rq_valid = 1'b1;
    rq_page  = PAGE_BITS'(page);
    while (!rq_ready) begin
      step();
    end
    expected_reads.push_back(page);
    step();
    rq_valid = 1'b0;
  endtask

  task automatic accept_page(int page);
    acc_valid = 1'b1;
    acc_page  = PAGE_BITS'(page);
    in_flight[page % 4].push_back(page);
    step();
    acc_valid = 1'b0;
  endtask

  task automatic send_commit(int bank, bit abort);
    map_entry_t entry;
    entry = random_entry();
    commit_out[bank]   = 1;
    commit_kind[bank]  = abort;
    commit_entry[bank] = entry;
    cm_valid[bank]     = 1'b1;
    cm_kind[bank]      = abort;
    cm_page[bank]      = PAGE_BITS'(in_flight[bank][0]);
    cm_entry[bank]     = entry;
    step();
    cm_valid[bank] = 1'b0;
  endtask

  // Commits of several banks in one cycle, each for its oldest page
  task automatic send_commits(bit [3:0] banks);
    for (int bank = 0; bank < 4; bank++) begin
      if (banks[bank]) begin
        map_entry_t entry;
        entry = random_entry();
        commit_out[bank]   = 1;
        commit_kind[bank]  = 0;
        commit_entry[bank] = entry;
        cm_valid[bank]     = 1'b1;
        cm_kind[bank]      = 1'b0;
        cm_page[bank]      = PAGE_BITS'(in_flight[bank][0]);
        cm_entry[bank]     = entry;
      end
    end
    step();
    cm_valid = '0;
  endtask

  task automatic set_read_latency(int latency);
    read_latency_min = latency;
    read_latency_max = latency;
  endtask

  task automatic wait_reads();
    int limit;
    limit = 0;
    while (expected_reads.size() > 0 && limit < 5000) begin
      step();
      limit++;
    end
    if (expected_reads.size() > 0) begin
      fail("reads not dispatched");
    end
  endtask

  task automatic wait_commits();
    int limit;
    limit = 0;
    while ((commit_out[0] || commit_out[1] || commit_out[2] || commit_out[3]) && limit < 5000) begin
      step();
      limit++;
    end
    if (limit >= 5000) begin
      fail("acknowledges missing");
    end
  endtask

  task automatic commit_page(int page, bit abort = 0);
    accept_page(page);
    step(2);
    send_commit(page % 4, abort);
    wait_commits();
  endtask

  task automatic quiesce();
    int limit;
    limit = 0;
    while ((b_queue.size() > 0 || r_queue.size() > 0 || aw_addr_queue.size() > 0 ||
            (dut.u_victims.valid & dut.u_victims.dirty) != 4'b0000 || dut.entry_valid != '0) && limit < 20000) begin
      step();
      limit++;
    end
    step(20);
    if (limit >= 20000) begin
      fail("memory traffic did not settle");
    end
  endtask

  function automatic int page_of(int tag, int set, int bank);
    return (tag << 10) | (set << 2) | bank;
  endfunction

  task automatic reset_and_init();
    int limit;
    rst_n = 1'b0;
    step(20);
    rst_n = 1'b1;
    limit = 0;
    while (!init_done && limit < 100000) begin
      step();
      limit++;
    end
    if (!init_done) begin
      fail("init_done never rose");
    end
    for (int page = 0; page < 16384; page++) begin
      golden[page] = '0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      in_flight[bank].delete();
      commit_out[bank] = 0;
    end
    expected_reads.delete();
    done_due.delete();
    outstanding_reads = 0;
  endtask

  // ----------------------------------------------------------------
  // Random traffic
  // ----------------------------------------------------------------

  bit random_on    = 0;
  bit random_drain = 0;
  int acc_percent  = 5;
  int pool [$];

  always @(posedge clk) begin
    if (rst_n && (random_on || random_drain)) begin
      acc_valid <= 1'b0;
      cm_valid  <= '0;
      if (rq_valid && rq_ready) begin
        expected_reads.push_back(int'(rq_page));
        rq_valid <= 1'b0;
      end
    end

    if (rst_n && random_on) begin
      // Distributor
      if ($urandom_range(99) < acc_percent) begin
        int page;
        page = pool[$urandom_range(pool.size() - 1)];
        if (in_flight[page % 4].size() < 32 && !(stall_valid && stall_page == PAGE_BITS'(page))) begin
          acc_valid <= 1'b1;
          acc_page  <= PAGE_BITS'(page);
          in_flight[page % 4].push_back(page);
        end
      end
    end

    // Banks keep committing while the stimulus drains
    if (rst_n && (random_on || random_drain)) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (!commit_out[bank] && in_flight[bank].size() > 0 && $urandom_range(99) < 15) begin
          map_entry_t entry;
          bit         abort;
          entry = random_entry();
          abort = ($urandom_range(99) < 15);
          commit_out[bank]   = 1;
          commit_kind[bank]  = abort;
          commit_entry[bank] = entry;
          cm_valid[bank]     <= 1'b1;
          cm_kind[bank]      <= abort;
          cm_page[bank]      <= PAGE_BITS'(in_flight[bank][0]);
          cm_entry[bank]     <= entry;
        end
      end
    end

    // Reads
    if (rst_n && random_on) begin
      if ((!rq_valid || rq_ready) && $urandom_range(99) < 30) begin
        rq_valid <= 1'b1;
        rq_page  <= PAGE_BITS'(pool[$urandom_range(pool.size() - 1)]);
      end
    end
  end

  task automatic stop_random();
    random_drain = 1;
    random_on    = 0;
    step(2);
    while (rq_valid || in_flight[0].size() > 0 || in_flight[1].size() > 0 || in_flight[2].size() > 0 ||
           in_flight[3].size() > 0 || commit_out[0] || commit_out[1] || commit_out[2] || commit_out[3]) begin
      step();
    end
    step(2);
    random_drain = 0;
  endtask

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------

  initial begin
    int latency;
    int stall_seen;
    int ar_before;
    int page;
    int retry_before;
    int aw_before;
    longint start_cycle;
    int elapsed;
    int tag_next;

    // Init clears the map SRAMs and the table even with errors
    for (int line = 0; line < 4096; line++) begin
      dram[line] = {16{$urandom()}};
    end
    rst_n = 1'b0;
    step(5);
    for (int row = 0; row < 256; row++) begin
      dut.g_way[0].u_sram.u_macro.mem[row] = {1'b1, 127'(row)};
      dut.g_way[1].u_sram.u_macro.mem[row] = {1'b1, 127'(row)};
      dut.g_way[2].u_sram.u_macro.mem[row] = {1'b1, 127'(row)};
      dut.g_way[3].u_sram.u_macro.mem[row] = {1'b1, 127'(row)};
    end
    write_error_percent = 5;
    aw_ready_percent    = 70;
    w_ready_percent     = 80;
    reset_and_init();
    quiesce();
    write_error_percent = 0;
    for (int line = 0; line < 4096; line++) begin
      if (dram[line] != '0) begin
        fail($sformatf("map table line %0d not cleared", line));
        break;
      end
    end
    for (int row = 0; row < 256; row++) begin
      if (dut.g_way[0].u_sram.u_macro.mem[row][127] || dut.g_way[1].u_sram.u_macro.mem[row][127] ||
          dut.g_way[2].u_sram.u_macro.mem[row][127] || dut.g_way[3].u_sram.u_macro.mem[row][127]) begin
        fail($sformatf("map row %0d still valid after init", row));
        break;
      end
    end
    if (aw_count < 1024) begin
      fail("fewer than 1024 clearing bursts");
    end
    if (injected_errors == 0 || retry_events != injected_errors) begin
      fail($sformatf("init retries %0d for %0d injected errors", retry_events, injected_errors));
    end
    $display("init: %0d bursts, %0d errors repeated", aw_count, retry_events);

    // Table content behind the cache
    for (int page_index = 0; page_index < 256; page_index++) begin
      map_entry_t entry;
      entry = random_entry();
      golden[page_index] = entry;
      dram[page_index / 4][128*(page_index % 4) +: 128] = 128'(entry);
    end

    // Miss and fill, then a hit with the latency measured
    ar_before = ar_count;
    request_read(5);
    wait_reads();
    if (ar_count != ar_before + 1) begin
      fail("miss did not read the table once");
    end
    step(10);
    rq_valid = 1'b1;
    rq_page  = 14'd5;
    if (!rq_ready) begin
      fail("read not accepted at once");
    end
    expected_reads.push_back(5);
    step();
    rq_valid = 1'b0;
    latency = 1;
    while (breq_valid == 4'b0000 && latency < 20) begin
      step();
      latency++;
    end
    if (latency > 4) begin
      fail($sformatf("hit latency %0d cycles from rq to breq", latency));
    end
    $display("hit latency: breq_valid %0d cycles after the rq handshake", latency);
    if (ar_count != ar_before + 1) begin
      fail("hit read the table");
    end
    step(10);

    // Commit returns the previous entry, a read sees the new one
    commit_page(6);
    request_read(6);
    wait_reads();
    commit_page(7, 1);
    request_read(7);
    wait_reads();

    // A read of a page in flight waits and raises stall
    accept_page(9);
    request_read(9);
    step(40);
    ar_before = ar_count;
    accept_page(10);
    stall_seen = 0;
    for (int wait_cycle = 0; wait_cycle < 40; wait_cycle++) begin
      step();
      if (stall_valid && stall_page == 14'd9) begin
        stall_seen++;
      end
      if (breq_valid != 4'b0000) begin
        fail("read of a page in flight was dispatched");
      end
    end
    if (stall_seen < 30) begin
      fail("stall_valid not held while the read waits");
    end
    if (dut.prefetch_count != '0 || ar_count != ar_before + 1) begin
      fail($sformatf("prefetch held off by a waiting read (queue %0d, table reads %0d)", dut.prefetch_count, ar_count - ar_before));
    end
    send_commit(1, 0);
    wait_commits();
    wait_reads();
    send_commit(2, 0);
    wait_commits();
    step(2);
    if (stall_valid) begin
      fail("stall_valid still high after the read left");
    end
    $display("in-flight stall: held %0d cycles, a prefetch ran meanwhile, read returned the committed entry", stall_seen);

    // A read of a page whose start the distributor has taken, first in its
    // skid entry and then at its head, waits in the same way, also across
    // the cycles in which the page moves on into the tracker
    taken_valid   = 2'b10;
    taken_page[1] = 14'd12;
    request_read(12);
    stall_seen = 0;
    for (int wait_cycle = 0; wait_cycle < 60; wait_cycle++) begin
      if (wait_cycle == 20) begin
        taken_valid   = 2'b01;
        taken_page[0] = 14'd12;
      end
      if (wait_cycle == 40) begin
        taken_valid = 2'b00;
        accept_page(12);
      end else begin
        step();
      end
      if (stall_valid && stall_page == 14'd12) begin
        stall_seen++;
      end
      if (breq_valid != 4'b0000) begin
        fail("read of a page taken by the distributor was dispatched before its commit");
      end
    end
    if (stall_seen < 50) begin
      fail($sformatf("stall_valid high %0d cycles while the read waits for a taken page", stall_seen));
    end
    if (expected_reads.size() != 1) begin
      fail("read of a taken page left before its commit");
    end
    send_commit(0, 0);
    wait_commits();
    wait_reads();
    $display("taken page: read held %0d cycles until the commit, read returned the committed entry", stall_seen);

    // Fill and write-back errors are repeated
    retry_before = retry_events;
    ar_before    = ar_count;
    read_errors_next = 2;
    request_read(77);
    wait_reads();
    if (ar_count != ar_before + 3 || retry_events != retry_before + 2) begin
      fail($sformatf("fill with two errors took %0d reads and %0d retries", ar_count - ar_before, retry_events - retry_before));
    end
    aw_before = aw_count;
    write_errors_next = 1;
    commit_page(page_of(1, 120, 2));
    commit_page(page_of(2, 120, 2));
    commit_page(page_of(3, 120, 2));
    commit_page(page_of(4, 120, 2));
    commit_page(page_of(5, 120, 2));
    quiesce();
    page = page_of(1, 120, 2);
    if (dram[page / 4][128*2 +: 128] !== 128'(golden[page]) || aw_count != aw_before + 2 ||
        retry_events != retry_before + 3) begin
      fail("write-back error not repeated");
    end
    $display("errors: two fill errors and one write-back error repeated");

    // Read dispatch waits for a credit and for read-order space
    hold_done = 1;
    for (int read_index = 0; read_index < READ_OUTSTANDING; read_index++) begin
      request_read(5);
    end
    wait_reads();
    request_read(5);
    step(30);
    if (expected_reads.size() != 1) begin
      fail("read dispatched without a credit");
    end
    ro_ready = 1'b0;
    hold_done = 0;
    step(30);
    if (expected_reads.size() != 1) begin
      fail("read dispatched without read-order space");
    end
    ro_ready = 1'b1;
    wait_reads();
    step(100);
    $display("credits: the ninth read waited for read_done, and for ro_ready");

    // Eviction into the victim buffer and a hit there
    hold_b = 1;
    for (int tag = 0; tag < 4; tag++) begin
      commit_page(page_of(tag + 1, 100, 0));
    end
    commit_page(page_of(5, 100, 0));
    commit_page(page_of(6, 100, 0));
    step(20);
    ar_before = ar_count;
    request_read(page_of(1, 100, 0));
    wait_reads();
    request_read(page_of(2, 100, 0));
    wait_reads();
    if (ar_count != ar_before) begin
      fail("victim buffer hit read the table");
    end
    hold_b = 0;
    quiesce();
    $display("victim buffer: two evicted pages read back without a table read");

    // Write-back merge of one line
    for (int bank = 0; bank < 4; bank++) begin
      commit_page(page_of(3, 200, bank));
    end
    aw_ready_percent = 0;
    for (int bank = 0; bank < 4; bank++) begin
      commit_page(page_of(4, 200, bank));
    end
    step(20);
    aw_ready_percent = 100;
    quiesce();
    if (widest_merge < 3) begin
      fail($sformatf("write-back merged at most %0d entries", widest_merge));
    end
    for (int bank = 0; bank < 4; bank++) begin
      page = page_of(3, 200, bank);
      if (dram[page / 4][128*bank +: 128] !== 128'(golden[page])) begin
        fail($sformatf("written-back entry of page %0d wrong", page));
      end
    end
    $display("write-back merge: up to %0d entries in one beat", widest_merge);

    // Misses overlap: four pages accepted, their commits and a read of a
    // fifth page, with table reads answered after 100 cycles
    set_read_latency(100);
    most_ar_outstanding = 0;
    ar_before = ar_count;
    for (int bank = 0; bank < 4; bank++) begin
      accept_page(page_of(9, 10 + bank, bank));
    end
    start_cycle = cycle;
    send_commits(4'b1111);
    request_read(page_of(9, 20, 1));
    wait_commits();
    wait_reads();
    elapsed = int'(cycle - start_cycle);
    if (most_ar_outstanding < 5 || ar_count != ar_before + 5) begin
      fail($sformatf("overlapping misses: %0d table reads, at most %0d outstanding", ar_count - ar_before, most_ar_outstanding));
    end
    if (elapsed > 250) begin
      fail($sformatf("five misses took %0d cycles at a read latency of 100", elapsed));
    end
    $display("overlap: five misses in %0d cycles, %0d table reads outstanding at most", elapsed, most_ar_outstanding);

    // Hits of four banks issue back to back
    for (int bank = 0; bank < 4; bank++) begin
      accept_page(page_of(9, 10 + bank, bank));
    end
    step(10);
    start_cycle = cycle;
    send_commits(4'b1111);
    wait_commits();
    elapsed = int'(cycle - start_cycle);
    if (elapsed > 12) begin
      fail($sformatf("four commit hits took %0d cycles", elapsed));
    end
    $display("rate: four commit hits acknowledged within %0d cycles", elapsed);

    // Same set: four pages of one set miss at once and are installed in
    // four ways, then all commit in the same cycles and read back
    set_read_latency(40);
    ar_before = ar_count;
    for (int bank = 0; bank < 4; bank++) begin
      accept_page(page_of(bank + 1, 30, bank));
    end
    send_commits(4'b1111);
    wait_commits();
    for (int bank = 0; bank < 4; bank++) begin
      accept_page(page_of(bank + 1, 30, bank));
    end
    send_commits(4'b1111);
    wait_commits();
    for (int bank = 0; bank < 4; bank++) begin
      request_read(page_of(bank + 1, 30, bank));
      wait_reads();
    end
    if (ar_count != ar_before + 4) begin
      fail($sformatf("same set: %0d table reads for four pages", ar_count - ar_before));
    end
    $display("same set: four pages of set 30 filled, committed twice and read back");

    // Same page: the prefetch allocates, the commit finds the page queued
    // and waits for that entry, and only one table read is made
    set_read_latency(80);
    ar_before = ar_count;
    page = page_of(11, 40, 3);
    accept_page(page);
    step(3);
    send_commit(3, 0);
    wait_commits();
    request_read(page);
    wait_reads();
    if (ar_count != ar_before + 1) begin
      fail($sformatf("same page: %0d table reads", ar_count - ar_before));
    end
    $display("same page: prefetch and commit shared one table read");

    // A failed fill is sent again behind a later one, which installs first
    set_read_latency(30);
    retry_before = retry_events;
    ar_before    = ar_count;
    install_order.delete();
    read_errors_next = 1;
    accept_page(page_of(12, 50, 0));
    accept_page(page_of(12, 51, 1));
    step(100);
    send_commits(4'b0011);
    wait_commits();
    if (ar_count != ar_before + 3 || retry_events != retry_before + 1) begin
      fail($sformatf("failed fill: %0d table reads, %0d retries", ar_count - ar_before, retry_events - retry_before));
    end
    if (install_order.size() != 2 || install_order[0] != page_of(12, 51, 1)) begin
      fail("failed fill: the later fill did not install first");
    end
    $display("failed fill: repeated once, the later fill installed first");

    // Full queue: eight prefetch misses take every entry, so the read of
    // a ninth page waits for one to free
    set_read_latency(150);
    queue_full = 0;
    for (int round = 0; round < 2; round++) begin
      for (int bank = 0; bank < 4; bank++) begin
        accept_page(page_of(13 + round, 60 + bank, bank));
      end
      step(25);
    end
    request_read(page_of(15, 70, 2));
    step(20);
    if (!dut.miss_full || !dut.read_wait) begin
      fail("full queue: read not waiting with every entry in use");
    end
    wait_reads();
    for (int round = 0; round < 2; round++) begin
      send_commits(4'b1111);
      wait_commits();
    end
    if (queue_full == 0) begin
      fail("full queue never seen");
    end
    $display("full queue: %0d cycles with every entry in use, the waiting read went on", queue_full);

    // Victim buffer full: with no write-back leaving, the fifth dirty
    // eviction of one set waits and its commit goes on once AW is free
    set_read_latency(20);
    aw_ready_percent = 0;
    install_waits = 0;
    for (int tag = 0; tag < 4; tag++) begin
      commit_page(page_of(tag + 1, 80, 1));
    end
    for (int tag = 0; tag < 4; tag++) begin
      commit_page(page_of(tag + 5, 80, 1));
    end
    accept_page(page_of(9, 80, 1));
    step(3);
    send_commit(1, 0);
    step(200);
    if (!commit_out[1] || install_waits == 0) begin
      fail("victim buffer full: install did not wait");
    end
    aw_ready_percent = 100;
    wait_commits();
    quiesce();
    $display("victim buffer full: install waited %0d cycles", install_waits);

    // A page taken back while its failed write-back is out leaves the
    // victim buffer at once, gets a newer entry and is evicted again. The
    // old write-back is not repeated over the newer one, so a later fill
    // returns the newest entry. The other pages of the set are only read,
    // so they leave clean, without a write-back.
    hold_b = 1;
    page = page_of(1, 90, 2);
    commit_page(page);
    write_errors_next = 1;
    tag_next = 2;
    while ((dut.u_victims.valid & dut.u_victims.dirty) == 4'b0000 && tag_next < 12) begin
      request_read(page_of(tag_next, 90, 2));
      wait_reads();
      tag_next++;
    end
    step(10);
    if ((dut.u_victims.valid & dut.u_victims.sent) == 4'b0000) begin
      fail("taken back: no write-back out");
    end
    commit_page(page);
    if ((dut.u_victims.valid & dut.u_victims.dirty) != 4'b0000 || dut.u_victims.order_count == '0) begin
      fail("taken back: entry still held, or its write-back no longer out");
    end
    while ((dut.u_victims.valid & dut.u_victims.dirty) == 4'b0000 && tag_next < 24) begin
      request_read(page_of(tag_next, 90, 2));
      wait_reads();
      tag_next++;
    end
    step(10);
    hold_b = 0;
    quiesce();
    ar_before = ar_count;
    request_read(page);
    wait_reads();
    if (ar_count != ar_before + 1) begin
      fail("taken back: page not read from the table");
    end
    $display("taken back: page %0d read back from the table with its newest entry", page);
    set_read_latency(15);
    read_latency_min = 2;

    // Random traffic with errors on both channels
    for (int set = 0; set < 3; set++) begin
      for (int tag = 0; tag < 4; tag++) begin
        for (int bank = 0; bank < 4; bank++) begin
          pool.push_back(page_of(tag + 8, set + 40, bank));
        end
      end
    end
    for (int extra = 0; extra < 16; extra++) begin
      pool.push_back(extra);
    end
    write_error_percent = 10;
    read_error_percent  = 10;
    aw_ready_percent    = 60;
    w_ready_percent     = 70;
    ar_ready_percent    = 60;
    done_min            = 1;
    done_max            = 60;
    random_on = 1;
    for (int period = 0; period < 30; period++) begin
      acc_percent = (period < 15) ? 5 : 20;
      hold_b      = (period % 3 == 2);
      step(hold_b ? 300 : 1000);
    end
    hold_b = 0;
    stop_random();
    for (int bank = 0; bank < 4; bank++) begin
      while (in_flight[bank].size() > 0) begin
        wait_commits();
        send_commit(bank, 0);
      end
    end
    wait_commits();
    wait_reads();
    write_error_percent = 0;
    read_error_percent  = 0;
    foreach (pool[index]) begin
      request_read(pool[index]);
    end
    wait_reads();
    quiesce();
    $display("random: %0d reads, %0d commits, %0d aborts checked", reads_checked, commits_checked, aborts_checked);
    $display("random: %0d victim buffer hits, %0d prefetches dropped, %0d stall cycles, %0d reads outstanding at most",
             victim_hits, prefetch_drops, stall_cycles, most_outstanding);
    if (victim_hits == 0 || prefetch_drops == 0 || stall_cycles == 0 || most_outstanding < READ_OUTSTANDING) begin
      fail("random run missed a case");
    end
    if (retry_events != injected_errors) begin
      fail($sformatf("%0d retry events for %0d injected errors", retry_events, injected_errors));
    end
    $display("errors: %0d injected, %0d retry events", injected_errors, retry_events);

    // Reset in traffic starts a fresh map
    random_on = 1;
    step(500);
    random_on = 0;
    step(1);
    rq_valid  = 1'b0;
    acc_valid = 1'b0;
    cm_valid  = '0;
    b_queue.delete();
    r_queue.delete();
    ar_outstanding = 0;
    aw_addr_queue.delete();
    aw_len_queue.delete();
    w_data_queue.delete();
    w_strb_queue.delete();
    w_last_queue.delete();
    reset_and_init();
    foreach (pool[index]) begin
      request_read(pool[index]);
    end
    wait_reads();
    $display("reset: all pages read as unmapped after the second init");

    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d failures)", failures);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("time-out state: queue %b/%b s0 %0b s1 %0b s2 %0b held %0b page %0d track %0b waited %0b cm %b credits %0d victims %b/%b/%b reads %0d in flight %0d %0d %0d %0d out %0b%0b%0b%0b random %0b%0b rq %0b",
             dut.entry_valid, dut.entry_ready, dut.s0_valid, dut.s1_valid, dut.s2_valid, dut.read_held, dut.read_page, dut.track_hit,
             dut.read_waited, dut.cm_held, dut.read_credits, dut.u_victims.valid, dut.u_victims.dirty,
             dut.u_victims.sent, expected_reads.size(), in_flight[0].size(), in_flight[1].size(),
             in_flight[2].size(), in_flight[3].size(), commit_out[0], commit_out[1], commit_out[2], commit_out[3],
             random_on, random_drain, rq_valid);
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
