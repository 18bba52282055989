# ----------------------------------------------------------------------
# place.tcl
# Top placement around the bank views, scan stitching
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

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

  # One tie cell for each constant input, beside it. With one tie cell a
  # net, the banks' identity pins were driven from across the die at
  # 3.5 ns slew.
  foreach tie_pin [get_lib_pins {*/TIELOx1_ASAP7_75t_*/L */TIEHIx1_ASAP7_75t_*/H}] {
    repair_tie_fanout -separation 1.0 $tie_pin
  }

  # Repeaters at most 100 um apart. The estimates time every wire on the
  # platform's average layer, but the routes put many of the long spine
  # nets on M2 and M3: with the repair left to the estimates, bank
  # outputs drove 70 to 90 fF of routed wire with 600 to 700 ps slews,
  # and the routed top missed setup by 1.2 ns where placement had met.
  estimate_parasitics -placement
  repair_design -max_wire_length 100
  detailed_placement

  # Setup repair took three compressor inputs' port buffers out, so that
  # the ports met logic directly. Sized by now, the port buffers are kept.
  set_dont_touch [get_cells -quiet {input* output*}]

  # Setup in mbist mode first: its select from the march controller fans
  # out to every map SRAM's write data, and func mode never times it.
  estimate_parasitics -placement
  set_mode mbist
  repair_timing -setup -skip_last_gasp
  set_mode func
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
