# ----------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Synthesis maps every flop to DFFHQN, whose scan twin SDFH has the same
# D, CLK and QN pins. The flop is rebuilt under its own name, so that
# register names still match the RTL. Flops on the excluded clocks (the
# TAP's) stay off the chains.
proc swap_scan_flops {{excluded_clocks {}}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
      continue
    }
    if {[clock_root $inst] in $excluded_clocks} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan swap: $count flops"
  return $count
}

# The net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------

# The clock port behind a register, traced back through buffers,
# inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" || $next eq "NULL"} {
          set next [$iterm getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# Orders a chain as a loop from its pins: out along the pin edge through
# the flops of a thin strip next to it, then back in bands parallel to the
# edge, the deepest first, each band taken in turn from either end, so
# that the last band ends beside the pins too.
proc chain_order {insts pin_x pin_y vertical band} {
  set keyed {}
  set sum 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set along [expr {$vertical ? $y - $pin_y : $x - $pin_x}]
    set depth [expr {$vertical ? abs($x - $pin_x) : abs($y - $pin_y)}]
    lappend keyed [list $along $depth $inst]
    set sum [expr {$sum + $along}]
  }
  set side [expr {$sum < 0 ? -1 : 1}]
  set depths [lsort -integer [lmap item $keyed {lindex $item 1}]]
  set strip [lindex $depths [expr {[llength $depths] / 10}]]

  set near {}
  set far {}
  set deepest 0
  foreach item $keyed {
    lassign $item along depth inst
    set along [expr {$side * $along}]
    if {$depth <= $strip} {
      lappend near [list $along $inst]
    } else {
      set row [expr {($depth - $strip) / $band}]
      set deepest [expr {max($deepest, $row)}]
      lappend far [list $row $along $inst]
    }
  }
  set ordered [lmap item [lsort -integer -index 0 $near] {lindex $item 1}]
  set rows {}
  foreach item $far {
    lassign $item row along inst
    set key [expr {$row % 2 == 0 ? -$along : $along}]
    lappend rows [list $row $key $inst]
  }
  foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $rows]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Centre of a port's pin in database units, and whether it lies on an
# east or west edge
proc pin_place {name} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set die [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set vertical [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] ||
    [$box dx] > [$box dy]}]
  return [list $x $y $vertical]
}

# Stitches the scan flops of each clock into the chains given for it.
# Flops are split by height into equal parts, one per chain.
# chains: list of {clock {port index ..}}; first_stage: patterns of
# synchronizer first stages, which never end a chain.
proc stitch_scan_chains {chains first_stage report} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set band  [expr {round(2.7 * $dbu)}]

  set domains {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_root $inst] $inst
    }
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $chains $clock]} {
      error "scan flops on clock '$clock' have no chain"
    }
  }

  set channel [open $report w]
  dict for {clock indexes} $chains {
    set flops [dict get $domains $clock]
    set count [llength $indexes]

    set by_height [lsort -command compare_height $flops]
    set size [expr {([llength $by_height] + $count - 1) / $count}]
    for {set part 0} {$part < $count} {incr part} {
      set members [lrange $by_height [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      set index [lindex $indexes $part]
      lassign [pin_place "scan_in\[$index\]"] pin_x pin_y vertical
      set order [chain_order $members $pin_x $pin_y $vertical $band]
      set order [move_first_stages $order $first_stage]
      connect_chain $order $index
      puts $channel "chain $index clock $clock length [llength $order]"
      foreach inst $order {
        puts $channel "  [$inst getName]"
      }
      puts "scan chain $index: [llength $order] flops on $clock"
    }
  }
  close $channel
}

proc compare_height {a b} {
  set ya [lindex [$a getLocation] 1]
  set yb [lindex [$b getLocation] 1]
  expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)}
}

# Takes synchronizer first stages off the end of a chain
proc move_first_stages {order patterns} {
  for {set tries 0} {$tries < [llength $order]} {incr tries} {
    set last [lindex $order end]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$last getName]]} {
        set match 1
      }
    }
    if {!$match} {
      break
    }
    set order [linsert [lrange $order 0 end-1] 0 $last]
  }
  return $order
}

proc connect_chain {order index} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  # Chain input
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Chain output, replacing the tie that the RTL drives it with
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set readers 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_chain$index"]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
