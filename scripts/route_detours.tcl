# ----------------------------------------------------------------------
# route_detours.tcl
# Routed or guided wire length against pin spread
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow terek_cpk setup.tcl]

read_kit_views
read_bank_views
load_stage $::env(FLOW_STAGE)
set block [ord::get_db_block]

# A net counts as detoured when its wire exceeds twice its half-perimeter
# plus 50 um. Guides stand in for wires before detailed routing.
set detour_factor 2.0
set detour_extra  50.0
set bin_size      20.0

proc pin_spread {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [ord::dbu_to_microns [$wire getLength]]
  }
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
  }
  return [ord::dbu_to_microns $length]
}

# Per net
set report $::env(FLOW_OUT)/reports/$::env(FLOW_STAGE).detours.rpt
set channel [open $report w]
puts $channel [format "%-40s %8s %8s %8s %8s %s" net hpwl_um wire_um x_um y_um driver]
set count  0
set extra  0.0
set places [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set spread [pin_spread $net]
  if {$spread eq ""} {
    continue
  }
  lassign $spread x0 y0 x1 y1
  set hpwl [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]]
  set wire [wire_length $net]
  if {$wire <= $detour_factor * $hpwl + $detour_extra} {
    continue
  }
  set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
  set y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
  set driver -
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  puts $channel [format "%-40s %8.1f %8.1f %8.1f %8.1f %s" [$net getName] $hpwl $wire $x $y $driver]
  incr count
  set extra [expr {$extra + $wire - $hpwl}]
  dict incr places [format "%d %d" [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]]
}

# Places with the most detoured nets
puts $channel ""
puts $channel [format "%-20s %6s" "place (um)" nets]
foreach {place nets} [lrange [lsort -stride 2 -index 1 -integer -decreasing $places] 0 19] {
  lassign $place bin_x bin_y
  puts $channel [format "%-20s %6d" [format "%.0f-%.0f, %.0f-%.0f" \
    [expr {$bin_x * $bin_size}] [expr {($bin_x + 1) * $bin_size}] \
    [expr {$bin_y * $bin_size}] [expr {($bin_y + 1) * $bin_size}]] $nets]
}
puts $channel ""
puts $channel [format "detoured nets %d, wire beyond their spread %.0f um" $count $extra]
close $channel
puts [format "detoured nets %d, wire beyond their spread %.0f um (%s)" $count $extra $report]
