# ----------------------------------------------------------------------
# pdn.tcl
# Bank power grid from M1 rails to M6 pins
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
# Cell grid
# ----------------------------------------------------------------------

# M6 straps are the bank's supply pins, joined from the top's M7 straps.
define_pdn_grid -name bank_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid bank_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 4.8 -offset 1.2
add_pdn_connect -grid bank_grid -layers {M1 M2}
add_pdn_connect -grid bank_grid -layers {M2 M5}
add_pdn_connect -grid bank_grid -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The SRAMs' supply pins are M4 bars, reached from the M5 straps above.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen

check_supplies $out_dir/reports
finish_checks
save_stage 2_2_pdn
