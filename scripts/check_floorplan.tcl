# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

# Run in a layout session with FLOW_LEVEL (cpk_bank or terek_cpk),
# FLOW_OUT, FLOW_SDC, FLOW_STAGE and, for a broken copy, FLOW_CASE: a
# script that edits the design before the checks.

set level $::env(FLOW_LEVEL)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow $level setup.tcl]

read_kit_views
if {$level eq "terek_cpk"} {
  read_bank_views
}
load_stage $::env(FLOW_STAGE)
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
  puts "applying $::env(FLOW_CASE)"
  source $::env(FLOW_CASE)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set failures 0
set failed_topics {}

proc fail {topic message} {
  global failures failed_topics
  puts "FLOORPLAN FAIL $topic: $message"
  incr failures
  dict incr failed_topics $topic
}

proc pass {topic message} {
  global failed_topics
  if {![dict exists $failed_topics $topic]} {
    puts "FLOORPLAN PASS $topic: $message"
  }
}

proc um {value} {
  ord::dbu_to_microns $value
}

proc layer_number {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# ----------------------------------------------------------------------
# Macro orientation and keep-outs
# ----------------------------------------------------------------------

# The side of a macro that holds its signal pins, from the pin shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set low  [$box xMax]
  set high [$box xMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set low  [expr {min($low,  [$pin_box xMin])}]
    set high [expr {max($high, [$pin_box xMax])}]
  }
  if {$low == [$box xMin]} {
    return west
  }
  if {$high == [$box xMax]} {
    return east
  }
  return none
}

set soft_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_blockages [$blockage getBBox]
  }
}

set channel_width [ord::microns_to_dbu [expr {$access_channel - 0.01}]]
set macro_count 0
dict for {master expected} $macro_orientations {
  set insts [insts_of_master $master]
  if {[llength $insts] != [llength $expected]} {
    fail macros "[llength $insts] instances of $master, expected [llength $expected]"
    continue
  }
  foreach inst $insts orientation $expected {
    incr macro_count
    set name [$inst getName]
    if {[$inst getOrient] ne $orientation} {
      fail macros "$name is [$inst getOrient], expected $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail macros "$name is not fixed"
    }

    # Every SRAM pin edge opens on an access channel kept free of cells
    if {$master eq "cpk_bank"} {
      continue
    }
    set side [pin_side $inst]
    set box  [$inst getBBox]
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    set found 0
    foreach channel $soft_blockages {
      set touches [expr {$side eq "west" ? [$channel xMax] == $edge : [$channel xMin] == $edge}]
      if {$touches && [$channel dx] >= $channel_width &&
          [$channel yMin] <= [$box yMin] && [$channel yMax] >= [$box yMax]} {
        set found 1
      }
    }
    if {!$found} {
      fail keepouts "$name has no access channel at its $side pin edge"
    }
  }
}
pass macros "$macro_count macros checked for orientation and access"

