# ----------------------------------------------------------------------
# corners.tcl
# Corners, modes and repair passes after the tree
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

# Setup is repaired at SS and hold at SS and FF, with the banks' view of
# each corner.
set route_corners {slow SS fast FF}
set route_iterations 64

# Fill in all three flavours; with one, fill stops at the first cell of
# another flavour (DPL-0050).
set filler_cells {}
foreach tag $vt_tags {
  foreach name {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${name}_ASAP7_75t_$tag
  }
}

proc read_bank_corners {} {
  read_lef $::env(FLOW_BANK_LEF)
  read_liberty -corner slow $::env(FLOW_BANK_LIB)
  read_liberty -corner fast $::env(FLOW_BANK_FAST_LIB)
}

proc load_corners {stage} {
  global route_corners
  read_kit_views $route_corners
  read_bank_corners
  load_stage $stage
  read_constraints $::env(FLOW_SDC)
  set_flow_dont_use
  aim_timing
}

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

# The flow times func mode. The other modes differ only by the test
# inputs, so their repair passes change the case analysis alone and
# keep func's clocks and budgets, which shift mode's exceed.
set mode_cases {
  func  {test_mode 0 scan_en 0}
  mbist {test_mode 1 scan_en 0}
  shift {test_mode 1 scan_en 1}
}

proc set_mode {mode} {
  global mode_cases
  foreach {port value} [dict get $mode_cases $mode] {
    set_case_analysis $value [get_ports $port]
  }
}

# Setup in func and mbist mode
proc repair_setup_modes {} {
  set_mode mbist
  repair_timing -setup
  set_mode func
  repair_timing -setup
}

# Hold in mbist and func mode. Shift mode is left out: its hold checks
# are func's, since the scan inputs are timed in every mode, and its
# setup runs at 10 ns.
proc repair_hold_modes {hold_margin} {
  set_mode mbist
  repair_timing -hold -hold_margin $hold_margin
  set_mode func
  repair_timing -hold -hold_margin $hold_margin
}
