# ----------------------------------------------------------------------
# eco.tcl
# Last timing repair on the routed top, fill, final views
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

set clock_tree_built 1
# Routed repair met FF hold by 0.1 ps and sign-off read 6 ps short on
# the W FIFO's scan inputs, so hold is repaired with a 10 ps margin.
set hold_margin 10

load_corners 5_3_fix
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Inputs whose net reaches logic other than through one buffer, an
# inverter or one bank pin, clock ports aside. Timing-driven global
# placement had put a buffer behind some inputs, which the port
# buffering passed over and repair then took out or split
# (s_axis_cmp_tuser[9] and [10], trst_n, scan_en and req_data[59] on the
# layout of run 34).
proc port_buffer_misses {} {
  set misses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || $name in {clk_core clk_mem tck}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && ([regexp {^(BUF|INV)} [$master getName]] || [$master isBlock])} {
      continue
    }
    lappend misses $bterm
  }
  return $misses
}

# The buffer goes in beside the port and takes over all the port's loads;
# both nets lose their wires and are routed again.
set port_buffer_cell BUFx4_ASAP7_75t_R
set misses [port_buffer_misses]
if {[llength $misses] > 0} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach bterm $misses {
    if {[$bterm getIoType] ne "INPUT"} {
      flow_fail "output [$bterm getName] has no port buffer"
      continue
    }
    set name   [$bterm getName]
    set net    [$bterm getNet]
    set base   [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] ${base}_port_buffer]
    set loads  [odb::dbNet_create $block ${base}_buffered]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $loads
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $loads
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "port buffer for $name"
  }
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -droute_end_iter $route_iterations
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    flow_fail "routing the port buffers left $violations violations"
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/6_ports.spef
  set spef $out_dir/6_ports.spef
} else {
  set spef $out_dir/5_3_fix.spef
}
foreach corner [dict keys $route_corners] {
  read_spef -corner $corner $spef
}

# Every mode at both corners, shift's setup aside, which runs at 10 ns
proc mode_slacks {} {
  global route_corners mode_cases
  set slacks {}
  foreach mode [dict keys $mode_cases] {
    set_mode $mode
    foreach corner [dict keys $route_corners] {
      set hold [format %.1f [worst_slack -min -corner $corner]]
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

proc failing {slacks} {
  set count 0
  foreach {mode corner setup hold} $slacks {
    if {($setup ne "n/a" && $setup < 0) || $hold < 0} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------
# Input-port hold margin
# ----------------------------------------------------------------------

# On the layout of run 67 sign-off read the hold of the stream, request
# and DRAM inputs 23 ps (SS) and 18 ps (FF) below this stage's figure
# (-13.5 and -8.3 ps where the stage had repaired to +9.5 ps), and
# sign-off's hold misses were all on these inputs. On run 80, flat timing
# missed hold by 5.4 ps on scan_in[8], which had no margin here, so the
# scan inputs join their chains' clocks. Their hold is therefore repaired
# against minimum input delays earlier than the constraints give by
# input_hold_margin, on top of the common hold margin; the stage's
# reports and views use the constraints as written. The reference
# register is taken as the constraints take it.
set input_hold_margin 30
set input_hold_groups {
  clk_core {s_axis_cmp_tdata* s_axis_cmp_tkeep* s_axis_cmp_tlast s_axis_cmp_tuser*
            s_axis_cmp_tvalid m_axis_rd_tready req_valid req_data*
            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
            scan_in[7] scan_in[8]}
  clk_mem  {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid
            m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid
            scan_in[9]}
}

proc set_input_hold {min_delay} {
  global input_hold_groups
  foreach {clock patterns} $input_hold_groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      flow_fail "no input ports for $clock's hold margin"
      continue
    }
    set_input_delay {*}[at_mean_arrival $clock] -min $min_delay $ports
  }
}

# ----------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------

# Each round repairs on the extracted wires, routes the changed nets and
# extracts again; mbist first, so that func's own round comes last.
set route_args [list -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -droute_end_iter $route_iterations]
set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

proc repair_modes {} {
  global hold_margin input_hold_margin route_args extract_args
  set_input_hold [expr {-$input_hold_margin}]
  if {[failing [mode_slacks]] > 0} {
    foreach mode {mbist func} {
      set_mode $mode
      repair_routed $hold_margin $route_args $extract_args
    }
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
      flow_fail "the ECO's routing left $violations violations"
    }
  }
  set_input_hold 0
}

repair_modes

# ----------------------------------------------------------------------
# Limits as sign-off reads them
# ----------------------------------------------------------------------

# The repair rounds pass over nets that case analysis holds constant, and
# the scan enable and test mode trees are constant in every mode. Their
# slews were never repaired, and sign-off, which reads every net, found
# 133 pins over the slew limit at SS on the layout of run 125, 122 of them
# on these trees. Limits are therefore read here with the test ports'
# case analysis lifted. A net over a limit less limit_margin gets the
# smallest stronger repeater that meets it, or else a buffer before its far
# loads, or right after a driver that cannot grow (a bank's output).
set limit_margin   0.03
set limit_passes   4
set limit_buffer   BUFx6f
set test_ports     {test_mode scan_en}
set repeater_sizes {
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
}

# Pins within the margin of their slew or load limit, as {pin limit value}
proc limit_pins {margin {net ""}} {
  global out_dir
  set report $out_dir/reports/6_limits.rpt
  set scope [expr {$net eq "" ? {} : [list -net $net]}]
  report_check_types -max_slew -max_capacitance -max_count 100000 {*}$scope > $report
  set channel [open $report]
  set found {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\((VIOLATED|MET)\)} $line -> name limit value]} {
      continue
    }
    if {$value > (1.0 - $margin) * $limit} {
      lappend found [list $name $limit $value]
    }
  }
  close $channel
  return $found
}

