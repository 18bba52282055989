# ----------------------------------------------------------------------
# cpk_bank.sdc
# Bank partition constraints, shared by the three modes
# ----------------------------------------------------------------------

# Units are ps and fF. The including file sets sdc_mode to func, shift,
# mbist or flow before sourcing this one.
if {![info exists sdc_mode]} {
  set sdc_mode func
}

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

if {$sdc_mode eq "func"} {
  # Functional mode: BIST muxes and scan enable are off
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
} elseif {$sdc_mode eq "shift"} {
  # Scan shift: chains are enabled at the shift clock
  set_case_analysis 1 [get_ports {scan_mode scan_en}]
} elseif {$sdc_mode eq "mbist"} {
  # Memory BIST: BIST muxes on, functional clock
  set_case_analysis 1 [get_ports scan_mode]
  # Memory BIST: no shift
  set_case_analysis 0 [get_ports scan_en]
}

# The layout flow leaves scan_mode and scan_en free at the functional
# period, so that repair sees the BIST paths of mbist mode and the hold
# of shift paths as well as the functional ones.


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

# The top drives every bank input from a spine register and loads every
# output with one; the same buffer and load as at the block's pins stand in.
if {![info exists bank_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Every bank port meets a spine register at the top, and the port's
# delay is the spine's share of the period. The bank keeps what its
# boundary needs: 300 ps where a register stands at the port, 400 ps
# where a short path of logic follows it, 450 ps for the R data, which is
# rotated in the cycle it arrives, and 500 ps for the requests and
# responses that are decoded in that cycle. With 300 ps at every port the
# bank missed by 139 ps on breq_kind into the write table's state.
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk_core]

set logic_share    [expr {0.6 * $core_period}]
set register_share [expr {0.7 * $core_period}]
set rotate_share   [expr {0.55 * $core_period}]
set decode_share   [expr {0.5 * $core_period}]

set_input_delay  {*}$core_ref -max $logic_share [all_inputs -no_clocks]
set_input_delay  {*}$core_ref -min 0            [all_inputs -no_clocks]
set_output_delay {*}$core_ref -max $logic_share [all_outputs]
set_output_delay {*}$core_ref -min 0            [all_outputs]

# Registered at the port
set_input_delay {*}$core_ref -max $register_share \
  [get_ports {wr_data* wr_first wr_last wr_page* wr_len* wr_drop cfg_flush_cycles* cfg_bank_id* mem_w_gnt mem_cr_credit bist_run}]
set_output_delay {*}$core_ref -max $register_share \
  [get_ports {rd_* map_* mem_ar_* mem_aw_len* mem_aw_valid mem_w_strb* mem_w_last mem_w_valid cfg_evt_* wr_page_credit bist_fail}]

# Rotated or decoded on arrival. The test inputs are held constant in
# every mode but the flow's, which times them at the functional period.
set_input_delay {*}$core_ref -max $rotate_share [get_ports mem_r_data*]
set_input_delay {*}$core_ref -max $decode_share \
  [get_ports {breq_valid breq_kind* mem_b_* mem_r_valid mem_r_ctl_valid mem_r_resp* scan_mode scan_en}]
