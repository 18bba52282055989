# ----------------------------------------------------------------------
# ir_combined.tcl
# Static IR drop of the banks and top, combined
# ----------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/checks.tcl

set step   $::env(IR_STEP)
set ir_dir $out_dir/ir
file mkdir $ir_dir

# ----------------------------------------------------------------------
# Supply, limit and power
# ----------------------------------------------------------------------

# The drop limit holds at 1.25 times peak power. Drop is linear in
# current, so every instance power is scaled before the analysis.
set supply       0.63
set limit_pct    3.0
set power_scale  1.25
set rails        {VDD VSS}
set rail_volts   [dict create VDD $supply VSS 0.0]

# SRAMs count at the specification's figures in place of their views'
set macro_power [dict create fakeram_256x128 2.0e-3 fakeram7_256x32 0.7e-3]

# M8 and M9 have no resistance in the platform; the values are the
# extraction rules'.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Bumps stand on the 48 um array at y = 24 + 48k, and at x = 48k for an
# even number of pitches across the die or x = 24 + 48k for an odd one,
# as the grid has them. Each feeds the M9 straps under its pad, as a
# source of the strap's width on every strap at the bump's row. A row
# beyond a strap's end (in the notch) has no bump.
set bump_pitch  48.0
set bump_origin 24.0

# A test case may scale the power further
set case_power_scale 1.0
if {[info exists ::env(IR_CASE)] && $::env(IR_CASE) ne ""} {
  puts "IR case $::env(IR_CASE)"
  source $::env(IR_CASE)
}
set power_scale [expr {$power_scale * $case_power_scale}]

# ----------------------------------------------------------------------
# Procedures shared by the steps
# ----------------------------------------------------------------------

proc input_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    flow_fail "$variable names no readable file"
    puts "IR FAIL $::step: inputs missing"
    finish_checks
  }
  return $::env($variable)
}

proc load_layout {def} {
  global platform_dir upper_layer_resistance
  read_kit_views {slow SS}
  if {[info exists ::env(IR_BANK_LEF)]} {
    read_lef $::env(IR_BANK_LEF)
  }
  read_def $def
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# Power of every instance, in watts and scaled, handed to the grid
# analysis; returns the total. The timer gives the power at this
# corner with its default activity, unless the level has the sign-off
# run's table of the workload's power (instance, cell, internal,
# switching, leakage and total watts, tab separated), which then wins.
# SRAMs count as set above, and instances in fixed as given there.
proc set_instance_powers {table fixed} {
  global macro_power power_scale
  set workload [dict create]
  if {$table ne ""} {
    set channel [open $table]
    gets $channel
    while {[gets $channel line] >= 0} {
      set fields [split $line "\t"]
      dict set workload [lindex $fields 0] [lindex $fields 5]
    }
    close $channel
  }
  set scene [sta::cmd_scene]
  set total 0.0
  set missing {}
  foreach cell [get_cells *] {
    set name   [get_full_name $cell]
    set master [get_property $cell ref_name]
    set plain  [string map {\\ {}} $name]
    if {[dict exists $fixed $name]} {
      set power [dict get $fixed $name]
    } elseif {[dict exists $macro_power $master]} {
      set power [dict get $macro_power $master]
    } elseif {$table eq ""} {
      set power [lindex [sta::instance_power $cell $scene] 3]
    } elseif {[dict exists $workload $plain]} {
      set power [dict get $workload $plain]
    } else {
      lappend missing $plain
      continue
    }
    set power [expr {$power * $power_scale}]
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
  }
  if {[llength $missing] > 0} {
    flow_fail "[llength $missing] instances not in $table, such as [lrange $missing 0 2]"
  }
  return $total
}

# Worst drop in volts over the instance pins of a voltage file, and the
# worst of each instance: {worst {instance drop ...}}
proc read_drops {file rail} {
  global rail_volts
  set nominal [dict get $rail_volts $rail]
  set worst 0.0
  set pins [dict create]
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields  [split $line ,]
    set drop [expr {abs([lindex $fields end] - $nominal)}]
    set worst [expr {max($worst, $drop)}]
    set instance [lindex $fields 0]
    if {[dict exists $pins $instance]} {
      set drop [expr {max($drop, [dict get $pins $instance])}]
    }
    dict set pins $instance $drop
  }
  close $channel
  list $worst $pins
}

proc mv {volts} {
  format %.2f [expr {$volts * 1000.0}]
}

proc pct {volts} {
  global supply
  format %.2f [expr {100.0 * $volts / $supply}]
}

