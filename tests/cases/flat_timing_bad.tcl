# ----------------------------------------------------------------------
# flat_timing_bad.tcl
# Tightened clock and a missing SPEF for flat timing
# ----------------------------------------------------------------------

# The last SPEF (bank 3 at the top, the bank's own alone) is not read
set case_left_out 1

# clk_core uncertainty raised by 200 ps for setup and 60 ps for hold
set case_constraints {
  set_clock_uncertainty -setup 230 [get_clocks clk_core]
  set_clock_uncertainty -hold  68  [get_clocks clk_core]
}
