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
add_pdn_stripe -grid top_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.8 -offset 1.2

# ----------------------------------------------------------------------
# Straps over the whole L
# ----------------------------------------------------------------------

# M7 and M8 straps are centred on multiples of 6 um, the nets taking
# turns, so that the pattern is its own mirror image about the middle of
# the bank columns, a multiple of 24 um, and the mirrored banks meet it
# as the others do.
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 5.456 -pitch 12 -offset 6
add_pdn_stripe -grid top_grid -layer M8 -width 1.2   -spacing 4.8   -pitch 12 -offset 6

# M9 takes the bump columns, one net each, VDD on the outer ones; the
# offsets are strap centres. A column on a die edge gets its strap just
# inside the die, at the same distance on both sides.
set strap_width 1.6
set column 0
for {set x $bump_origin} {$x <= $bank_columns + 0.001} {set x [expr {$x + $bump_pitch}]} {
  set centre [expr {min(max($x, $strap_width), $bank_columns - $strap_width)}]
  set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
  add_pdn_stripe -grid top_grid -layer M9 -width $strap_width -pitch [expr {2 * $bank_columns}] \
    -offset $centre -nets $net -number_of_straps 1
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

define_pdn_grid -name bank_grid -voltage_domains CORE -macro -cells cpk_bank \
  -halo {0 0 0 0}
add_pdn_connect -grid bank_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells fakeram_256x128 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

check_supplies $out_dir/reports
finish_checks
save_stage 2_2_pdn
