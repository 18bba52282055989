# ----------------------------------------------------------------------
# checks.tcl
# Stage checks that stop the flow
# ----------------------------------------------------------------------

set flow_failures {}

proc flow_fail {message} {
  global flow_failures
  puts "FLOW CHECK FAIL: $message"
  lappend flow_failures $message
}

# Ends the run with an error if any check of this session failed
proc finish_checks {} {
  global flow_failures
  if {[llength $flow_failures] > 0} {
    puts "FLOW CHECKS: [llength $flow_failures] failed"
    exit 1
  }
  puts "FLOW CHECKS: passed"
}

# ----------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------

# Reads an SDC with the object queries watched. A query without -quiet
# that returns nothing is a constraint that matches nothing.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_checked_sdc {sdc} {
  global sdc_queries sdc_unmatched
  set sdc_unmatched {}
  foreach query $sdc_queries {
    rename ::$query ::sdc_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sdc_plain_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::sdc_unmatched "QUERY $args"
      }
      return $found
    }]
  }
  try {
    read_sdc $sdc
  } finally {
    foreach query $sdc_queries {
      rename ::$query {}
      rename ::sdc_plain_$query ::$query
    }
  }
  foreach query $sdc_unmatched {
    flow_fail "constraint matches nothing: $query"
  }
}

# ----------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------

# An endpoint that the timer lists as unconstrained still counts as
# bounded if a path to it is timed, as by set_max_delay from an
# asynchronous input, which carries no clock.
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set open_ends {}
  foreach line $lines {
    if {![regexp {^  (\S+)$} $line -> name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0 || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
      lappend open_ends $name
    }
  }
  if {[llength $open_ends] > 0} {
    flow_fail "[llength $open_ends] endpoints without a timed path, such as [lrange $open_ends 0 4] (see $report)"
  }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Every macro placed and fixed, inside the core, on the manufacturing
# grid and apart from every other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners ox0 oy0 ox1 oy1
      lassign $corners x0 y0 x1 y1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        flow_fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $corners
  }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

# Every supply pin of every instance on a supply net of its own kind,
# and each supply net's grid in one piece. Before legalization the
# cells are off their rows, so only the grid itself is checked then.
proc check_supplies {report_dir {grid_only 0}} {
  set block [ord::get_db_block]
  set open_count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_count
        if {$open_count <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open_count > 0} {
    flow_fail "$open_count supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    set options [list -net $net -error_file $report_dir/grid_$net.rpt]
    if {$grid_only} {
      lappend options -floorplanning
    }
    if {[catch {check_power_grid {*}$options} message]} {
      flow_fail "grid of $net is not connected: $message"
    }
  }
}
