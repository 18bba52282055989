# ----------------------------------------------------------------------
# terek_cpk_shift.sdc
# Top-level constraints, shift mode
# ----------------------------------------------------------------------

set sdc_mode shift
source constraints/terek_cpk.sdc
