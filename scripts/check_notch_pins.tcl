# ----------------------------------------------------------------------
# check_notch_pins.tcl
# Pin order on the notch edges against the interface
# ----------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]

load_stage $::env(FLOW_STAGE)
set listing_name notch_pins.txt
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
  puts "applying $::env(FLOW_CASE)"
  source $::env(FLOW_CASE)
  set listing_name notch_pins_case.txt
}

# The document holds the table between two marker comments. With
# FLOW_NOTCH_WRITE=1 the table is written there from the layout instead.
set block [ord::get_db_block]
set document $::env(FLOW_NOTCH_DOC)
set writing [expr {[info exists ::env(FLOW_NOTCH_WRITE)] && $::env(FLOW_NOTCH_WRITE) eq "1"}]
set begin_marker ".. Notch pin table, written by scripts/check_notch_pins.tcl"
set end_marker   ".. End of the notch pin table"

set failures 0
proc fail {message} {
  global failures
  puts "NOTCH FAIL $message"
  incr failures
}

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------
# Notch corner
# ----------------------------------------------------------------------

# The L's one inner corner is the die outline's only vertex off its
# bounding box. The notch lies north and east of it.
set outline [$block getDieAreaPolygon]
set bounds  [$block getDieArea]
set corner {}
foreach point [$outline getPoints] {
  lassign $point x y
  if {$x > [$bounds xMin] && $x < [$bounds xMax] && $y > [$bounds yMin] && $y < [$bounds yMax]} {
    lappend corner $x $y
  }
}
if {[llength $corner] != 2} {
  fail "the die outline has no single inner corner: [$outline getPoints]"
  exit 1
}
lassign $corner notch_x notch_y
puts "notch from ([um $notch_x], [um $notch_y]) to ([um [$bounds xMax]], [um [$bounds yMax]])"

# ----------------------------------------------------------------------
# Pins on the two inner edges
# ----------------------------------------------------------------------

# West inner edge from south to north, south inner edge from west to east
set edges [dict create west {} south {}]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
        dict lappend edges west [list [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName] $layer]
      } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
        dict lappend edges south [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName] $layer]
      }
    }
  }
}

set listing [open $out_dir/reports/$listing_name w]
puts $listing [format "%-6s %-28s %10s  %s" edge pin um layer]
dict for {edge pins} $edges {
  set pins [lsort -integer -index 0 $pins]
  dict set edges $edge $pins
  foreach pin $pins {
    lassign $pin position name layer
    puts $listing [format "%-6s %-28s %10s  %s" $edge $name [um $position] $layer]
  }
}
close $listing

# ----------------------------------------------------------------------
# Runs of one bus
# ----------------------------------------------------------------------

