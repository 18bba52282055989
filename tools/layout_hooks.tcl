# ----------------------------------------------------------------------
# layout_hooks.tcl
# Layout tool steps outside OpenROAD's command set
# ----------------------------------------------------------------------

# Timing, repair and reports as the sign-off timer reads the design: by
# the Liberty tables alone, with no coupling between neighbouring wires.
# Left at its default, repair also buffered 25,000 nets into and over the
# banks against coupling, and the top overflowed at global route.
proc aim_at_signoff {} {
  set_signoff_aim -placed
}

# Repair on the routed top's extracted wires. Each round routes and
# extracts again, and a round that ends worse is taken back.
proc repair_routed {hold_margin route_args extract_args} {
  repair_routed_timing -hold_margin $hold_margin \
    -route_args $route_args -extract_args $extract_args
}
