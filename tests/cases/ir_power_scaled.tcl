# ----------------------------------------------------------------------
# ir_power_scaled.tcl
# Four times the power for the combined IR check
# ----------------------------------------------------------------------

set case_power_scale 4.0
