# ----------------------------------------------------------------------
# cpk_bank_flow.sdc
# Bank partition constraints for synthesis and layout
# ----------------------------------------------------------------------

set sdc_mode flow
source constraints/cpk_bank.sdc
