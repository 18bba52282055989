# ----------------------------------------------------------------------
# floorplan.tcl
# Bank outline, SRAM columns, port edge and scan swap
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_netlist

# ----------------------------------------------------------------------
# Width from cell area
# ----------------------------------------------------------------------

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * \
      [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# Row area that the SRAM columns, their halos and the access channels
# take, row by row; it lies west of the logic, so it does not depend on
# the width.
set column_top [expr {$column_bottom + 168.0 + 3 * $macro_gap}]
set staging_east   [expr {$staging_east_x + 16.72}]
set free_list_east [expr {$free_list_x + 8.36}]
set blocked_boxes [list \
  [list [expr {$staging_west_x - $macro_halo}] [expr {$column_bottom - $macro_halo}] \
        [expr {$staging_east + $macro_halo}]   [expr {$column_top + $macro_halo}]] \
  [list [expr {$free_list_x - $macro_halo}]    [expr {$column_bottom - $macro_halo}] \
        [expr {$free_list_east + $macro_halo}] [expr {$column_top + $macro_halo}]] \
  [list $rail_margin $column_bottom $staging_west_x $column_top] \
  [list $staging_east $column_bottom $free_list_x $column_top] \
  [list $free_list_east $column_bottom [expr {$free_list_east + $access_channel}] $column_top]]
set row_count [expr {round($bank_height / $row_height)}]
set blocked_area 0.0
for {set row 0} {$row < $row_count} {incr row} {
  set low  [expr {$row * $row_height}]
  set high [expr {$low + $row_height}]
  set spans {}
  foreach box $blocked_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < $high && $y1 > $low} {
      lappend spans [list $x0 $x1]
    }
  }
  set reach -1e9
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1
    set x0 [expr {max($x0, $reach)}]
    if {$x1 > $x0} {
      set blocked_area [expr {$blocked_area + ($x1 - $x0) * $row_height}]
      set reach $x1
    }
  }
}

# Free area = core width x height - blocked area = cell area / utilization
set core_width [expr {($cell_area / $start_utilization + $blocked_area) / $bank_height}]
set sites [expr {int(ceil($core_width / $site_width))}]
set bank_width [expr {$sites * $site_width + $rail_margin + $port_margin}]
set free_area [expr {$sites * $site_width * $bank_height - $blocked_area}]
puts [format "bank outline: %.3f x %.3f um, cell area %.1f um2, free %.1f um2, %.1f%%" \
  $bank_width $bank_height $cell_area $free_area [expr {100 * $cell_area / $free_area}]]
set channel [open $out_dir/reports/floorplan.rpt w]
puts $channel [format "%-18s %.3f" bank_width_um $bank_width]
puts $channel [format "%-18s %.3f" bank_height_um $bank_height]
puts $channel [format "%-18s %.1f" start_cell_area $cell_area]
puts $channel [format "%-18s %.1f" free_area $free_area]
close $channel

# ----------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------

# The core stops short of the port edge, so that the M6 straps end
# before the pins on that layer, and of the west edge, so that the rails
# do not reach the boundary and become pins.
set core_east [expr {$bank_width - $port_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $bank_width $bank_height] \
  -core_area [list $rail_margin 0 $core_east $bank_height]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------

# Staging words 0 and 1 face west and 2 and 3 face east, back to back;
# the free lists, classes 0 to 3 from the bottom, face the allocator.
set staging   [insts_of_master fakeram_256x128]
set free_list [insts_of_master fakeram7_256x32]
if {[llength $staging] != 4 || [llength $free_list] != 4} {
  error "expected four staging and four free-list SRAMs"
}
place_column [lrange $staging 0 1] $staging_west_x $column_bottom R0 $macro_gap
place_column [lrange $staging 2 3] $staging_east_x $column_bottom MY $macro_gap
place_column $free_list $free_list_x $column_bottom MY $macro_gap

# Access channels at the three pin edges
add_blockage $rail_margin $column_bottom $staging_west_x $column_top 1
add_blockage $staging_east $column_bottom $free_list_x $column_top 1
add_blockage $free_list_east $column_bottom \
  [expr {$free_list_east + $access_channel}] $column_top 1

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Port edge
# ----------------------------------------------------------------------

# The clock takes the slot nearest the middle of the edge, with the
# scan ports around it, where the two chains, one a half of the bank
# each, begin and end. The rest follow in bus order from the south.
set slots [edge_slots east $pin_layers 0.5 [expr {$bank_height - 0.5}]]
set middle 0
set nearest 1e9
for {set index 0} {$index < [llength $slots]} {incr index} {
  set distance [expr {abs([lindex $slots $index 0] - $bank_height / 2)}]
  if {$distance < $nearest} {
    set nearest $distance
    set middle $index
  }
}
set placed {}
set offset [expr {-([llength $middle_pins] / 2)}]
foreach name $middle_pins {
  lassign [lindex $slots [expr {$middle + $offset}]] position layer
  place_pin_on_edge $name east $bank_width $position $layer
  lappend placed $name
  incr offset
}
set first [expr {$middle - [llength $middle_pins] / 2}]
set last  [expr {$first + [llength $middle_pins] - 1}]
lappend placed {*}[place_edge_pins east $bank_width $pin_order [lreplace $slots $first $last]]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {$name ni $placed} {
    lappend unplaced $name
  }
}
if {[llength $unplaced] > 0} {
  error "ports in no pin group: [lrange $unplaced 0 20]"
}
puts "port edge: [llength $placed] pins on [llength $slots] slots"

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

swap_scan_flops

check_macros
finish_checks
save_stage 2_1_floorplan
