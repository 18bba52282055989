# ----------------------------------------------------------------------
# cpk_bank_mbist.sdc
# Bank partition constraints, mbist mode
# ----------------------------------------------------------------------

set sdc_mode mbist
source constraints/cpk_bank.sdc
