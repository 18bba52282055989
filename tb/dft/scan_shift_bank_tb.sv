// ----------------------------------------------------------------------
// scan_shift_bank_tb.sv
// Scan shift through the bank netlist
// ----------------------------------------------------------------------

module scan_shift_bank_tb;

  logic       clock;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  scan_shift_driver #(
    .CHAINS             (2),
    .FIRST              (0)
  ) driver (
    .clock              (clock),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Functional inputs held low and the bank held in reset
  cpk_bank dut (
    .clk_core           (clock),
    .rst_core_n         (1'b0),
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
    .cfg_bank_id        ('0),
    .cfg_flush_cycles   ('0),
    .cfg_evt_commit     (),
    .cfg_evt_abort      (),
    .cfg_evt_read_error (),
    .cfg_evt_retry      (),
    .bist_run           (1'b0),
    .bist_done          (),
    .bist_fail          (),
    .scan_en            (1'b1),
    .scan_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

endmodule
