# ----------------------------------------------------------------------
# terek_cpk.sdc
# Top-level constraints, shared by the three modes
# ----------------------------------------------------------------------

# Units are ps and fF. The including file sets sdc_mode to func, shift
# or mbist before sourcing this one.
if {![info exists sdc_mode]} {
  set sdc_mode func
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set core_period 10000
  set mem_period  10000
} else {
  set core_period 1000
  set mem_period  1250
}
set tck_period 20000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mem  -period $mem_period  [get_ports clk_mem]
create_clock -name tck      -period $tck_period  [get_ports tck]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_mem]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_mem tck}]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

if {$sdc_mode eq "func"} {
  # Functional mode: BIST muxes and scan enable are off
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$sdc_mode eq "shift"} {
  # Scan shift: chains are enabled at the shift clock
  set_case_analysis 1 [get_ports {test_mode scan_en}]
} else {
  # Memory BIST: BIST muxes on, functional clocks
  set_case_analysis 1 [get_ports test_mode]
  # Memory BIST: no shift
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so their delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk_core]
set mem_ref  [at_mean_arrival clk_mem]
set tck_ref  [at_mean_arrival tck]

if {$sdc_mode eq "shift"} {
  set cmp_budget  [expr {0.4 * $core_period}]
  set req_budget  [expr {0.4 * $core_period}]
  set rd_budget   [expr {0.4 * $core_period}]
  set axi_budget  [expr {0.4 * $mem_period}]
} else {
  set cmp_budget  400
  set req_budget  500
  set rd_budget   450
  set axi_budget  560
}
set core_scan_budget [expr {0.4 * $core_period}]
set mem_scan_budget  [expr {0.4 * $mem_period}]
set jtag_budget      [expr {0.4 * $tck_period}]

# Compressor stream
set cmp_inputs [get_ports {s_axis_cmp_tdata* s_axis_cmp_tkeep* s_axis_cmp_tlast s_axis_cmp_tuser* s_axis_cmp_tvalid}]
set_input_delay  {*}$core_ref -max $cmp_budget $cmp_inputs
set_input_delay  {*}$core_ref -min 0           $cmp_inputs
set_output_delay {*}$core_ref -max $cmp_budget [get_ports s_axis_cmp_tready]
set_output_delay {*}$core_ref -min 0           [get_ports s_axis_cmp_tready]

# Read stream
set rd_outputs [get_ports {m_axis_rd_tdata* m_axis_rd_tkeep* m_axis_rd_tlast m_axis_rd_tuser* m_axis_rd_tvalid}]
set_input_delay  {*}$core_ref -max $rd_budget [get_ports m_axis_rd_tready]
set_input_delay  {*}$core_ref -min 0          [get_ports m_axis_rd_tready]
set_output_delay {*}$core_ref -max $rd_budget $rd_outputs
set_output_delay {*}$core_ref -min 0          $rd_outputs

# Request port
set req_inputs [get_ports {req_valid req_data*}]
set_input_delay  {*}$core_ref -max $req_budget $req_inputs
set_input_delay  {*}$core_ref -min 0           $req_inputs
set_output_delay {*}$core_ref -max $req_budget [get_ports req_ready]
set_output_delay {*}$core_ref -min 0           [get_ports req_ready]

# DRAM port
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready}]
set_input_delay  {*}$mem_ref -max $axi_budget $axi_inputs
set_input_delay  {*}$mem_ref -min 0           $axi_inputs
set_output_delay {*}$mem_ref -max $axi_budget $axi_outputs
set_output_delay {*}$mem_ref -min 0           $axi_outputs

# Scan, by the clock of each chain
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core_ref -max $core_scan_budget $core_scan_in
set_input_delay  {*}$core_ref -min 0                 $core_scan_in
set_output_delay {*}$core_ref -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_ref -min 0                 $core_scan_out
set_input_delay  {*}$mem_ref  -max $mem_scan_budget  [get_ports {scan_in[9]}]
set_input_delay  {*}$mem_ref  -min 0                 [get_ports {scan_in[9]}]
set_output_delay {*}$mem_ref  -max $mem_scan_budget  [get_ports {scan_out[9]}]
set_output_delay {*}$mem_ref  -min 0                 [get_ports {scan_out[9]}]

# Bank chains outside shift
set bank_scan_in_ports   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set bank_scan_out_ports  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set bank_scan_in_pins    [get_pins {u_bank*/scan_in[0] u_bank*/scan_in[1]}]
set bank_scan_out_pins   [get_pins {u_bank*/scan_out[0] u_bank*/scan_out[1]}]
if {$sdc_mode ne "shift"} {
  # Setup is not checked from the chain ports into the banks in func and
  # mbist modes, where scan_en is held at 0. A bank's scan_in then reaches
  # only the SI pins of scan flops that do not select it. The bank's
  # equivalence run with scan_en held at 0 (make equiv-bank) proves that
  # scan_in changes no output or register. Hold stays checked, and shift
  # mode times these paths in full at its own period.
  set_false_path -setup -from $bank_scan_in_ports -through $bank_scan_in_pins
  # Setup is not checked from the banks' scan_out pins to the chain ports
  # in func and mbist modes, because the tester samples scan_out only in
  # shift, which times these paths in full. Hold stays checked.
  set_false_path -setup -through $bank_scan_out_pins -to $bank_scan_out_ports
}

# Scan enable and test mode reach both functional domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_ref -max $core_scan_budget $test_inputs
set_input_delay {*}$core_ref -min 0                 $test_inputs
set_input_delay {*}$mem_ref  -max $mem_scan_budget  $test_inputs -add_delay
set_input_delay {*}$mem_ref  -min 0                 $test_inputs -add_delay

# JTAG
set_input_delay  {*}$tck_ref -max $jtag_budget [get_ports {tms tdi}]
set_input_delay  {*}$tck_ref -min 0            [get_ports {tms tdi}]
set_output_delay {*}$tck_ref -max $jtag_budget [get_ports tdo]
set_output_delay {*}$tck_ref -min 0            [get_ports tdo]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# Every crossing goes through a Gray-pointer FIFO or a two-stage
# synchronizer. The bound keeps FIFO words and pointer bits within one
# core period of each other; hold is meaningless between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]

# TAP handshake with the BIST controllers, through two-stage synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# ----------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------

# Reset pins are sampled by two-stage synchronizers (trst_n clears the
# TAP directly), so they get a bound and no hold check.
set_max_delay 1000 -from [get_ports {rst_core_n rst_mem_n trst_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n trst_n}]
