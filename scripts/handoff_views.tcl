# ----------------------------------------------------------------------
# handoff_views.tcl
# Abstract, timing model or mode constraints of a level
# ----------------------------------------------------------------------

set flow_lib [file join [file dirname [file dirname [file normalize [info script]]]] flow lib]
source $flow_lib/common.tcl
source $flow_lib/checks.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

set level $::env(FLOW_LEVEL)
set view  $::env(FLOW_VIEW)
set kit_processes {ss SS tt TT ff FF}

# Kit cells of one corner, and for the top the bank of the same corner
proc read_level_views {corner} {
  global kit_processes
  read_kit_views [list $corner [dict get $kit_processes $corner]]
  if {[info exists ::env(FLOW_BANK_LEF)]} {
    read_lef $::env(FLOW_BANK_LEF)
    read_liberty -corner $corner $::env(FLOW_BANK_LIB)
  }
  read_db $::env(FLOW_DATABASE)
  if {[llength [info procs aim_at_signoff]] > 0} {
    aim_at_signoff
  }
}

# ----------------------------------------------------------------------
# Die outline
# ----------------------------------------------------------------------

# Die corners in microns, x y in turn
proc die_points {} {
  set points {}
  foreach point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend points [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
  }
  return $points
}

# Rectangles that tile the die, one band between each pair of corner
# heights: one for the bank, two for the L
proc die_pieces {points} {
  set edges {}
  set heights {}
  set count [expr {[llength $points] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]] x0 y0
    set next [expr {2 * (($index + 1) % $count)}]
    lassign [lrange $points $next [expr {$next + 1}]] x1 y1
    lappend heights $y0
    if {$x0 == $x1} {
      lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
  }
  set heights [lsort -real -unique $heights]
  set pieces {}
  foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set crossings {}
    foreach edge $edges {
      lassign $edge x y0 y1
      if {$y0 <= $low && $y1 >= $high} {
        lappend crossings $x
      }
    }
    foreach {west east} [lsort -real $crossings] {
      lappend pieces [list $west $low $east $high]
    }
  }
  return $pieces
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# Shapes are clipped to the die. A blockage over the whole bounding box
# becomes the die polygon, since a rectangle would close the top's notch.
proc clip_to_die {line pieces points} {
  if {![regexp {^(\s*)RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} \
          $line -> indent x0 y0 x1 y1]} {
    return [list $line]
  }
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  if {[llength $pieces] > 1 &&
      $x0 <= [tcl::mathfunc::min {*}$xs] && $y0 <= [tcl::mathfunc::min {*}$ys] &&
      $x1 >= [tcl::mathfunc::max {*}$xs] && $y1 >= [tcl::mathfunc::max {*}$ys]} {
    return [list "${indent}POLYGON $points ;"]
  }
  set rects {}
  foreach piece $pieces {
    lassign $piece px0 py0 px1 py1
    set cx0 [expr {max($x0, $px0)}]
    set cy0 [expr {max($y0, $py0)}]
    set cx1 [expr {min($x1, $px1)}]
    set cy1 [expr {min($y1, $py1)}]
    if {$cx1 > $cx0 && $cy1 > $cy0} {
      lappend rects [list $cx0 $cy0 $cx1 $cy1]
    }
  }
  if {$rects eq [list [list $x0 $y0 $x1 $y1]]} {
    return [list $line]
  }
  set lines {}
  foreach rect $rects {
    lappend lines "${indent}RECT $rect ;"
  }
  return $lines
}

if {$view eq "lef"} {
  read_level_views ss
  set abstract $out_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $abstract.raw
  set points [die_points]
  set pieces [die_pieces $points]
  set input [open $abstract.raw]
  set output [open $abstract w]
  set polygons 0
  set clipped 0
  while {[gets $input line] >= 0} {
    set lines [clip_to_die $line $pieces $points]
    if {[string match *POLYGON* [lindex $lines 0]] && ![string match *POLYGON* $line]} {
      incr polygons
    } elseif {$lines ne [list $line]} {
      incr clipped
    }
    foreach piece $lines {
      puts $output $piece
    }
  }
  close $input
  close $output
  file delete $abstract.raw
  puts "abstract $level: [llength $pieces] die pieces, $polygons blockages as the die polygon,\
    $clipped shapes clipped"
  exit
}

# ----------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------

set clock_tree_built 1

if {$view eq "sdc"} {
  read_level_views ss
  read_constraints $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  finish_checks
  write_sdc -no_timestamp $out_dir/${level}_$::env(FLOW_MODE).sdc
  exit
}

# ----------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------

# One corner a session, as for the bank's own views. The user of the
# model drives the ports, so the driving cells of the constraints are
# left out: the bank's constraints skip them with bank_views set, and
# for the top set_driving_cell does nothing while they are read.
if {![dict exists $kit_processes $view]} {
  flow_fail "no kit corner for view $view"
  finish_checks
}
read_level_views $view
set bank_views 1
rename set_driving_cell constraint_driving_cell
proc set_driving_cell {args} {}
read_constraints $::env(FLOW_SDC)
rename set_driving_cell {}
rename constraint_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
finish_checks

write_timing_model -library_name ${level}_$view $out_dir/${level}_$view.lib