proc pin_place {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Tries stronger sizes of a repeater in turn, keeps the first that brings
# its net within the margin, and returns whether one did.
proc grow_repeater {cell margin} {
  global repeater_sizes
  set master [get_property $cell ref_name]
  if {![regexp {^(INV|BUF)(x\d+f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size flavour]} {
    return 0
  }
  set sizes [dict get $repeater_sizes $kind]
  set first [lsearch $sizes $kind$size]
  if {$first < 0} {
    return 0
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -of_objects $output]
  foreach size [lrange $sizes [expr {$first + 1}] end] {
    replace_cell $cell ${size}_ASAP7_75t_$flavour
    if {[llength [limit_pins $margin [get_full_name $net]]] == 0} {
      return 1
    }
  }
  replace_cell $cell $master
  return 0
}

# One pass over the nets within the margin; returns the nets it changed.
proc mend_limit_nets {margin} {
  global limit_buffer
  set nets {}
  foreach item [limit_pins $margin] {
    lassign $item name
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      flow_fail "limit report names $name, which is not found"
      continue
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }

  set touched {}
  set grown 0
  set buffered 0
  foreach name [dict keys $nets] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set cell {}
    if {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        set cell {}
      }
    }
    if {$cell ne {} && [grow_repeater $cell $margin]} {
      puts "limits: $name driven by [get_property $cell ref_name]"
      foreach cell_net [get_nets -of_objects [get_pins -of_objects $cell]] {
        lappend touched [get_full_name $cell_net]
      }
      incr grown
      continue
    }

    # A buffer before the loads over the limit, half way to them; after a
    # driver that cannot grow, at the driver, for all its loads.
    set loads {}
    foreach item [limit_pins $margin $name] {
      set pin [get_pins -quiet [lindex $item 0]]
      if {$pin ne "" && [get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    if {[llength $driver] != 1} {
      puts "limits: $name has no cell driver and is left"
      continue
    }
    lassign [pin_place $driver] x0 y0
    if {$cell eq {} || [llength $loads] == 0} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set x $x0
      set y $y0
    } else {
      set xs {}
      set ys {}
      foreach pin $loads {
        lassign [pin_place $pin] px py
        lappend xs $px
        lappend ys $py
      }
      set x [expr {($x0 + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
      set y [expr {($y0 + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
    }
    set flavour R
    if {$cell ne {}} {
      regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour
    }
    if {[catch {insert_buffer -buffer_cell ${limit_buffer}_ASAP7_75t_$flavour -load_pins $loads \
      -location [list $x $y] -buffer_name limit_buffer -net_name limit_net} buffer]} {
      puts "limits: no buffer on $name: $buffer"
      continue
    }
    puts [format "limits: %s buffered at %.1f %.1f, %d loads" $name $x $y [llength $loads]]
    lappend touched $name
    foreach buffer_net [get_nets -of_objects [get_pins -of_objects $buffer]] {
      lappend touched [get_full_name $buffer_net]
    }
    incr buffered
  }
  puts "limits: [dict size $nets] nets within [expr {100 * $margin}]% of a limit,\
    $grown stronger drivers, $buffered buffers"
  return [lsort -unique $touched]
}

proc read_extracted {extract_args} {
  global route_corners out_dir
  extract_parasitics {*}$extract_args
  write_spef $out_dir/6_limits.spef
  foreach corner [dict keys $route_corners] {
    read_spef -corner $corner $out_dir/6_limits.spef
  }
}

# Passes of mending, each routed and extracted, until no net is left
# within the margin. The test ports' case analysis is lifted throughout.
# The rounds leave their own quick parasitics behind. On those the first
# pass of run 134 mended 32 nets and left 2, whose second pass left a
# short on M6 at the east spine edge, so the first pass reads a full
# extraction.
proc mend_limits {route_args extract_args} {
  global limit_margin limit_passes test_ports
  set block [ord::get_db_block]
  read_extracted $extract_args
  for {set pass 1} {$pass <= $limit_passes} {incr pass} {
    unset_case_analysis [get_ports $test_ports]
    global_route -start_incremental
    set touched [mend_limit_nets $limit_margin]
    if {[llength $touched] == 0} {
      global_route -end_incremental
      break
    }
    foreach name $touched {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route {*}$route_args
    set violations [detailed_route_num_drvs]
    if {$violations > 0} {
      flow_fail "routing the limit repairs left $violations violations"
      break
    }
    read_extracted $extract_args
  }
  set left [llength [limit_pins 0.0]]
  set_mode func
  puts "limits: $left pins over a limit"
  return $left
}

# A mode that the mending made fail gets its rounds again, and what they
# leave over a limit is mended once more.
mend_limits $route_args $extract_args
repair_modes
mend_limits $route_args $extract_args

# ----------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies $out_dir/reports

# The database and DEF are written before extraction, which drops the
# router's patches. The junction blockages, soft with a maximum density,
# are taken out first, because a DEF placement blockage may be soft or
# partial but not both, and the sign-off DEF reader stops on one that is.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] > 0.0} {
    odb::dbBlockage_destroy $blockage
  }
}
remove_notch_keepout
file mkdir $out_dir/final
write_db      $out_dir/6_final.odb
write_def     $out_dir/final/terek_cpk.def
write_verilog $out_dir/final/terek_cpk.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final/terek_cpk.spef
foreach corner [dict keys $route_corners] {
  read_spef -corner $corner $out_dir/final/terek_cpk.spef
}

report_stage_timing 6_final
unset_case_analysis [get_ports $test_ports]
report_check_types -max_slew -max_capacitance -violators > $out_dir/reports/6_final.limits.rpt
set_mode func
set channel [open $out_dir/reports/6_final.modes.rpt w]
foreach {mode corner setup hold} [mode_slacks] {
  puts $channel [format "%-6s %-5s setup %8s ps  hold %8s ps" $mode $corner $setup $hold]
}
close $channel
finish_checks
