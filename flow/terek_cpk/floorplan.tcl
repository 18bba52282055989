# ----------------------------------------------------------------------
# floorplan.tcl
# L-shaped die, banks, hub SRAMs, pins and scan swap
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_netlist

# ----------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------

# The die is the L itself: the compressor's notch is cut from the
# northeast corner, so that its inner edges are die edges for the pins.
set outline [list \
  0 0  $die_width 0  $die_width $notch_south  $spine_east $notch_south \
  $spine_east $die_height  0 $die_height]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $outline
source $platform_dir/openRoad/make_tracks.tcl

# The notch is covered by obstructions on every layer, which the pins on
# its inner edges touched: the router counted each as a short. On the
# pins' layers the obstructions now stand 0.08 um off those edges, more
# than the end-of-line keep-out (0.048) and corner spacing (0.075) of the
# pin layers. The gap runs across the pins' own direction, so no wire of
# that layer fits in it.
set notch_gap [ord::microns_to_dbu 0.08]
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [$box getTechLayer]
  set x0 [$box xMin]
  set y0 [$box yMin]
  if {[$layer getName] in {M4 M6}} {
    set x0 [expr {$x0 + $notch_gap}]
  } elseif {[$layer getName] in {M5 M7}} {
    set y0 [expr {$y0 + $notch_gap}]
  } else {
    continue
  }
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
}

# ----------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------

# Banks 0 and 1 face east and banks 2 and 3, mirrored, face west, so
# every port edge lies on the spine.
set banks [insts_of_master cpk_bank]
if {[llength $banks] != 4} {
  error "expected four banks, found [llength $banks]"
}
foreach inst $banks {
  regexp {(\d+)} [$inst getName] -> index
  lassign [dict get $bank_places $index] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Map SRAMs
# ----------------------------------------------------------------------

set ways [insts_of_master fakeram_256x128]
if {[llength $ways] != 4} {
  error "expected four map SRAMs, found [llength $ways]"
}
place_column [lrange $ways 0 1] $map_west_x $map_bottom R0 $macro_gap
place_column [lrange $ways 2 3] $map_east_x $map_bottom MY $macro_gap

set map_top [expr {$map_bottom + 168.0 + $macro_gap}]
set map_east_edge [expr {$map_east_x + 16.72}]
add_blockage [expr {$map_west_x - $access_channel}] $map_bottom $map_west_x $map_top 1
add_blockage $map_east_edge $map_bottom [expr {$map_east_edge + $access_channel}] $map_top 1

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# DRAM port on the hub's west edge
set slots [edge_slots west {M4 M6} 1.0 [expr {$row_pitch - 1.0}]]
set placed [place_edge_pins west 0 $west_groups $slots]

# Request, read, scan, JTAG, clocks and resets on the south edge of the
# hub and spine
set slots [edge_slots south {M5 M7} 1.0 [expr {$spine_east - 1.0}]]
lappend placed {*}[place_edge_pins south 0 $south_groups $slots]

# Compressor data on the notch's west inner edge, its sideband and
# handshake on the notch's south inner edge
set slots [edge_slots east {M4 M6} [expr {$notch_south + 1.0}] [expr {$die_height - 1.0}]]
lappend placed {*}[place_edge_pins east $spine_east $notch_west_groups $slots]
set slots [edge_slots north {M5 M7} [expr {$spine_east + 1.0}] [expr {$die_width - 1.0}]]
lappend placed {*}[place_edge_pins north $notch_south $notch_south_groups $slots]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] ni $placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports in no pin group: [lrange $unplaced 0 20]"
}
puts "pins: [llength $placed]"

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

swap_scan_flops $scan_excluded

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

# The AXI registers stand against the DRAM pins, or the 560 ps port
# budget goes on wire across the hub. The flops are grouped after
# their scan swap, which makes them anew.
add_region axi_registers {u_mem_arbiter.u_axi_master.*} 0 0 $axi_strip $row_pitch
foreach {name pattern box} $spine_stages {
  if {[add_region $name $pattern {*}$box] == 0} {
    error "region $name holds no cells"
  }
}

# Partial blockages where the banks' pin wires meet
foreach box $junction_boxes {
  set blockage [add_blockage {*}$box 1]
  $blockage setMaxDensity $junction_density
}

check_macros
finish_checks
save_stage 2_1_floorplan
