# ----------------------------------------------------------------------
# cpk_bank.toml
# Sign-off configuration of the bank partition
# ----------------------------------------------------------------------

include = ["signoff/cpk_bank.limits.toml", "signoff/cpk_bank.sources.toml"]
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

# ----------------------------------------------------------------------
# Scan and netlist exceptions
# ----------------------------------------------------------------------

# The RTL declares the chain ports and ties scan_out low
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what   = "constant_output"
names  = ["mem_ar_addr[0]", "mem_ar_addr[1]", "mem_ar_addr[2]", "mem_ar_addr[3]", "mem_ar_addr[4]", "mem_ar_addr[5]"]
reason = "reads are whole 64-byte beats, so the byte offset is always 0"

[[allow]]
what   = "constant_output"
names  = ["mem_ar_addr[28]", "mem_ar_addr[29]", "mem_ar_addr[30]", "mem_ar_addr[31]", "mem_ar_addr[33]"]
reason = "a bank reads its own 64 MB of the pool at 4 GB and metadata below 1 MB, so bits 33 and 31:28 are 0"

[[allow]]
what   = "constant_output"
names  = ["rd_user[13]", "rd_user[14]", "rd_user[15]"]
reason = "bits 15:13 of the read packet's sideband are defined as zero"

[[allow]]
what   = "unread_input"
names  = ["mem_r_last", "mem_r_null"]
reason = "the read bus is shared by the four banks and each bank counts its own beats, so it reads neither flag"
