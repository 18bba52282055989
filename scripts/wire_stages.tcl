# ----------------------------------------------------------------------
# wire_stages.tcl
# Delay and length of repeater stages on a routed level
# ----------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/checks.tcl
set clock_tree_built 1

read_kit_views
read_lef     $::env(WIRE_BANK_LEF)
read_liberty $::env(WIRE_BANK_LIB)
read_db      $::env(WIRE_DB)
read_checked_sdc $::env(WIRE_SDC)
set_propagated_clock [all_clocks]
read_spef    $::env(WIRE_SPEF)

# Buffer or inverter driving exactly one buffer or inverter
set repeater {^(BUF|INV|HB)[^ ]*_ASAP7_75t_}
set channel [open $::env(WIRE_OUT) w]
puts $channel "net driver load dx_um dy_um stage_ps drive_slew_ps load_slew_ps"
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0} { continue }
  set driver {}
  set load {}
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { set load $iterm }
  }
  if {$driver eq {} || $load eq {}} { continue }
  set driver_master [[[$driver getInst] getMaster] getName]
  set load_master   [[[$load getInst] getMaster] getName]
  if {![regexp $repeater $driver_master] || ![regexp $repeater $load_master]} { continue }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  set dx [expr {abs($x1 - $x0) / 1000.0}]
  set dy [expr {abs($y1 - $y0) / 1000.0}]
  if {$dx + $dy < 20.0} { continue }
  set driver_inst [[$driver getInst] getName]
  set input_pin [get_pins -of_objects [get_cells $driver_inst] -filter "direction == input"]
  set load_pin  [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  set start [get_property $input_pin arrival_max_rise]
  set end   [get_property $load_pin arrival_max_rise]
  set start_fall [get_property $input_pin arrival_max_fall]
  set end_fall   [get_property $load_pin arrival_max_fall]
  if {$start eq "" || $end eq "" || $start < -1e6 || $end < -1e6} { continue }
  # An inverter's rising output follows its falling input
  if {[string match INV* $driver_master]} {
    set stage [expr {max($end - $start_fall, $end_fall - $start)}]
  } else {
    set stage [expr {max($end - $start, $end_fall - $start_fall)}]
  }
  puts $channel [format "%s %s %s %.2f %.2f %.1f %.1f %.1f" [$net getName] $driver_master $load_master \
    $dx $dy $stage [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slew_max_rise] \
    [get_property $load_pin slew_max_rise]]
  incr count
}
close $channel
puts "repeater stages: $count"
if {$count == 0} {
  flow_fail "no repeater stage of 20 um or more in $::env(WIRE_DB)"
}
finish_checks
