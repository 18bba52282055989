# ----------------------------------------------------------------------
# pdn.tcl
# Top power grid from the bumps to the banks' M6 pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design 2_1_floorplan

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Cell grid of the hub, spine and channels
# ----------------------------------------------------------------------

define_pdn_grid -name top_grid -voltage_domains CORE
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The first M5 pair stands 1 um in from the west edge. At 0.3 um its via
# stacks to the rails came within the end-of-line keep-out of the DRAM
# port pins, which reach 0.4 um into the die on M4.
add_pdn_stripe -grid top_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 1.0
# M6 pairs stand 2.4 um off the banks' top edges (y = 183.6, 375.6 and
# 567.6, all 1.2 + k x 4.8 before). On those edges their vias to the M7
# straps stood next to the bank grids' vias to the banks' M6 pins, and
# the router found 192 V6 cut spacing faults that it could not move.
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.8 -offset 3.6

# ----------------------------------------------------------------------
# Straps over the whole L
# ----------------------------------------------------------------------

# M7 straps are centred on multiples of 6 um, the nets taking turns, so
# that the pattern is its own mirror image about the middle of the bank
# columns, a multiple of 24 um, and the mirrored banks meet it as the
# others do. The bank grids below take their place over the banks.
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 5.456 -pitch 12 -offset 6

# M8 and M9 carry power alone, so their straps have the kit's largest
# width (2.0 um) at its spacing for long edges (1.0 um). M8 carries the
# current across to the bump columns. Each bank's middle lies under a VSS
# column, so its VDD current crosses about 48 um of M8 from the VDD
# columns on either side, and its VSS current almost none. With five
# straps in eight on VSS, sign-off read 2.06% drop on VDD against 0.62%
# on VSS; with four in eight, 1.897% on VDD against 0.79% on VSS at the
# bank bench's power (run 76). VDD therefore takes five straps in eight.
# The 24 um period divides the bank rows.
add_pdn_stripe -grid top_grid -layer M8 -width 2.0 -spacing 1.0 -pitch 24 -offset 1.5 \
  -nets {VDD VSS VDD VDD VSS VDD VSS VDD}

# M9 gives each bump column six straps, 17 um in all, about the width of
# a bump pad: straps beyond the pad would be fed through M8 only. Naming
# the net twice puts two straps of it in each 6 um pitch. VDD takes the
# outer columns. A column on a die edge has its straps just inside.
set strap_width  2.0
set strap_groups 3
set group_half   [expr {3.0 * $strap_groups - 1.5}]
set edge         [expr {$group_half + $strap_width}]
set column 0
for {set x $bump_origin} {$x <= $bank_columns + 0.001} {set x [expr {$x + $bump_pitch}]} {
  set centre [expr {min(max($x, $edge), $bank_columns - $edge)}]
  set net    [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
  add_pdn_stripe -grid top_grid -layer M9 -width $strap_width -spacing 1.0 -pitch 6.0 \
    -offset [expr {$centre - $group_half}] -nets [list $net $net] -number_of_straps $strap_groups
  incr column
}

# Cut pitches keep the via arrays above M6 within the deck's spacing.
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Banks and map SRAMs
# ----------------------------------------------------------------------

# Over each bank the M7 straps stand every 3 um, VSS on odd multiples of
# 3 um and VDD on multiples of 6 um, again their own mirror image about
# the middle of the bank columns. This doubles the joins to the bank's
# M6 pins. The spine keeps the pitch above, since its M7 tracks are
# counted for signals. The offset is from the bank's west edge.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cpk_bank"} {
    continue
  }
  set bank   [$inst getName]
  set west   [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set offset [expr {fmod(9.0 - fmod($west, 6.0), 6.0)}]
  define_pdn_grid -name grid_$bank -voltage_domains CORE -macro -instances $bank \
    -halo {0 0 0 0}
  add_pdn_stripe -grid grid_$bank -layer M7 -width 0.544 -spacing 2.456 -pitch 6 \
    -offset $offset -nets {VSS VDD}
  add_pdn_connect -grid grid_$bank -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid grid_$bank -layers {M7 M8}
}

define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells fakeram_256x128 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

check_supplies $out_dir/reports
finish_checks
save_stage 2_2_pdn
