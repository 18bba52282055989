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

# Stacks macros in one column from the bottom up, fixed
proc place_column {insts x y orientation} {
  foreach inst $insts {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $height}]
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
# net for the build and then hung on the nearest leaf buffer of the
# register tree.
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

proc attach_macro_clocks {iterms leaf_pattern} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $leaf_pattern [$inst getName]]} {
      lappend leaves $inst
    }
  }
  if {[llength $leaves] == 0} {
    error "no leaf buffers match $leaf_pattern"
  }
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set nearest NULL
    set best 1e18
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    foreach output [$nearest getITerms] {
      if {[$output isOutputSignal]} {
        $iterm connect [$output getNet]
      }
    }
    puts "[[$iterm getInst] getName] clocked from [$nearest getName], [format %.1f [ord::dbu_to_microns $best]] um away"
  }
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