# Nothing but taps in a macro's halo, once the cells are legalized
set legal [expr {$::env(FLOW_STAGE) ne "3_1_global"}]
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    continue
  }
  if {!$legal || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $macro_boxes {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 5} {
        fail keepouts "[$inst getName] lies in a macro's halo"
      }
    }
  }
}
if {$intruders == 0} {
  pass keepouts [expr {$legal ? "halos and access channels" : "access channels"}]
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# Free area: rows, less what the access channels cover of them
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  foreach channel $soft_blockages {
    set dx [expr {min([$box xMax], [$channel xMax]) - max([$box xMin], [$channel xMin])}]
    set dy [expr {min([$box yMax], [$channel yMax]) - max([$box yMin], [$channel yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - double($dx) * $dy}]
    }
  }
  set free_area [expr {$free_area + $area}]
}
# Fill and decap cells are left out, so that a routed database reads the
# same as a placed one
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_utilization [expr {$cell_area / $free_area}]
puts [format "utilization now %.3f of %.0f um2 free" $placed_utilization [expr {$free_area / 1e6}]]
if {$placed_utilization > 0.70} {
  fail utilization [format "placed cells fill %.1f%% of the free area" [expr {100 * $placed_utilization}]]
} elseif {$level ne "cpk_bank"} {
  pass utilization [format "%.1f%% at %s" [expr {100 * $placed_utilization}] $::env(FLOW_STAGE)]
}

# The outline was sized for the synthesized cells at the start
if {$level eq "cpk_bank"} {
  set report [open $out_dir/reports/floorplan.rpt]
  regexp -line {^start_cell_area\s+([\d.]+)} [read $report] -> start_area
  close $report
  set start [expr {[ord::microns_to_dbu 1] ** 2 * $start_area / $free_area}]
  if {abs($start - $start_utilization) > 0.01} {
    fail utilization [format "synthesized cells fill %.1f%% of the free area, target %.0f%%" \
      [expr {100 * $start}] [expr {100 * $start_utilization}]]
  } else {
    pass utilization [format "%.1f%% at the start, %.1f%% at %s" \
      [expr {100 * $start}] [expr {100 * $placed_utilization}] $::env(FLOW_STAGE)]
  }
}

# ----------------------------------------------------------------------
# Pin sides, spacing and order
# ----------------------------------------------------------------------

set die [$block getDieArea]
set pin_count 0
set checked {}
foreach rule $pin_rules {
  lassign $rule prefixes edge coordinate from to
  if {$coordinate eq "die"} {
    set edge_dbu [dict get [list east [$die xMax] west [$die xMin] north [$die yMax] south [$die yMin]] $edge]
  } else {
    set edge_dbu [ord::microns_to_dbu $coordinate]
  }
  set group_spans {}
  foreach prefix $prefixes {
    set low 1e12
    set high -1e12
    foreach name [ports_by_prefix $prefix] {
      if {$name in $checked} {
        continue
      }
      lappend checked $name
      incr pin_count
      set bterm [$block findBTerm $name]
      set pins [$bterm getBPins]
      if {[llength $pins] != 1} {
        fail pins "$name has [llength $pins] pins"
        continue
      }
      set pin [lindex $pins 0]
      set box [lindex [$pin getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      switch $edge {
        east  {set on_edge [expr {[$box xMax] == $edge_dbu}]; set along [expr {([$box yMin] + [$box yMax]) / 2}]}
        west  {set on_edge [expr {[$box xMin] == $edge_dbu}]; set along [expr {([$box yMin] + [$box yMax]) / 2}]}
        north {set on_edge [expr {[$box yMax] == $edge_dbu}]; set along [expr {([$box xMin] + [$box xMax]) / 2}]}
        south {set on_edge [expr {[$box yMin] == $edge_dbu}]; set along [expr {([$box xMin] + [$box xMax]) / 2}]}
      }
      if {!$on_edge || [um $along] < $from || [um $along] > $to} {
        fail pins "$name is not on the $edge edge between $from and $to um"
      }
      if {[layer_number $layer] > [layer_number $top_signal_layer]} {
        fail layers "$name is on $layer"
      }
      dict lappend pins_by_layer "$edge $layer" $along
      set low  [expr {min($low, $along)}]
      set high [expr {max($high, $along)}]
    }
    if {$low <= $high} {
      lappend group_spans [list $prefix $low $high]
    }
  }

  # Bus groups follow each other along the edge, without interleaving
  for {set index 1} {$index < [llength $group_spans]} {incr index} {
    lassign [lindex $group_spans [expr {$index - 1}]] before _ before_high
    lassign [lindex $group_spans $index] after after_low _
    if {$after_low < $before_high && $prefixes ne "*"} {
      fail pins "group $after interleaves with $before on the $edge edge"
    }
  }
}

# Two tracks a pin on each layer
if {[info exists pins_by_layer]} {
  dict for {key positions} $pins_by_layer {
    lassign $key edge layer
    set pitch [[$tech findLayer $layer] getPitch]
    set sorted [lsort -integer $positions]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      if {[lindex $sorted $index] - [lindex $sorted [expr {$index - 1}]] < 2 * $pitch} {
        fail pins "pins on $layer of the $edge edge closer than two tracks at [um [lindex $sorted $index]] um"
        break
      }
    }
  }
}

set unchecked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $checked} {
    incr unchecked
    fail pins "[$bterm getName] is in no pin rule"
  }
}
pass pins "$pin_count pins checked for side, layer and spacing"

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

