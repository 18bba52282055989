// ----------------------------------------------------------------------
// xcheck_top_tb.sv
// Known control outputs after reset, top level
// ----------------------------------------------------------------------

module xcheck_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cpk_pkg::*;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  localparam realtime CORE_PERIOD = 1.0ns;
  localparam realtime MEM_PERIOD  = 1.25ns;
  localparam realtime TCK_PERIOD  = 20.0ns;

  // Minimum reset lengths of the specification, counted on both clocks
  // at once. The TAP reset is released with them, after one tck period.
  localparam int RESET_CYCLES = 16;

  localparam int IDLE_CYCLES    = 400;
  localparam int INIT_TIMEOUT   = 40000;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int HANDSHAKE_TIMEOUT = 2000;

  logic clk_core = 1'b0;
  logic clk_mem  = 1'b0;
  logic tck      = 1'b0;
  logic rst_core_n;
  logic rst_mem_n;
  logic trst_n;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(MEM_PERIOD / 2) clk_mem = ~clk_mem;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // ====================================================================
  // Design
  // ====================================================================

  logic [DATA_BITS-1:0] s_axis_cmp_tdata;
  logic                 s_axis_cmp_tlast;
  logic [USER_BITS-1:0] s_axis_cmp_tuser;
  logic                 s_axis_cmp_tvalid;
  logic                 s_axis_cmp_tready;
  logic [DATA_BITS-1:0] m_axis_rd_tdata;
  logic [STRB_BITS-1:0] m_axis_rd_tkeep;
  logic                 m_axis_rd_tlast;
  logic [USER_BITS-1:0] m_axis_rd_tuser;
  logic                 m_axis_rd_tvalid;
  logic                 m_axis_rd_tready;
  logic                 req_valid;
  logic [63:0]          req_data;
  logic                 req_ready;

  logic [3:0]           awid;
  logic [ADDR_BITS-1:0] awaddr;
  logic [7:0]           awlen;
  logic [2:0]           awsize;
  logic [1:0]           awburst;
  logic                 awvalid;
  logic                 awready;
  logic [DATA_BITS-1:0] wdata;
  logic [STRB_BITS-1:0] wstrb;
  logic                 wlast;
  logic                 wvalid;
  logic                 wready;
  logic [3:0]           bid;
  logic                 bvalid;
  logic                 bready;
  logic [3:0]           arid;
  logic [ADDR_BITS-1:0] araddr;
  logic [7:0]           arlen;
  logic [2:0]           arsize;
  logic [1:0]           arburst;
  logic                 arvalid;
  logic                 arready;
  logic [3:0]           rid;
  logic                 rlast;
  logic                 rvalid;
  logic                 rready;
  logic [9:0]           scan_out;
  logic                 tdo;

  terek_cpk dut (
    .clk_core          (clk_core),
    .clk_mem           (clk_mem),
    .tck               (tck),
    .rst_core_n        (rst_core_n),
    .rst_mem_n         (rst_mem_n),
    .trst_n            (trst_n),
    .s_axis_cmp_tdata  (s_axis_cmp_tdata),
    .s_axis_cmp_tkeep  ('1),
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
    .m_axi_awid        (awid),
    .m_axi_awaddr      (awaddr),
    .m_axi_awlen       (awlen),
    .m_axi_awsize      (awsize),
    .m_axi_awburst     (awburst),
    .m_axi_awvalid     (awvalid),
    .m_axi_awready     (awready),
    .m_axi_wdata       (wdata),
    .m_axi_wstrb       (wstrb),
    .m_axi_wlast       (wlast),
    .m_axi_wvalid      (wvalid),
    .m_axi_wready      (wready),
    .m_axi_bid         (bid),
    .m_axi_bresp       (RESP_OKAY),
    .m_axi_bvalid      (bvalid),
    .m_axi_bready      (bready),
    .m_axi_arid        (arid),
    .m_axi_araddr      (araddr),
    .m_axi_arlen       (arlen),
    .m_axi_arsize      (arsize),
    .m_axi_arburst     (arburst),
    .m_axi_arvalid     (arvalid),
    .m_axi_arready     (arready),
    .m_axi_rid         (rid),
    .m_axi_rdata       ('0),
    .m_axi_rresp       (RESP_OKAY),
    .m_axi_rlast       (rlast),
    .m_axi_rvalid      (rvalid),
    .m_axi_rready      (rready),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out),
    .tms               (1'b1),
    .tdi               (1'b0),
    .tdo               (tdo)
  );

  // ====================================================================
  // DRAM responder
  // ====================================================================

  // Every write is answered OKAY in order and every read returns zero
  // data, as from a cleared memory. Pointers and queues are kept in the
  // testbench, so that the design alone decides what is unknown.
  logic [3:0] write_ids [$];
  logic [3:0] response_ids [$];
  logic [3:0] read_ids [$];
  int         read_beats [$];
  int         beats_left;

  always @(posedge clk_mem) begin
    if (!rst_mem_n) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      bvalid  <= 1'b0;
      bid     <= '0;
      rvalid  <= 1'b0;
      rid     <= '0;
      rlast   <= 1'b0;
      write_ids.delete();
      response_ids.delete();
      read_ids.delete();
      read_beats.delete();
    end else begin
      awready <= 1'b1;
      wready  <= 1'b1;
      arready <= 1'b1;

      if (awvalid === 1'b1 && awready) begin
        write_ids.push_back(awid);
      end
      if (wvalid === 1'b1 && wready && wlast === 1'b1 && write_ids.size() != 0) begin
        response_ids.push_back(write_ids.pop_front());
      end
      if (arvalid === 1'b1 && arready) begin
        read_ids.push_back(arid);
        read_beats.push_back(int'(arlen) + 1);
      end

      // Write responses
      if (!bvalid || bready === 1'b1) begin
        bvalid <= response_ids.size() != 0;
        if (response_ids.size() != 0) begin
          bid <= response_ids.pop_front();
        end
      end

      // Read data
      if (!rvalid || rready === 1'b1) begin
        if (rvalid && !rlast) begin
          beats_left = beats_left - 1;
          rlast      <= beats_left == 1;
        end else if (read_ids.size() != 0) begin
          rvalid     <= 1'b1;
          rid        <= read_ids.pop_front();
          beats_left = read_beats.pop_front();
          rlast      <= beats_left == 1;
        end else begin
          rvalid <= 1'b0;
        end
      end
    end
  end

  // ====================================================================
  // Output checks
  // ====================================================================

  // Data outputs are judged only while their valid is 1. Every other
  // output must be known in every cycle after reset, but scan_out, which
  // is defined only in test mode and judged by the scan shift check.
  xcheck_monitor monitor ();

  bit checking = 1'b0;
  int core_cycle = 0;
  int mem_cycle  = 0;
  int tck_cycle  = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      core_cycle++;
      monitor.sample("s_axis_cmp_tready", $isunknown(s_axis_cmp_tready), core_cycle);
      monitor.sample("req_ready", $isunknown(req_ready), core_cycle);
      monitor.sample("m_axis_rd_tvalid", $isunknown(m_axis_rd_tvalid), core_cycle);
      if (m_axis_rd_tvalid === 1'b1) begin
        monitor.sample("m_axis_rd_tdata", monitor.unknown_bytes(m_axis_rd_tdata, m_axis_rd_tkeep), core_cycle);
        monitor.sample("m_axis_rd_tkeep", $isunknown(m_axis_rd_tkeep), core_cycle);
        monitor.sample("m_axis_rd_tlast", $isunknown(m_axis_rd_tlast), core_cycle);
        monitor.sample("m_axis_rd_tuser", $isunknown(m_axis_rd_tuser), core_cycle);
      end
    end
  end

  always @(negedge clk_mem) begin
    if (checking) begin
      mem_cycle++;
      monitor.sample("m_axi_awvalid", $isunknown(awvalid), mem_cycle);
      monitor.sample("m_axi_wvalid", $isunknown(wvalid), mem_cycle);
      monitor.sample("m_axi_bready", $isunknown(bready), mem_cycle);
      monitor.sample("m_axi_arvalid", $isunknown(arvalid), mem_cycle);
      monitor.sample("m_axi_rready", $isunknown(rready), mem_cycle);
      if (awvalid === 1'b1) begin
        monitor.sample("m_axi_aw payload", $isunknown({awid, awaddr, awlen, awsize, awburst}), mem_cycle);
      end
      if (wvalid === 1'b1) begin
        monitor.sample("m_axi_wdata", monitor.unknown_bytes(wdata, wstrb), mem_cycle);
        monitor.sample("m_axi_w control", $isunknown({wstrb, wlast}), mem_cycle);
      end
      if (arvalid === 1'b1) begin
        monitor.sample("m_axi_ar payload", $isunknown({arid, araddr, arlen, arsize, arburst}), mem_cycle);
      end
    end
  end

  always @(posedge tck) begin
    if (checking) begin
      tck_cycle++;
      monitor.sample("tdo", $isunknown(tdo), tck_cycle);
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  // Handshakes give up after HANDSHAKE_TIMEOUT cycles, so that a stuck
  // design ends the run with its counts instead of hanging it
  task automatic send_request(logic [63:0] packet);
    int waited;
    @(negedge clk_core);
    req_valid = 1'b1;
    req_data  = packet;
    waited    = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (req_ready !== 1'b1 && waited < HANDSHAKE_TIMEOUT);
    if (req_ready !== 1'b1) begin
      $error("request %h not accepted", packet);
    end
    @(negedge clk_core);
    req_valid = 1'b0;
    req_data  = '0;
  endtask

  task automatic send_page(int page, int length);
    int waited;
    int page_beats;
    page_beats = (length + 63) / 64;
    for (int beat = 0; beat < page_beats; beat++) begin
      @(negedge clk_core);
      s_axis_cmp_tvalid = 1'b1;
      s_axis_cmp_tdata  = {16{$urandom()}};
      s_axis_cmp_tlast  = beat == page_beats - 1;
      s_axis_cmp_tuser  = beat == 0 ? {1'b1, 1'b0, 14'(page), 3'd0, 13'(length)} : '0;
      waited = 0;
      do begin
        @(posedge clk_core);
        waited++;
      end while (s_axis_cmp_tready !== 1'b1 && waited < HANDSHAKE_TIMEOUT);
      if (s_axis_cmp_tready !== 1'b1) begin
        $error("beat %0d of page %0d not accepted", beat, page);
      end
    end
    @(negedge clk_core);
    s_axis_cmp_tvalid = 1'b0;
    s_axis_cmp_tlast  = 1'b0;
    s_axis_cmp_tuser  = '0;
  endtask

  int failures;
  int init_wait;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    s_axis_cmp_tdata  = '0;
    s_axis_cmp_tlast  = 1'b0;
    s_axis_cmp_tuser  = '0;
    s_axis_cmp_tvalid = 1'b0;
    m_axis_rd_tready  = 1'b1;
    req_valid         = 1'b0;
    req_data          = '0;

    // All three resets together, each for its minimum length
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    trst_n     = 1'b0;
    fork
      repeat (RESET_CYCLES) @(posedge clk_core);
      repeat (RESET_CYCLES) @(posedge clk_mem);
    join
    @(negedge clk_mem);
    rst_core_n = 1'b1;
    rst_mem_n  = 1'b1;
    trst_n     = 1'b1;
    checking   = 1'b1;
    $display("reset released at %0t", $time);

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // Map initialisation, then a short burst of traffic
    if ($test$plusargs("idle_only")) begin
      finish_run();
    end
    init_wait = 0;
    while (req_ready !== 1'b1 && init_wait < INIT_TIMEOUT) begin
      @(posedge clk_core);
      init_wait++;
    end
    if (req_ready !== 1'b1) begin
      $error("request port not ready %0d cycles after reset", IDLE_CYCLES + init_wait);
    end
    $display("ready after %0d cycles", IDLE_CYCLES + init_wait);

    send_request({2'd2, 6'h00, 56'd0});
    send_page(5, 200);
    send_page(6, 1000);
    send_request({2'd1, 6'h02, 24'd0, 32'h1234_5678});
    send_request({2'd0, 48'd0, 14'd5});
    send_request({2'd0, 48'd0, 14'd9});
    send_request({2'd2, 6'h0D, 56'd0});
    repeat (TRAFFIC_CYCLES) @(posedge clk_core);
    finish_run();
  end

  // Transfers seen, as evidence that the traffic ran
  int read_beats_seen  = 0;
  int write_bursts_seen = 0;
  int read_bursts_seen  = 0;

  always @(posedge clk_core) begin
    if (checking && m_axis_rd_tvalid === 1'b1 && m_axis_rd_tready) begin
      read_beats_seen++;
    end
  end

  always @(posedge clk_mem) begin
    if (checking && awvalid === 1'b1 && awready) begin
      write_bursts_seen++;
    end
    if (checking && arvalid === 1'b1 && arready) begin
      read_bursts_seen++;
    end
  end

  task automatic finish_run();
    checking = 1'b0;
    $display("cycles checked: clk_core %0d, clk_mem %0d, tck %0d", core_cycle, mem_cycle, tck_cycle);
    $display("transfers: read stream beats %0d, DRAM write bursts %0d, DRAM read bursts %0d",
             read_beats_seen, write_bursts_seen, read_bursts_seen);
    failures = monitor.report();
    if (failures != 0) begin
      $fatal(1, "XCHECK FAIL");
    end
    $display("XCHECK PASS");
    $finish;
  endtask

endmodule
