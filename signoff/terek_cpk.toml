# ----------------------------------------------------------------------
# terek_cpk.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = ["signoff/terek_cpk.limits.toml", "signoff/terek_cpk.sources.toml"]
design  = "design.json"

# The top times 107,000 cells with the four banks by their views
patience = 3

[files]
synth = "build/flow/terek_cpk/synth/synth.v"
def   = "build/flow/terek_cpk/final/terek_cpk.def"
gds   = "build/flow/terek_cpk/final/terek_cpk.gds"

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
lef  = "build/flow/cpk_bank/views/cpk_bank.lef"
gds  = "build/flow/cpk_bank/final/cpk_bank.gds"
lib  = { slow = "build/flow/cpk_bank/views/cpk_bank_ss.lib", typical = "build/flow/cpk_bank/views/cpk_bank_tt.lib", fast = "build/flow/cpk_bank/views/cpk_bank_ff.lib" }

# ----------------------------------------------------------------------
# Scan and netlist exceptions
# ----------------------------------------------------------------------

# The RTL declares the chain ports and ties the top's own scan_out low
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awsize[0]", "m_axi_awsize[1]", "m_axi_awsize[2]", "m_axi_awburst[0]", "m_axi_awburst[1]",
          "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]", "m_axi_arburst[0]", "m_axi_arburst[1]"]
reason = "every DRAM burst is INCR with 64-byte beats"
