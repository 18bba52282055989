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
set channel [open $out_dir/reports/6_final.modes.rpt w]
foreach {mode corner setup hold} [mode_slacks] {
  puts $channel [format "%-6s %-5s setup %8s ps  hold %8s ps" $mode $corner $setup $hold]
}
close $channel
finish_checks
