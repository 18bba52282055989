# ----------------------------------------------------------------------
# route.tcl
# Top global and detailed routing, fill and extraction
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Port delays count from the mean clock arrival behind the tree
set clock_tree_built 1

# ----------------------------------------------------------------------
# Routing settings
# ----------------------------------------------------------------------

# Over the banks only M7 is free, and the spine carries the long
# vertical runs on M3, M5 and M7, so the upper layers keep the smaller
# reserve that the bank needed on M5 and M6.
set route_adjustments {M2-M4 0.25 M5-M7 0.15}

# Hold is repaired to within half a picosecond here. At a margin of zero
# and above the repair also pads ends that already meet, which cost 8,700
# buffers; the ECO closes hold on the extracted wires.
set hold_margin -0.5

# ----------------------------------------------------------------------
# Spine use and overflow
# ----------------------------------------------------------------------

# Guide length of the vertical layers in the spine against their raw
# tracks. Supply straps are not taken off the tracks.
proc report_spine_use {file} {
  global spine_west spine_east die_height
  set tech [[ord::get_db] getTech]
  set x0 [ord::microns_to_dbu $spine_west]
  set x1 [ord::microns_to_dbu $spine_east]
  set length [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getDirection] ne "VERTICAL"} {
        continue
      }
      set box [$guide getBox]
      set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      if {$dx <= 0} {
        continue
      }
      dict incr length [$layer getName] [expr {round(double($dx) * [$box dy] / [$box dx])}]
    }
  }
  set channel [open $file w]
  puts $channel [format "%-6s %10s %10s %8s" layer wire_um tracks_um use_pct]
  foreach layer [lsort [dict keys $length]] {
    set pitch  [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]
    set tracks [expr {($spine_east - $spine_west) / $pitch * $die_height}]
    set wire   [ord::dbu_to_microns [dict get $length $layer]]
    puts $channel [format "%-6s %10.0f %10.0f %8.1f" $layer $wire $tracks [expr {100.0 * $wire / $tracks}]]
  }
  close $channel
  puts [exec cat $file]
}

# Gcell edges over capacity, as listed in the router's congestion report
proc overflow_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# Worst setup and hold slack at each corner, in func mode
proc report_corners {stage} {
  global out_dir route_corners
  set channel [open $out_dir/reports/$stage.corners.rpt w]
  foreach corner [dict keys $route_corners] {
    puts $channel [format "%-6s setup %8.1f ps  hold %8.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  close $channel
  puts [exec cat $out_dir/reports/$stage.corners.rpt]
}

if {$::env(FLOW_STEP) eq "global"} {

  # --------------------------------------------------------------------
  # Global route
  # --------------------------------------------------------------------

  load_corners 4_clock
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M4
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  set congestion $out_dir/reports/5_1_grt.congestion.rpt
  file delete $congestion
  global_route -congestion_iterations 50 -verbose -allow_congestion \
    -congestion_report_file $congestion
  puts "overflow before repair: [overflow_count $congestion]"

  estimate_parasitics -global_routing
  report_stage_timing 5_1_grt_before_repair
  report_corners 5_1_grt_before_repair

  # --------------------------------------------------------------------
  # Repair on global-route parasitics
  # --------------------------------------------------------------------

  # The repaired design is routed again in full. Updated incrementally,
  # the routes of the new cells were left out and the overflow rose from
  # 6,900 to 210,000.
  repair_design
  repair_modes $hold_margin
  detailed_placement
  check_placement -verbose
  file delete $congestion
  global_route -congestion_iterations 50 -verbose -allow_congestion \
    -congestion_report_file $congestion
  set overflow [overflow_count $congestion]
  puts "overflow after repair: $overflow"
  if {$overflow > 0} {
    flow_fail "global route left $overflow gcell edges over capacity (see $congestion)"
  }
  report_spine_use $out_dir/reports/5_1_grt.spine.rpt

  global_connect
  estimate_parasitics -global_routing
  report_stage_timing 5_1_grt
  report_corners 5_1_grt
  finish_checks
  save_stage 5_1_grt

} else {

  # --------------------------------------------------------------------
  # Detailed route
  # --------------------------------------------------------------------

  load_corners 5_1_grt
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers

  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -droute_end_iter $route_iterations -verbose 1 \
    -output_drc $out_dir/reports/5_2_route.drc.rpt
  save_stage 5_2_route
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    flow_fail "detailed route left $violations violations (see reports/5_2_route.drc.rpt)"
    finish_checks
  }

  # --------------------------------------------------------------------
  # Fill and routed timing
  # --------------------------------------------------------------------

  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  check_supplies $out_dir/reports

  # The database and DEF are written before extraction, which drops the
  # router's patches. Timing is read back from the written SPEF.
  write_db  $out_dir/5_3_fill.odb
  write_def $out_dir/5_3_fill.def
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/5_3_fill.spef
  foreach corner [dict keys $route_corners] {
    read_spef -corner $corner $out_dir/5_3_fill.spef
  }
  report_stage_timing 5_3_fill
  report_corners 5_3_fill
  finish_checks
}
