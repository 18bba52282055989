# ----------------------------------------------------------------------
# terek_cpk.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = "signoff/terek_cpk.limits.toml"
design  = "design.json"

[files]
synth = "build/terek_cpk/synth/terek_cpk.v"
def   = "build/terek_cpk/final/terek_cpk.def"
gds   = "build/terek_cpk/final/terek_cpk.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/terek_cpk_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/terek_cpk_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/terek_cpk_mbist.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "cpk_bank"
lef  = "build/cpk_bank/views/cpk_bank.lef"
gds  = "build/cpk_bank/final/cpk_bank.gds"
lib  = { slow = "build/cpk_bank/views/cpk_bank_slow.lib", typical = "build/cpk_bank/views/cpk_bank_typical.lib", fast = "build/cpk_bank/views/cpk_bank_fast.lib" }
