# ----------------------------------------------------------------------
# eco.tcl
# Last timing repair on the routed top, fill, final views
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set clock_tree_built 1
# Routed repair met FF hold by 0.1 ps and sign-off read 6 ps short on
# the W FIFO's scan inputs, so hold is repaired with a 10 ps margin.
set hold_margin 10

load_corners 5_2_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner [dict keys $route_corners] {
  read_spef -corner $corner $out_dir/5_2_route.spef
}

# Every mode at both corners, shift's setup aside, which runs at 10 ns
proc mode_slacks {} {
  global route_corners mode_cases
  set slacks {}
  foreach mode [dict keys $mode_cases] {
    set_mode $mode
    foreach corner [dict keys $route_corners] {
      set hold [format %.1f [worst_slack -min -corner $corner]]
      set setup n/a
      if {$mode ne "shift"} {
        set setup [format %.1f [worst_slack -max -corner $corner]]
      }
      lappend slacks $mode $corner $setup $hold
      puts [format "%-6s %-5s setup %8s ps  hold %8s ps" $mode $corner $setup $hold]
    }
  }
  set_mode func
  return $slacks
}

proc failing {slacks} {
  set count 0
  foreach {mode corner setup hold} $slacks {
    if {($setup ne "n/a" && $setup < 0) || $hold < 0} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------

# Each round repairs on the extracted wires, routes the changed nets and
# extracts again; mbist first, so that func's own round comes last.
set route_args [list -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -droute_end_iter $route_iterations]
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
if {[failing [mode_slacks]] > 0} {
  foreach mode {mbist func} {
    set_mode $mode
    repair_routed $hold_margin $route_args $extract_args
  }
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    flow_fail "the ECO's routing left $violations violations"
  }
}

# ----------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies $out_dir/reports

# The database and DEF are written before extraction, which drops the
# router's patches.
remove_notch_keepout
file mkdir $out_dir/final
write_db      $out_dir/6_final.odb
write_def     $out_dir/final/terek_cpk.def
write_verilog $out_dir/final/terek_cpk.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final/terek_cpk.spef
foreach corner [dict keys $route_corners] {
  read_spef -corner $corner $out_dir/final/terek_cpk.spef
}

report_stage_timing 6_final
set channel [open $out_dir/reports/6_final.modes.rpt w]
foreach {mode corner setup hold} [mode_slacks] {
  puts $channel [format "%-6s %-5s setup %8s ps  hold %8s ps" $mode $corner $setup $hold]
}
close $channel
finish_checks
