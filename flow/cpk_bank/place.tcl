# ----------------------------------------------------------------------
# place.tcl
# Bank placement, scan stitching and timing at placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

if {$::env(FLOW_STEP) eq "global"} {

  # --------------------------------------------------------------------
  # Global placement and chains
  # --------------------------------------------------------------------

  load_design 2_2_pdn
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_placement -timing_driven -routability_driven -density $target_density
  stitch_scan_chains $scan_chains $sync_first_stage $out_dir/scan_chains.txt
  global_connect

  estimate_parasitics -placement
  check_constrained $out_dir/reports/3_1_global.unconstrained.rpt
  check_macros
  check_supplies $out_dir/reports 1
  report_stage_timing 3_1_global
  save_stage 3_1_global
  write_verilog $out_dir/3_1_global.v
  finish_checks

} else {

  # --------------------------------------------------------------------
  # Repair and legalization
  # --------------------------------------------------------------------

  load_design 3_1_global
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Port buffers
  buffer_ports -inputs -outputs
  estimate_parasitics -placement
  repair_design
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  global_connect
  estimate_parasitics -placement
  check_constrained $out_dir/reports/3_2_place.unconstrained.rpt
  check_supplies $out_dir/reports
  report_stage_timing 3_2_place
  save_stage 3_2_place
  write_verilog $out_dir/3_2_place.v
  finish_checks
}
