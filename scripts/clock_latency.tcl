# ----------------------------------------------------------------------
# clock_latency.tcl
# Clock arrival at the top's registers and bank pins
# ----------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/checks.tcl

set report $out_dir/reports/clock_latency.rpt

# ----------------------------------------------------------------------
# Routed top at SS
# ----------------------------------------------------------------------

read_kit_views
read_lef     $::env(FLOW_BANK_LEF)
read_liberty $::env(FLOW_BANK_LIB)
read_db      $::env(LATENCY_DB)

# The constraints count the port budgets from the built tree
set clock_tree_built 1
read_constraints constraints/terek_cpk_func.sdc
read_spef $::env(LATENCY_SPEF)

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

set channel [open $report w]
proc note {line} {
  puts $line
  puts $::channel $line
}

# Mean over the top's registers, which the port budgets count from
foreach clock {clk_core clk_mem tck} {
  note [format "LATENCY %-10s registers %7.1f ps" $clock [mean_clock_arrival $clock]]
}

# Rising edge at each bank's clock pin, midway between early and late
foreach pin [lsort [lmap object [get_pins u_bank*/clk_core] {get_full_name $object}]] {
  with_output_to_variable text {report_arrival -digits 1 $pin}
  if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    flow_fail "no clock arrival at $pin"
    continue
  }
  note [format "LATENCY %-10s pin       %7.1f ps (%.1f to %.1f)" \
    [lindex [split $pin /] 0] [expr {($early + $late) / 2}] $early $late]
}
close $channel

finish_checks
