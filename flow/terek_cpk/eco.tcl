# ----------------------------------------------------------------------
# eco.tcl
# Top changes on the clocked database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Port delays count from the mean clock arrival behind the tree
set clock_tree_built 1
load_design 4_clock
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair after a netlist or constraint change
repair_timing -setup -hold
detailed_placement
check_placement -verbose

report_stage_timing 5_eco
finish_checks
save_stage 5_eco
