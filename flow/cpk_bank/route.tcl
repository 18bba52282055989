# ----------------------------------------------------------------------
# route.tcl
# Bank global and detailed routing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# Port delays count from the mean clock arrival behind the tree
set clock_tree_built 1

# Hold is repaired and reported at the fast corner too. Repaired at the
# slow corner alone, the routed bank missed hold by up to 13 ps at the
# fast one, on 134 endpoints, 86 of them SRAM inputs.
set route_corners {slow SS fast FF}
proc load_corners {stage} {
  global route_corners
  read_kit_views $route_corners
  load_stage $stage
  read_constraints $::env(FLOW_SDC)
  set_flow_dont_use
}

# ----------------------------------------------------------------------
# Routing settings
# ----------------------------------------------------------------------

# M5 and M6 keep a smaller reserve than the layers below, because over
# the SRAM columns they carry only straight wires across. At 0.25 the
# read data of the west-facing staging SRAMs overflowed M6 over the
# free-list column.
set route_adjustments {M2-M4 0.25 M5-M6 0.15}
set route_iterations  64

# Fill in all three flavours; with one, fill stopped at the first LVT
# cell (DPL-0050).
set filler_cells {}
foreach tag $vt_tags {
  foreach name {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${name}_ASAP7_75t_$tag
  }
}

# ----------------------------------------------------------------------
# Guide density by region
# ----------------------------------------------------------------------

# Wire length of the global routes in a region against its raw tracks,
# a layer at a time. Supply straps are not taken off the tracks, so a
# layer with straps reads low by their share.
proc report_route_regions {file} {
  global route_regions
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set length [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      set box   [$guide getBox]
      set layer [[$guide getLayer] getName]
      set horizontal [expr {[[$guide getLayer] getDirection] eq "HORIZONTAL"}]
      foreach {name area} $route_regions {
        lassign [lmap value $area {ord::microns_to_dbu $value}] x0 y0 x1 y1
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx <= 0 || $dy <= 0} {
          continue
        }
        if {$horizontal} {
          set part [expr {double($dx) * $dy / [$box dy]}]
        } else {
          set part [expr {double($dy) * $dx / [$box dx]}]
        }
        set key "$name $layer"
        if {[dict exists $length $key]} {
          set part [expr {[dict get $length $key] + $part}]
        }
        dict set length $key $part
      }
    }
  }
  set channel [open $file w]
  puts $channel [format "%-14s %-6s %10s %10s %8s" region layer wire_um tracks_um use_pct]
  foreach {name area} $route_regions {
    lassign $area x0 y0 x1 y1
    foreach layer {M2 M3 M4 M5 M6} {
      set tech_layer [$tech findLayer $layer]
      set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
      if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set tracks [expr {($y1 - $y0) / $pitch * ($x1 - $x0)}]
      } else {
        set tracks [expr {($x1 - $x0) / $pitch * ($y1 - $y0)}]
      }
      set wire 0.0
      if {[dict exists $length "$name $layer"]} {
        set wire [ord::dbu_to_microns [expr {round([dict get $length "$name $layer"])}]]
      }
      puts $channel [format "%-14s %-6s %10.0f %10.0f %8.1f" $name $layer $wire $tracks \
        [expr {100.0 * $wire / $tracks}]]
    }
  }
  close $channel
  puts [exec cat $file]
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

  # Regions watched for congestion: the SRAM access channels, the
  # columns' open ends, the port edge and a stretch of plain logic
  set die_width    [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set column_top   [expr {$column_bottom + 168.0 + 3 * $macro_gap}]
  set columns_east [expr {$free_list_x + 8.360 + $access_channel}]
  set route_regions [list \
    channel_west  [list $rail_margin $column_bottom $staging_west_x $column_top] \
    channel_mid   [list [expr {$free_list_x - $access_channel}] $column_bottom $free_list_x $column_top] \
    channel_east  [list [expr {$columns_east - $access_channel}] $column_bottom $columns_east $column_top] \
    column_south  [list 0 0 $columns_east $column_bottom] \
    column_north  [list 0 $column_top $columns_east $bank_height] \
    port_edge     [list [expr {$die_width - 8.0}] 0 $die_width $bank_height] \
    logic         [list [expr {$columns_east + 10.0}] 20.0 [expr {$die_width - 20.0}] 160.0]]

  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  global_route -congestion_iterations 50 -verbose -allow_congestion \
    -congestion_report_file $out_dir/reports/5_1_grt.congestion.rpt
  report_route_regions $out_dir/reports/5_1_grt.regions.rpt

  estimate_parasitics -global_routing
  report_stage_timing 5_1_grt_before_repair

  # --------------------------------------------------------------------
  # Repair on global-route parasitics
  # --------------------------------------------------------------------

  # Hold is repaired with 5 ps in hand, because the routed wires left
  # three port paths 4.5 ps short at the fast corner without it.
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -hold_margin 5
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -verbose \
    -congestion_report_file $out_dir/reports/5_1_grt.congestion.rpt
  report_route_regions $out_dir/reports/5_1_grt.regions.rpt

  global_connect
  estimate_parasitics -global_routing
  report_stage_timing 5_1_grt
  finish_checks
  save_stage 5_1_grt
  write_guides $out_dir/5_1_grt.guide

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

  # Timing is read back from the written SPEF. Timed straight after the
  # extraction, the session saw the wires unloaded (293 ps of clock
  # latency at a register that has 421 ps).
  file mkdir $out_dir/final
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/final/cpk_bank.spef
  foreach corner [dict keys $route_corners] {
    read_spef -corner $corner $out_dir/final/cpk_bank.spef
  }
  report_stage_timing 6_final
  check_supplies $out_dir/reports
  finish_checks

  write_db      $out_dir/6_final.odb
  write_def     $out_dir/final/cpk_bank.def
  write_verilog $out_dir/final/cpk_bank.v
}
