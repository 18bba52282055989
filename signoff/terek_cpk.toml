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

[[allow]]
what   = "unread_input"
names  = ["s_axis_cmp_tkeep[0]", "s_axis_cmp_tkeep[1]", "s_axis_cmp_tkeep[2]", "s_axis_cmp_tkeep[3]", "s_axis_cmp_tkeep[4]", "s_axis_cmp_tkeep[5]", "s_axis_cmp_tkeep[6]", "s_axis_cmp_tkeep[7]", "s_axis_cmp_tkeep[8]", "s_axis_cmp_tkeep[9]", "s_axis_cmp_tkeep[10]", "s_axis_cmp_tkeep[11]", "s_axis_cmp_tkeep[12]", "s_axis_cmp_tkeep[13]", "s_axis_cmp_tkeep[14]", "s_axis_cmp_tkeep[15]", "s_axis_cmp_tkeep[16]", "s_axis_cmp_tkeep[17]", "s_axis_cmp_tkeep[18]", "s_axis_cmp_tkeep[19]", "s_axis_cmp_tkeep[20]", "s_axis_cmp_tkeep[21]", "s_axis_cmp_tkeep[22]", "s_axis_cmp_tkeep[23]", "s_axis_cmp_tkeep[24]", "s_axis_cmp_tkeep[25]", "s_axis_cmp_tkeep[26]", "s_axis_cmp_tkeep[27]", "s_axis_cmp_tkeep[28]", "s_axis_cmp_tkeep[29]", "s_axis_cmp_tkeep[30]", "s_axis_cmp_tkeep[31]", "s_axis_cmp_tkeep[32]", "s_axis_cmp_tkeep[33]", "s_axis_cmp_tkeep[34]", "s_axis_cmp_tkeep[35]", "s_axis_cmp_tkeep[36]", "s_axis_cmp_tkeep[37]", "s_axis_cmp_tkeep[38]", "s_axis_cmp_tkeep[39]", "s_axis_cmp_tkeep[40]", "s_axis_cmp_tkeep[41]", "s_axis_cmp_tkeep[42]", "s_axis_cmp_tkeep[43]", "s_axis_cmp_tkeep[44]", "s_axis_cmp_tkeep[45]", "s_axis_cmp_tkeep[46]", "s_axis_cmp_tkeep[47]", "s_axis_cmp_tkeep[48]", "s_axis_cmp_tkeep[49]", "s_axis_cmp_tkeep[50]", "s_axis_cmp_tkeep[51]", "s_axis_cmp_tkeep[52]", "s_axis_cmp_tkeep[53]", "s_axis_cmp_tkeep[54]", "s_axis_cmp_tkeep[55]", "s_axis_cmp_tkeep[56]", "s_axis_cmp_tkeep[57]", "s_axis_cmp_tkeep[58]", "s_axis_cmp_tkeep[59]", "s_axis_cmp_tkeep[60]", "s_axis_cmp_tkeep[61]", "s_axis_cmp_tkeep[62]", "s_axis_cmp_tkeep[63]"]
reason = "the page length in the first beat's sideband sets the valid bytes, so tkeep is not used"

[[allow]]
what   = "unread_input"
names  = ["s_axis_cmp_tuser[13]", "s_axis_cmp_tuser[14]", "s_axis_cmp_tuser[15]", "s_axis_cmp_tuser[30]"]
reason = "these sideband bits are defined as zero"

[[allow]]
what   = "unread_input"
names  = ["req_data[32]", "req_data[33]", "req_data[34]", "req_data[35]", "req_data[36]", "req_data[37]", "req_data[38]", "req_data[39]", "req_data[40]", "req_data[41]", "req_data[42]", "req_data[43]", "req_data[44]", "req_data[45]", "req_data[46]", "req_data[47]", "req_data[48]", "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]"]
reason = "no request kind carries a field in bits 55:32"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_mem_n"]
reason = "each reset pin is synchronised in its own domain by a two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage2", "u_mem_reset_sync.stage2"]
reason = "a domain's synchronised reset reaches the other domain only through its synchronisers"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "IEEE 1149.1: trst_n clears the TAP's flip-flops asynchronously, with tck running or stopped"

[[crossing]]
scheme = "synchroniser"
from   = ["g_branch[*].u_from_bank_pulses.pulse_out", "u_mbist.u_march.done", "u_mbist.u_march.fail",
          "u_mem_arbiter.core_ack", "u_mem_arbiter.core_down", "u_mem_arbiter.u_axi_master.mem_ack",
          "u_mem_arbiter.u_axi_master.mem_down", "u_tap.bist_run"]
reason = "level handshakes and status flags, each through a two-stage cpk_sync"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_mem_arbiter.u_*_fifo.write_gray", "u_mem_arbiter.u_*_fifo.read_gray"]
gated_by = ["u_mem_arbiter.state", "u_mem_arbiter.u_axi_master.state"]
reason   = "Gray-coded FIFO pointers, each bit through a two-stage cpk_sync that each side's link state machine clears while it clears its own pointers"

[[crossing]]
scheme = "qualified"
from   = ["u_mem_arbiter.u_*_fifo.g_entry[*].word"]
reason = "FIFO words are read only below the synchronised write pointer, so they are stable when read"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func", "mbist"]
reason = "outside shift scan_en is held 0, so the chain inputs are never selected"

[[crossing]]
scheme = "static"
from   = ["u_bank*.rd_user"]
reason = "the bank ties rd_user[15:13] to 0, so those pins have no clock"
