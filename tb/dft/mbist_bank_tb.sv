// ----------------------------------------------------------------------
// mbist_bank_tb.sv
// Memory BIST of the bank netlist
// ----------------------------------------------------------------------

module mbist_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD       = 1.0ns;
  localparam int      RESET_CYCLES = 16;
  localparam int      IDLE_CYCLES  = 32;
  localparam int      MACROS       = 8;

  // March C- on 256 words, solid then checkerboard background, plus the
  // compare pipeline drain and the register at the bank's run pin
  localparam int RUN_CYCLES  = 5124 + 1;
  localparam int RUN_LIMIT   = 2 * RUN_CYCLES;
  localparam int OPERATIONS  = 2 * 256 * 5;
  localparam int HOLD_CYCLES = 64;

  logic clk_core = 1'b0;
  logic rst_core_n;
  logic scan_mode;
  logic bist_run;
  logic bist_done;
  logic bist_fail;

  always #(PERIOD / 2) clk_core = ~clk_core;

  // ====================================================================
  // Design
  // ====================================================================

  // The top drives bist_run from its synchronizer on clk_core and holds
  // every functional input idle in the mbist mode
  cpk_bank dut (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .wr_valid           (1'b0),
    .wr_data            ('0),
    .wr_first           (1'b0),
    .wr_last            (1'b0),
    .wr_page            ('0),
    .wr_len             ('0),
    .wr_drop            (1'b0),
    .wr_row_credit      (),
    .wr_page_credit     (),
    .mem_aw_valid       (),
    .mem_aw_addr        (),
    .mem_aw_len         (),
    .mem_aw_credit      (1'b0),
    .mem_w_gnt          (1'b0),
    .mem_w_valid        (),
    .mem_w_data         (),
    .mem_w_strb         (),
    .mem_w_last         (),
    .mem_b_valid        (1'b0),
    .mem_b_resp         ('0),
    .mem_ar_valid       (),
    .mem_ar_addr        (),
    .mem_ar_len         (),
    .mem_ar_last        (),
    .mem_ar_null        (),
    .mem_ar_credit      (1'b0),
    .mem_cr_valid       (),
    .mem_cr_addr        (),
    .mem_cr_credit      (1'b0),
    .mem_r_valid        (1'b0),
    .mem_r_ctl_valid    (1'b0),
    .mem_r_data         ('0),
    .mem_r_resp         ('0),
    .mem_r_last         (1'b0),
    .mem_r_null         (1'b0),
    .rd_valid           (),
    .rd_skip            (),
    .rd_data            (),
    .rd_keep            (),
    .rd_last            (),
    .rd_user            (),
    .breq_valid         (1'b0),
    .breq_kind          ('0),
    .breq_page          ('0),
    .breq_entry         ('0),
    .map_valid          (),
    .map_kind           (),
    .map_page           (),
    .map_entry          (),
    .cfg_bank_id        (2'd2),
    .cfg_flush_cycles   (16'd512),
    .cfg_evt_commit     (),
    .cfg_evt_abort      (),
    .cfg_evt_read_error (),
    .cfg_evt_retry      (),
    .bist_run           (bist_run),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .scan_en            (1'b0),
    .scan_mode          (scan_mode),
    .scan_in            ('0),
    .scan_out           ()
  );

  // ====================================================================
  // Run
  // ====================================================================

  int errors = 0;
  int cycles;
  int fail_cycle = -1;

  task automatic error(string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  // Status is sampled on the falling edge, half a cycle after it changes.
  // The first difference of each phase is reported.
  task automatic check_status(int count, logic done, logic fail, string when);
    for (int index = 0; index < count; index++) begin
      @(negedge clk_core);
      if (bist_done !== done || bist_fail !== fail) begin
        error($sformatf("%s, cycle %0d: bist_done %b bist_fail %b, expected %b %b", when, index, bist_done,
                        bist_fail, done, fail));
        break;
      end
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_core_n = 1'b0;
    scan_mode  = 1'b0;
    bist_run   = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;

    check_status(IDLE_CYCLES, 1'b0, 1'b0, "idle after reset");

    // A request outside the mbist mode starts nothing
    bist_run = 1'b1;
    check_status(RUN_LIMIT, 1'b0, 1'b0, "run request with scan_mode 0");
    bist_run = 1'b0;
    check_status(IDLE_CYCLES, 1'b0, 1'b0, "request dropped");
    scan_mode = 1'b1;
    check_status(IDLE_CYCLES, 1'b0, 1'b0, "mbist mode, no request");

    // The run starts at the first rising edge that sees bist_run high and
    // takes RUN_CYCLES edges from there to the one that sets bist_done
    bist_run               = 1'b1;
    mbist_census::counting = 1'b1;
    cycles                 = 0;
    @(posedge clk_core);
    do begin
      @(negedge clk_core);
      if (bist_done !== 1'b1) begin
        cycles++;
      end
      if ($isunknown({bist_done, bist_fail})) begin
        error($sformatf("bist_done %b bist_fail %b in run cycle %0d", bist_done, bist_fail, cycles));
      end
      if (bist_fail === 1'b1 && fail_cycle < 0) begin
        fail_cycle = cycles;
        $display("bist_fail rose in run cycle %0d", cycles);
      end
    end while (bist_done !== 1'b1 && cycles < RUN_LIMIT);
    mbist_census::counting = 1'b0;

    $display("run cycles %0d (specification %0d), bist_done %b bist_fail %b", cycles, RUN_CYCLES, bist_done,
             bist_fail);
    if (bist_done !== 1'b1) begin
      error($sformatf("bist_done not set after %0d cycles", cycles));
    end else if (cycles != RUN_CYCLES) begin
      error($sformatf("run took %0d cycles, specification %0d", cycles, RUN_CYCLES));
    end
    if (bist_fail !== 1'b0) begin
      error("bist_fail set at the end of the run");
    end

    // Done and the verdict hold while the request stays high
    check_status(HOLD_CYCLES, 1'b1, 1'b0, "after the run");

    if (mbist_census::macros.size() != MACROS) begin
      error($sformatf("%0d macros in the netlist, expected %0d", mbist_census::macros.size(), MACROS));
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
