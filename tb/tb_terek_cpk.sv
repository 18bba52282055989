// ----------------------------------------------------------------------
// tb_terek_cpk.sv
// Self-checking top-level testbench of terek_cpk
// ----------------------------------------------------------------------

module tb_terek_cpk;

  timeunit 1ns;
  timeprecision 1ps;

  import cpk_ref_model::*;

  // ====================================================================
  // Clocks
  // ====================================================================

  real core_period = 1.0;
  real mem_period  = 1.25;
  real tck_period  = 20.0;

  logic clk_core    = 1'b0;
  logic clk_mem     = 1'b0;
  logic tck         = 1'b0;
  bit   tck_running = 1'b0;
  bit   clocks_on   = 1'b0;
  real  mem_phase   = 0.0;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_on);
    #(mem_phase);
    forever begin
      #(mem_period / 2.0);
      clk_mem = ~clk_mem;
    end
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(tck_period / 2.0);
      tck = tck_running ? ~tck : 1'b0;
    end
  end

  longint core_cycle = 0;
  longint mem_cycle  = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_mem)  mem_cycle  <= mem_cycle + 1;

  // ====================================================================
  // Design
  // ====================================================================

  logic         rst_core_n = 1'b0;
  logic         rst_mem_n  = 1'b0;
  logic         trst_n     = 1'b1;

  logic [511:0] s_axis_cmp_tdata;
  logic [63:0]  s_axis_cmp_tkeep;
  logic         s_axis_cmp_tlast;
  logic [31:0]  s_axis_cmp_tuser;
  logic         s_axis_cmp_tvalid;
  logic         s_axis_cmp_tready;

  logic [511:0] m_axis_rd_tdata;
  logic [63:0]  m_axis_rd_tkeep;
  logic         m_axis_rd_tlast;
  logic [31:0]  m_axis_rd_tuser;
  logic         m_axis_rd_tvalid;
  logic         m_axis_rd_tready;

  logic         req_valid;
  logic [63:0]  req_data;
  logic         req_ready;

  logic [3:0]   m_axi_awid;
  logic [33:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [33:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   scan_in   = '0;
  logic [9:0]   scan_out;
  logic         tms;
  logic         tdi;
  logic         tdo;

  terek_cpk dut (
    .clk_core          (clk_core),
    .clk_mem           (clk_mem),
    .tck               (tck),
    .rst_core_n        (rst_core_n),
    .rst_mem_n         (rst_mem_n),
    .trst_n            (trst_n),
    .s_axis_cmp_tdata  (s_axis_cmp_tdata),
    .s_axis_cmp_tkeep  (s_axis_cmp_tkeep),
    .s_axis_cmp_tlast  (s_axis_cmp_tlast),
    .s_axis_cmp_tuser  (s_axis_cmp_tuser),
    .s_axis_cmp_tvalid (s_axis_cmp_tvalid),
    .s_axis_cmp_tready (s_axis_cmp_tready),
    .m_axis_rd_tdata   (m_axis_rd_tdata),
    .m_axis_rd_tkeep   (m_axis_rd_tkeep),
    .m_axis_rd_tlast   (m_axis_rd_tlast),
    .m_axis_rd_tuser   (m_axis_rd_tuser),
    .m_axis_rd_tvalid  (m_axis_rd_tvalid),
    .m_axis_rd_tready  (m_axis_rd_tready),
    .req_valid         (req_valid),
    .req_data          (req_data),
    .req_ready         (req_ready),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo)
  );

  // ====================================================================
  // Bench components
  // ====================================================================

  cpk_tb_dram u_dram (
    .clk     (clk_mem),
    .rst_n   (rst_mem_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  cpk_tb_stream_driver u_stream (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .cycle  (core_cycle),
    .tdata  (s_axis_cmp_tdata),
    .tkeep  (s_axis_cmp_tkeep),
    .tlast  (s_axis_cmp_tlast),
    .tuser  (s_axis_cmp_tuser),
    .tvalid (s_axis_cmp_tvalid),
    .tready (s_axis_cmp_tready)
  );

  cpk_tb_read_monitor u_monitor (
    .clk    (clk_core),
    .rst_n  (rst_core_n),
    .cycle  (core_cycle),
    .tdata  (m_axis_rd_tdata),
    .tkeep  (m_axis_rd_tkeep),
    .tlast  (m_axis_rd_tlast),
    .tuser  (m_axis_rd_tuser),
    .tvalid (m_axis_rd_tvalid),
    .tready (m_axis_rd_tready)
  );

  cpk_tb_request_driver u_request (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .cycle     (core_cycle),
    .req_valid (req_valid),
    .req_data  (req_data),
    .req_ready (req_ready)
  );

  cpk_tb_jtag u_jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  cpk_tb_scoreboard u_scoreboard ();

  reference_model model;

  // ====================================================================
  // Run control
  // ====================================================================

  string  test_name;
  bit     random_errors_on = 0;
  bit     long_run         = 0;
  int     seed;
  longint failures = 0;
  real    watchdog_ns;
  bit     started  = 0;

  function automatic void fail(string message);
    failures++;
    $display("%0.1f ns CHECK FAILED %s: %s", $realtime, test_name, message);
  endfunction

  function automatic longint all_failures();
    return failures + u_dram.failures + u_stream.failures + u_monitor.failures +
           u_request.failures + u_scoreboard.failures;
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns %s: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    note($sformatf("pages accepted %0d, read packets %0d page / %0d unmapped / %0d error / %0d register",
                   u_stream.accepted_pages, u_scoreboard.page_packets, u_scoreboard.unmapped_packets,
                   u_scoreboard.error_packets, u_scoreboard.register_packets));
    note($sformatf("control writes %0d live-count / %0d spill, control reads %0d live-count / %0d spill",
                   u_dram.aw_by_region[1], u_dram.aw_by_region[2], u_dram.ar_by_region[1], u_dram.ar_by_region[2]));
    $display("FIGURE cycles %0d", core_cycle);
    if (all_failures() != 0) begin
      $display("BENCH FAIL: %0d failed checks", all_failures());
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Stop early once the failures pile up
  int failure_limit = 20;

  always @(posedge clk_core) begin
    if (all_failures() >= failure_limit) begin
      $display("BENCH FAIL: stopped after %0d failed checks", all_failures());
      $finish;
    end
  end

  // Longest run of cycles in which the stream is held. A run that reaches
  // hold_limit ends the test, so a block that stops for good fails there
  // and not at the watchdog.
  int     hold_limit   = 0;
  longint hold_run     = 0;
  longint longest_hold = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && s_axis_cmp_tvalid && !s_axis_cmp_tready) begin
      hold_run++;
      if (hold_run > longest_hold) longest_hold = hold_run;
      if (hold_limit > 0 && hold_run == hold_limit) begin
        fail($sformatf("compressor stream held %0d cycles in a row, bound %0d", hold_run, hold_limit));
        finish_run();
      end
    end else begin
      hold_run = 0;
    end
  end

  initial begin
    wait (clocks_on);
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog expired at %0.1f ns in test %s", $realtime, test_name);
    $finish;
  end

  // Discard the model's pages at every core reset, and allow for aborts
  // and error packets after every memory reset
  always @(negedge rst_core_n) begin
    if (started) begin
      model.meta_errors_total       = meta_errors_now();
      model.write_back_errors_total = write_back_errors_now();
      model.core_reset();
      u_scoreboard.core_reset();
    end
  end

  // Pages accepted from a memory reset until its end has crossed back to
  // clk_core may be aborted by it too
  int mem_reset_window = 0;

  always @(negedge rst_mem_n) begin
    if (started) begin
      model.pending_may_abort();
      model.meta_retries_lenient   = 1;
      model.new_versions_uncertain = 1;
      u_scoreboard.errors_possible = 1;
      mem_reset_window             = 64;
    end
  end

  always @(posedge clk_core) begin
    if (rst_mem_n && mem_reset_window > 0) begin
      mem_reset_window--;
      if (mem_reset_window == 0) begin
        model.new_versions_uncertain = random_errors_on;
      end
    end
  end

  // ====================================================================
  // Common steps
  // ====================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic real minimum_reset_ns();
    return (16.0 * core_period > 16.0 * mem_period) ? 16.0 * core_period : 16.0 * mem_period;
  endfunction

  // Resets are asserted at an arbitrary point of both clocks' periods
  task automatic pulse_reset(bit core, bit mem, real length_ns);
    #(core_period * $urandom_range(999) / 1000.0);
    if (core) rst_core_n = 1'b0;
    if (mem)  rst_mem_n  = 1'b0;
    #(length_ns);
    if (core) rst_core_n = 1'b1;
    if (mem)  rst_mem_n  = 1'b1;
  endtask

  // The request port opens once the map is initialised; STATUS must say so
  longint ready_cycles;

  task automatic wait_ready(string where);
    longint      start;
    logic [31:0] value;
    start = core_cycle;
    while (!(req_ready && rst_core_n)) begin
      @(posedge clk_core);
      if (core_cycle - start > 20000) begin
        fail($sformatf("%s: request port not ready %0d cycles after reset", where, core_cycle - start));
        finish_run();
      end
    end
    ready_cycles = core_cycle - start;
    note($sformatf("%s: request port ready %0d cycles after reset", where, ready_cycles));
    read_register(REG_STATUS, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("%s: STATUS %h once the request port is ready", where, value));
    end
  endtask

  // Both queues empty and every read answered
  task automatic drain(string where);
    longint start;
    start = core_cycle;
    while (!(u_stream.idle() && u_request.idle() && u_scoreboard.outstanding() == 0)) begin
      @(posedge clk_core);
      if (core_cycle - start > 40000) begin
        fail($sformatf("%s: traffic not drained, %0d stream items, %0d requests, %0d reads outstanding",
                       where, u_stream.queued(), u_request.pending.size(), u_scoreboard.outstanding()));
        foreach (u_scoreboard.reads[index]) begin
          note($sformatf("read of page %0d accepted at cycle %0d still open", u_scoreboard.reads[index].page,
                         u_scoreboard.reads[index].request_cycle));
        end
        finish_run();
      end
    end
  endtask

  task automatic read_register(logic [5:0] address, output logic [31:0] value);
    u_request.read_register(address, value);
  endtask

  task automatic write_register(logic [5:0] address, logic [31:0] value);
    u_request.write_register(address, value);
  endtask

  task automatic expect_register(logic [5:0] address, logic [31:0] expected, string where);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h read %h, expected %h", where, address, value, expected));
    end
  endtask

  // Quiet point: every accepted page has committed or aborted. The counters
  // are then checked against the model.
  task automatic quiesce(string where);
    logic [31:0] committed;
    logic [31:0] aborts;
    logic [31:0] dropped;
    logic [31:0] read_errors;
    logic [31:0] retries;
    longint      start;
    drain(where);
    start = core_cycle;
    forever begin
      model.meta_errors_total       = meta_errors_now();
      model.write_back_errors_total = write_back_errors_now();
      read_register(REG_PAGES_COMMITTED, committed);
      read_register(REG_WRITE_ABORTS, aborts);
      if (longint'(committed) + longint'(aborts) == model.good_accepted) begin
        break;
      end
      if (longint'(committed) + longint'(aborts) > model.good_accepted) begin
        fail($sformatf("%s: %0d commits and %0d aborts for %0d pages accepted", where, committed, aborts,
                       model.good_accepted));
        break;
      end
      if (core_cycle - start > 30000) begin
        fail($sformatf("%s: %0d commits and %0d aborts of %0d pages after %0d cycles", where, committed,
                       aborts, model.good_accepted, core_cycle - start));
        finish_run();
      end
      core_cycles(20);
    end

    // Aborts beyond the known ones come from versions whose fate is open
    if (aborts < model.known_aborts || aborts > model.known_aborts + model.uncertain_versions) begin
      fail($sformatf("%s: %0d write aborts, expected %0d to %0d", where, aborts, model.known_aborts,
                     model.known_aborts + model.uncertain_versions));
    end else if (model.uncertain_versions > 0) begin
      if (aborts == model.known_aborts) begin
        model.resolve_uncertain(0);
      end else if (aborts == model.known_aborts + model.uncertain_versions) begin
        model.resolve_uncertain(1);
      end
    end
    model.settle();

    read_register(REG_PAGES_DROPPED, dropped);
    if (dropped < model.dropped_min || dropped > model.dropped_max) begin
      fail($sformatf("%s: %0d pages dropped, expected %0d to %0d", where, dropped, model.dropped_min,
                     model.dropped_max));
    end
    read_register(REG_READ_ERRORS, read_errors);
    if (read_errors != model.read_error_packets) begin
      fail($sformatf("%s: READ_ERRORS %0d, %0d error packets seen", where, read_errors, model.read_error_packets));
    end
    read_register(REG_META_RETRIES, retries);
    update_meta_expectation();
    if (retries < model.meta_errors_injected - model.write_back_errors_injected ||
        (!model.meta_retries_lenient && retries > model.meta_errors_injected)) begin
      fail($sformatf("%s: META_RETRIES %0d, %0d metadata errors injected, %0d of them on map or live-count write-backs",
                     where, retries, model.meta_errors_injected, model.write_back_errors_injected));
    end
    note($sformatf("%s: quiet after %0d cycles, committed %0d aborted %0d dropped %0d read errors %0d retries %0d",
                   where, core_cycle - start, committed, aborts, dropped, read_errors, retries));
  endtask

  // Every page the model holds is read back, with some never written
  task automatic audit(string where, int unmapped_reads = 4, int limit = 100000);
    int pages[$];
    foreach (model.versions[page]) begin
      pages.push_back(page);
    end
    pages.shuffle();
    while (pages.size() > limit) begin
      void'(pages.pop_back());
    end
    repeat (unmapped_reads) begin
      pages.push_back($urandom_range(PAGES - 1));
    end
    foreach (pages[index]) begin
      while (u_scoreboard.outstanding() > 24 || u_request.pending.size() > 2) begin
        @(posedge clk_core);
      end
      u_request.read_page(pages[index]);
    end
    drain(where);
    note($sformatf("%s: audit read %0d pages", where, pages.size()));
  endtask

  function automatic longint meta_errors_now();
    return u_dram.b_errors[0] + u_dram.b_errors[1] + u_dram.b_errors[2] +
           u_dram.r_error_bursts[0] + u_dram.r_error_bursts[1] + u_dram.r_error_bursts[2];
  endfunction

  // A map or live-count write-back that is taken back into its cache while
  // it is out is superseded, and an error response to it is neither
  // repeated nor counted. The ports do not show which write-backs were
  // superseded, so each failed one may be missing from META_RETRIES.
  function automatic longint write_back_errors_now();
    return u_dram.b_errors[u_dram.REGION_MAP] + u_dram.b_errors[u_dram.REGION_COUNT];
  endfunction

  // ====================================================================
  // Stimulus helpers
  // ====================================================================

  // Sizes that sit on class and beat boundaries come up often
  function automatic int random_length();
    int corner[$] = '{1, 2, 63, 64, 65, 127, 128, 511, 512, 513, 1023, 1024, 1025, 1536, 2047, 2048,
                      2049, 2148, 3071, 3072, 3584, 4031, 4032, 4095, 4096};
    if ($urandom_range(3) == 0) begin
      return corner[$urandom_range(corner.size() - 1)];
    end
    return 1 + $urandom_range(MAX_LEN - 1);
  endfunction

  function automatic page_version write_page(int page, int len, framing_t framing = FRAME_GOOD);
    page_version version;
    version = model.new_version(page, len, framing);
    u_stream.send(version);
    return version;
  endfunction

  task automatic wait_stream_room(int depth);
    while (u_stream.queued() > depth) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_request_room(int depth);
    while (u_request.pending.size() > depth || u_scoreboard.outstanding() > 32) begin
      @(posedge clk_core);
    end
  endtask

  // Page with its first beat accepted
  task automatic wait_accepted(page_version version);
    while (!version.accepted) begin
      @(posedge clk_core);
    end
  endtask

  // Random mixed traffic over a set of pages
  task automatic random_traffic(int writes, int page_set[$], int read_pct, int bad_pct, int register_pct);
    for (int count = 0; count < writes; count++) begin
      int page;
      page = page_set[$urandom_range(page_set.size() - 1)];
      wait_stream_room(3);

      // Page, sometimes badly framed
      if (bad_pct != 0 && $urandom_range(99) < bad_pct) begin
        int       len;
        framing_t framing;
        len = 130 + $urandom_range(3000);
        case ($urandom_range(3))
          0:       framing = FRAME_EARLY_LAST;
          1:       framing = FRAME_LATE_LAST;
          2:       framing = FRAME_BAD_LEN;
          default: framing = FRAME_CUT_BY_MARKER;
        endcase
        void'(write_page(page, len, framing));
        if (framing == FRAME_CUT_BY_MARKER) begin
          void'(write_page(page_set[$urandom_range(page_set.size() - 1)], random_length()));
        end
      end else begin
        void'(write_page(page, random_length()));
      end

      // Reads of written, in-flight and never written pages
      while ($urandom_range(99) < read_pct) begin
        wait_request_room(3);
        if ($urandom_range(9) == 0) begin
          u_request.read_page($urandom_range(PAGES - 1));
        end else begin
          u_request.read_page(page_set[$urandom_range(page_set.size() - 1)]);
        end
        if (read_pct < 100 && $urandom_range(99) >= read_pct) break;
      end

      // Register traffic and flush timer changes
      if (register_pct != 0 && $urandom_range(99) < register_pct) begin
        logic [31:0] value;
        case ($urandom_range(5))
          0: write_register(REG_SCRATCH, $urandom);
          1: expect_register(REG_SCRATCH, model.scratch, "scratch");
          2: write_register(REG_FLUSH_CYCLES, {$urandom, 16'($urandom_range(1500))});
          3: expect_register(REG_FLUSH_CYCLES, {16'd0, model.flush_cycles}, "flush cycles");
          4: read_register(REG_PAGES_COMMITTED, value);
          default: u_request.send({2'd3, 62'($urandom)});
        endcase
      end
    end
  endtask

  function automatic void set_back_pressure(int percent);
    u_dram.aw_stall_pct    = percent;
    u_dram.w_stall_pct     = percent;
    u_dram.ar_stall_pct    = percent;
    u_dram.b_gap_pct       = percent;
    u_dram.r_gap_pct       = percent;
    u_dram.interleave_ids  = percent != 0;
    u_monitor.stall_pct    = percent;
    u_stream.gap_pct       = percent / 2;
    u_request.gap_pct      = percent / 2;
  endfunction

  // Pages whose version a later step expects by name. Random page choices
  // skip them, because any other write would make that expectation stale.
  bit kept_pages[int];

  function automatic void build_page_set(ref int page_set[$], input int count);
    page_set.delete();
    while (page_set.size() < count) begin
      int page;
      page = $urandom_range(PAGES - 1);
      if (!kept_pages.exists(page)) begin
        page_set.push_back(page);
      end
    end
  endfunction

  // Pages of one map set: set = page[9:2], the tag above it and bank below
  function automatic int page_in_set(int set, int tag, int bank);
    return (tag << 10) | (set << 2) | bank;
  endfunction

  function automatic bit any_kept(int pages[$]);
    foreach (pages[index]) begin
      if (kept_pages.exists(pages[index])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ====================================================================
  // Power-up
  // ====================================================================

  // Steps that only wait for commits take write responses after 100
  // clk_mem cycles instead of 1,000, which shortens their waits
  localparam int B_LATENCY      = 1000;
  int            fast_b_latency = 100;

  // trst_n starts high and falls after time 0, so the TAP's asynchronous
  // reset sees an edge whatever the simulator's initial values are.
  // The map initialisation ends with the response to its last write, so
  // a power-up that waits for it takes write responses after 100 clk_mem
  // cycles, except in the workload run, whose figures and activity are
  // those of the whole run at 1,000.
  bit fast_init = 1;

  task automatic power_up(bit tap_reset = 1, bit wait_init = 1);
    rst_core_n  = 1'b0;
    rst_mem_n   = 1'b0;
    if (wait_init && fast_init) u_dram.b_latency = fast_b_latency;
    #(core_period / 4.0);
    trst_n      = 1'b0;
    clocks_on   = 1'b1;
    #(minimum_reset_ns() * 2.0);
    if (tap_reset) begin
      tck_running = 1'b1;
      #(tck_period * 2.0);
      trst_n = 1'b1;
    end
    rst_mem_n = 1'b1;
    #(mem_period * 3.0);
    rst_core_n = 1'b1;
    if (wait_init) begin
      wait_ready("power-up");
      check_init_time(ready_cycles);
      u_dram.b_latency = B_LATENCY;
    end
  endtask

  // Initialisation time: 256 row writes, 4,096 W beats at 80% of the
  // channel, and the last write response
  function automatic void check_init_time(longint cycles);
    real bound;
    bound = 256.0 + 4096.0 * mem_period / core_period / 0.8 + (u_dram.b_latency + 10) * mem_period / core_period;
    if (cycles > bound) begin
      fail($sformatf("map initialisation took %0d cycles, bound %0.0f", cycles, bound));
    end
  endfunction

  // ====================================================================
  // Tests
  // ====================================================================

  // ====================================================================
  // Shared test steps
  // ====================================================================

  // Metadata errors injected since the last core reset or clear
  function automatic void update_meta_expectation();
    model.meta_errors_total          = meta_errors_now();
    model.meta_errors_injected       = model.meta_errors_total - model.meta_baseline;
    model.write_back_errors_total    = write_back_errors_now();
    model.write_back_errors_injected = model.write_back_errors_total - model.write_back_baseline;
  endfunction

  // Pages of one bank with sizes that reuse freed slots of every class
  task automatic churn(int bank, int count, ref int churn_pages[$]);
    for (int index = 0; index < count; index++) begin
      int page;
      int len;
      page = random_page_of_bank(bank);
      case ($urandom_range(3))
        0:       len = 1 + $urandom_range(511);
        1:       len = 512 * (1 + $urandom_range(6)) + $urandom_range(511);
        2:       len = 512 * (1 + $urandom_range(7));
        default: len = random_length();
      endcase
      wait_stream_room(3);
      void'(write_page(page, len));
      churn_pages.push_back(page);
    end
  endtask

  // Read of one page with the block idle; a version accepted later than a
  // few cycles after the request is not a legal answer then
  task automatic idle_read(int page, string where);
    drain(where);
    u_scoreboard.strict_window = 12;
    u_request.read_page(page);
    drain(where);
    u_scoreboard.strict_window = 0;
  endtask

  task automatic expect_read(int page, page_version expected, string where);
    idle_read(page, where);
    if (u_scoreboard.last_page != page) begin
      fail($sformatf("%s: no packet for page %0d", where, page));
    end else if (expected == null && u_scoreboard.last_version != null) begin
      fail($sformatf("%s: page %0d returned data, expected unmapped", where, page));
    end else if (expected != null && u_scoreboard.last_version != expected) begin
      fail($sformatf("%s: page %0d did not return %s", where, page, expected.describe()));
    end
  endtask

  function automatic int random_page_of_bank(int bank);
    int page;
    do begin
      page = ($urandom_range(PAGES / 4 - 1) << 2) | bank;
    end while (kept_pages.exists(page));
    return page;
  endfunction

  // Registers right after reset. The counters start from 0, but pages
  // presented as the ports open may be taken, committed or dropped before
  // a counter is read, so each one may count what the model has seen since
  // the reset. Each limit is taken after the value returns, to allow for a
  // page taken while the read was out.
  task automatic check_reset_registers(string where);
    logic [31:0] value;
    longint      limit;
    expect_register(REG_ID, ID_VALUE, where);
    expect_register(REG_FLUSH_CYCLES, 32'd512, where);
    expect_register(REG_SCRATCH, 32'd0, where);
    expect_register(REG_STATUS, 32'd1, where);
    for (int address = REG_PAGES_COMMITTED; address <= REG_META_RETRIES; address++) begin
      read_register(6'(address), value);
      case (6'(address))
        REG_PAGES_COMMITTED: limit = model.good_accepted;
        REG_WRITE_ABORTS:    limit = model.known_aborts + model.uncertain_versions;
        REG_PAGES_DROPPED:   limit = model.dropped_max;
        default:             limit = 0;
      endcase
      if (longint'(value) > limit) begin
        fail($sformatf("%s: register %h read %h, expected 0 to %0d", where, 6'(address), value, limit));
      end
    end
  endtask

  // ====================================================================
  // Directed steps over slots, write tables and queues
  // ====================================================================

  bit fresh_taken[int];

  // Write-table entries per bank
  localparam int TABLE_ENTRIES  = 48;

  // Read data 40 clk_mem cycles after the AR, and 2 in the errors run. The
  // map cache fills one entry at a time, so every first commit or lookup of
  // a page since reset waits about 70 cycles for its fill at 40 and under 30
  // at 2. The other runs but the workload take map-table reads after 2
  // cycles too, and keep 40 for the slot pools, live counts and spills,
  // because at 2 there the basic and eviction-rate runs missed a fault in
  // the AR FIFO's reset and one in the live-count cache. The basic run
  // takes map-table reads after 10 cycles: at 2 it missed the AR FIFO
  // fault again, which the held AR channel catches at 10.
  localparam int R_LATENCY           = 40;
  localparam int BASIC_MAP_R_LATENCY = 10;
  int            fast_r_latency      = 2;

  // A page of `bank` that no earlier step has written
  function automatic int fresh_page(int bank);
    int page;
    do begin
      page = random_page_of_bank(bank);
    end while (model.versions.exists(page) || fresh_taken.exists(page));
    fresh_taken[page] = 1;
    return page;
  endfunction

  // Map lines whose four pages are all unwritten. The four pages of a line
  // share one map fill.
  function automatic void fresh_lines(int count, ref int lines[$]);
    int line;
    lines.delete();
    line = $urandom_range(PAGES / 4 - 1);
    while (lines.size() < count) begin
      line = (line + 1) % (PAGES / 4);
      if (!line_in_use(line)) begin
        lines.push_back(line);
        for (int bank = 0; bank < 4; bank++) begin
          fresh_taken[4 * line + bank] = 1;
        end
      end
    end
  endfunction

  function automatic bit line_in_use(int line);
    for (int bank = 0; bank < 4; bank++) begin
      if (model.versions.exists(4 * line + bank) || fresh_taken.exists(4 * line + bank)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Tail images. A 300-byte tail never shares a slot, so every page opens
  // an image and a bank's image count follows its page count. At 112 pages
  // a bank the count passes 64 with every write-table entry in use, and an
  // entry that compares against the wrong image then waits for ever.
  // Before page 64 every other page overwrites one of eight pages, so live
  // counts fall while new slots are cached. The remaining pages are new and
  // are read back at the end.
  task automatic tail_images();
    int lines[$];

    write_register(REG_FLUSH_CYCLES, 32'd300);
    fresh_lines(88, lines);
    for (int group = 0; group < 28; group++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int step = 0; step < 4; step++) begin
          int position;
          int line;
          position = 4 * group + step;
          if (position >= 64) begin
            line = lines[position - 32];
          end else if (position % 2 == 1) begin
            line = lines[80 + (position / 2) % 8];
          end else begin
            line = lines[position / 2];
          end
          wait_stream_room(3);
          void'(write_page(4 * line + bank, 300));
        end
      end
    end
    quiesce("tail images");

    foreach (lines[index]) begin
      for (int bank = 0; bank < 4; bank++) begin
        while (u_scoreboard.outstanding() > 24 || u_request.pending.size() > 2) begin
          @(posedge clk_core);
        end
        u_request.read_page(4 * lines[index] + bank);
      end
    end
    drain("tail images");
    check_slot_zero("tail images");
    write_register(REG_FLUSH_CYCLES, 32'd512);
  endtask

  // Tail slot 0. The first tail after reset opens slot 0, which is also the
  // tail field of a page without a tail. Releasing such a page must not
  // count slot 0 down, or the first tail is overwritten by the slot's next
  // owner.
  page_version slot_zero_pages[4];

  task automatic tail_slot_zero();
    int pages[4];
    int lengths[3] = '{4096, 4096, 1024};

    u_dram.b_latency = fast_b_latency;
    write_register(REG_FLUSH_CYCLES, 32'd100);
    for (int bank = 0; bank < 4; bank++) begin
      slot_zero_pages[bank] = write_page(fresh_page(bank), 40 + $urandom_range(200));
      pages[bank]           = fresh_page(bank);
      kept_pages[slot_zero_pages[bank].page] = 1;
    end
    foreach (lengths[index]) begin
      for (int bank = 0; bank < 4; bank++) begin
        void'(write_page(pages[bank], lengths[index]));
      end
    end
    quiesce("tail slot zero");

    // New class 0 slots, one of which is slot 0 if it was freed
    core_cycles(100);
    for (int bank = 0; bank < 4; bank++) begin
      void'(write_page(fresh_page(bank), 513 + $urandom_range(100)));
    end
    quiesce("tail slot zero reuse");
    check_slot_zero("tail slot zero");
    write_register(REG_FLUSH_CYCLES, 32'd512);
    u_dram.b_latency = B_LATENCY;
  endtask

  task automatic check_slot_zero(string where);
    for (int bank = 0; bank < 4; bank++) begin
      expect_read(slot_zero_pages[bank].page, slot_zero_pages[bank], where);
    end
  endtask

  // DRAM channels held off until the queues in front of them fill. A 4 KB
  // page read is 16 bursts, twice the AR queue.
  task automatic held_channels();
    page_version versions[$];
    int          pages[$];
    int          lines[$];
    longint      ar_start;

    u_dram.b_latency = fast_b_latency;
    for (int bank = 0; bank < 4; bank++) begin
      pages.push_back(fresh_page(bank));
      void'(write_page(pages[bank], 4096));
    end
    quiesce("held channels set-up");

    ar_start       = u_dram.ar_bursts;
    u_dram.ar_hold = 1;
    foreach (pages[index]) begin
      u_request.read_page(pages[index]);
    end
    repeat (300) @(posedge clk_mem);
    u_dram.ar_hold = 0;
    repeat (60) @(posedge clk_mem);
    u_dram.r_hold = 1;
    repeat (300) @(posedge clk_mem);
    u_dram.r_hold = 0;
    drain("held AR and R");

    // The AR hold again, one 4 KB page at a time, starting once from each
    // count of AR bursts modulo 4 since the first hold began. How a full
    // queue behaves may depend on the position its pointers start from. A
    // first read of an unwritten map line adds its map fill alone.
    fresh_lines(12, lines);
    for (int position = 0; position < 4; position++) begin
      while ((u_dram.ar_bursts - ar_start) % 4 != position && lines.size() > 0) begin
        idle_read(4 * lines.pop_front(), "AR bursts between holds");
      end
      if ((u_dram.ar_bursts - ar_start) % 4 != position) begin
        fail($sformatf("held AR: %0d AR bursts since the first hold, and no read brought them to %0d modulo 4",
                       u_dram.ar_bursts - ar_start, position));
      end
      u_dram.ar_hold = 1;
      u_request.read_page(pages[position]);
      repeat (100) @(posedge clk_mem);
      u_dram.ar_hold = 0;
      drain("held AR from each position");
    end

    u_dram.aw_hold = 1;
    foreach (pages[index]) begin
      versions.push_back(write_page(pages[index], 1024 + $urandom_range(1000)));
    end
    repeat (300) @(posedge clk_mem);
    u_dram.aw_hold = 0;
    quiesce("held AW and W");
    foreach (versions[index]) begin
      u_request.read_page(versions[index].page);
    end
    drain("held AW and W");
    u_dram.b_latency = B_LATENCY;
  endtask

  // Body write errors beside waiting tails. Each page with a 300-byte tail
  // is followed by one whose body write fails, and its image is closed only
  // by the next tail, after that failure. The two laps of the write table
  // are one entry apart, so every entry waits beside a failure once. Only
  // the failing pages may abort.
  task automatic errors_beside_tails();
    int          lines[$];
    logic [31:0] committed_before;
    logic [31:0] aborts_before;
    logic [31:0] committed_after;
    logic [31:0] aborts_after;

    write_register(REG_FLUSH_CYCLES, 32'd300);
    fresh_lines(16, lines);
    for (int position = 0; position < 97; position++) begin
      bit failing;
      failing = (position < 48) ? (position % 2 == 1) : (position > 48 && position % 2 == 0);
      for (int bank = 0; bank < 4; bank++) begin
        int page;
        page = 4 * lines[(failing ? 8 : 0) + position % 8] + bank;
        wait_stream_room(3);
        if (failing) begin
          page_version version;
          version = model.new_version(page, 512);
          u_dram.arm_b_error_on_beat(version.beat(0));
          u_stream.send(version);
          model.mark_aborted(version);
        end else begin
          void'(write_page(page, 300));
        end
      end
    end
    quiesce("errors beside tails");
    if (u_dram.poisoned.size() != 0) begin
      fail($sformatf("%0d failing body bursts never written", u_dram.poisoned.size()));
    end

    // A whole lap of failing pages, so that the last page of every
    // write-table entry failed whatever the entry the lap starts at. The
    // lap writes the pages of the 16 lines above, each three times. An
    // abort does not touch the map, so the lap after it commits on map
    // entries that are cached or filled once, and the errors run has 192
    // fewer pages to read back after its core reset.
    read_register(REG_PAGES_COMMITTED, committed_before);
    read_register(REG_WRITE_ABORTS, aborts_before);
    for (int position = 0; position < TABLE_ENTRIES; position++) begin
      for (int bank = 0; bank < 4; bank++) begin
        page_version version;
        wait_stream_room(3);
        version = model.new_version(4 * lines[position % 16] + bank, 512);
        u_dram.arm_b_error_on_beat(version.beat(0));
        u_stream.send(version);
        model.mark_aborted(version);
      end
    end
    quiesce("failing lap");
    read_register(REG_PAGES_COMMITTED, committed_after);
    read_register(REG_WRITE_ABORTS, aborts_after);
    if (aborts_after - aborts_before != 4 * TABLE_ENTRIES || committed_after != committed_before) begin
      fail($sformatf("failing lap: %0d aborts and %0d commits, expected %0d aborts and none",
                     aborts_after - aborts_before, committed_after - committed_before, 4 * TABLE_ENTRIES));
    end
    if (u_dram.poisoned.size() != 0) begin
      fail($sformatf("failing lap: %0d failing body bursts never written", u_dram.poisoned.size()));
    end

    // One more lap of 512 B pages, none failing, so that an entry whose
    // last page failed is taken again by a page that must commit. It
    // writes the pages of the failing lap again in the same order.
    for (int position = 0; position < TABLE_ENTRIES; position++) begin
      for (int bank = 0; bank < 4; bank++) begin
        wait_stream_room(3);
        void'(write_page(4 * lines[position % 16] + bank, 512));
      end
    end
    quiesce("errors beside tails, next lap");
    read_register(REG_PAGES_COMMITTED, committed_before);
    if (committed_before - committed_after != 4 * TABLE_ENTRIES) begin
      fail($sformatf("lap after the failing lap: %0d commits, expected %0d", committed_before - committed_after,
                     4 * TABLE_ENTRIES));
    end
    write_register(REG_FLUSH_CYCLES, 32'd512);
  endtask

  // Dropped pages of nearly 4 KB. Six of them take more rows of a staging
  // ring than it has, so each drop must give its rows back before the
  // whole page that follows can start.
  task automatic dropped_rows();
    page_version whole[$];
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    longint      pool_beats;

    u_dram.b_latency = fast_b_latency;
    read_register(REG_PAGES_DROPPED, dropped_before);
    pool_beats = u_dram.w_by_region[u_dram.REGION_POOL];
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 6; index++) begin
        wait_stream_room(3);
        void'(write_page(random_page_of_bank(bank), 3900 + $urandom_range(195),
                         (index % 2 == 0) ? FRAME_LATE_LAST : FRAME_EARLY_LAST));
      end
      whole.push_back(write_page(fresh_page(bank), 4096));
    end
    quiesce("dropped pages");

    // Every drop counted, and only the whole pages written to DRAM
    read_register(REG_PAGES_DROPPED, dropped_after);
    pool_beats = u_dram.w_by_region[u_dram.REGION_POOL] - pool_beats;
    if (dropped_after - dropped_before != 24) begin
      fail($sformatf("dropped pages: PAGES_DROPPED rose by %0d, expected 24", dropped_after - dropped_before));
    end
    if (pool_beats != 4 * beats_of(MAX_LEN)) begin
      fail($sformatf("dropped pages: %0d W beats to the slot pools, expected %0d for the whole pages alone",
                     pool_beats, 4 * beats_of(MAX_LEN)));
    end
    foreach (whole[index]) begin
      expect_read(whole[index].page, whole[index], "page after dropped pages");
    end
    u_dram.b_latency = B_LATENCY;
  endtask

  // Live-count misses. A 300-byte tail fills a tail slot alone, so 32
  // pages a bank open more slots than the count cache holds and most
  // counts are written back. Once those writes have their responses, the
  // pages are overwritten without tails, so the releases miss the cache
  // and fill their counts from DRAM. The freed slots are then drawn again
  // by new tails, which are read back.
  task automatic count_misses();
    int          lines[$];
    int          pages[$];
    page_version versions[$];
    longint      written_back;
    longint      fills[4];

    u_dram.b_latency = fast_b_latency;
    write_register(REG_FLUSH_CYCLES, 32'd300);
    written_back = u_dram.aw_by_region[u_dram.REGION_COUNT];
    fresh_lines(32, lines);
    foreach (lines[index]) begin
      for (int bank = 0; bank < 4; bank++) begin
        pages.push_back(4 * lines[index] + bank);
        wait_stream_room(3);
        void'(write_page(pages[$], 300));
      end
    end
    quiesce("count misses set-up");
    repeat (2 * fast_b_latency) @(posedge clk_mem);
    written_back = u_dram.aw_by_region[u_dram.REGION_COUNT] - written_back;
    for (int bank = 0; bank < 4; bank++) begin
      fills[bank] = u_dram.count_reads_by_bank[bank];
    end

    foreach (pages[index]) begin
      wait_stream_room(3);
      void'(write_page(pages[index], 512));
    end
    quiesce("count misses");

    // The cache keeps at most 12 of a bank's 32 counts, so most of them are
    // written back and read again by the releases
    for (int bank = 0; bank < 4; bank++) begin
      fills[bank] = u_dram.count_reads_by_bank[bank] - fills[bank];
    end
    note($sformatf("count misses: %0d count write-backs, count fills by bank %0d/%0d/%0d/%0d", written_back,
                   fills[0], fills[1], fills[2], fills[3]));
    if (written_back < 4 * 20) begin
      fail($sformatf("count misses: %0d live-count write-backs for 128 tail slots, expected at least 80", written_back));
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (fills[bank] < 16) begin
        fail($sformatf("count misses: bank %0d read %0d live counts from DRAM, expected at least 16", bank, fills[bank]));
      end
    end

    foreach (pages[index]) begin
      wait_stream_room(3);
      versions.push_back(write_page(pages[index], 300));
    end
    quiesce("count misses, slots drawn again");
    foreach (versions[index]) begin
      while (u_scoreboard.outstanding() > 24 || u_request.pending.size() > 2) begin
        @(posedge clk_core);
      end
      u_request.read_page(versions[index].page);
    end
    drain("count misses");
    write_register(REG_FLUSH_CYCLES, 32'd512);
    u_dram.b_latency = B_LATENCY;
  endtask

  // Full write tables. A 64-byte page commits only with its tail image,
  // which waits a whole write latency for its response, so a lap of the
  // table fills it. A flush time of one cycle gives every tail an image of
  // its own. In the second lap, which overwrites the first, every entry is
  // then taken again as soon as its page is released, while the next one
  // still waits.
  localparam int SLOW_B_LATENCY = 2000;

  task automatic full_tables();
    int          lines[$];
    page_version versions[$];
    longint      responses_start;

    u_dram.b_latency = SLOW_B_LATENCY;
    write_register(REG_FLUSH_CYCLES, 32'd1);
    fresh_lines(TABLE_ENTRIES, lines);
    responses_start = u_dram.b_by_region[u_dram.REGION_POOL];
    for (int lap = 0; lap < 2; lap++) begin
      longint start;
      start = core_cycle;

      // The tables are full only if the whole first lap is taken before its
      // first image write is answered. The second lap is then held for
      // released entries.
      if (lap == 1) begin
        wait_accepted(versions[$]);
        if (u_dram.b_by_region[u_dram.REGION_POOL] != responses_start) begin
          fail($sformatf("full write tables: %0d write responses before the first lap was taken",
                         u_dram.b_by_region[u_dram.REGION_POOL] - responses_start));
        end
        u_stream.held_cycles = 0;
        u_stream.count_held  = 1;
      end
      foreach (lines[index]) begin
        for (int bank = 0; bank < 4; bank++) begin
          // The first lap is paced, so that its responses come far enough
          // apart for each entry to be taken again before the next one
          // commits. At 48 cycles a bank the lap still ends before its
          // first response.
          while (lap == 0 && core_cycle < start + 12 * (4 * index + bank)) begin
            @(posedge clk_core);
          end
          wait_stream_room(3);
          versions.push_back(write_page(4 * lines[index] + bank, 64));
        end
      end
    end
    u_stream.wait_idle();
    u_stream.count_held = 0;
    quiesce("full write tables");

    note($sformatf("full write tables: second lap held %0d cycles for released entries", u_stream.held_cycles));
    if (u_stream.held_cycles < 4 * TABLE_ENTRIES) begin
      fail($sformatf("full write tables: second lap held only %0d cycles, so the tables were not full",
                     u_stream.held_cycles));
    end
    foreach (versions[index]) begin
      if (index < 4 * TABLE_ENTRIES || (versions[index].page % 4 != 0 && index % 16 >= 4)) continue;
      while (u_scoreboard.outstanding() > 24 || u_request.pending.size() > 2) begin
        @(posedge clk_core);
      end
      u_request.read_page(versions[index].page);
    end
    drain("full write tables");
    write_register(REG_FLUSH_CYCLES, 32'd512);
    u_dram.b_latency = B_LATENCY;
  endtask

  // ====================================================================
  // basic: registers, unmapped reads and random traffic under back-pressure
  // ====================================================================

  task automatic test_basic();
    int          page_set[$];
    int          writes;
    logic [31:0] value;
    page_version version;
    real         bound_ns;
    real         latency_ns;

    if (!$value$plusargs("writes=%d", writes)) writes = long_run ? 300 : 20;
    power_up();

    // Registers
    check_reset_registers("reset values");
    for (int address = 0; address < 64; address++) begin
      if (address <= 2 || (address >= 8 && address <= 13) || address == 15) continue;
      write_register(6'(address), $urandom);
      expect_register(6'(address), 32'd0, "unused address");
    end
    write_register(REG_ID, 32'h1234_5678);
    write_register(REG_STATUS, 32'h0);
    write_register(REG_FLUSH_CYCLES, 32'hABCD_0200);
    expect_register(REG_ID, ID_VALUE, "read-only ID");
    expect_register(REG_STATUS, 32'd1, "read-only STATUS");
    expect_register(REG_FLUSH_CYCLES, 32'h0000_0200, "FLUSH_CYCLES width");
    write_register(REG_SCRATCH, 32'hA5A5_5A5A);
    expect_register(REG_SCRATCH, 32'hA5A5_5A5A, "scratch");
    u_request.send({2'd3, 62'h0ABC_DEF0_1234_5678});
    u_request.send({2'd3, 62'h0});
    expect_register(REG_SCRATCH, 32'hA5A5_5A5A, "after reserved packets");

    // Reads before any write
    repeat (6) begin
      u_request.read_page($urandom_range(PAGES - 1));
    end
    drain("unmapped reads");
    tail_slot_zero();
    tail_images();
    dropped_rows();
    count_misses();
    reads_beside_commits();

    // Random traffic with back-pressure on every channel
    build_page_set(page_set, 48);
    set_back_pressure(25);
    random_traffic(writes, page_set, 50, 4, 8);
    quiesce("random traffic");
    audit("random traffic", 4, long_run ? 100 : 16);
    set_back_pressure(0);
    held_channels();

    // Counter clears at a quiet point, one counter and then all of them
    read_register(REG_PAGES_COMMITTED, value);
    write_register(REG_COUNTER_CLEAR, 32'h0000_0004);
    expect_register(REG_PAGES_DROPPED, 32'd0, "PAGES_DROPPED cleared alone");
    expect_register(REG_PAGES_COMMITTED, value, "PAGES_COMMITTED kept");
    write_register(REG_COUNTER_CLEAR, 32'h0000_001F);
    for (int address = REG_PAGES_COMMITTED; address <= REG_META_RETRIES; address++) begin
      expect_register(6'(address), 32'd0, "after clear");
    end

    // R3, then the map lookup latency of its page, mapped and in the map
    // cache, with the block idle
    read_hold_overwrite(version);
    core_cycles(200);
    expect_read(version.page, version, "latency");
    latency_ns = u_scoreboard.last_latency * core_period;
    bound_ns   = 32.0 * core_period + (u_dram.r_latency + 6) * mem_period;
    note($sformatf("read latency %0d cycles, bound %0.1f ns", u_scoreboard.last_latency, bound_ns));
    if (latency_ns > bound_ns) begin
      fail($sformatf("first read beat %0.1f ns after the request, bound %0.1f ns", latency_ns, bound_ns));
    end

    hazards();
    check_slot_zero("end of basic");
  endtask

  // R3: a read held by read-stream back-pressure while its page is
  // overwritten and the old slots are wanted again. The churn pages are
  // written once before the hold, because a map fill cannot return while
  // the held read fills the read path, and a commit that needs one would
  // wait for the end of the hold. The overwrites then commit during the
  // hold, and their releases wait for the held read's last DRAM beat.
  bit     slot_watch = 0;
  bit     held_units[longint];
  int     held_bursts;

  // Writes to a 256 B unit that the held read has still to return
  always @(posedge clk_mem) begin
    if (slot_watch && rst_mem_n) begin
      if (m_axi_arvalid && m_axi_arready && m_axi_arid == 4'd0) begin
        held_units[longint'(m_axi_araddr >> 8)] = 1;
        held_bursts++;
      end
      if (m_axi_rvalid && m_axi_rready && m_axi_rlast && m_axi_rid == 4'd0) begin
        held_bursts--;
      end
      if (m_axi_awvalid && m_axi_awready && held_bursts > 0 && held_units.exists(longint'(m_axi_awaddr >> 8))) begin
        fail($sformatf("held read: write to %h before the read's last beat from it", m_axi_awaddr));
      end
    end
  end

  task automatic read_hold_overwrite(output page_version result);
    page_version old_version;
    page_version new_version;
    int          page;
    int          churn_pages[$];
    logic [31:0] committed_before;
    logic [31:0] committed_held;
    bit          count_read;

    u_dram.b_latency = fast_b_latency;
    page        = random_page_of_bank(1);
    kept_pages[page] = 1;
    old_version = write_page(page, 2600);
    churn(1, 8, churn_pages);
    quiesce("hold set-up");
    read_register(REG_PAGES_COMMITTED, committed_before);
    held_units.delete();
    held_bursts    = 0;
    slot_watch     = 1;
    u_monitor.hold = 1;
    u_scoreboard.strict_window = 12;
    u_request.read_page(page);
    core_cycles(50);
    u_scoreboard.strict_window = 0;
    new_version = write_page(page, 1900);
    foreach (churn_pages[index]) begin
      wait_stream_room(3);
      void'(write_page(churn_pages[index], 512 * (1 + $urandom_range(6)) + $urandom_range(511)));
    end
    u_stream.wait_idle();

    // Three more laps at the held page's old length once its overwrite has
    // committed. Slots released too early would be taken again by them
    // within the hold, because the free list returns freed slots first.
    core_cycles(300);
    repeat (3) begin
      foreach (churn_pages[index]) begin
        wait_stream_room(3);
        void'(write_page(churn_pages[index], 2600));
      end
    end
    u_stream.wait_idle();
    core_cycles(1000);

    // The counter read is decoded during the hold and answered after it
    count_read = 0;
    fork
      begin
        read_register(REG_PAGES_COMMITTED, committed_held);
        count_read = 1;
      end
    join_none
    core_cycles(50);
    u_monitor.hold = 0;
    while (!count_read) begin
      @(posedge clk_core);
    end
    drain("held read");
    slot_watch = 0;
    note($sformatf("held read: %0d of %0d overwrites committed during the hold", committed_held - committed_before,
                   1 + 4 * churn_pages.size()));
    if (committed_held == committed_before) begin
      fail("held read: the page's new version did not commit during the hold");
    end
    if (u_scoreboard.last_version != old_version) begin
      fail("held read did not return the version it looked up");
    end
    expect_read(page, new_version, "after held read");
    quiesce("held read");
    audit("held read", 2, 8);
    kept_pages.delete(page);
    u_dram.b_latency = B_LATENCY;
    result = new_version;
  endtask

  // Reads beside commits. Reads of a 4 KB page of bank 0 are kept going
  // while a lap of its write table commits, so that the entries wait for
  // reads before their release. A second lap then needs every entry back.
  bit     reads_stop;
  bit     beside_watch = 0;
  longint beside_responses;
  longint beside_with_reads;

  // Bank 0's write responses, and those taken while a page read was open
  always @(posedge clk_mem) begin
    if (beside_watch && m_axi_bvalid && m_axi_bready && m_axi_bid == 4'd0) begin
      beside_responses++;
      if (u_scoreboard.reads.size() > 0) begin
        beside_with_reads++;
      end
    end
  end

  task automatic reads_beside_commits();
    page_version long_version;
    int          fillers[$];
    int          quiet;
    longint      start;

    u_dram.b_latency = fast_b_latency;
    long_version = write_page(fresh_page(0), 4096);
    kept_pages[long_version.page] = 1;
    repeat (8) begin
      fillers.push_back(fresh_page(0));
      void'(write_page(fillers[$], 512));
    end
    quiesce("reads beside commits set-up");

    reads_stop        = 0;
    beside_responses  = 0;
    beside_with_reads = 0;
    beside_watch      = 1;
    fork
      while (!reads_stop) begin
        if (u_scoreboard.outstanding() < 2 && u_request.pending.size() == 0) begin
          u_request.read_page(long_version.page);
        end
        @(posedge clk_core);
      end
    join_none
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      wait_stream_room(3);
      void'(write_page(fillers[index % 8], 512));
    end

    // Every page written and answered before the reads stop
    start = core_cycle;
    quiet = 0;
    while (quiet < 300 && core_cycle - start < 20000) begin
      @(posedge clk_core);
      quiet = (u_stream.idle() && u_dram.writes_open() == 0) ? quiet + 1 : 0;
    end
    reads_stop   = 1;
    beside_watch = 0;
    if (quiet < 300) begin
      fail("reads beside commits: writes still open after 20000 cycles");
    end

    // Every body burst of the lap answered, nearly all beside a read
    note($sformatf("reads beside commits: %0d of %0d write responses of bank 0 with a read open",
                   beside_with_reads, beside_responses));
    if (beside_responses < 2 * TABLE_ENTRIES || 10 * beside_with_reads < 9 * beside_responses) begin
      fail($sformatf("reads beside commits: %0d of %0d write responses of bank 0 with a read open",
                     beside_with_reads, beside_responses));
    end
    quiesce("reads beside commits");
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      wait_stream_room(3);
      void'(write_page(fillers[index % 8], 512));
    end
    quiesce("write table after reads beside commits");
    kept_pages.delete(long_version.page);
    u_dram.b_latency = B_LATENCY;
  endtask

  // ====================================================================
  // hazards: shared tail slots, repeated writes, commit order, reads of
  // pages in flight and map evictions under contention
  // ====================================================================

  // A read held at the map for its page's version in flight, and a newer
  // version of the page sent once the hold has begun. The distributor
  // keeps that version back until the read has left, so the read returns
  // the version it waited for, and the newer one is stored after it.
  task automatic late_version_beside_held_read();
    page_version waited;
    page_version later;
    int          page;
    bit          read_open;

    page   = fresh_page($urandom_range(3));
    waited = write_page(page, 1000 + $urandom_range(2000));
    wait_accepted(waited);

    // Only versions taken within 12 cycles of the request may be returned
    u_scoreboard.strict_window = 12;
    u_request.read_page(page);
    u_request.wait_idle();
    u_scoreboard.strict_window = 0;
    core_cycles(30);

    later = write_page(page, 100 + $urandom_range(400));
    wait_accepted(later);
    read_open = u_scoreboard.outstanding() > 0;
    drain("late version beside a held read");
    if (!read_open) begin
      fail($sformatf("held read: page %0d was answered before its version in flight could commit", page));
    end
    if (u_scoreboard.last_page != page || u_scoreboard.last_version != waited) begin
      fail($sformatf("held read: page %0d did not return %s, the version it waited for", page, waited.describe()));
    end
    quiesce("late version beside a held read");
    expect_read(page, later, "version sent beside a held read");
  endtask

  task automatic test_hazards();
    power_up();
    hazards();
  endtask

  task automatic hazards();
    int          churn_pages[$];
    int          rounds;
    page_version versions[$];

    rounds = long_run ? 4 : 1;
    u_dram.b_latency = fast_b_latency;
    write_register(REG_FLUSH_CYCLES, 32'd200);

    // R1: two pages with tails in one tail slot, one of them overwritten
    for (int round = 0; round < rounds; round++) begin
      int          bank;
      int          page_a;
      int          page_b;
      page_version version_b;
      page_version version_c;
      bank = $urandom_range(3);
      do begin
        page_a = random_page_of_bank(bank);
      end while (kept_pages.exists(page_a ^ 32'h40));
      page_b = page_a ^ 32'h40;
      kept_pages[page_a] = 1;
      kept_pages[page_b] = 1;
      void'(write_page(page_a, 512 * (1 + $urandom_range(2)) + 60 + $urandom_range(100)));
      version_b = write_page(page_b, 512 * $urandom_range(2) + 60 + $urandom_range(100));
      if (long_run) quiesce("shared tail set-up");
      version_c = write_page(page_a, (round % 2 == 0) ? 1024 : 1500);
      churn(bank, long_run ? 40 : 8, churn_pages);
      quiesce("shared tail overwrite");
      expect_read(page_b, version_b, "shared tail survivor");
      expect_read(page_a, version_c, "shared tail overwritten page");
      kept_pages.delete(page_a);
      kept_pages.delete(page_b);
    end

    // R2: back-to-back versions of one page, then a free-list audit
    for (int round = 0; round < rounds + 1; round++) begin
      int page;
      page = random_page_of_bank(round % 4);
      repeat (3) begin
        void'(write_page(page, random_length()));
      end
      churn(round % 4, 3, churn_pages);
    end
    quiesce("back-to-back versions");
    audit("back-to-back versions", 2, long_run ? 100 : 24);

    // Case 1: a version with a tail, then a newer one without, while the
    // tail waits far longer than the body's write response
    write_register(REG_FLUSH_CYCLES, 32'd600);
    for (int round = 0; round < rounds; round++) begin
      int          page;
      page_version newer;
      page = random_page_of_bank($urandom_range(3));
      void'(write_page(page, 2148));
      newer = write_page(page, 2048);
      quiesce("tail then no tail");
      expect_read(page, newer, "tail then no tail");
    end
    write_register(REG_FLUSH_CYCLES, 32'd200);

    // Case 2: a read accepted while the page's newer version is in flight
    versions.delete();
    for (int round = 0; round < rounds + 1; round++) begin
      versions.push_back(write_page(random_page_of_bank(round % 4), 1000 + $urandom_range(3000)));
    end
    if (long_run) quiesce("in-flight read set-up");
    foreach (versions[round]) begin
      page_version newer;
      newer = write_page(versions[round].page, 500 + $urandom_range(3500));
      wait_accepted(newer);
      core_cycles(round * 7);
      u_request.read_page(newer.page);
      drain("in-flight read");
      if (u_scoreboard.last_version != newer) begin
        fail($sformatf("read of page %0d accepted after its new version returned another", newer.page));
      end
    end

    late_version_beside_held_read();

    // R4: evictions from one map set and re-reads under memory-port contention
    u_dram.aw_stall_pct = 40;
    u_dram.w_stall_pct  = 40;
    u_dram.b_gap_pct    = 30;
    for (int round = 0; round < rounds; round++) begin
      int set;
      int pages[$];
      do begin
        set = $urandom_range(255);
        pages.delete();
        for (int tag = 0; tag < 7; tag++) begin
          pages.push_back(page_in_set(set, (tag + round * 4) % 16, tag % 4));
        end
      end while (any_kept(pages));
      foreach (pages[index]) begin
        page_version version;
        version = write_page(pages[index], 64 + $urandom_range(4000));
        void'(write_page(random_page_of_bank((index + 1) % 4), long_run ? 4000 : 2000));
        wait_accepted(version);
        if (index >= 4) begin
          u_request.read_page(pages[index - 4]);
        end
      end
      foreach (pages[index]) begin
        u_request.read_page(pages[index]);
      end
      drain("evictions");
    end
    set_back_pressure(0);
    quiesce("evictions");
    audit("evictions", 2, long_run ? 100 : 24);
    u_dram.b_latency = B_LATENCY;
  endtask

  // ====================================================================
  // errors: DRAM error responses on B and R
  // ====================================================================

  task automatic test_errors();
    int          page;
    int          churn_pages[$];
    int          set;
    int          pages[$];
    page_version base;
    page_version aborted;
    page_version newer;
    page_version version;
    longint      error_packets;
    int          random_writes;

    if (!$value$plusargs("writes=%d", random_writes)) random_writes = long_run ? 160 : 8;
    power_up();
    u_dram.b_latency = fast_b_latency;
    write_register(REG_FLUSH_CYCLES, 32'd200);
    page = random_page_of_bank(0);
    kept_pages[page] = 1;
    base = write_page(page, 2500);
    quiesce("error set-up");

    // SLVERR on a body burst aborts the page and keeps the old version
    u_dram.arm_b_error(u_dram.REGION_POOL, u_dram.SLVERR);
    aborted = write_page(page, 1024);
    model.mark_aborted(aborted);
    quiesce("body write error");
    expect_read(page, base, "body write error");

    // DECERR on a tail slot image
    u_dram.arm_b_error(u_dram.REGION_POOL, u_dram.DECERR);
    aborted = write_page(page, 300);
    model.mark_aborted(aborted);
    quiesce("tail write error");
    expect_read(page, base, "tail write error");

    // Case 3: an aborted version followed by a newer one, then an audit
    u_dram.arm_b_error(u_dram.REGION_POOL, u_dram.SLVERR);
    aborted = write_page(page, 1024);
    newer   = write_page(page, 1536);
    model.mark_aborted(aborted);
    quiesce("abort then newer version");
    expect_read(page, newer, "abort then newer version");
    churn(0, long_run ? 60 : 8, churn_pages);
    quiesce("abort churn");
    audit("abort then newer version", 2, long_run ? 100 : 16);
    errors_beside_tails();

    // Read errors mark the packet with kind 1 from the failing beat on
    u_scoreboard.errors_possible = 1;
    error_packets = u_scoreboard.error_packets;
    u_dram.arm_r_error(u_dram.REGION_POOL, u_dram.SLVERR, 1, 0, 0);
    idle_read(page, "read error first beat");
    u_dram.arm_r_error(u_dram.REGION_POOL, u_dram.DECERR, 1, 5, 3);
    idle_read(page, "read error late beat");
    if (u_scoreboard.error_packets != error_packets + 2) begin
      fail($sformatf("%0d packets marked with a read error, expected 2", u_scoreboard.error_packets - error_packets));
    end
    expect_read(page, newer, "read after read errors");
    kept_pages.delete(page);

    // Case 5: failed map write-backs and fills are repeated
    write_register(REG_COUNTER_CLEAR, 32'h0000_0010);
    u_dram.arm_b_error(u_dram.REGION_MAP, u_dram.SLVERR, 2);
    u_dram.arm_r_error(u_dram.REGION_MAP, u_dram.DECERR, 2);
    set = $urandom_range(255);
    for (int tag = 0; tag < 10; tag++) begin
      pages.push_back(page_in_set(set, tag, tag % 4));
      void'(write_page(pages[tag], 200 + $urandom_range(2000)));
    end
    quiesce("map errors");
    foreach (pages[index]) begin
      u_request.read_page(pages[index]);
    end
    drain("map errors");
    update_meta_expectation();
    quiesce("map errors re-read");
    if (u_dram.b_errors[u_dram.REGION_MAP] == 0 || u_dram.r_error_bursts[u_dram.REGION_MAP] == 0) begin
      fail("map write-back or fill errors were armed but no map access took them");
    end

    // Random errors on every region during traffic
    build_page_set(pages, 48);
    model.new_versions_uncertain = 1;
    random_errors_on = 1;
    for (int region = 0; region < 4; region++) begin
      u_dram.b_error_pct[region] = 3;
      u_dram.r_error_pct[region] = 3;
    end
    set_back_pressure(15);
    random_traffic(random_writes, pages, 40, 0, 0);
    drain("random errors");
    u_dram.disarm();
    model.new_versions_uncertain = 0;
    random_errors_on = 0;
    update_meta_expectation();
    quiesce("random errors");
    audit("random errors", 2, long_run ? 100 : 16);
    set_back_pressure(0);
    update_meta_expectation();
    quiesce("after random errors");

    memory_reset_cases();
    if (!long_run) begin
      resets();
    end
  endtask

  // ====================================================================
  // Background traffic for the reset tests
  // ====================================================================

  bit traffic_stop;
  bit traffic_running;

  task automatic background_traffic(int page_set[$], int read_pct);
    traffic_stop    = 0;
    traffic_running = 1;
    while (!traffic_stop) begin
      if (u_stream.queued() <= 2) begin
        void'(write_page(page_set[$urandom_range(page_set.size() - 1)], random_length()));
      end
      if (u_request.pending.size() == 0 && u_scoreboard.outstanding() < 12 && $urandom_range(99) < read_pct) begin
        u_request.read_page(page_set[$urandom_range(page_set.size() - 1)]);
      end
      @(posedge clk_core);
    end
    traffic_running = 0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    while (traffic_running) begin
      @(posedge clk_core);
    end
  endtask

  // Pages stored before a core reset must all read as unmapped after it
  task automatic check_all_unmapped(int pages[$], string where);
    foreach (pages[index]) begin
      if (model.is_mapped(pages[index])) continue;
      while (u_scoreboard.outstanding() > 16) @(posedge clk_core);
      u_request.read_page(pages[index]);
    end
    drain(where);
  endtask

  // ====================================================================
  // Memory reset during a map write-back
  // ====================================================================

  task automatic memory_reset_cases();
    int          page_set[$];
    int          pages[$];
    int          set;
    page_version kept;
    longint      wait_start;

    // Case 5: the reset lands while a dirty map entry's write-back is out.
    // The memory resets from here on must land while write responses are
    // due, so writes are answered after 1,000 cycles again.
    set  = $urandom_range(255);
    kept = write_page(page_in_set(set, 0, 0), 1000 + $urandom_range(2000));
    quiesce("write-back set-up");
    u_dram.b_latency = B_LATENCY;
    pages.delete();
    for (int tag = 1; tag < 8; tag++) begin
      pages.push_back(page_in_set(set, tag, tag % 4));
      void'(write_page(pages[$], 100 + $urandom_range(1000)));
    end
    wait_start = core_cycle;
    @(posedge clk_mem);
    while (!(m_axi_awvalid && m_axi_awready && m_axi_awid == 4'd4) && core_cycle - wait_start < 20000) begin
      @(posedge clk_mem);
    end
    if (core_cycle - wait_start >= 20000) begin
      fail("no map write-back seen after filling one map set");
    end
    repeat ($urandom_range(200)) @(posedge clk_mem);
    pulse_reset(0, 1, minimum_reset_ns());
    quiesce("write-back reset");
    expect_read(page_in_set(set, 0, 0), kept, "page after failed write-back");
    audit("write-back reset", 2, 12);
  endtask

  // ====================================================================
  // resets: each reset alone in mid-traffic, at its minimum length,
  // swept over the cycles of bursts, and both together
  // ====================================================================

  // After a reset: one page written and read back at once, so the read
  // waits at the map for the page's commit
  task automatic recover(string where);
    page_version version;
    int          page;
    page    = $urandom_range(PAGES - 1);
    version = write_page(page, 100 + $urandom_range(3900));
    wait_accepted(version);
    u_request.read_page(page);
    drain(where);
    if (u_scoreboard.last_version != version) begin
      fail($sformatf("%s: page %0d written after the reset did not read back", where, page));
    end
  endtask

  // Waits for a transfer of one burst on the DRAM port
  task automatic wait_burst(bit write_burst, logic [3:0] id, string where);
    longint wait_start;
    wait_start = core_cycle;
    @(posedge clk_mem);
    while (core_cycle - wait_start < 20000) begin
      if (write_burst && m_axi_awvalid && m_axi_awready && m_axi_awid == id) break;
      if (!write_burst && m_axi_rvalid && m_axi_rready && m_axi_rid == id) break;
      @(posedge clk_mem);
    end
    if (core_cycle - wait_start >= 20000) begin
      fail($sformatf("%s: no %s burst with id %0d", where, write_burst ? "write" : "read", id));
    end
  endtask

  task automatic test_resets();
    power_up();
    resets();
  endtask

  task automatic resets();
    int          page_set[$];
    int          written[$];
    int          sweep;
    real         length_ns;
    page_version first_page;
    longint      wait_start;
    longint      burst_waits[2];
    int          stable_page;
    bit          in_set[int];

    if (!$value$plusargs("sweep=%d", sweep)) sweep = long_run ? 8 : 4;
    write_register(REG_FLUSH_CYCLES, 32'd200);
    build_page_set(page_set, 32);
    length_ns = minimum_reset_ns();
    note($sformatf("minimum reset length %0.2f ns", length_ns));

    // Memory reset alone in each cycle of a write burst and of a read
    // burst, traffic going on throughout. A read of the traffic's pages
    // mostly waits for a write in flight, answered 1,000 cycles after it,
    // so a read of a mapped page outside the traffic's set is requested
    // before each wait for a read burst.
    stable_page = -1;
    foreach (page_set[index]) in_set[page_set[index]] = 1;
    foreach (model.versions[page]) begin
      if (stable_page < 0 && model.is_mapped(page) && !in_set.exists(page) && !kept_pages.exists(page)) begin
        stable_page = page;
      end
    end
    fork
      background_traffic(page_set, 60);
    join_none
    core_cycles(1000);
    wait_start     = core_cycle;
    burst_waits[0] = 0;
    burst_waits[1] = 0;
    for (int offset = 0; offset < sweep; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        longint burst_start;
        burst_start = core_cycle;
        if (kind == 1 && stable_page >= 0) begin
          u_request.read_page(stable_page);
        end
        wait_burst(kind == 0, kind == 0 ? 4'($urandom_range(3)) : 4'd0, "memory reset sweep");
        burst_waits[kind] += core_cycle - burst_start;
        repeat (offset) @(posedge clk_mem);
        rst_mem_n = 1'b0;
        #(length_ns);
        rst_mem_n = 1'b1;
        core_cycles(100 + $urandom_range(200));
      end
    end
    note($sformatf("memory reset sweep: %0d resets in %0d cycles, %0d of them waiting for write bursts and %0d for read bursts",
                   2 * sweep, core_cycle - wait_start, burst_waits[0], burst_waits[1]));
    stop_traffic();
    quiesce("memory reset sweep");
    audit("memory reset sweep", 2, 12);

    // R9: core reset alone with a page cut on the compressor stream, a
    // packet cut on the read stream and a read burst on the DRAM port.
    // The compressor sends the rest of its page after the reset.
    write_register(REG_SCRATCH, 32'h1357_9BDF);
    write_register(REG_FLUSH_CYCLES, 32'd300);
    set_back_pressure(20);
    fork
      background_traffic(page_set, 60);
    join_none
    core_cycles(800 + $urandom_range(800));
    void'(write_page(page_set[0], 4000));
    u_request.read_page(page_set[1]);
    wait_start = core_cycle;
    while (!(u_stream.beat_index > 2 && u_stream.current != null && u_monitor.packet_data.size() > 0 &&
             m_axi_rvalid && m_axi_rid == 4'd0) && core_cycle - wait_start < 20000) begin
      @(posedge clk_core);
    end
    if (core_cycle - wait_start >= 20000) begin
      note("no cycle found with both streams in mid-packet and a read burst on the DRAM port");
    end else begin
      note($sformatf("core reset with both streams in mid-packet after %0d cycles", core_cycle - wait_start));
    end
    foreach (model.versions[page]) written.push_back(page);
    u_stream.continue_after_reset = 1;
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    stop_traffic();
    set_back_pressure(0);

    // Core reset again in each cycle of a map initialisation burst, the
    // last one together with a memory reset. Writes are answered after 100
    // cycles from here on, so each initialisation burst's response is
    // still due when the reset lands a few cycles after its AW.
    u_dram.b_latency = fast_b_latency;
    for (int offset = 0; offset < sweep; offset++) begin
      wait_burst(1, 4'd4, "core reset sweep");
      repeat (offset) @(posedge clk_mem);
      rst_core_n = 1'b0;
      if (offset == sweep - 1) rst_mem_n = 1'b0;
      #(length_ns);
      rst_core_n = 1'b1;
      rst_mem_n  = 1'b1;
    end

    // First cycle after the reset: the rest of the cut page, whole pages
    // and a read are waiting
    first_page = write_page(page_set[2], 100 + $urandom_range(3900));
    u_request.read_page(page_set[3]);
    wait_ready("core reset");
    check_reset_registers("core reset");
    u_stream.wait_idle();
    drain("core reset");
    note($sformatf("core reset: read of page %0d answered %0d cycles after its request", u_scoreboard.last_page,
                   u_scoreboard.last_latency));
    u_stream.continue_after_reset = 0;

    // Case 4: every page stored before reads as unmapped; R9: the first
    // page after the reset is stored
    check_all_unmapped(written, "pages after core reset");
    expect_read(page_set[2], first_page, "first page after core reset");
    recover("core reset");
    quiesce("core reset");
  endtask

  // ====================================================================
  // evict_rate: one overwrite per 32 cycles per bank
  // ====================================================================

  // Overwrites paced at one page every 8 cycles, so each bank sees one
  // every 32; the stream must never be held for lack of page credits.
  // Spread overwrites pick a random page of the bank in turn among the
  // first page_count pages instead of walking them in order. A page list,
  // when given, is walked in order instead of either.
  task automatic paced_overwrites(int count, int page_count, bit spread = 0, int pages[$] = {});
    longint start;
    longint pass_held;
    int     pass_length;
    int     page;
    u_stream.held_cycles = 0;
    u_stream.count_held  = 1;
    pass_held   = 0;
    pass_length = (pages.size() != 0) ? pages.size() : page_count;
    @(posedge clk_core);
    start = core_cycle;
    for (int index = 0; index < count; index++) begin
      while (core_cycle < start + 8 * index) begin
        @(posedge clk_core);
      end
      if (index % pass_length == 0 && index > 0) begin
        note($sformatf("overwrites %0d to %0d: stream held %0d cycles", index - pass_length, index - 1,
                       u_stream.held_cycles - pass_held));
        pass_held = u_stream.held_cycles;
      end
      if (pages.size() != 0) begin
        page = pages[index % pages.size()];
      end else if (spread) begin
        page = ($urandom_range(page_count / 4 - 1) << 2) | (index % 4);
      end else begin
        page = index % page_count;
      end
      void'(write_page(page, 256));
    end
    u_stream.wait_idle();
    u_stream.count_held = 0;
    note($sformatf("%0d overwrites in %0d cycles, compressor stream held %0d cycles",
                   count, core_cycle - start, u_stream.held_cycles));
  endtask

  task automatic test_evict_rate();
    int          evictions;
    int          page_count;
    longint      sent_at;
    logic [31:0] committed_before;
    logic [31:0] committed_after;
    page_version version;

    if (!$value$plusargs("evictions=%d", evictions)) evictions = long_run ? 1000 : 250;
    page_count = long_run ? 256 : 64;

    // R8: tck stopped and trst_n low from power-up. The TAP and MBIST steps
    // run during the power-up's map initialisation and end with a core
    // reset. The traffic below follows that reset with tck stopped and
    // trst_n low again.
    power_up(0, 0);
    tap_and_mbist();

    // Commit latency of one 512 B page, from its last beat to the counter
    version = write_page(PAGES - 1, 512);
    read_register(REG_PAGES_COMMITTED, committed_before);
    u_stream.wait_idle();
    sent_at = core_cycle;
    do begin
      read_register(REG_PAGES_COMMITTED, committed_after);
    end while (committed_after == committed_before && core_cycle - sent_at < 20000);
    note($sformatf("commit of a lone 512 B page seen %0d cycles after its last beat", core_cycle - sent_at));

    // Pages 0..page_count-1, every bank in turn, 256 B each (a tail and no body)
    u_dram.b_latency = fast_b_latency;
    for (int page = 0; page < page_count; page++) begin
      wait_stream_room(4);
      void'(write_page(page, 256));
    end
    quiesce("eviction set-up");
    u_dram.b_latency = B_LATENCY;

    paced_overwrites(evictions, page_count);
    $display("FIGURE evict_held_cycles %0d", u_stream.held_cycles);
    if (u_stream.held_cycles != 0) begin
      fail($sformatf("allocation stall: compressor stream held %0d cycles at one eviction per 32 cycles per bank",
                     u_stream.held_cycles));
    end
    quiesce("evictions");
    audit("evictions", 2);
    full_tables();
    tap_after_traffic();
  endtask

  // ====================================================================
  // overwrite_rate: overwrites at one per 32 cycles per bank after first
  // writes whose commits are still counted
  // ====================================================================

  // Cycles in a row with no write open or requested on the DRAM port
  task automatic wait_writes_idle(int cycles, string where);
    longint start;
    int     quiet;
    start = core_cycle;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk_core);
      if (u_dram.writes_open() == 0 && !m_axi_awvalid && !m_axi_wvalid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (core_cycle - start > 50000) begin
        fail($sformatf("%s: DRAM writes not idle for %0d cycles within %0d cycles", where, cycles,
                       core_cycle - start));
        finish_run();
      end
    end
  endtask

  // Cycles in a row with every write answered and no AW or AR on the DRAM
  // port. The map-table lines read during the wait are counted, because
  // commits that miss the map fetch them one read round trip at a time.
  task automatic wait_port_idle(int cycles, string where);
    longint start;
    longint map_reads;
    int     quiet;
    start     = core_cycle;
    map_reads = u_dram.ar_by_region[u_dram.REGION_MAP];
    quiet     = 0;
    while (quiet < cycles) begin
      @(posedge clk_core);
      if (u_dram.writes_open() == 0 && !m_axi_awvalid && !m_axi_wvalid && !m_axi_arvalid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (core_cycle - start > 200000) begin
        fail($sformatf("%s: DRAM port not idle for %0d cycles within %0d cycles", where, cycles,
                       core_cycle - start));
        finish_run();
      end
    end
    note($sformatf("%s: port idle after %0d cycles, %0d map-table reads meanwhile", where,
                   core_cycle - start - cycles, u_dram.ar_by_region[u_dram.REGION_MAP] - map_reads));
  endtask

  // Reads of the pages that are written once, beside the overwrites
  bit     rate_reads_stop;
  longint rate_reads;

  task automatic rate_reader(int first_page, int page_count);
    rate_reads = 0;
    while (!rate_reads_stop) begin
      if (u_request.pending.size() < 2 && u_scoreboard.outstanding() < 24) begin
        u_request.read_page(first_page + $urandom_range(page_count - 1));
        rate_reads++;
      end
      @(posedge clk_core);
    end
  endtask

  // The first writes go out at the stream's pace with the full write
  // latency, so their commits meet the map as a burst. The overwrites start
  // 3,600 cycles after the last write response without waiting for those
  // commits, because a host cannot see them. Reads of every region take
  // the same latency, map-table lines included.
  //
  // With +reads, pages 128 to 255 are written once with 1 to 4,096 bytes
  // and read at random during the overwrites, so that every bank has page
  // reads of other pages outstanding at its commit acknowledges.
  //
  // +page_order=thrash takes the two map-table lines of tags 0 and 1 in
  // each of sets 1 to 16, eight pages to a four-way set, so every
  // overwrite and most commits miss the map cache and evict a dirty entry.
  task automatic test_overwrite_rate();
    int     overwrites;
    int     page_count;
    int     pages[$];
    bit     with_reads;
    bit     thrash;
    longint start;

    thrash = $test$plusargs("page_order=thrash");
    if (!$value$plusargs("overwrites=%d", overwrites)) overwrites = thrash ? 400 : 1200;
    with_reads = $test$plusargs("reads");
    page_count = 128;
    if (thrash) begin
      for (int set = 1; set <= 16; set++) begin
        for (int tag = 0; tag < 2; tag++) begin
          for (int bank = 0; bank < 4; bank++) begin
            pages.push_back(page_in_set(set, tag, bank));
          end
        end
      end
    end else begin
      for (int page = 0; page < page_count; page++) begin
        pages.push_back(page);
      end
    end
    power_up();

    foreach (pages[index]) begin
      wait_stream_room(3);
      void'(write_page(pages[index], 256));
    end
    if (with_reads) begin
      for (int page = page_count; page < 2 * page_count; page++) begin
        wait_stream_room(3);
        void'(write_page(page, 1 + $urandom_range(4095)));
      end
    end
    u_stream.wait_idle();
    wait_writes_idle(thrash ? 100 : 3600, "first writes");

    rate_reads_stop = 0;
    if (with_reads) begin
      fork
        rate_reader(page_count, page_count);
      join_none
    end
    start = core_cycle;
    paced_overwrites(overwrites, page_count, 0, pages);
    rate_reads_stop = 1;
    if (with_reads) begin
      note($sformatf("%0d page reads beside the overwrites", rate_reads));
      $display("FIGURE overwrite_reads %0d", rate_reads);
      if (rate_reads < overwrites / 16) begin
        fail($sformatf("only %0d page reads beside %0d overwrites", rate_reads, overwrites));
      end
    end
    $display("FIGURE overwrite_cycles %0d", core_cycle - start);
    $display("FIGURE overwrite_held_cycles %0d", u_stream.held_cycles);
    if (u_stream.held_cycles != 0) begin
      fail($sformatf("allocation stall: compressor stream held %0d cycles at one overwrite per 32 cycles per bank",
                     u_stream.held_cycles));
    end
    quiesce("overwrites");
    audit("overwrites", 2);
  endtask

  // ====================================================================
  // overwrite_spread: overwrites at one per 32 cycles per bank over 256
  // pages of each bank, so released tails miss the live-count cache
  // ====================================================================

  function automatic longint live_count_fills();
    return u_dram.count_reads_by_bank[0] + u_dram.count_reads_by_bank[1] + u_dram.count_reads_by_bank[2] +
           u_dram.count_reads_by_bank[3];
  endfunction

  // Each release of a tail slot that is not among the cached counts costs
  // a count fill and a write-back, and every write waits the full write
  // latency. The overwrites start once every first write is answered and
  // the port has had no AW and no AR for 3,600 cycles. The commits of the
  // first writes miss the map and fetch their lines one read round trip at
  // a time with the port idle in between, so a wait for quiet writes alone
  // lets that backlog hold the stream at long read latencies.
  task automatic test_overwrite_spread();
    int     overwrites;
    int     page_count;
    longint map_reads;
    longint count_reads;

    if (!$value$plusargs("overwrites=%d", overwrites)) overwrites = 1200;
    page_count = 1024;
    power_up();

    for (int page = 0; page < page_count; page++) begin
      wait_stream_room(3);
      void'(write_page(page, 256));
    end
    u_stream.wait_idle();
    wait_port_idle(3600, "first writes");

    map_reads   = u_dram.ar_by_region[u_dram.REGION_MAP];
    count_reads = live_count_fills();
    paced_overwrites(overwrites, page_count, 1);
    note($sformatf("%0d map-table reads and %0d live-count fills during the overwrites",
                   u_dram.ar_by_region[u_dram.REGION_MAP] - map_reads, live_count_fills() - count_reads));
    $display("FIGURE spread_held_cycles %0d", u_stream.held_cycles);
    if (u_stream.held_cycles != 0) begin
      fail($sformatf("allocation stall: compressor stream held %0d cycles at spread overwrites, %s",
                     u_stream.held_cycles, "one per 32 cycles per bank"));
    end
    quiesce("spread overwrites");
    audit("spread overwrites", 2);
  endtask

  // ====================================================================
  // slot_exhaustion: every page of one bank holding two class 0 slots,
  // then an overwrite of one of them
  // ====================================================================

  // Pages of 513 to 576 bytes hold a class 0 body slot and, with a flush
  // time of one cycle, a class 0 tail slot of their own
  localparam int EXHAUSTION_HOLD_LIMIT = 5000;

  task automatic test_slot_exhaustion();
    int          bank;
    int          others[$];
    page_version overwrite;

    power_up();
    hold_limit           = EXHAUSTION_HOLD_LIMIT;
    u_dram.b_latency     = 2;
    u_dram.b_jitter      = 8;
    u_dram.r_latency     = 2;
    u_dram.r_jitter      = 8;
    u_dram.map_r_latency = -1;
    write_register(REG_FLUSH_CYCLES, 32'd1);

    // Every page of one bank
    bank = $urandom_range(3);
    for (int index = 0; index < PAGES / 4; index++) begin
      wait_stream_room(3);
      void'(write_page(4 * index + bank, 513 + $urandom_range(63)));
    end
    note($sformatf("slot exhaustion: %0d pages of bank %0d sent, longest stream hold %0d cycles",
                   PAGES / 4, bank, longest_hold));

    // One overwrite, then first writes of the other banks behind it
    wait_stream_room(3);
    overwrite = write_page(4 * $urandom_range(PAGES / 4 - 1) + bank, 513 + $urandom_range(187));
    for (int index = 0; index < 32; index++) begin
      for (int other = 0; other < 4; other++) begin
        if (other == bank) continue;
        wait_stream_room(3);
        others.push_back(fresh_page(other));
        void'(write_page(others[$], random_length()));
      end
    end
    u_stream.wait_idle();
    note($sformatf("slot exhaustion: overwrite of page %0d and %0d pages of the other banks taken, longest stream hold %0d cycles",
                   overwrite.page, others.size(), longest_hold));
    $display("FIGURE exhaustion_longest_hold %0d", longest_hold);
    quiesce("slot exhaustion");

    expect_read(overwrite.page, overwrite, "overwrite of a full bank");
    foreach (others[index]) begin
      while (u_scoreboard.outstanding() > 24 || u_request.pending.size() > 2) begin
        @(posedge clk_core);
      end
      u_request.read_page(others[index]);
    end
    drain("slot exhaustion");
    audit("slot exhaustion", 2, 32);
  endtask

  // ====================================================================
  // jtag: power-up with tck stopped, TAP registers, MBIST
  // ====================================================================

  localparam int MARCH_CYCLES = 5124;

  task automatic read_mbist_status(output logic [4:0] done, output logic [4:0] failed);
    logic [63:0] data;
    u_jtag.shift_ir(4'h9);
    u_jtag.shift_dr(10, 64'd0, data);
    done   = data[4:0];
    failed = data[9:5];
  endtask

  task automatic set_mbist_run(logic run);
    logic [63:0] data;
    u_jtag.shift_ir(4'h8);
    u_jtag.shift_dr(1, {63'd0, run}, data);
  endtask

  // Polls until every controller is done; returns the time taken
  task automatic wait_mbist(string where, output longint cycles);
    logic [4:0] done;
    logic [4:0] failed;
    longint     start;
    start = core_cycle;
    do begin
      u_jtag.idle(10);
      read_mbist_status(done, failed);
    end while (done != 5'h1F && core_cycle - start < 400000);
    cycles = core_cycle - start;
    if (done != 5'h1F) fail($sformatf("%s: MBIST done %b after %0d cycles", where, done, cycles));
    if (failed != 5'h00) fail($sformatf("%s: MBIST fail %b", where, failed));
    note($sformatf("%s: MBIST done %b fail %b within %0d cycles", where, done, failed, cycles));
  endtask

  task automatic test_jtag();
    power_up(0);
    tap_and_mbist();
    tap_after_traffic();
  endtask

  // TAP registers and MBIST. The TAP has been held in reset with tck stopped
  // since power-up. The map may still be initialising, because MBIST ends
  // with core resets.
  task automatic tap_and_mbist();
    logic [63:0] data;
    logic [4:0]  done;
    logic [4:0]  failed;
    longint      bist_cycles;
    longint      request_cycle;
    page_version first_page;

    // trst_n alone resets the TAP with tck still stopped, and IDCODE is
    // selected after the TAP reset
    trst_n = 1'b1;
    #(tck_period * 3.0);
    tck_running = 1;
    u_jtag.clock_tms(1'b0);
    u_jtag.shift_dr(32, 64'd0, data);
    if (data[31:0] != 32'h0C9A_0001) fail($sformatf("IDCODE after trst_n %h", data[31:0]));
    read_mbist_status(done, failed);
    if (done != 5'h00 || failed != 5'h00) fail($sformatf("MBIST status %b %b before any run", done, failed));

    // MBIST of all 36 macros. A run takes 5,124 cycles, so no controller
    // may be done before that.
    test_mode     = 1'b1;
    request_cycle = core_cycle;
    set_mbist_run(1'b1);
    read_mbist_status(done, failed);
    if (done != 5'h00) begin
      fail($sformatf("MBIST done %b %0d cycles after the run request", done, core_cycle - request_cycle));
    end

    // IDCODE, BYPASS and an unused code during the run: the run bit holds
    // while other instructions are loaded and shifted, and BYPASS and the
    // unused code delay TDI by one bit
    u_jtag.shift_ir(4'h1);
    u_jtag.shift_dr(32, 64'd0, data);
    if (data[31:0] != 32'h0C9A_0001) fail($sformatf("IDCODE %h", data[31:0]));
    for (int index = 0; index < 2; index++) begin
      logic [3:0] code;
      code = (index == 0) ? 4'hF : 4'h5;
      u_jtag.shift_ir(code);
      u_jtag.shift_dr(16, 64'h0000_0000_0000_B3C5, data);
      if (data[15:0] != 16'h678A) fail($sformatf("bypass with IR %h shifted out %h", code, data[15:0]));
    end
    wait_mbist("MBIST", bist_cycles);
    if (core_cycle - request_cycle < MARCH_CYCLES) begin
      fail($sformatf("MBIST done %0d cycles after the run request, a run takes %0d",
                     core_cycle - request_cycle, MARCH_CYCLES));
    end
    set_mbist_run(1'b0);

    // Core reset during BIST, the run request left high across it. The wait
    // covers a whole BIST run in test mode, in which a wrongly restarted run
    // would finish: 5,124 cycles from the request seen after the reset, and
    // 400 more for the reset handshake, the synchronizers and the spine.
    // The status read reaches its capture some 12 tck periods later.
    // The initialisation after that reset takes write responses after 100
    // cycles, so that the next one does not wait long for its writes.
    set_mbist_run(1'b1);
    core_cycles(MARCH_CYCLES / 8);
    u_dram.b_latency = fast_b_latency;
    pulse_reset(1, 0, minimum_reset_ns());
    core_cycles(MARCH_CYCLES + 400);
    read_mbist_status(done, failed);
    if (done != 5'h00) fail($sformatf("MBIST restarted after a core reset with the run request high: done %b", done));
    set_mbist_run(1'b0);
    test_mode = 1'b0;

    // TAP back in reset with tck stopped
    tck_running = 0;
    #(tck_period * 2.0);
    trst_n = 1'b0;

    // The map initialisation after that reset ran in test mode, where its
    // SRAM writes are lost and the map rows keep the interrupted march's
    // patterns, so a core reset comes before functional use. The
    // initialisation and the first page take write responses after 100
    // cycles.
    pulse_reset(1, 0, minimum_reset_ns());
    wait_ready("after MBIST");
    check_init_time(ready_cycles);

    // Case 6: the compressor was idle at that reset; its first whole page
    // after it is stored
    check_reset_registers("after MBIST");
    first_page = write_page($urandom_range(PAGES - 1), 100 + $urandom_range(3900));
    wait_accepted(first_page);
    u_request.read_page(first_page.page);
    drain("after MBIST");
    if (u_scoreboard.last_version != first_page) begin
      fail("first page after the core reset was not stored");
    end
    quiesce("after MBIST");
    u_dram.b_latency = B_LATENCY;
  endtask

  // trst_n released with tck stopped, after traffic with the TAP in reset
  task automatic tap_after_traffic();
    logic [63:0] data;
    #(tck_period);
    trst_n = 1'b1;
    tck_running = 1;
    u_jtag.clock_tms(1'b0);
    u_jtag.shift_dr(32, 64'd0, data);
    if (data[31:0] != 32'h0C9A_0001) fail($sformatf("IDCODE after second trst_n %h", data[31:0]));
  endtask

  // ====================================================================
  // spill: free-list spill and fill, an extended run outside the sign-off
  // list because of its length
  // ====================================================================

  // A 1,012-byte page holds a class 0 body slot and a tail slot of its own,
  // because a 500-byte tail leaves no room for another. Tiny tails over
  // those pages free both slots, so the class 0 list of bank 0 grows past
  // 224 slots by more than the 16 of a spill beat. Writing the pages as
  // before then draws the list down again, which takes the spilled slots
  // back. The DRAM model checks that each stack grows from its base.
  localparam int SPILL_PAGES = 136;

  task automatic bank_zero_spill();
    int          pages[$];
    page_version versions[$];
    longint      spills;
    longint      fills;

    u_dram.b_latency = fast_b_latency;
    spills = u_dram.spill_writes_by_bank[0];
    fills  = u_dram.spill_reads_by_bank[0];
    write_register(REG_FLUSH_CYCLES, 32'd2000);
    repeat (SPILL_PAGES) begin
      pages.push_back(fresh_page(0));
      wait_stream_room(3);
      void'(write_page(pages[$], 1012));
    end
    quiesce("bank 0 spill set-up");

    foreach (pages[index]) begin
      wait_stream_room(3);
      void'(write_page(pages[index], 1 + $urandom_range(7)));
    end
    quiesce("bank 0 spill");
    spills = u_dram.spill_writes_by_bank[0] - spills;

    write_register(REG_FLUSH_CYCLES, 32'd200);
    foreach (pages[index]) begin
      wait_stream_room(3);
      versions.push_back(write_page(pages[index], 1012));
    end
    quiesce("bank 0 fill");
    fills = u_dram.spill_reads_by_bank[0] - fills;
    note($sformatf("bank 0 spill: %0d spill writes and %0d fills for %0d freed slots", spills, fills,
                   2 * SPILL_PAGES));
    if (spills == 0 || fills == 0) begin
      fail($sformatf("bank 0 spill: %0d spill writes and %0d fills after %0d class 0 slots were freed", spills,
                     fills, 2 * SPILL_PAGES));
    end
    foreach (versions[index]) begin
      while (u_scoreboard.outstanding() > 24 || u_request.pending.size() > 2) begin
        @(posedge clk_core);
      end
      u_request.read_page(versions[index].page);
    end
    drain("bank 0 fill");
    write_register(REG_FLUSH_CYCLES, 32'd512);
    u_dram.b_latency = B_LATENCY;
  endtask

  task automatic test_spill();
    int pages[$];
    power_up();
    write_register(REG_FLUSH_CYCLES, 32'd200);
    // Free-list spill and fill in bank 3, with errors on both and on
    // live-count traffic
    u_dram.arm_b_error(u_dram.REGION_SPILL, u_dram.SLVERR, 1);
    u_dram.arm_r_error(u_dram.REGION_SPILL, u_dram.SLVERR, 1);
    u_dram.arm_b_error(u_dram.REGION_COUNT, u_dram.DECERR, 1);
    u_dram.arm_r_error(u_dram.REGION_COUNT, u_dram.SLVERR, 1);
    for (int index = 0; index < 250; index++) begin
      pages.push_back((index << 2) | 3);
      wait_stream_room(3);
      void'(write_page(pages[index], 512));
    end

    // Tiny tails with a long flush timer take only a few tail slots, so
    // nearly every freed body slot stays on the free list
    quiesce("spill set-up");
    write_register(REG_FLUSH_CYCLES, 32'd2000);
    foreach (pages[index]) begin
      wait_stream_room(3);
      void'(write_page(pages[index], 1 + $urandom_range(7)));
    end
    quiesce("spill");
    write_register(REG_FLUSH_CYCLES, 32'd200);
    for (int index = 0; index < 230; index++) begin
      wait_stream_room(3);
      void'(write_page(pages[index], 512));
    end
    quiesce("fill");
    note($sformatf("armed control errors left: %0d write, %0d read", u_dram.b_rules.size(), u_dram.r_rules.size()));
    u_dram.disarm();
    note($sformatf("control writes: %0d live-count, %0d spill; control reads: %0d live-count, %0d spill",
                   u_dram.aw_by_region[1], u_dram.aw_by_region[2], u_dram.ar_by_region[1], u_dram.ar_by_region[2]));
    if (u_dram.aw_by_region[u_dram.REGION_SPILL] == 0 || u_dram.ar_by_region[u_dram.REGION_SPILL] == 0) begin
      fail("250 freed 512 B slots in one bank caused no free-list spill and fill");
    end
    audit("spill and fill", 2, 24);
    bank_zero_spill();
  endtask



  // ====================================================================
  // workload: sustained writes with a tail on every page, reads splicing
  // ====================================================================

  bit workload_stop;

  function automatic int workload_length();
    int len;
    do begin
      len = 3500 + $urandom_range(595);
    end while (len % 512 == 0);
    return len;
  endfunction

  // Banks in turn, each over its own share of the working set
  task automatic workload_writer(int per_bank);
    int order[4][$];
    int position[4];
    int bank;
    for (int index = 0; index < 4; index++) begin
      for (int slot = 0; slot < per_bank; slot++) begin
        order[index].push_back(slot);
      end
      position[index] = 0;
    end
    bank = 0;
    while (!workload_stop) begin
      if (u_stream.queued() < 3) begin
        // New order at the start of each pass only, so every page of the
        // bank is written exactly once per pass
        if (position[bank] == 0) begin
          order[bank].shuffle();
        end
        void'(write_page((order[bank][position[bank]] << 2) | bank, workload_length()));
        position[bank] = (position[bank] + 1) % per_bank;
        bank = (bank + 1) % 4;
      end else begin
        @(posedge clk_core);
      end
    end
  endtask

  // Eight tags of each map set in turn, each on a map-table line of its
  // own and in bank order. With four ways every page misses the map cache
  // and evicts a dirty entry. The set order is shuffled every round.
  task automatic worst_order_writer(int sets);
    int order[$];
    for (int index = 0; index < sets; index++) begin
      order.push_back(index * (MAP_SETS / sets));
    end
    while (!workload_stop) begin
      order.shuffle();
      foreach (order[index]) begin
        for (int tag = 0; tag < 8; tag++) begin
          while (u_stream.queued() >= 3) begin
            @(posedge clk_core);
          end
          if (workload_stop) return;
          void'(write_page(page_in_set(order[index], tag, tag % 4), workload_length()));
        end
      end
    end
  endtask

  // Every 16th read is of the page written last, so one read is often
  // waiting at the map for a write in flight
  task automatic workload_reader(int per_bank);
    int count;
    count = 0;
    while (!workload_stop) begin
      if (u_request.pending.size() < 2 && u_scoreboard.outstanding() < 24 && u_stream.accepted_pages > 16) begin
        int page;
        if (count % 16 == 15 && u_stream.current != null) begin
          page = u_stream.current.page;
        end else begin
          page = ($urandom_range(per_bank - 1) << 2) | $urandom_range(3);
        end
        u_request.read_page(page);
        count++;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic wait_stream_held();
    longint start;
    start = core_cycle;
    do begin
      @(posedge clk_core);
    end while (!(s_axis_cmp_tvalid && !s_axis_cmp_tready) && core_cycle - start < 1000);
  endtask

  // The stream's rate counts 64 bytes for every beat, partial last beats
  // included, because the compressor's 48 GB/s is 0.75 beat a cycle
  function automatic real stream_gbps(longint beats, real ns);
    return 64.0 * real'(beats) / ns;
  endfunction

  // ====================================================================
  // dirty_evictions: new pages over a map cache full of dirty entries
  // ====================================================================

  // Pages 0 to 1,023 fill every way of every map set with a dirty entry.
  // Pages drawn once each from the rest of the page space then miss the
  // map cache, and each install evicts a dirty entry. The rate is measured
  // over all pages but the first 64, from the first beat of the 65th to the
  // last beat of the last.
  task automatic test_dirty_evictions();
    int          pages;
    real         min_gbps;
    bit          used[int];
    longint      beats_start;
    longint      bytes_start;
    longint      w_start;
    longint      mem_start;
    real         start_ns;
    real         gbps;
    real         w_use;
    page_version version;

    if (!$value$plusargs("pages=%d", pages)) pages = 320;
    if (!$value$plusargs("min_gbps=%f", min_gbps)) min_gbps = 48.0;
    power_up();

    for (int page = 0; page < MAP_SETS * 4; page++) begin
      wait_stream_room(2);
      void'(write_page(page, 64));
    end

    for (int index = 0; index < pages; index++) begin
      int page;
      do begin
        page = ((MAP_SETS * 4 + $urandom_range(PAGES - MAP_SETS * 4 - 1)) & ~3) | (index % 4);
      end while (used.exists(page));
      used[page] = 1;
      wait_stream_room(2);
      version = write_page(page, workload_length());
      if (index == 64) begin
        wait_accepted(version);
        start_ns    = $realtime;
        beats_start = u_stream.accepted_beats;
        bytes_start = u_stream.accepted_bytes;
        w_start     = u_dram.w_beats;
        mem_start   = mem_cycle;
      end
    end
    u_stream.wait_idle();

    gbps  = stream_gbps(u_stream.accepted_beats - beats_start, $realtime - start_ns);
    w_use = 100.0 * (u_dram.w_beats - w_start) / (mem_cycle - mem_start);
    note($sformatf("last %0d pages: %0d beats of %0d bytes in %0.0f ns, %0d map-table writes in all", pages - 64,
                   u_stream.accepted_beats - beats_start, u_stream.accepted_bytes - bytes_start,
                   $realtime - start_ns, u_dram.aw_by_region[u_dram.REGION_MAP]));
    $display("FIGURE write_gbps %0.2f", gbps);
    $display("FIGURE w_use_pct %0.1f", w_use);
    if (gbps < min_gbps) begin
      fail($sformatf("write rate %0.2f GB/s with a dirty eviction per page, bound %0.1f GB/s", gbps, min_gbps));
    end
    quiesce("dirty evictions");
    audit("dirty evictions", 2, 400);
  endtask

  task automatic test_workload();
    int     per_bank;
    real    warm_ns;
    real    window_ns;
    real    start_ns;
    real    end_ns;
    longint beats_start;
    longint beats_end;
    longint bytes_start;
    longint bytes_end;
    longint w_start;
    longint w_end;
    longint mem_start;
    longint mem_end;
    real    gbps;
    real    w_use;
    bit     round_window;
    bit     worst_order;
    int     round_pages;
    real    min_gbps;
    longint pages_start;
    longint map_fills_start;
    longint map_writes_start;

    if (!$value$plusargs("per_bank=%d", per_bank)) per_bank = 32;
    // +round_window measures from the end of the first round of the working
    // set to the end of the fourth, so first writes and their map misses
    // are counted, and fails below +min_gbps. +page_order=worst takes the
    // map cache's worst case, per_bank / 2 sets of eight pages.
    round_window = $test$plusargs("round_window");
    worst_order  = $test$plusargs("page_order=worst");
    round_pages  = 4 * per_bank;
    if (!$value$plusargs("min_gbps=%f", min_gbps)) min_gbps = 48.0;
    // The warm-up fills the staging rings and the page credits, about 60 KB
    // at the 13 GB/s by which the stream outruns the W channel
    if (!$value$plusargs("warm_ns=%f", warm_ns)) warm_ns = 6000.0 * core_period;
    if (!$value$plusargs("window_ns=%f", window_ns)) window_ns = (long_run ? 20000.0 : 8000.0) * core_period;
    power_up();
    workload_stop = 0;
    // +no_reads leaves the read side idle, to separate its effect on throughput
    if (worst_order) begin
      fork
        worst_order_writer(per_bank / 2);
      join_none
    end else begin
      fork
        workload_writer(per_bank);
      join_none
    end
    if (!$test$plusargs("no_reads")) begin
      fork
        workload_reader(per_bank);
      join_none
    end

    // Measured window after the warm-up. Both ends are placed in a cycle
    // where the block holds the stream, so its buffers are full at both
    // ends and the window does not count buffering as throughput.
    // In the round window both ends are the first beat of a round's first
    // page, so each end counts one beat.
    if (round_window) begin
      while (u_stream.accepted_pages <= round_pages) begin
        @(posedge clk_core);
      end
    end else begin
      #(warm_ns);
      wait_stream_held();
    end
    start_ns         = $realtime;
    beats_start      = u_stream.accepted_beats;
    bytes_start      = u_stream.accepted_bytes;
    w_start          = u_dram.w_beats;
    mem_start        = mem_cycle;
    pages_start      = u_stream.accepted_pages;
    map_fills_start  = u_dram.ar_by_region[u_dram.REGION_MAP];
    map_writes_start = u_dram.aw_by_region[u_dram.REGION_MAP];
    if (round_window) begin
      while (u_stream.accepted_pages <= 4 * round_pages) begin
        @(posedge clk_core);
      end
    end else begin
      #(window_ns);
      wait_stream_held();
    end
    end_ns    = $realtime;
    beats_end = u_stream.accepted_beats;
    bytes_end = u_stream.accepted_bytes;
    w_end     = u_dram.w_beats;
    mem_end   = mem_cycle;
    workload_stop = 1;

    gbps  = stream_gbps(beats_end - beats_start, end_ns - start_ns);
    w_use = 100.0 * (w_end - w_start) / (mem_end - mem_start);
    note($sformatf("window %0.0f ns: %0d beats of %0d bytes accepted, %0d W beats in %0d clk_mem cycles",
                   end_ns - start_ns, beats_end - beats_start, bytes_end - bytes_start, w_end - w_start,
                   mem_end - mem_start));
    $display("FIGURE write_gbps %0.2f", gbps);
    $display("FIGURE w_use_pct %0.1f", w_use);
    if (round_window) begin
      longint pages;
      longint map_fills;
      longint map_writes;
      pages      = u_stream.accepted_pages - pages_start;
      map_fills  = u_dram.ar_by_region[u_dram.REGION_MAP] - map_fills_start;
      map_writes = u_dram.aw_by_region[u_dram.REGION_MAP] - map_writes_start;
      note($sformatf("rounds 2 to 4: %0d pages, %0d map-table reads, %0d map-table writes", pages, map_fills,
                     map_writes));
      if (gbps < min_gbps) begin
        fail($sformatf("sustained write rate %0.2f GB/s from round 2 to round 4, bound %0.1f GB/s", gbps, min_gbps));
      end

    end
    core_cycles(2);
    quiesce("workload");
    audit("workload", 2);
  endtask

  initial begin
    logic [31:0] value;
    int          read_latency;

    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("mem_period_ns=%f", mem_period)) mem_period = core_period * 1.25;
    if (!$value$plusargs("tck_period_ns=%f", tck_period)) tck_period = core_period * 20.0;
    // Filling a bank takes 190,000 cycles at one map fill a page
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = ((test_name == "slot_exhaustion") ? 1.0e6 : 2.0e5) * core_period;
    end
    if ($test$plusargs("keep_going")) failure_limit = 1000000;
    long_run = $test$plusargs("long");
    void'($urandom(seed));
    mem_phase = mem_period * $urandom_range(999) / 1000.0;

    // +r_latency, +map_r_latency and +fast_b_latency change the short read
    // latency, the map-table read latency and the short write response
    void'($value$plusargs("r_latency=%d", fast_r_latency));
    void'($value$plusargs("fast_b_latency=%d", fast_b_latency));
    u_dram.r_latency = (test_name == "errors") ? fast_r_latency : R_LATENCY;
    if (test_name != "workload" && test_name != "overwrite_rate" && test_name != "overwrite_spread" &&
        test_name != "dirty_evictions") begin
      u_dram.map_r_latency = (test_name == "basic") ? BASIC_MAP_R_LATENCY : fast_r_latency;
      void'($value$plusargs("map_r_latency=%d", u_dram.map_r_latency));
    end
    // +read_latency sets one read latency for every region
    if ($value$plusargs("read_latency=%d", read_latency)) begin
      u_dram.r_latency     = read_latency;
      u_dram.map_r_latency = -1;
    end
    fast_init = (test_name != "workload" && test_name != "dirty_evictions");
    model = new($urandom);
    u_stream.model     = model;
    u_request.model    = model;
    u_scoreboard.model = model;
    started = 1;

    // Distinct versions must carry distinct data, or aliasing goes unseen
    begin
      page_version first;
      page_version second;
      first  = new(0, 64, 32'h1, 0, FRAME_GOOD);
      second = new(0, 64, 32'h2, 0, FRAME_GOOD);
      if (first.beat(0) == second.beat(0) || first.beat(0) == first.beat(1)) begin
        fail("page data generator gives equal beats for different seeds or beats");
      end
    end

    note($sformatf("seed %0d, clk_core %0.3f ns, clk_mem %0.3f ns, tck %0.3f ns",
                   seed, core_period, mem_period, tck_period));

    case (test_name)
      "basic":            test_basic();
      "workload":         test_workload();
      "hazards":          test_hazards();
      "errors":           test_errors();
      "resets":           test_resets();
      "evict_rate":       test_evict_rate();
      "overwrite_rate":   test_overwrite_rate();
      "overwrite_spread": test_overwrite_spread();
      "dirty_evictions":  test_dirty_evictions();
      "slot_exhaustion":  test_slot_exhaustion();
      "spill":            test_spill();
      "jtag":             test_jtag();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