# ----------------------------------------------------------------------
# Contact points of the top's grid on the banks' pins
# ----------------------------------------------------------------------

if {$step eq "points"} {
  file delete {*}[glob -nocomplain $ir_dir/contacts_* $ir_dir/bank.result]
  load_layout [input_file IR_TOP_DEF]
  set block [ord::get_db_block]

  # Every via from the top's M7 straps down to a bank's M6 pins, in the
  # bank's own frame (banks 2 and 3 are mirrored about the y axis)
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cpk_bank"} {
      continue
    }
    set bank [$inst getName]
    set box  [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      flow_fail "$bank is placed $orient"
      continue
    }
    foreach rail $rails {
      set points {}
      foreach swire [[$block findNet $rail] getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia]} {
            continue
          }
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} {
            continue
          }
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
            continue
          }
          if {$orient eq "MY"} {
            set x [expr {[$box xMax] - $x}]
          } else {
            set x [expr {$x - [$box xMin]}]
          }
          set y    [expr {$y - [$box yMin]}]
          set size [expr {min([$shape getDX], [$shape getDY])}]
          lappend points [format "%.4f, %.4f, %.4f, %.2f" [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y] [ord::dbu_to_microns $size] [dict get $rail_volts $rail]]
        }
      }
      set points [lsort -unique $points]
      if {[llength $points] == 0} {
        flow_fail "no contact of the top's $rail grid on $bank"
      }
      set channel [open $ir_dir/contacts_${bank}_$rail.vsrc w]
      puts $channel [join $points "\n"]
      close $channel
      puts "IR   $bank $rail: [llength $points] contact points"
    }
  }
  finish_checks
}

# ----------------------------------------------------------------------
# Bank, fed at the contact points
# ----------------------------------------------------------------------

if {$step eq "bank"} {
  load_layout [input_file IR_BANK_DEF]
  read_spef [input_file IR_BANK_SPEF]
  set clock_tree_built 1
  read_checked_sdc constraints/cpk_bank_func.sdc
  set_propagated_clock [all_clocks]

  set table ""
  if {[info exists ::env(IR_BANK_POWER)] && $::env(IR_BANK_POWER) ne ""} {
    set table [input_file IR_BANK_POWER]
  }
  set power [set_instance_powers $table {}]
  set source [expr {$table eq "" ? "timer at SS" : "workload"}]
  puts "IR   bank power [format %.2f [expr {$power * 1000.0}]] mW ($source, times $power_scale)"

  # Banks whose contact points are the same are analysed once
  set groups [dict create]
  foreach file [lsort [glob -nocomplain $ir_dir/contacts_*_VDD.vsrc]] {
    set bank [string range [file tail $file] 9 end-9]
    set key ""
    foreach rail $rails {
      set channel [open $ir_dir/contacts_${bank}_$rail.vsrc]
      append key [read $channel]
      close $channel
    }
    dict lappend groups $key $bank
  }
  if {[dict size $groups] == 0} {
    flow_fail "no contact points in $ir_dir"
  }

  set result [open $ir_dir/bank.result w]
  puts $result "power [expr {$power / $power_scale}] scale $power_scale"
  foreach banks [dict values $groups] {
    set first [lindex $banks 0]
    foreach rail $rails {
      set_pdnsim_net_voltage -net $rail -voltage [dict get $rail_volts $rail]
      set voltages $ir_dir/bank_${first}_$rail.csv
      analyze_power_grid -net $rail -vsrc $ir_dir/contacts_${first}_$rail.vsrc -voltage_file $voltages
      set worst [lindex [read_drops $voltages $rail] 0]
      foreach bank $banks {
        puts $result "drop $bank $rail $worst"
      }
      puts "IR   bank $rail worst drop [mv $worst] mV ([pct $worst]%) for $banks"
    }
  }
  close $result
  finish_checks
}

# ----------------------------------------------------------------------
# Top, fed at the bumps, and the combined drop
# ----------------------------------------------------------------------

