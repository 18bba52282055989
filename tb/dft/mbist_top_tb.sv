// ----------------------------------------------------------------------
// mbist_top_tb.sv
// TAP instructions and memory BIST of the top netlist
// ----------------------------------------------------------------------

module mbist_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_PERIOD = 1.0ns;
  localparam realtime MEM_PERIOD  = 1.25ns;
  localparam realtime TCK_PERIOD  = 20.0ns;
  localparam realtime RESET_TIME  = 40.0ns;

  localparam logic [31:0] IDCODE     = 32'h0C9A_0001;
  localparam logic [4:0]  ALL_DONE   = 5'b11111;
  localparam logic [7:0]  BYPASS_IR  = 8'h5F;
  localparam logic [31:0] BYPASS_IN  = 32'hB38E_4D1B;
  localparam int          MACROS     = 36;
  localparam int          OPERATIONS = 2 * 256 * 5;
  localparam int          RUN_CYCLES = 5124;
  localparam int          POLL_IDLE  = 20;
  localparam realtime     RUN_LIMIT  = 4 * RUN_CYCLES * CORE_PERIOD;
  localparam int          MODE_WAIT  = int'(1.25 * RUN_CYCLES * CORE_PERIOD / TCK_PERIOD);

  logic clk_core = 1'b0;
  logic clk_mem  = 1'b0;
  logic tck      = 1'b0;
  logic rst_core_n;
  logic rst_mem_n;
  logic trst_n;
  logic test_mode;
  logic tms;
  logic tdi;
  logic tdo;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(MEM_PERIOD / 2) clk_mem = ~clk_mem;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // ====================================================================
  // Design
  // ====================================================================

  // Both functional clocks run, scan_en is 0, and the stream, request
  // and DRAM ports are idle
  terek_cpk dut (
    .clk_core          (clk_core),
    .clk_mem           (clk_mem),
    .tck               (tck),
    .rst_core_n        (rst_core_n),
    .rst_mem_n         (rst_mem_n),
    .trst_n            (trst_n),
    .s_axis_cmp_tdata  ('0),
    .s_axis_cmp_tkeep  ('0),
    .s_axis_cmp_tlast  (1'b0),
    .s_axis_cmp_tuser  ('0),
    .s_axis_cmp_tvalid (1'b0),
    .s_axis_cmp_tready (),
    .m_axis_rd_tdata   (),
    .m_axis_rd_tkeep   (),
    .m_axis_rd_tlast   (),
    .m_axis_rd_tuser   (),
    .m_axis_rd_tvalid  (),
    .m_axis_rd_tready  (1'b1),
    .req_valid         (1'b0),
    .req_data          ('0),
    .req_ready         (),
    .m_axi_awid        (),
    .m_axi_awaddr      (),
    .m_axi_awlen       (),
    .m_axi_awsize      (),
    .m_axi_awburst     (),
    .m_axi_awvalid     (),
    .m_axi_awready     (1'b0),
    .m_axi_wdata       (),
    .m_axi_wstrb       (),
    .m_axi_wlast       (),
    .m_axi_wvalid      (),
    .m_axi_wready      (1'b0),
    .m_axi_bid         ('0),
    .m_axi_bresp       ('0),
    .m_axi_bvalid      (1'b0),
    .m_axi_bready      (),
    .m_axi_arid        (),
    .m_axi_araddr      (),
    .m_axi_arlen       (),
    .m_axi_arsize      (),
    .m_axi_arburst     (),
    .m_axi_arvalid     (),
    .m_axi_arready     (1'b0),
    .m_axi_rid         ('0),
    .m_axi_rdata       ('0),
    .m_axi_rresp       ('0),
    .m_axi_rlast       (1'b0),
    .m_axi_rvalid      (1'b0),
    .m_axi_rready      (),
    .scan_en           (1'b0),
    .test_mode         (test_mode),
    .scan_in           ('0),
    .scan_out          (),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo)
  );

  mbist_jtag jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // ====================================================================
  // Run
  // ====================================================================

  int errors = 0;

  task automatic error(string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  task automatic check_tdo();
    if (jtag.unknown_tdo != 0 || jtag.bad_ir_capture != 0) begin
      error($sformatf("tdo unknown in %0d bits, %0d instruction captures not ending in 01", jtag.unknown_tdo,
                      jtag.bad_ir_capture));
    end
  endtask

  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle++;
  end

  logic [31:0] idcode;
  logic [3:0]  code;
  logic [31:0] bypass_out;
  logic [4:0]  done;
  logic [4:0]  fail;
  longint      start_cycle;
  int          polls;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_core_n = 1'b0;
    rst_mem_n  = 1'b0;
    trst_n     = 1'b0;
    test_mode  = 1'b0;
    #(RESET_TIME);
    @(negedge clk_mem);
    rst_mem_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;

    // Test-Logic-Reset selects IDCODE, so the first data scan reads it
    jtag.reset_state();
    jtag.scan(1'b0, 32, '0, idcode);
    $display("idcode after reset %h", idcode);
    if (idcode !== IDCODE) begin
      error($sformatf("IDCODE after reset %h, expected %h", idcode, IDCODE));
    end
    jtag.read_idcode(idcode);
    $display("idcode %h", idcode);
    if (idcode !== IDCODE) begin
      error($sformatf("IDCODE %h, expected %h", idcode, IDCODE));
    end

    // BYPASS on 0xF and on an unused code
    for (int index = 0; index < 2; index++) begin
      code = BYPASS_IR[4*index +: 4];
      jtag.shift_data(code, BYPASS_IN, bypass_out);
      $display("bypass ir %h: in %h out %h, expected %h", code, BYPASS_IN, bypass_out, {BYPASS_IN[30:0], 1'b0});
      if (bypass_out !== {BYPASS_IN[30:0], 1'b0}) begin
        error($sformatf("IR %h is not a one-bit register that captures 0", code));
      end
    end

    if ($test$plusargs("tap_only")) begin
      check_tdo();
      if (errors != 0) begin
        $fatal(1, "TAP FAIL, %0d errors", errors);
      end
      $display("TAP PASS");
      $finish;
    end

    jtag.read_status(done, fail);
    $display("status before the run: done %b fail %b", done, fail);
    if (done !== 5'b0 || fail !== 5'b0) begin
      error("status not clear before the run");
    end

    // A request in the func mode starts nothing
    jtag.write_run(1'b1);
    jtag.idle(MODE_WAIT);
    jtag.read_status(done, fail);
    $display("status after a request with test_mode 0: done %b fail %b", done, fail);
    if (done !== 5'b0 || fail !== 5'b0) begin
      error("a controller ran with test_mode 0");
    end
    jtag.write_run(1'b0);

    // The mbist mode. Counting starts before the run request can reach
    // the controllers.
    @(negedge clk_core);
    test_mode              = 1'b1;
    mbist_census::counting = 1'b1;
    jtag.write_run(1'b1);
    start_cycle = core_cycle;
    polls       = 0;
    do begin
      jtag.idle(POLL_IDLE);
      jtag.read_status(done, fail);
      polls++;
    end while (done !== ALL_DONE && (core_cycle - start_cycle) * CORE_PERIOD < RUN_LIMIT);
    mbist_census::counting = 1'b0;

    $display("status done %b fail %b", done, fail);
    $display("run seen done within %0d clk_core cycles of the request, %0d polls (run %0d cycles)",
             core_cycle - start_cycle, polls, RUN_CYCLES);
    if (done !== ALL_DONE) begin
      error("not every controller reported done");
    end
    if (fail !== 5'b0) begin
      error($sformatf("controllers reporting a failure: %b (bit 0 map, bit 1 + b bank b)", fail));
    end

    // Dropping the request keeps the verdict
    jtag.write_run(1'b0);
    jtag.read_status(done, fail);
    if (done !== ALL_DONE || fail !== 5'b0) begin
      error($sformatf("status after the request fell: done %b fail %b", done, fail));
    end

    check_tdo();
    if (mbist_census::macros.size() != MACROS) begin
      error($sformatf("%0d macros in the netlists, expected %0d", mbist_census::macros.size(), MACROS));
    end
    if (mbist_census::report(OPERATIONS, OPERATIONS) != 0) begin
      error("macro accesses differ from March C-");
    end

    if (errors != 0) begin
      $fatal(1, "MBIST FAIL, %0d errors", errors);
    end
    $display("MBIST PASS");
    $finish;
  end

endmodule
