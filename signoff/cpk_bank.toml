# ----------------------------------------------------------------------
# cpk_bank.toml
# Sign-off configuration of the bank partition
# ----------------------------------------------------------------------

include = "signoff/cpk_bank.limits.toml"
design  = "designs/cpk_bank.json"

[files]
synth = "build/flow/cpk_bank/synth/synth.v"
def   = "build/flow/cpk_bank/final/cpk_bank.def"
gds   = "build/flow/cpk_bank/final/cpk_bank.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cpk_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cpk_bank_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/cpk_bank_mbist.sdc"]

# ----------------------------------------------------------------------
# Port budgets (the partition's own split of the period)
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]
