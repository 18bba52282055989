# ----------------------------------------------------------------------
# clock.tcl
# Bank clock tree on the placed design
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design 3_2_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, whose resistance is well under the
# platform's clock default.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M4

# Tree, with the SRAMs hung on it afterwards
set sram_clocks [detach_macro_clocks clk]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each SRAM goes on the tree buffer near it that is clocked closest to
# the registers' median less its own buffer and wire (about 70 ps),
# through a BUFx8 at its pin. Hung straight on the nearest leaf, three
# SRAMs shared one leaf up to 65 um away, with clock slews of 165 to
# 185 ps and arrivals 100 ps after the registers.
set sram_clock_path 70.0
set register_median [median [register_arrivals clk_core]]
attach_macro_clocks $sram_clocks clkbuf_*clk_core \
  [expr {$register_median - $sram_clock_path}] 25.0
set_dont_touch [buffer_macro_clocks $sram_clocks BUFx8_ASAP7_75t_R sram]

# Port delays count from the mean clock arrival at the registers once
# the tree stands, so the constraints are read again.
set clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold
detailed_placement
check_placement -verbose

report_stage_timing 4_clock
finish_checks
save_stage 4_clock
