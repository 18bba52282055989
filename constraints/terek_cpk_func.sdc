# ----------------------------------------------------------------------
# terek_cpk_func.sdc
# Top-level constraints, func mode
# ----------------------------------------------------------------------

set sdc_mode func
source constraints/terek_cpk.sdc