set top_level [layer_number $top_signal_layer]
if {[layer_number [lindex [split $signal_layers -] end]] > $top_level} {
  fail layers "signal routing reaches above $top_signal_layer"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level &&
          [$net getSigType] ni {POWER GROUND}} {
        fail layers "signal net [$net getName] has a special wire above $top_signal_layer"
      }
    }
  }
}
if {$power_pin_layer ne ""} {
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail layers "no $name pin"
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $power_pin_layer} {
          fail layers "$name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
pass layers "signals up to $top_signal_layer"

# ----------------------------------------------------------------------
# Bank places on the bump array
# ----------------------------------------------------------------------

if {$level eq "terek_cpk"} {
  # A bank sees the bumps as bank 0 does if its outer edge is a whole
  # number of VDD-to-VDD periods from the die edge, or, mirrored, if the
  # mirror axis lies on a bump column.
  set pitch  [ord::microns_to_dbu $bump_pitch]
  set origin [ord::microns_to_dbu $bump_origin]
  set banks [insts_of_master cpk_bank]
  foreach inst $banks {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set offset [expr {([$box xMax] - 2 * $origin) % (2 * $pitch)}]
    } else {
      set offset [expr {[$box xMin] % (2 * $pitch)}]
    }
    if {$offset != 0 || [$box yMin] % $pitch != 0} {
      fail bumps "[$inst getName] is off the bump array in its own frame"
    }
  }

  # Plain channels between banks of a column, and the notch's strip
  set limit [ord::microns_to_dbu $channel_limit]
  set widths {}
  foreach upper $banks {
    foreach lower $banks {
      set ub [$upper getBBox]
      set lb [$lower getBBox]
      set gap [expr {[$ub yMin] - [$lb yMax]}]
      if {[$ub xMin] == [$lb xMin] && $gap > 0 && $gap < [ord::microns_to_dbu $row_pitch]} {
        lappend widths "[$lower getName]-[$upper getName] [um $gap]"
        if {$gap > $limit} {
          fail channels "[um $gap] um between [$lower getName] and [$upper getName]"
        }
      }
    }
    set ub [$upper getBBox]
    if {[$ub xMin] >= [ord::microns_to_dbu $spine_east] && [$ub yMax] < [ord::microns_to_dbu $notch_south]} {
      set strip [expr {[ord::microns_to_dbu $notch_south] - [$ub yMax]}]
      if {$strip < [ord::microns_to_dbu $row_pitch] - [$ub dy] + 1} {
        lappend widths "[$upper getName]-notch [um $strip]"
        if {$strip > $limit} {
          fail channels "strip of [um $strip] um under the notch"
        }
      }
    }
  }
  pass bumps "[llength $banks] banks on the bump array"
  pass channels "widths in um (limit $channel_limit): [join $widths {, }]"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# The net that drives a pin, looked through the buffers and pairs of
# inverters that repair added; an odd number of inverters gives NULL.
# Repair also uses the kit's clock inverters (CKINVDC) on data nets.
proc source_net {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inversions % 2 != 0} {
    return NULL
  }
  return $net
}

set chain_file [open $out_dir/scan_chains.txt]
set chains {}
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> index clock length]} {
    set current $index
    dict set chains $index [list $clock {}]
  } elseif {[regexp {^  (\S+)} $line -> name]} {
    set entry [dict get $chains $current]
    lset entry 1 end+1 $name
    dict set chains $current $entry
  }
}
close $chain_file

set scan_enable [[$block findBTerm scan_en] getNet]
set on_chain {}
dict for {index entry} $chains {
  foreach name [lindex $entry 1] {
    dict set on_chain $name $index
  }
}
dict for {index entry} $chains {
  lassign $entry clock members
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set last NULL
  set broken 0
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail scan "chain $index names a missing flop $name"
      set broken 1
      break
    }
    if {[clock_root $inst] ne $clock} {
      fail scan "$name on chain $index is not on $clock"
    }
    if {[source_net [[$inst findITerm SI] getNet]] ne [source_net $previous]} {
      fail scan "chain $index is broken at $name"
      set broken 1
      break
    }
    if {[source_net [[$inst findITerm SE] getNet]] ne $scan_enable} {
      fail scan "$name does not shift on scan_en"
    }
    set previous [[$inst findITerm QN] getNet]
    set last $inst
  }
  if {!$broken} {
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    if {[source_net $out_net] ne [source_net $previous]} {
      fail scan "chain $index does not reach scan_out\[$index\]"
    }
    foreach pattern $sync_first_stage {
      if {[string match $pattern [$last getName]]} {
        fail scan "chain $index ends on synchronizer stage [$last getName]"
      }
    }
  }
}

# Every flop but those of excluded clocks is on exactly one chain, and
# the chains of one clock are equally long
set lengths {}
dict for {index entry} $chains {
  lassign $entry clock members
  dict lappend lengths $clock [llength $members]
}
dict for {clock counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail scan "chains on $clock differ in length: $counts"
  }
}
set off_chain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} {
    continue
  }
  if {[clock_root $inst] in $scan_excluded} {
    continue
  }
  if {![dict exists $on_chain [$inst getName]]} {
    incr off_chain
    if {$off_chain <= 5} {
      fail scan "[$inst getName] ($master) is on no chain"
    }
  }
}
if {[dict size $chains] == 0} {
  fail scan "no chains"
} else {
  pass scan "[dict size $chains] chains, lengths by clock: $lengths"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN FAIL: $failures findings"
  exit 1
}
puts "FLOORPLAN PASS"
