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

# ----------------------------------------------------------------------
# Repeaters over a limit
# ----------------------------------------------------------------------

# Every buffer or inverter that drives a net over its slew or load limit
# becomes the next stronger cell of its kind, in its own place, so that
# no cell and no track is added. Returns the instances that changed.
set stronger_repeaters {
  INVx1 INVx5 INVx2 INVx5 INVx3 INVx8 INVx4 INVx8 INVx5 INVx11 INVx6 INVx11
  BUFx2 BUFx6f BUFx3 BUFx6f BUFx4 BUFx10 BUFx4f BUFx10 BUFx5 BUFx10
}

proc strengthen_repeaters {report} {
  global stronger_repeaters
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set drivers {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  close $channel
  set changed {}
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    if {![regexp {^([A-Z]+x\d+f?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind flavour]} {
      continue
    }
    if {[dict exists $stronger_repeaters $kind]} {
      replace_cell $name [dict get $stronger_repeaters $kind]_ASAP7_75t_$flavour
      lappend changed $inst
    }
  }
  puts "repeaters over a limit: [dict size $drivers] drivers, [llength $changed] made stronger"
  return $changed
}
