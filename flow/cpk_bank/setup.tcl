# ----------------------------------------------------------------------
# setup.tcl
# Bank partition settings and design loading
# ----------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/macros.tcl

set design cpk_bank

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Height from the port edge and the 192 um bank row pitch. The width
# follows from the synthesized cell area at the start utilization; any
# width keeps the banks on the bump array, because the top mirrors them
# about a bump column.
set bank_height      183.600
set site_width       0.054
set row_height       0.270
set port_margin      1.080
set rail_margin      0.216
set start_utilization 0.53
set target_density   0.60

# ----------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------

# West to east: access channel, staging pair back to back, access
# channel, free-list column facing the allocator, access channel.
# Stacked SRAMs stand three M4 tracks apart and the back-to-back pair
# one site apart, because abutting macros leave the M4 pins at their
# corners, and the two obstructions, closer than the M4 corner spacing.
set access_channel   5.400
set column_bottom    6.480
set staging_west_x   5.616
set staging_east_x   22.410
set free_list_x      44.550
set macro_gap        0.144
set macro_halo       0.540

# ----------------------------------------------------------------------
# Layers and pins
# ----------------------------------------------------------------------

set signal_layers    M2-M6
set clock_layers     M4-M6
set pin_layers       {M4 M6}

# Port groups from south to north, in the order of the spine's buses;
# the clock and scan ports sit in the middle, chain 0's below the clock
set pin_order {
  mem_r_ rd_ mem_w_ mem_b_ mem_aw_ mem_ar_ mem_cr_
  rst_core_n cfg_ bist_
  breq_ map_ wr_
}
set middle_pins {
  scan_in[0] scan_out[0] scan_en clk_core scan_mode scan_in[1] scan_out[1]
}

# Pin sides: prefixes, edge, coordinate of the edge (die: the die's
# own edge), stretch along it
set pin_rules [list \
  [list $middle_pins east die 0 $bank_height] \
  [list $pin_order   east die 0 $bank_height]]

# Macro orientations by master, instances in name order
set macro_orientations {
  fakeram_256x128 {R0 R0 MY MY}
  fakeram7_256x32 {MY MY MY MY}
}

set top_signal_layer M6
set power_pin_layer  M6

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains      {clk_core {0 1}}
set scan_excluded    {}
set sync_first_stage {*stage1*}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

proc load_netlist {} {
  global design
  read_kit_views
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
  read_constraints $::env(FLOW_SDC)
  set_flow_dont_use
}

proc load_design {stage} {
  read_kit_views
  load_stage $stage
  read_constraints $::env(FLOW_SDC)
  set_flow_dont_use
}
