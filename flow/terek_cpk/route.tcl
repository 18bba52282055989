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

# The reserve kept for detailed routing is smaller than the bank's (0.25
# on M2 to M4, 0.15 above). The top's overflow lies at the banks' port
# edges where the buses of two banks meet (bank 1 under bank 0, bank 3
# under bank 2), and with the bank's reserve the router counted 26,909
# edges over while only 25 gcell edges lacked free tracks.
set route_adjustments {M2-M4 0.15 M5-M7 0.10}
set overflow_limit    2000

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
  add_notch_keepout
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M4
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  set congestion $out_dir/reports/5_1_grt.congestion.rpt
  file delete $congestion
  global_route -congestion_iterations 50 -verbose -allow_congestion \
    -congestion_report_file $congestion

  # Detailed routing starts on up to 2,000 gcell edges over the adjusted
  # capacity, all at the banks' port edges. Most of them still have free
  # tracks: the router reported 32 to 42 edges short of free tracks with
  # 761 to 1,756 over. Trial D of the spine studies, with 2,720 over, did
  # not converge.
  set overflow [overflow_count $congestion]
  puts "overflow: $overflow"
  if {$overflow > $overflow_limit} {
    flow_fail "global route left $overflow gcell edges over capacity (see $congestion)"
  }

  report_spine_use $out_dir/reports/5_1_grt.spine.rpt

  # Repair on the global routes adds no cell. The placement's repair
  # sized and spaced repeaters on the estimates, and the routes then put
  # up to 117 fF behind some of them (an INVx2 into bank 0's mem_r_data
  # with 575 ps of slew). Full repair here buffered 28,614 nets, most of
  # them into or over the banks, and left 20,000 gcell edges over. So the
  # repeaters that drive a net over its limit are made stronger, and setup
  # is repaired by threshold swaps, which keep every footprint. Sizing
  # too took setup to -201 ps in a trial of this flow, but the wider cells
  # raised the overflow from 259 to 1,042 edges, and to 1,756 in the next.
  estimate_parasitics -global_routing
  global_route -start_incremental
  strengthen_repeaters $out_dir/reports/5_1_grt.slew.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -sequence {size vt_swap} -match_cell_footprint
  detailed_placement
  global_route -end_incremental
  set overflow [overflow_count $congestion]
  puts "overflow after repair: $overflow"
  if {$overflow > $overflow_limit} {
    flow_fail "repair on the global routes left $overflow gcell edges over capacity"
  }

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

  # The router runs without the constraints. With them and both corners
  # loaded it stalled between 800 and 1,200 violations (mostly M7 shorts)
  # for eleven iterations; on the same global routes without them three
  # iterations left 2 violations.
  read_kit_views
  read_bank_views
  load_stage 5_1_grt
  set_routing_layers -signal $signal_layers -clock $clock_layers

  set route_args [list -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -droute_end_iter $route_iterations -verbose 1 -output_drc $out_dir/reports/5_2_route.drc.rpt]
  detailed_route {*}$route_args
  set violations [detailed_route_num_drvs]

  # A few markers can stay where the last rounds oscillate (one V5 cut
  # spacing at the bank 3 junction in one run). Their nets are unrouted
  # and routed again, up to twice.
  for {set attempt 0} {$violations > 0 && $attempt < 2} {incr attempt} {
    set channel [open $out_dir/reports/5_2_route.drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $channel]]]
    close $channel
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    puts "rerouting [llength $names] nets after $violations violations"
    detailed_route {*}$route_args
    set violations [detailed_route_num_drvs]
  }
  # Markers left here are cleared by the route fix stage (fix.tcl),
  # which also extracts the parasitics.
  save_stage 5_2_route
  puts "detailed route left $violations violations"
  finish_checks
}
