// ----------------------------------------------------------------------
// xcheck_bank_tb.sv
// Known control outputs after reset, bank alone
// ----------------------------------------------------------------------

module xcheck_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cpk_pkg::*;

  localparam realtime PERIOD       = 1.0ns;
  localparam int      RESET_CYCLES = 16;
  localparam int      IDLE_CYCLES  = 400;

  logic clk_core = 1'b0;
  logic rst_core_n;

  always #(PERIOD / 2) clk_core = ~clk_core;

  // ====================================================================
  // Design
  // ====================================================================

  logic                 wr_row_credit;
  logic                 wr_page_credit;
  logic                 mem_aw_valid;
  logic [ADDR_BITS-1:0] mem_aw_addr;
  logic [1:0]           mem_aw_len;
  logic                 mem_w_valid;
  logic [DATA_BITS-1:0] mem_w_data;
  logic [STRB_BITS-1:0] mem_w_strb;
  logic                 mem_w_last;
  logic                 mem_ar_valid;
  logic [ADDR_BITS-1:0] mem_ar_addr;
  logic [1:0]           mem_ar_len;
  logic                 mem_ar_last;
  logic                 mem_ar_null;
  logic                 mem_cr_valid;
  logic [ADDR_BITS-1:0] mem_cr_addr;
  logic                 rd_valid;
  logic                 rd_skip;
  logic [DATA_BITS-1:0] rd_data;
  logic [STRB_BITS-1:0] rd_keep;
  logic                 rd_last;
  logic [USER_BITS-1:0] rd_user;
  logic                 map_valid;
  logic                 map_kind;
  logic [PAGE_BITS-1:0] map_page;
  map_entry_t           map_entry;
  logic                 cfg_evt_commit;
  logic                 cfg_evt_abort;
  logic                 cfg_evt_read_error;
  logic                 cfg_evt_retry;
  logic                 bist_done;
  logic                 bist_fail;
  logic [1:0]           scan_out;

  // Inputs idle, with the flush timer at its reset value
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
    .wr_row_credit      (wr_row_credit),
    .wr_page_credit     (wr_page_credit),
    .mem_aw_valid       (mem_aw_valid),
    .mem_aw_addr        (mem_aw_addr),
    .mem_aw_len         (mem_aw_len),
    .mem_aw_credit      (1'b0),
    .mem_w_gnt          (1'b0),
    .mem_w_valid        (mem_w_valid),
    .mem_w_data         (mem_w_data),
    .mem_w_strb         (mem_w_strb),
    .mem_w_last         (mem_w_last),
    .mem_b_valid        (1'b0),
    .mem_b_resp         ('0),
    .mem_ar_valid       (mem_ar_valid),
    .mem_ar_addr        (mem_ar_addr),
    .mem_ar_len         (mem_ar_len),
    .mem_ar_last        (mem_ar_last),
    .mem_ar_null        (mem_ar_null),
    .mem_ar_credit      (1'b0),
    .mem_cr_valid       (mem_cr_valid),
    .mem_cr_addr        (mem_cr_addr),
    .mem_cr_credit      (1'b0),
    .mem_r_valid        (1'b0),
    .mem_r_ctl_valid    (1'b0),
    .mem_r_data         ('0),
    .mem_r_resp         ('0),
    .mem_r_last         (1'b0),
    .mem_r_null         (1'b0),
    .rd_valid           (rd_valid),
    .rd_skip            (rd_skip),
    .rd_data            (rd_data),
    .rd_keep            (rd_keep),
    .rd_last            (rd_last),
    .rd_user            (rd_user),
    .breq_valid         (1'b0),
    .breq_kind          ('0),
    .breq_page          ('0),
    .breq_entry         ('0),
    .map_valid          (map_valid),
    .map_kind           (map_kind),
    .map_page           (map_page),
    .map_entry          (map_entry),
    .cfg_bank_id        (2'd1),
    .cfg_flush_cycles   (16'(FLUSH_CYCLES_RESET)),
    .cfg_evt_commit     (cfg_evt_commit),
    .cfg_evt_abort      (cfg_evt_abort),
    .cfg_evt_read_error (cfg_evt_read_error),
    .cfg_evt_retry      (cfg_evt_retry),
    .bist_run           (1'b0),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // ====================================================================
  // Output checks
  // ====================================================================

  xcheck_monitor monitor ();

  bit checking = 1'b0;
  int cycle    = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      cycle++;

      // Control outputs. scan_out is defined only in test mode, which the
      // scan shift check covers, so it is not judged here.
      monitor.sample("wr_row_credit", $isunknown(wr_row_credit), cycle);
      monitor.sample("wr_page_credit", $isunknown(wr_page_credit), cycle);
      monitor.sample("mem_aw_valid", $isunknown(mem_aw_valid), cycle);
      monitor.sample("mem_w_valid", $isunknown(mem_w_valid), cycle);
      monitor.sample("mem_ar_valid", $isunknown(mem_ar_valid), cycle);
      monitor.sample("mem_cr_valid", $isunknown(mem_cr_valid), cycle);
      monitor.sample("rd_valid", $isunknown(rd_valid), cycle);
      monitor.sample("rd_skip", $isunknown(rd_skip), cycle);
      monitor.sample("map_valid", $isunknown(map_valid), cycle);
      monitor.sample("cfg_evt_commit", $isunknown(cfg_evt_commit), cycle);
      monitor.sample("cfg_evt_abort", $isunknown(cfg_evt_abort), cycle);
      monitor.sample("cfg_evt_read_error", $isunknown(cfg_evt_read_error), cycle);
      monitor.sample("cfg_evt_retry", $isunknown(cfg_evt_retry), cycle);
      monitor.sample("bist_done", $isunknown(bist_done), cycle);
      monitor.sample("bist_fail", $isunknown(bist_fail), cycle);

      // Data outputs while their valid is 1
      if (mem_aw_valid === 1'b1) begin
        monitor.sample("mem_aw payload", $isunknown({mem_aw_addr, mem_aw_len}), cycle);
      end
      if (mem_w_valid === 1'b1) begin
        monitor.sample("mem_w_data", monitor.unknown_bytes(mem_w_data, mem_w_strb), cycle);
        monitor.sample("mem_w control", $isunknown({mem_w_strb, mem_w_last}), cycle);
      end
      if (mem_ar_valid === 1'b1) begin
        monitor.sample("mem_ar payload", $isunknown({mem_ar_addr, mem_ar_len, mem_ar_last, mem_ar_null}), cycle);
      end
      if (mem_cr_valid === 1'b1) begin
        monitor.sample("mem_cr_addr", $isunknown(mem_cr_addr), cycle);
      end
      if (rd_valid === 1'b1) begin
        monitor.sample("rd_data", monitor.unknown_bytes(rd_data, rd_keep), cycle);
        monitor.sample("rd control", $isunknown({rd_keep, rd_last, rd_user}), cycle);
      end
      if (map_valid === 1'b1) begin
        monitor.sample("map payload", $isunknown({map_kind, map_page, map_entry}), cycle);
      end
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  int failures;

  initial begin
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    checking   = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk_core);

    checking = 1'b0;
    $display("cycles checked: %0d", cycle);
    failures = monitor.report();
    if (failures != 0) begin
      $fatal(1, "XCHECK FAIL");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
