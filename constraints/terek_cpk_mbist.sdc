# ----------------------------------------------------------------------
# terek_cpk_mbist.sdc
# Top-level constraints, mbist mode
# ----------------------------------------------------------------------

set sdc_mode mbist
source constraints/terek_cpk.sdc
