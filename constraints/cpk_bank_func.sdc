# ----------------------------------------------------------------------
# cpk_bank_func.sdc
# Bank partition constraints, func mode
# ----------------------------------------------------------------------

set sdc_mode func
source constraints/cpk_bank.sdc
