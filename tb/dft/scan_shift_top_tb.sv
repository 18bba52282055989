// ----------------------------------------------------------------------
// scan_shift_top_tb.sv
// Scan shift through the top netlist and its banks
// ----------------------------------------------------------------------

module scan_shift_top_tb;

  logic       clock;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  scan_shift_driver #(
    .CHAINS (10),
    .FIRST  (0)
  ) driver (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both core and memory chains shift on the one test clock. The TAP is
  // held in reset, and functional inputs are held low.
  terek_cpk dut (
    .clk_core          (clock),
    .clk_mem           (clock),
    .tck               (1'b0),
    .rst_core_n        (1'b0),
    .rst_mem_n         (1'b0),
    .trst_n            (1'b0),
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
    .m_axis_rd_tready  (1'b0),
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
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .tms               (1'b0),
    .tdi               (1'b0),
    .tdo               ()
  );

endmodule
