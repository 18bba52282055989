# ----------------------------------------------------------------------
# cpk_bank_shift.sdc
# Bank partition constraints, shift mode
# ----------------------------------------------------------------------

set sdc_mode shift
source constraints/cpk_bank.sdc
