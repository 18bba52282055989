# ----------------------------------------------------------------------
# pins.tcl
# Pin slots on an edge, filled in bus order
# ----------------------------------------------------------------------

# Slots on one edge: every second track of each layer between first and
# last (um along the edge), merged in order along the edge. A slot is
# {position layer}.
proc edge_slots {edge layers first last {spacing 2}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set slots {}
  foreach layer_name $layers {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {$edge in {east west}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set step 0
    foreach track $tracks {
      set position [expr {double($track) / $dbu}]
      if {$position < $first || $position > $last} {
        continue
      }
      if {$step % $spacing == 0} {
        lappend slots [list $position $layer_name]
      }
      incr step
    }
  }
  return [lsort -real -index 0 $slots]
}

# Ports of the block that match a prefix, bits in ascending order
proc ports_by_prefix {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      regsub {\[\d+\]$} $name {} base
      lappend names [list $base $bit $name]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -index 0 $names]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Places the ports of each prefix group, in the order given, on the
# slots of one edge at coordinate (um) across it. Returns the ports.
proc place_edge_pins {edge coordinate groups slots} {
  set placed {}
  set ports {}
  foreach prefix $groups {
    foreach name [ports_by_prefix $prefix] {
      if {$name ni $ports} {
        lappend ports $name
      }
    }
  }
  if {[llength $ports] > [llength $slots]} {
    error "edge $edge: [llength $ports] ports for [llength $slots] slots"
  }

  # Spread the ports evenly over the slots
  set step [expr {double([llength $slots]) / max(1, [llength $ports])}]
  set index 0
  foreach name $ports {
    lassign [lindex $slots [expr {int($index * $step)}]] position layer
    place_pin_on_edge $name $edge $coordinate $position $layer
    lappend placed $name
    incr index
  }
  return $placed
}

# The pin's shape reaches inwards from the edge; east and north edges
# are the high sides of the block, west and south the low ones.
proc place_pin_on_edge {name edge coordinate position layer} {
  set depth 0.4
  set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  switch $edge {
    east  {set location [list [expr {$coordinate - $depth / 2}] $position]}
    west  {set location [list [expr {$coordinate + $depth / 2}] $position]}
    north {set location [list $position [expr {$coordinate - $depth / 2}]]}
    south {set location [list $position [expr {$coordinate + $depth / 2}]]}
  }
  if {$edge in {east west}} {
    set size [list $depth $width]
  } else {
    set size [list $width $depth]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}
