// ----------------------------------------------------------------------
// tb_cpk_bank.sv
// Self-checking testbench of the bank partition
// ----------------------------------------------------------------------

module tb_cpk_bank;

  timeunit 1ns;
  timeprecision 1ps;

  import cpk_pkg::*;
  import cpk_bank_ref::*;

  // ====================================================================
  // Clock and reset
  // ====================================================================

  real    period_ns = 1.0;
  logic   clk_core  = 1'b0;
  logic   rst_core_n = 1'b0;
  bit     clock_on  = 1'b0;
  longint cycle     = 0;

  initial begin
    wait (clock_on);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (model != null) model.cycle = cycle + 1;
  end

  // ====================================================================
  // Bank
  // ====================================================================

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
  logic [1:0]           cfg_bank_id;
  logic [15:0]          cfg_flush_cycles;
  logic                 cfg_evt_commit;
  logic                 cfg_evt_abort;
  logic                 cfg_evt_read_error;
  logic                 cfg_evt_retry;
  logic                 bist_run;
  logic                 bist_done;
  logic                 bist_fail;
  logic                 scan_en;
  logic                 scan_mode;
  logic [1:0]           scan_in;
  logic [1:0]           scan_out;

  cpk_bank dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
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
    .cfg_bank_id        (cfg_bank_id),
    .cfg_flush_cycles   (cfg_flush_cycles),
    .cfg_evt_commit     (cfg_evt_commit),
    .cfg_evt_abort      (cfg_evt_abort),
    .cfg_evt_read_error (cfg_evt_read_error),
    .cfg_evt_retry      (cfg_evt_retry),
    .bist_run           (bist_run),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ====================================================================
  // Environment
  // ====================================================================

  cpk_bank_spine u_spine (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_first       (wr_first),
    .wr_last        (wr_last),
    .wr_page        (wr_page),
    .wr_len         (wr_len),
    .wr_drop        (wr_drop),
    .wr_row_credit  (wr_row_credit),
    .wr_page_credit (wr_page_credit),
    .breq_valid     (breq_valid),
    .breq_kind      (breq_kind),
    .breq_page      (breq_page),
    .breq_entry     (breq_entry),
    .map_valid      (map_valid),
    .map_kind       (map_kind),
    .map_page       (map_page),
    .map_entry      (map_entry),
    .rd_valid       (rd_valid),
    .rd_skip        (rd_skip),
    .rd_data        (rd_data),
    .rd_keep        (rd_keep),
    .rd_last        (rd_last),
    .rd_user        (rd_user),
    .evt_commit     (cfg_evt_commit),
    .evt_abort      (cfg_evt_abort),
    .evt_read_error (cfg_evt_read_error),
    .evt_retry      (cfg_evt_retry)
  );

  cpk_bank_dram u_dram (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .mem_aw_valid    (mem_aw_valid),
    .mem_aw_addr     (mem_aw_addr),
    .mem_aw_len      (mem_aw_len),
    .mem_aw_credit   (mem_aw_credit),
    .mem_w_gnt       (mem_w_gnt),
    .mem_w_valid     (mem_w_valid),
    .mem_w_data      (mem_w_data),
    .mem_w_strb      (mem_w_strb),
    .mem_w_last      (mem_w_last),
    .mem_b_valid     (mem_b_valid),
    .mem_b_resp      (mem_b_resp),
    .mem_ar_valid    (mem_ar_valid),
    .mem_ar_addr     (mem_ar_addr),
    .mem_ar_len      (mem_ar_len),
    .mem_ar_last     (mem_ar_last),
    .mem_ar_null     (mem_ar_null),
    .mem_ar_credit   (mem_ar_credit),
    .mem_cr_valid    (mem_cr_valid),
    .mem_cr_addr     (mem_cr_addr),
    .mem_cr_credit   (mem_cr_credit),
    .mem_r_valid     (mem_r_valid),
    .mem_r_ctl_valid (mem_r_ctl_valid),
    .mem_r_data      (mem_r_data),
    .mem_r_resp      (mem_r_resp),
    .mem_r_last      (mem_r_last),
    .mem_r_null      (mem_r_null)
  );

  // ====================================================================
  // Run control
  // ====================================================================

  string test_name;
  int    seed;
  real   watchdog_ns;

  task automatic cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic int page_of(input int index);
    return (index << 2) | int'(cfg_bank_id);
  endfunction

  task automatic send(input int index, input int len, input int drop_beats = 0);
    u_spine.queue_page(page_of(index), len, drop_beats);
  endtask

  function automatic bit settled();
    return u_spine.idle() && u_dram.idle() && u_spine.row_credits == RING_ROWS &&
           u_spine.page_credits == PENDING_FREE_ENTRIES;
  endfunction

  // Every page acknowledged, every read out, every credit back
  task automatic drain(input string step, input int limit = 200000);
    int waited;
    waited = 0;
    u_spine.read_percent = 0;
    while (!settled() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!settled()) begin
      model.fail($sformatf("%s: not drained after %0d cycles (%0d in flight, %0d reads open, %0d row and %0d page credits)",
                           step, limit, model.in_flight.size(), u_spine.reads_open(), u_spine.row_credits,
                           u_spine.page_credits));
      $display("BENCH FAIL: %0d failed checks", model.failures);
      $finish;
    end
    cycles(40);
  endtask

  task automatic read_back(input int first, input int last);
    for (int k = first; k <= last; k++) u_spine.read_pages.push_back(page_of(k));
    while (u_spine.read_pages.size() != 0 || u_spine.reads_open() != 0) cycles(1);
  endtask

  task automatic reset_bank();
    rst_core_n = 1'b0;
    cycles(16);
    rst_core_n = 1'b1;
    cycles(4);
  endtask

  // A reset empties the bank, so the reference starts again and keeps
  // its count of failed checks
  task automatic restart_model();
    longint failed;
    failed          = model.failures;
    model           = new(cfg_bank_id);
    model.test_name = test_name;
    model.failures  = failed;
  endtask

  // ====================================================================
  // Class 0 audit
  // ====================================================================

  // After a drain every page from first_index up is written again with a
  // body part and a tail slot of its own, the most class 0 slots that
  // settled pages can hold, and every write must commit. Class 0 holds
  // more slots than the bank's pages can take, so a lost slot is not
  // seen here; the allocator's unit testbench empties class 0.
  task automatic class0_audit(input int first_index);
    cfg_flush_cycles        = 16'd1;
    u_spine.gap_percent     = 0;
    u_spine.ack_latency_min = 2;
    u_spine.ack_latency_max = 3;
    u_dram.b_latency_min    = 4;
    u_dram.b_latency_max    = 8;
    u_dram.grant_gap_max    = 0;
    u_dram.pool_error_pct   = 0;
    u_dram.count_error_pct  = 0;
    u_dram.cr_error_pct     = 0;
    cycles(8);

    for (int k = first_index; k < 4096; k++) begin
      send(k, 513 + k % 63);
      while (u_spine.jobs.size() > 64) cycles(1);
    end
    drain("class 0 audit", 20000 + 40 * (4096 - first_index));
    model.note($sformatf("class 0 audit: %0d slots held", model.class0_in_use()));
  endtask

  // ====================================================================
  // Final checks
  // ====================================================================

  task automatic finish_run();
    longint retry_least;
    longint retry_most;
    drain("end of run");
    retry_least = u_dram.cr_errors + u_dram.spill_errors;
    retry_most  = retry_least + u_dram.count_errors;
    if (u_spine.retry_events < retry_least || u_spine.retry_events > retry_most) begin
      model.fail($sformatf("%0d retry events for %0d control-read and spill errors and %0d write-back errors",
                           u_spine.retry_events, retry_least, u_dram.count_errors));
    end
    if (u_spine.read_error_events > u_spine.reads_issued) model.fail("more read error events than reads");
    model.note($sformatf("pages %0d, commits %0d, aborts %0d (%0d after errors), reads %0d",
                         u_spine.pages_accepted, u_spine.commits, u_spine.aborts, u_spine.error_aborts,
                         u_spine.reads_issued));
    model.note($sformatf("W beats %0d, live-count writes %0d fills %0d, spills %0d, list fills %0d, retries %0d",
                         u_dram.w_beats, u_dram.count_writes, u_dram.count_fills, u_dram.spill_writes,
                         u_dram.list_fills, u_spine.retry_events));
    $display("FIGURE cycles %0d", cycle);
    if (model.failures != 0) begin
      $display("BENCH FAIL: %0d failed checks", model.failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  always @(negedge clk_core) begin
    if (model != null && model.failures >= 30) begin
      $display("BENCH FAIL: stopped after %0d failed checks", model.failures);
      $finish;
    end
  end

  initial begin
    wait (clock_on);
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog expired at %0.1f ns in test %s", $realtime, test_name);
    $finish;
  end

  // ====================================================================
  // Tests
  // ====================================================================

  // Random page lengths, weighted towards the edges of the classes
  function automatic int random_len();
    case ($urandom_range(0, 9))
      0:       return 4096;
      1:       return 512 * $urandom_range(1, 7);
      2:       return $urandom_range(1, 64);
      3:       return 512 * $urandom_range(0, 7) + $urandom_range(400, 511);
      default: return $urandom_range(1, 4096);
    endcase
  endfunction

  // --------------------------------------------------------------------
  // basic: every length class, tail positions, drops, flush times
  // --------------------------------------------------------------------

  task automatic test_basic();
    int lens[$] = '{1, 63, 64, 65, 100, 200, 300, 450, 500, 511, 512, 513, 700, 1023, 1024, 1025,
                    1536, 2047, 2048, 2100, 2560, 3071, 3584, 3600, 4000, 4095, 4096, 128, 192, 256,
                    320, 448, 480};

    // Unmapped pages
    read_back(0, 3);

    // One page of each length, then read back
    u_spine.gap_percent = 20;
    foreach (lens[i]) send(i, lens[i]);
    drain("lengths");
    read_back(0, lens.size() - 1);

    // Overwrites with reads beside them
    u_spine.read_percent = 20;
    u_spine.read_span    = 40;
    for (int round = 0; round < 3; round++) begin
      foreach (lens[i]) send((7 * i + round) % 40, lens[(i + 5 * round) % lens.size()]);
    end
    drain("overwrites");
    u_spine.read_percent = 0;

    // Dropped pages: cut short, one beat, at the full count, a 4 KB page
    send(40, 1000, 3);
    send(41, 64, 1);
    send(42, 4096, 64);
    send(43, 600, 10);
    send(44, 2000, 20);
    send(45, 300);
    send(40, 777);
    drain("drops");
    read_back(40, 45);

    // Flush time 0 acts as 1
    cfg_flush_cycles = 16'd0;
    for (int k = 0; k < 6; k++) begin
      send(46 + k, 30 + 70 * k);
      cycles(60);
    end
    drain("flush 0");

    // A long flush time: a slot closes full, or when a tail does not fit
    cfg_flush_cycles = 16'd4000;
    for (int k = 0; k < 8; k++) send(52 + k, 64);
    for (int k = 0; k < 4; k++) send(60 + k, 200);
    send(50, 1500);
    drain("full slots");
    cfg_flush_cycles = 16'd200;

    // The same page read twice, and reads beside its overwrite
    u_spine.read_pages.push_back(page_of(5));
    u_spine.read_pages.push_back(page_of(5));
    send(5, 2222);
    u_spine.read_pages.push_back(page_of(6));
    send(6, 33);
    drain("read twice");
    read_back(0, 63);
  endtask

  // --------------------------------------------------------------------
  // random: mixed traffic with errors on every region
  // --------------------------------------------------------------------

  task automatic test_random();
    u_dram.pool_error_pct  = 2;
    u_dram.count_error_pct = 10;
    u_dram.cr_error_pct    = 10;
    u_dram.read_error_pct  = 1;
    u_dram.b_latency_max   = 120;
    u_dram.r_latency_max   = 60;
    u_dram.cr_latency_max  = 80;
    u_dram.grant_gap_max   = 6;
    u_dram.credit_delay    = 5;
    u_dram.r_gap_percent   = 20;
    u_spine.ack_latency_max = 24;
    u_spine.read_percent    = 12;
    u_spine.read_span       = 48;
    u_spine.gap_percent     = 15;
    for (int p = 0; p < 1100; p++) begin
      int len;
      len = random_len();
      if ($urandom_range(0, 99) < 4) begin
        send($urandom_range(0, 47), len, $urandom_range(1, (len + 63) / 64));
      end else begin
        send($urandom_range(0, 47), len);
      end
      if (p % 200 == 100) cfg_flush_cycles = 16'($urandom_range(1, 600));
      while (u_spine.jobs.size() > 8) cycles(1);
    end
    drain("random traffic");
    u_dram.pool_error_pct  = 0;
    u_dram.count_error_pct = 0;
    u_dram.cr_error_pct    = 0;
    u_dram.read_error_pct  = 0;
    u_spine.read_percent   = 0;
    read_back(0, 47);
  endtask

  // --------------------------------------------------------------------
  // table: a full write table at every entry, then pages one at a time
  // --------------------------------------------------------------------

  task automatic test_table();
    int lens[$] = '{600, 64, 1100, 4096, 520, 2000, 1, 3000, 700, 1536};
    u_spine.gap_percent     = 0;
    u_spine.ack_latency_min = 2;
    u_spine.ack_latency_max = 4;
    u_dram.b_latency_min    = 600;
    u_dram.b_latency_max    = 640;

    // Each tail in a slot of its own, so pages commit one by one and the
    // table is full with its oldest page at every entry in turn
    cfg_flush_cycles = 16'd1;
    for (int p = 0; p < 150; p++) send(p % 64, 64);
    drain("full table");
    cfg_flush_cycles = 16'd512;

    u_dram.b_latency_min = 4;
    u_dram.b_latency_max = 30;
    for (int p = 0; p < 110; p++) begin
      send(p % 64, lens[p % lens.size()]);
      if (p % 9 == 4) begin
        send((p + 1) % 64, 1);
        p++;
      end
      while (!u_spine.stream_idle() || model.in_flight.size() != 0) cycles(1);
    end
    drain("one at a time");
    read_back(0, 63);
  endtask

  // --------------------------------------------------------------------
  // release: releases held by a read, aborts waiting behind them
  // --------------------------------------------------------------------

  // Each round holds a read of page 30, which is not written, and a read of
  // the round's first overwritten page. Only the second holds a release,
  // and the later entries wait behind it in table order.
  task automatic test_release();
    u_spine.ack_latency_min = 4;
    u_spine.ack_latency_max = 8;
    for (int k = 0; k < 16; k++) send(k, 600 + 7 * k);
    drain("first versions");
    for (int round = 0; round < 14; round++) begin
      longint target;
      u_dram.r_hold = 1;
      u_spine.read_pages.push_back(page_of(30));
      u_spine.read_pages.push_back(page_of(round % 16));
      cycles(4);
      target = u_spine.commits + 12;
      for (int k = 0; k < 12; k++) send((k + round) % 16, 520 + $urandom_range(0, 300));
      for (int k = 0; k < 3; k++) send(16 + k, 600, 3 + k);
      while (u_spine.commits < target - 1) cycles(1);
      cycles($urandom_range(0, 30));
      u_dram.r_hold = 0;
      drain("held releases");
    end
    read_back(0, 15);
    class0_audit(32);
  endtask

  // --------------------------------------------------------------------
  // counts: live-count evictions, take-backs, fills and their errors
  // --------------------------------------------------------------------

  task automatic test_counts();
    cfg_flush_cycles = 16'd1;
    u_spine.gap_percent = 0;

    // Write-backs outstanding for long, so the victim buffer fills. The
    // pages are new, so every slot is fresh and its DRAM count unwritten.
    u_dram.b_latency_min = 800;
    u_dram.b_latency_max = 900;
    for (int p = 0; p < 320; p++) begin
      send(32 + p, 40 + p % 24);
      while (u_spine.jobs.size() > 4) cycles(1);
    end
    drain("victims");

    // Releases that miss the cache and fill from DRAM, with slow fills
    u_dram.b_latency_min  = 4;
    u_dram.b_latency_max  = 40;
    u_dram.cr_latency_min = 100;
    u_dram.cr_latency_max = 300;
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < 32; p++) send((p * 5 + round) % 32, 1 + $urandom_range(0, 300));
      cycles($urandom_range(0, 400));
    end
    drain("fills");

    // Shared slots, then errors on write-backs and fills
    cfg_flush_cycles = 16'd300;
    u_dram.count_error_pct = 25;
    u_dram.cr_error_pct    = 25;
    u_dram.b_latency_max   = 300;
    u_dram.cr_latency_min  = 6;
    u_dram.cr_latency_max  = 120;
    for (int round = 0; round < 5; round++) begin
      for (int p = 0; p < 32; p++) send((p * 3 + round) % 32, $urandom_range(1, 200));
      cycles($urandom_range(0, 200));
    end
    drain("count errors");
    u_dram.count_error_pct = 0;
    u_dram.cr_error_pct    = 0;
    read_back(0, 31);
    class0_audit(352);
    four_tail_slots();
    full_write_back_buffer();
  endtask

  // Slots of four 128-byte tails close full with a live count of four and
  // stay cached, so new slots take the live-count cache entries in order
  // up to the one whose use starts the evictions. The bank is reset
  // first, so the class 0 list is empty and a slot freed too early is
  // given out again within a few pages, where its new tails overwrite
  // live ones.
  task automatic four_tail_slots();
    longint write_backs;
    reset_bank();
    restart_model();
    cfg_flush_cycles = 16'd2000;
    write_backs      = u_dram.count_writes;
    for (int k = 0; k < 128; k++) begin
      send(k, 128);
      while (u_spine.jobs.size() > 16) cycles(1);
    end
    drain("four-tail slots");
    if (u_dram.count_writes == write_backs) model.fail("four-tail slots never filled the live-count cache");
    read_back(0, 127);
  endtask

  // Overwrites of 256 B pages spread over 256 pages, as in the spread
  // run, taken as fast as the bank accepts them. Two tails share a slot,
  // so a release mostly leaves a count above zero that is written back.
  // Writes are answered after the 1,300 to 1,400 cycles that size the
  // write-back buffer, which must then be nearly full. It reaches all 64
  // entries on most seeds, so the bar leaves a few for the random spread.
  // The bank is reset first, so a slot freed too early is given out again
  // within a few pages.
  localparam int BUFFER_PAGES      = 256;
  localparam int BUFFER_OVERWRITES = 400;
  localparam int BUFFER_LEAST      = 60;

  task automatic full_write_back_buffer();
    reset_bank();
    restart_model();
    cfg_flush_cycles    = 16'd512;
    u_spine.gap_percent = 0;

    // First versions
    for (int k = 0; k < BUFFER_PAGES; k++) begin
      send(k, 256);
      while (u_spine.jobs.size() > 8) cycles(1);
    end
    drain("first versions of the spread pages");

    // Overwrites against the full write latency
    u_dram.b_latency_min   = 1300;
    u_dram.b_latency_max   = 1400;
    u_dram.cr_latency_min  = 6;
    u_dram.cr_latency_max  = 40;
    u_dram.count_open_most = 0;
    for (int n = 0; n < BUFFER_OVERWRITES; n++) begin
      send($urandom_range(0, BUFFER_PAGES - 1), 256);
      while (u_spine.jobs.size() > 8) cycles(1);
    end
    drain("full write-back buffer");

    $display("FIGURE count_writes_outstanding %0d", u_dram.count_open_most);
    if (u_dram.count_open_most < BUFFER_LEAST) begin
      model.fail($sformatf("at most %0d live-count write-backs outstanding, fewer than %0d of the buffer's 64",
                           u_dram.count_open_most, BUFFER_LEAST));
    end
    read_back(0, BUFFER_PAGES - 1);

    // The same with half the write-backs failed and sent again, so
    // entries stay in the buffer for two or more write latencies and
    // releases find more of them there
    u_dram.b_latency_min   = 1300;
    u_dram.b_latency_max   = 1400;
    u_dram.count_error_pct = 50;
    for (int n = 0; n < BUFFER_OVERWRITES; n++) begin
      send($urandom_range(0, BUFFER_PAGES - 1), 256);
      while (u_spine.jobs.size() > 8) cycles(1);
    end
    drain("full write-back buffer with failed write-backs");
    u_dram.count_error_pct = 0;
    read_back(0, BUFFER_PAGES - 1);
  endtask

  // --------------------------------------------------------------------
  // spill: a class 1 list above 224 entries, spilled and filled back
  // --------------------------------------------------------------------

  task automatic test_spill();
    u_spine.gap_percent = 0;
    for (int k = 0; k < 260; k++) send(k, 1024);
    drain("class 1 pages");
    u_dram.spill_errors_due = 1;
    for (int k = 0; k < 260; k++) send(k, 64);
    drain("class 1 frees");
    if (u_dram.spill_writes < 3) model.fail($sformatf("%0d spills of the class 1 list", u_dram.spill_writes));
    u_dram.cr_errors_due = 1;
    for (int k = 0; k < 300; k++) send(k, 1024 + 512 * (k % 2));
    drain("class 1 again");
    if (u_dram.list_fills < 3) model.fail($sformatf("%0d fills of the class 1 list", u_dram.list_fills));
    read_back(0, 299);
    class1_upper(300);
  endtask

  // --------------------------------------------------------------------
  // Class 1 slot numbers from 4096 up
  // --------------------------------------------------------------------

  // Pages from first_index up take a class 1 body, so every page of the
  // bank holds one and the class 1 list is empty. A full table of
  // overwrites is then accepted before the first commit frees anything,
  // so each entry of the write table carries a slot number of 4096 or
  // more through its commit.
  task automatic class1_upper(input int first_index);
    int first_version;
    int upper;
    u_spine.gap_percent = 0;
    for (int k = first_index; k < 4096; k++) begin
      send(k, 1024);
      while (u_spine.jobs.size() > 64) cycles(1);
    end
    drain("class 1 in every page");

    u_dram.b_latency_min = 3000;
    u_dram.b_latency_max = 3000;
    first_version = model.versions.size();
    for (int k = 0; k < PENDING_FREE_ENTRIES; k++) send(k, 1024);
    drain("class 1 overwrites");
    u_dram.b_latency_min = 4;
    u_dram.b_latency_max = 40;

    upper = 0;
    for (int id = first_version; id < model.versions.size(); id++) begin
      if (model.versions[id].state == VERSION_COMMITTED && int'(model.versions[id].entry.slot1) >= 4096) upper++;
    end
    model.note($sformatf("class 1 overwrites: %0d of %0d slots from 4096 up", upper, PENDING_FREE_ENTRIES));
    if (upper != PENDING_FREE_ENTRIES) begin
      model.fail($sformatf("%0d of %0d class 1 overwrites committed a slot from 4096 up",
                           upper, PENDING_FREE_ENTRIES));
    end
    read_back(0, PENDING_FREE_ENTRIES - 1);
  endtask

  // --------------------------------------------------------------------
  // mbist: March C- through the bank's wiring, cut short and whole
  // --------------------------------------------------------------------

  task automatic test_mbist();
    longint started;
    for (int k = 0; k < 8; k++) send(k, 300 * k + 100);
    drain("before BIST");

    // A run stops when test mode falls
    scan_mode = 1'b1;
    cycles(4);
    bist_run = 1'b1;
    cycles(300);
    scan_mode = 1'b0;
    cycles(20);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) model.fail("BIST cut short reports done or fail");
    bist_run = 1'b0;
    cycles(4);

    // A whole run
    scan_mode = 1'b1;
    cycles(4);
    bist_run = 1'b1;
    started  = cycle;
    while (bist_done !== 1'b1 && cycle < started + 8000) cycles(1);
    if (bist_done !== 1'b1) model.fail("BIST did not finish");
    if (bist_fail !== 1'b0) model.fail("BIST failed on good SRAMs");
    model.note($sformatf("BIST took %0d cycles", cycle - started));
    if (cycle - started < 5100 || cycle - started > 5140) model.fail("BIST length");
    cycles(10);
    if (bist_done !== 1'b1) model.fail("BIST done not held");

    // A request held high across reset does not start a run
    reset_bank();
    restart_model();
    cycles(200);
    if (bist_done !== 1'b0) model.fail("BIST done after reset");
    bist_run  = 1'b0;
    scan_mode = 1'b0;
    reset_bank();

    // Functional again after the reset
    read_back(0, 3);
    for (int k = 0; k < 24; k++) send(k, random_len());
    drain("after BIST");
    read_back(0, 23);
  endtask

  // --------------------------------------------------------------------
  // bist_fault: March C- over SRAMs with a stuck bit
  // --------------------------------------------------------------------

  // The run gives every SRAM model a stuck bit with +sram_stuck_row, so
  // the bank carries no pages and only BIST is checked
  task automatic test_bist_fault();
    longint started;
    int     stuck_row;
    if (!$value$plusargs("sram_stuck_row=%d", stuck_row)) begin
      model.fail("the bist_fault run needs +sram_stuck_row");
      return;
    end

    scan_mode = 1'b1;
    cycles(4);
    bist_run = 1'b1;
    started  = cycle;
    while (bist_done !== 1'b1 && cycle < started + 8000) cycles(1);
    if (bist_done !== 1'b1) model.fail("BIST did not finish on a stuck bit");
    if (bist_fail !== 1'b1) model.fail($sformatf("BIST passed with bit 0 of row %0d stuck at 0", stuck_row));
    if (cycle - started < 5100 || cycle - started > 5140) model.fail("BIST length on a stuck bit");
    cycles(10);
    if (bist_done !== 1'b1 || bist_fail !== 1'b1) model.fail("BIST done and fail not held");

    // Reset clears the result
    bist_run  = 1'b0;
    scan_mode = 1'b0;
    reset_bank();
    restart_model();
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) model.fail("BIST done or fail after reset");
  endtask

  // --------------------------------------------------------------------
  // workload: sustained pages at 48 GB/s against the port's 0.8 beat
  // --------------------------------------------------------------------

  task automatic test_workload();
    int     order[$];
    longint window_start;
    longint window_bytes;
    longint window_beats;
    longint held;
    longint next_start;
    real    gbps;
    real    w_use;
    u_spine.gap_percent  = 25;
    u_dram.w_share       = 0.2;
    u_dram.grant_gap_max = 0;
    u_dram.b_latency_min = 1250;
    u_dram.b_latency_max = 1250;
    u_dram.r_latency_min = 50;
    u_dram.r_latency_max = 50;
    u_spine.read_percent = 2;
    u_spine.read_span    = 32;
    held       = 0;
    next_start = cycle;
    for (int s = 0; s < 32; s++) order.push_back(s);
    for (int round = 0; round < 4; round++) begin
      order.shuffle();
      if (round == 1) begin
        window_start = cycle;
        window_beats = u_dram.w_beats;
        window_bytes = 0;
      end
      foreach (order[i]) begin
        int     len;
        longint accepted;
        len = $urandom_range(3500, 4095);
        if (len % 512 == 0) len++;
        while (cycle < next_start) cycles(1);
        accepted = u_spine.pages_accepted;
        send(order[i], len);
        cycles(1);
        while (u_spine.pages_accepted == accepted) begin
          held++;
          cycles(1);
        end
        next_start = cycle + longint'(4.0 * real'((len + 63) / 64) / 0.75);
        if (round >= 1) window_bytes += len;
      end
    end
    while (cycle < next_start) cycles(1);
    gbps  = real'(window_bytes) / (real'(cycle - window_start) * period_ns);
    w_use = 100.0 * real'(u_dram.w_beats - window_beats) / (0.2 * real'(cycle - window_start));
    $display("FIGURE write_gbps %0.2f", gbps);
    $display("FIGURE w_use_pct %0.1f", w_use);
    $display("FIGURE held_cycles %0d", held);
    if (held != 0) model.fail($sformatf("the stream was held for %0d cycles", held));
    u_spine.read_percent = 0;
    drain("workload");
  endtask

  // --------------------------------------------------------------------
  // class0: two class 0 slots held by every page, then overwrites
  // --------------------------------------------------------------------

  // Pages of 513 to 576 bytes with a flush time of one cycle hold a body
  // part and a tail slot of their own, both of class 0. Each overwrite
  // needs two more before its commit frees the old pair, so it must find
  // them with every page of the bank written.
  localparam int OVERWRITES      = 20;
  localparam int OVERWRITE_LIMIT = 5000;

  task automatic test_class0();
    int     committed;
    longint slowest;
    cfg_flush_cycles        = 16'd1;
    u_spine.gap_percent     = 0;
    u_spine.ack_latency_min = 2;
    u_spine.ack_latency_max = 3;
    u_dram.b_latency_min    = 2;
    u_dram.b_latency_max    = 10;
    u_dram.r_latency_min    = 2;
    u_dram.r_latency_max    = 10;
    u_dram.cr_latency_min   = 2;
    u_dram.cr_latency_max   = 10;
    cycles(8);

    for (int k = 0; k < 4096; k++) begin
      send(k, 513 + k % 64);
      while (u_spine.jobs.size() > 64) cycles(1);
    end
    drain("every page once", 400000);

    committed = 0;
    slowest   = 0;
    for (int n = 0; n < OVERWRITES; n++) begin
      longint target;
      longint start;
      target = u_spine.commits + 1;
      start  = cycle;
      send((211 * n + 7) % 4096, $urandom_range(513, 700));
      while (u_spine.commits < target && cycle < start + OVERWRITE_LIMIT) cycles(1);
      if (u_spine.commits >= target) committed++;
      if (cycle - start > slowest) slowest = cycle - start;
    end
    $display("FIGURE overwrites_committed %0d", committed);
    $display("FIGURE slowest_overwrite_cycles %0d", slowest);
    if (committed != OVERWRITES) begin
      model.fail($sformatf("%0d of %0d overwrites committed within %0d cycles each",
                           committed, OVERWRITES, OVERWRITE_LIMIT));
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH FAIL: %0d failed checks", model.failures);
      $finish;
    end
    drain("overwrites");
    read_back(0, 4095);
  endtask

  // --------------------------------------------------------------------
  // rate: overwrites of 256 B pages, two tails to an image
  // --------------------------------------------------------------------

  // The stream sends without gaps and the B latency is short, so pages
  // queue at the bank and the commit interval is the bank's own page
  // time. The first 100 pages are not counted, so the queue has filled.
  // A grant comes three cycles after its AW at the earliest, for the two
  // spine stages to the arbiter and the one back.
  task automatic test_rate();
    int     pages;
    longint base;
    longint window_start;
    real    page_cycles;
    if (!$value$plusargs("pages=%d", pages)) pages = 2000;
    u_spine.gap_percent  = 0;
    u_dram.w_share       = 0.2;
    u_dram.grant_gap_max = 0;
    u_dram.b_latency_min = 20;
    u_dram.b_latency_max = 20;
    u_dram.grant_delay   = 3;

    // First lap maps every page, so each later page is an overwrite
    for (int k = 0; k < 64; k++) send(k, 256);
    drain("rate set-up");

    base = u_spine.commits;
    for (int k = 0; k < pages; k++) send(k % 64, 256);
    while (u_spine.commits < base + 100) cycles(1);
    window_start = cycle;
    while (u_spine.commits < base + pages) cycles(1);

    page_cycles = real'(cycle - window_start) / real'(pages - 100);
    $display("FIGURE page_cycles %0.2f", page_cycles);
    if (page_cycles > 32.0) begin
      model.fail($sformatf("%0.2f cycles per 256 B page, more than one overwrite per 32 cycles", page_cycles));
    end
  endtask

  // --------------------------------------------------------------------
  // spread: overwrites of 256 B pages over 256 pages at one per 32 cycles
  // --------------------------------------------------------------------

  // A random page among 256 mostly has its tail's live count out of the
  // cache, so each release costs a fill and a write-back, and each write
  // waits the full write latency
  task automatic test_spread();
    int     overwrites;
    int     read_latency;
    longint held;
    longint next_start;
    if (!$value$plusargs("overwrites=%d", overwrites)) overwrites = 600;
    if (!$value$plusargs("read_latency=%d", read_latency)) read_latency = 75;
    u_spine.gap_percent   = 0;
    u_dram.w_share        = 0.2;
    u_dram.grant_gap_max  = 0;
    u_dram.b_latency_min  = 1250;
    u_dram.b_latency_max  = 1250;
    u_dram.r_latency_min  = read_latency;
    u_dram.r_latency_max  = read_latency;
    u_dram.cr_latency_min = read_latency;
    u_dram.cr_latency_max = read_latency;

    for (int k = 0; k < 256; k++) begin
      send(k, 256);
      while (u_spine.jobs.size() > 4) cycles(1);
    end
    drain("first writes");

    held       = 0;
    next_start = cycle;
    for (int n = 0; n < overwrites; n++) begin
      longint accepted;
      while (cycle < next_start) cycles(1);
      accepted = u_spine.pages_accepted;
      send($urandom_range(0, 255), 256);
      cycles(1);
      while (u_spine.pages_accepted == accepted) begin
        held++;
        cycles(1);
      end
      next_start += 32;
    end
    $display("FIGURE held_cycles %0d", held);
    $display("FIGURE count_writes %0d", u_dram.count_writes);
    $display("FIGURE control_reads_outstanding %0d", u_dram.control_peak);
    if (held != 0) model.fail($sformatf("the stream was held for %0d cycles", held));
    drain("spread overwrites");
    read_back(0, 255);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 2.0e6 * period_ns;
    void'($urandom(seed));

    cfg_bank_id      = 2'(seed);
    cfg_flush_cycles = 16'd512;
    bist_run         = 1'b0;
    scan_en          = 1'b0;
    scan_mode        = 1'b0;
    scan_in          = 2'b00;
    model            = new(cfg_bank_id);
    model.test_name  = test_name;
    clock_on         = 1'b1;
    reset_bank();

    case (test_name)
      "basic":      test_basic();
      "random":     test_random();
      "table":      test_table();
      "release":    test_release();
      "counts":     test_counts();
      "spill":      test_spill();
      "mbist":      test_mbist();
      "bist_fault": test_bist_fault();
      "workload":   test_workload();
      "class0":     test_class0();
      "rate":       test_rate();
      "spread":     test_spread();
      default:      model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
