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

# Every bank port meets a spine register at the top, so the period is
# split evenly: the top's wire along the spine takes the other half.
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk_core]
set port_budget [expr {0.5 * $core_period}]

set_input_delay  {*}$core_ref -max $port_budget [all_inputs -no_clocks]
set_input_delay  {*}$core_ref -min 0            [all_inputs -no_clocks]
set_output_delay {*}$core_ref -max $port_budget [all_outputs]
set_output_delay {*}$core_ref -min 0            [all_outputs]