# Consecutive pins of one bus whose bits step by one the same way form
# a run, written as name[first:last] in the order along the edge. A run
# is {base first last step pins}.
proc pin_runs {pins} {
  set runs {}
  set run {}
  foreach pin $pins {
    lassign $pin position name layer
    set base $name
    set bit {}
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    if {[llength $run] > 0} {
      lassign $run run_base first last step
      if {$base eq $run_base && $bit ne "" && $last ne ""} {
        set next [expr {$bit - $last}]
        if {abs($next) == 1 && ($step == 0 || $next == $step)} {
          set run [list $base $first $bit $next [concat [lindex $run 4] [list $pin]]]
          continue
        }
      }
      lappend runs $run
    }
    set run [list $base $bit $bit 0 [list $pin]]
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

proc run_name {run} {
  lassign $run base first last
  if {$first eq ""} {
    return $base
  }
  return "$base\[$first:$last\]"
}

proc layer_counts {pins} {
  set counts [dict create]
  foreach pin $pins {
    dict incr counts [lindex $pin 2]
  }
  set words {}
  foreach layer [lsort [dict keys $counts]] {
    lappend words "[dict get $counts $layer] $layer"
  }
  return [join $words ", "]
}

# ----------------------------------------------------------------------
# Table from the layout
# ----------------------------------------------------------------------

if {$writing} {
  set rows {}
  dict for {edge pins} $edges {
    foreach run [pin_runs $pins] {
      set run_pins [lindex $run 4]
      lappend rows [list $edge [run_name $run] [llength $run_pins] \
        [um [lindex $run_pins 0 0]] [um [lindex $run_pins end 0]] [layer_counts $run_pins]]
    }
  }
  set widths {5 4 5 8 8 6}
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  proc table_line {widths cells} {
    set text {}
    foreach width $widths cell $cells {
      append text [format "%-*s  " $width $cell]
    }
    return [string trimright $text]
  }

  set lines [list $begin_marker "   (make notch-pins-doc) from the top's layout. Edit the floorplan, not" \
    "   this table." ""]
  lappend lines "The notch's west inner edge lies at x = [um $notch_x] um and its south inner" \
    "edge at y = [um $notch_y] um. The compressor's pins on them are listed below," \
    "along the west edge from south to north and along the south edge from west to" \
    "east. Bits of a run follow each other in the order given. Positions are pin" \
    "centres in um along the edge (y on the west edge, x on the south edge)." ""
  lappend lines $rule [table_line $widths {Edge Pins Count First Last Layers}] $rule
  foreach row $rows {
    lappend lines [table_line $widths $row]
  }
  lappend lines $rule "" $end_marker

  set channel [open $document]
  set text [read $channel]
  close $channel
  set first [string first $begin_marker $text]
  set last  [string first $end_marker $text]
  if {$first < 0 || $last < $first} {
    fail "$document has no notch pin markers"
    exit 1
  }
  set text [string replace $text $first [expr {$last + [string length $end_marker] - 1}] \
    [join $lines "\n"]]
  set channel [open $document w]
  puts -nonewline $channel $text
  close $channel
  puts "NOTCH WROTE [llength $rows] rows into $document"
  exit 0
}

# ----------------------------------------------------------------------
# Table from the document
# ----------------------------------------------------------------------

set channel [open $document]
set text [read $channel]
close $channel
set first [string first $begin_marker $text]
set last  [string first $end_marker $text]
if {$first < 0 || $last < $first} {
  fail "$document has no notch pin table"
  exit 1
}
set documented [dict create west {} south {}]
foreach line [split [string range $text $first $last] "\n"] {
  if {![regexp {^(west|south)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+(.+)$} $line -> \
        edge pins count from to layers]} {
    continue
  }
  dict lappend documented $edge [list $pins $count $from $to [string trim $layers]]
}

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

dict for {edge rows} $documented {
  set pins [dict get $edges $edge]
  if {[llength $rows] == 0} {
    fail "the document lists no pins on the $edge edge"
    continue
  }

  # Names in the documented order, then run by run
  set expected {}
  foreach row $rows {
    lassign $row run
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $run -> base from to]} {
      set step [expr {$to >= $from ? 1 : -1}]
      for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend expected "$base\[$bit\]"
      }
    } else {
      lappend expected $run
    }
  }
  set actual [lmap pin $pins {lindex $pin 1}]
  if {[llength $actual] != [llength $expected]} {
    fail "$edge edge holds [llength $actual] pins, the document lists [llength $expected]"
  }
  set misplaced 0
  foreach name $actual want $expected {
    if {$name ne $want} {
      incr misplaced
      if {$misplaced <= 5} {
        fail "$edge edge: $name stands where the document puts $want"
      }
    }
  }
  if {$misplaced > 5} {
    fail "$edge edge: $misplaced pins out of the documented order"
  }

  set index 0
  foreach row $rows {
    lassign $row run count from to layers
    set run_pins [lrange $pins $index [expr {$index + $count - 1}]]
    incr index $count
    if {[llength $run_pins] != $count} {
      continue
    }
    set first_at [um [lindex $run_pins 0 0]]
    set last_at  [um [lindex $run_pins end 0]]
    if {$first_at != $from || $last_at != $to} {
      fail "$edge edge: $run spans $first_at to $last_at um, the document gives $from to $to"
    }
    set found [layer_counts $run_pins]
    if {$found ne $layers} {
      fail "$edge edge: $run is on $found, the document gives $layers"
    }
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
  puts "NOTCH FAIL: $failures findings"
  exit 1
}
puts "NOTCH PASS: [llength [dict get $edges west]] pins on the west inner edge and\
  [llength [dict get $edges south]] on the south inner edge as documented"
