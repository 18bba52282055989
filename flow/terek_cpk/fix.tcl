# ----------------------------------------------------------------------
# fix.tcl
# Router markers left by detailed routing, cleared by moving cells
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_kit_views
read_bank_views
load_stage 5_2_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------

# On the layout of run 104 detailed routing ended with 25 markers, all in
# the corner between bank 2's top, the notch and the spine, where the pin
# wires of bank 2 and the spine's stages met the repair buffers placed in
# the 8.4 um channel. Rerouting the marked nets alone oscillated between
# 18 and 25 markers for two passes.
set channel [open $out_dir/reports/5_2_route.drc.rpt]
set report [read $channel]
close $channel
set boxes [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $report]
set marked_nets [lsort -unique [regexp -all -inline {net:[^ \n]+} $report]]
puts "fix: [expr {[llength $boxes] / 5}] markers on [llength $marked_nets] nets"

if {[llength $boxes] > 0} {

  # --------------------------------------------------------------------
  # Area around the markers
  # --------------------------------------------------------------------

  set margin 3.0
  set xs {}
  set ys {}
  foreach {all x0 y0 x1 y1} $boxes {
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set area [list \
    [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  lassign $area area_x0 area_y0 area_x1 area_y1
  puts "fix: area [format {%.2f %.2f %.2f %.2f} {*}$area] um"

  # --------------------------------------------------------------------
  # Cells out of the area
  # --------------------------------------------------------------------

  # A blockage over the area sends the placed cells in it to the nearest
  # legal sites outside, and every other cell stays where it is.
  set blockage [odb::dbBlockage_create $block {*}[lmap value $area {ord::microns_to_dbu $value}]]
  set moved {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" ||
        [string match {TAPCELL*} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x >= $area_x0 && $x <= $area_x1 && $y >= $area_y0 && $y <= $area_y1} {
      lappend moved $inst
    }
  }
  puts "fix: [llength $moved] cells moved out of the area"

  set nets [dict create]
  foreach name $marked_nets {
    dict set nets [string range $name 4 end] 1
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }

  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # --------------------------------------------------------------------
  # Reroute
  # --------------------------------------------------------------------

  set rerouted 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_connect
  global_route -end_incremental
  puts "fix: $rerouted nets rerouted"
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -droute_end_iter $route_iterations -verbose 1 -output_drc $out_dir/reports/5_3_fix.drc.rpt
  set violations [detailed_route_num_drvs]
  odb::dbBlockage_destroy $blockage
  if {$violations > 0} {
    flow_fail "the route fix left $violations violations (see reports/5_3_fix.drc.rpt)"
  }
}

save_stage 5_3_fix

# The ECO stage times the routed design from this SPEF at both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_fix.spef
finish_checks
