# ----------------------------------------------------------------------
# eco.tcl
# Last timing repair on the routed top, final views
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set clock_tree_built 1
set hold_margin 0

load_corners 5_3_fill
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner [dict keys $route_corners] {
  read_spef -corner $corner $out_dir/5_3_fill.spef
}

# Every mode at both corners, as the stage found it
proc mode_slacks {} {
  global route_corners mode_cases
  set slacks {}
  foreach mode [dict keys $mode_cases] {
    set_mode $mode
    foreach corner [dict keys $route_corners] {
      set hold [format %.1f [worst_slack -min -corner $corner]]
      # Shift runs at 10 ns, so its setup at func's clocks means nothing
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

set failing 0
foreach {mode corner setup hold} [mode_slacks] {
  if {($setup ne "n/a" && $setup < 0) || $hold < 0} {
    incr failing
  }
}

# ----------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------

# Only cells that repair adds or changes move. The nets on every pin of
# an added, resized or moved cell lose their wires and are routed again.
if {$failing > 0} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  remove_fillers
  global_route -start_incremental
  repair_modes $hold_margin
  detailed_placement
  check_placement -verbose

  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells added or changed, [dict size $touched] nets routed again"

  global_route -end_incremental -verbose
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -droute_end_iter $route_iterations -verbose 1 \
    -output_drc $out_dir/reports/6_eco.drc.rpt
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    flow_fail "ECO route left $violations violations (see reports/6_eco.drc.rpt)"
  }

  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------

file mkdir $out_dir/final
write_db      $out_dir/6_final.odb
write_def     $out_dir/final/terek_cpk.def
write_verilog $out_dir/final/terek_cpk.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final/terek_cpk.spef
foreach corner [dict keys $route_corners] {
  read_spef -corner $corner $out_dir/final/terek_cpk.spef
}

check_supplies $out_dir/reports
report_stage_timing 6_final
set channel [open $out_dir/reports/6_final.modes.rpt w]
foreach {mode corner setup hold} [mode_slacks] {
  puts $channel [format "%-6s %-5s setup %8s ps  hold %8s ps" $mode $corner $setup $hold]
}
close $channel
finish_checks
