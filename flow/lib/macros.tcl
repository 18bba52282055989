# ----------------------------------------------------------------------
# macros.tcl
# Macro columns, keep-outs and blockages
# ----------------------------------------------------------------------

# Instances of a master, sorted by name
proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# Stacks macros in one column from the bottom up, fixed, with a gap
# (um) between neighbours
proc place_column {insts x y orientation {gap 0.0}} {
  foreach inst $insts {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height + $gap}]
  }
}

# A placement blockage in um; soft ones keep global placement out but
# let repair and legalization use the room
proc add_blockage {x0 y0 x1 y1 soft} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  if {$soft} {
    $blockage setSoft
  }
  return $blockage
}

# ----------------------------------------------------------------------
# SRAM clock pins around the tree build
# ----------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them
# well before the registers. Their clock pins are taken off the clock
# net for the build and then hung on the register tree.
proc detach_macro_clocks {pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend detached $iterm
    $iterm disconnect
  }
  return $detached
}

# Buffers that an input port reaches through buffers alone. Leaves behind
# a clock gate must never take an SRAM: the tree builder names them
# clkbuf_leaf_* as well, and the first bank tree hung four SRAMs on the
# writer's gated clock that way.
proc ungated_clock_buffers {} {
  set found [dict create]
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $found [$inst getName]] ||
          ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Hangs each macro clock pin on the nearest ungated buffer whose name
# matches leaf_pattern. With a target arrival (ps, timing up to date) it
# takes instead the one within reach (um) whose output is clocked
# nearest the target, counting 0.5 ps for every um of wire, and the
# reach doubles until it holds a buffer. The nearest leaf can sit at any
# depth of a tree that was balanced against block insertion delays, and
# clocked a top's SRAMs 200 ps early or 120 ps late.
proc attach_macro_clocks {iterms leaf_pattern {target {}} {reach 40.0}} {
  set ungated [ungated_clock_buffers]
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $leaf_pattern [$inst getName]] && [dict exists $ungated [$inst getName]]} {
      lappend leaves $inst
    }
  }
  if {[llength $leaves] == 0} {
    error "no ungated leaf buffers match $leaf_pattern"
  }
  set arrivals [dict create]
  if {$target ne ""} {
    foreach leaf $leaves {
      set output [get_pins -of_objects [get_cells [$leaf getName]] -filter "direction == output"]
      dict set arrivals $leaf [get_property $output arrival_max_rise]
    }
  }
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set nearest NULL
    set nearest_distance 1e18
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    set chosen $nearest
    set chosen_distance $nearest_distance
    if {$target ne ""} {
      set radius $reach
      while {[ord::dbu_to_microns $nearest_distance] > $radius} {
        set radius [expr {2.0 * $radius}]
      }
      set best 1e18
      foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {[ord::dbu_to_microns $distance] > $radius} {
          continue
        }
        set cost [expr {abs([dict get $arrivals $leaf] - $target) + 0.5 * [ord::dbu_to_microns $distance]}]
        if {$cost < $best} {
          set best $cost
          set chosen $leaf
          set chosen_distance $distance
        }
      }
    }
    foreach output [$chosen getITerms] {
      if {[$output isOutputSignal]} {
        $iterm connect [$output getNet]
      }
    }
    set note ""
    if {$target ne ""} {
      set note [format ", leaf output at %.1f ps" [dict get $arrivals $chosen]]
    }
    puts "[[$iterm getInst] getName] clocked from [$chosen getName],\
      [format %.1f [ord::dbu_to_microns $chosen_distance]] um away$note"
  }
}

# ----------------------------------------------------------------------
# Clock arrivals and hand-placed clock buffers
# ----------------------------------------------------------------------

# Late clock arrivals at the registers of a clock, sorted
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {$clock ni [get_property [get_property $pin clocks] full_name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  return [lsort -real $arrivals]
}

proc median {values} {
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Inserts a buffer in front of the given pins at x y (um) and returns it
proc insert_clock_buffer {pins cell x y name} {
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  return [get_cells -of_objects $driver]
}

# Puts a buffer of its own 2 um outside each macro clock pin, so that
# the pin's slew does not depend on how far the tree is, and returns
# the new buffers
proc buffer_macro_clocks {iterms cell name} {
  set buffers {}
  set index 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set outward [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -2.0 : 2.0}]
    set pin [get_pins -of_objects [get_cells [$inst getName]] \
      -filter "name == [[$iterm getMTerm] getName]"]
    lappend buffers [insert_clock_buffer $pin $cell [expr {[ord::dbu_to_microns $x] + $outward}] \
      [ord::dbu_to_microns $y] ${name}${index}_clock]
    incr index
  }
  return $buffers
}

# ----------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------

# Keeps the cells whose names match a pattern inside a box (um); other
# cells may share it.
proc add_region {name pattern x0 y0 x1 y1} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "region $name: $count cells"
  return $count
}