if {$step eq "top"} {
  load_layout [input_file IR_TOP_DEF]
  read_liberty [input_file IR_BANK_LIB]

  # Switching power needs the wires: extracted where the top is routed,
  # else estimated from the placement
  if {[info exists ::env(IR_TOP_SPEF)] && $::env(IR_TOP_SPEF) ne ""} {
    read_spef [input_file IR_TOP_SPEF]
    set wires "extracted wires"
  } else {
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
  }
  set clock_tree_built 1
  read_checked_sdc constraints/terek_cpk_func.sdc
  set_propagated_clock [all_clocks]

  # Each bank draws the power of the bank step
  set bank_result [open $ir_dir/bank.result]
  set bank_drops [dict create]
  foreach line [split [read $bank_result] "\n"] {
    switch -- [lindex $line 0] {
      power {
        lassign $line - bank_power - bank_scale
      }
      drop {
        dict set bank_drops {*}[lrange $line 1 end]
      }
    }
  }
  close $bank_result
  if {![info exists bank_power] || $bank_scale != $power_scale} {
    flow_fail "bank step result missing or made at another power scale"
    finish_checks
  }
  set fixed [dict create]
  set banks {}
  foreach cell [get_cells -filter "ref_name == cpk_bank" *] {
    lappend banks [get_full_name $cell]
    dict set fixed [get_full_name $cell] $bank_power
  }

  set table ""
  if {[info exists ::env(IR_TOP_POWER)] && $::env(IR_TOP_POWER) ne ""} {
    set table [input_file IR_TOP_POWER]
  }
  set power [set_instance_powers $table $fixed]
  set source [expr {$table eq "" ? "timer at SS, $wires" : "workload"}]
  puts "IR   top power with banks [format %.2f [expr {$power * 1000.0}]] mW ($source, times $power_scale)"

  set block [ord::get_db_block]
  set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
  set column_origin [expr {round($die_width / $bump_pitch) % 2 == 1 ? $bump_origin : 0.0}]
  set worst_pct 0.0
  foreach rail $rails {
    set bumps  {}
    set places {}
    foreach swire [[$block findNet $rail] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
          continue
        }
        set x      [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        set width  [ord::dbu_to_microns [$shape getDX]]
        set bottom [ord::dbu_to_microns [$shape yMin]]
        set top    [ord::dbu_to_microns [$shape yMax]]
        set column [expr {round(($x - $column_origin) / $bump_pitch)}]
        set first  [expr {int(ceil(($bottom - $bump_origin) / $bump_pitch))}]
        for {set row $first} {$bump_origin + $row * $bump_pitch <= $top} {incr row} {
          lappend bumps [format "%.4f, %.4f, %.4f, %.2f" $x \
            [expr {$bump_origin + $row * $bump_pitch}] $width [dict get $rail_volts $rail]]
          dict set places "$column $row" 1
        }
      }
    }
    if {[llength $bumps] == 0} {
      flow_fail "no $rail bump on an M9 strap"
      continue
    }
    set sources $ir_dir/bumps_$rail.vsrc
    set channel [open $sources w]
    puts $channel [join $bumps "\n"]
    close $channel
    puts "IR   top $rail: [dict size $places] bumps, [llength $bumps] sources on M9 straps"

    set_pdnsim_net_voltage -net $rail -voltage [dict get $rail_volts $rail]
    set voltages $ir_dir/top_$rail.csv
    analyze_power_grid -net $rail -vsrc $sources -voltage_file $voltages
    lassign [read_drops $voltages $rail] top_worst pins

    # The top's own cells take the top's drop alone; each bank adds its
    # worst drop to the top's drop at its pins
    set cell_worst 0.0
    dict for {name drop} $pins {
      if {$name ni $banks} {
        set cell_worst [expr {max($cell_worst, $drop)}]
      }
    }
    set rail_worst $cell_worst
    set rail_place "top cells"
    puts "IR   $rail top cells:   [mv $cell_worst] mV ([pct $cell_worst]%)"
    foreach bank $banks {
      if {![dict exists $pins $bank] || ![dict exists $bank_drops $bank $rail]} {
        flow_fail "no $rail drop for $bank"
        continue
      }
      set at_pins [dict get $pins $bank]
      set inside  [dict get $bank_drops $bank $rail]
      set total   [expr {$at_pins + $inside}]
      puts "IR   $rail $bank: top [mv $at_pins] mV + bank [mv $inside] mV = [mv $total] mV ([pct $total]%)"
      if {$total > $rail_worst} {
        set rail_worst $total
        set rail_place $bank
      }
    }
    set rail_pct [pct $rail_worst]
    set verdict  [expr {$rail_pct > $limit_pct ? "FAIL" : "PASS"}]
    puts "IR $verdict $rail [mv $rail_worst] mV ($rail_pct% of $supply V, limit $limit_pct%) at $rail_place"
    if {$verdict eq "FAIL"} {
      flow_fail "$rail drop $rail_pct% over $limit_pct%"
    }
  }

  if {[llength $flow_failures] > 0} {
    puts "IR FAIL combined at [format %g $power_scale] x peak power: [join $flow_failures {; }]"
  } else {
    puts "IR PASS combined at [format %g $power_scale] x peak power"
  }
  finish_checks
}
