# ----------------------------------------------------------------------
# views.tcl
# Abstract and per-corner timing views of the routed bank
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set view $::env(FLOW_VIEW)
set view_dir $out_dir/views
file mkdir $view_dir

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

if {$view eq "lef"} {
  read_kit_views
  load_stage 6_final
  write_abstract_lef -bloat_occupied_layers $view_dir/cpk_bank.lef
  exit
}

# ----------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------

# Each corner is written in a session of its own with only its own cell
# views loaded. With several corners loaded the fast view took the slow
# corner's clock-to-output times, which hides hold misses at the top.
set kit_processes {ss SS tt TT ff FF}
if {![dict exists $kit_processes $view]} {
  flow_fail "no kit corner for view $view"
  finish_checks
}
read_kit_views [list $view [dict get $kit_processes $view]]
load_stage 6_final

# The view is taken from the routed bank with its extracted wires, so its
# clock pin has the load of the tree's root and its arcs carry the routed
# tree's latency. The top drives the ports itself, so the constraints
# leave out the driving cell when bank_views is set. The kit has one set
# of extraction rules, so every corner reads the same parasitics.
set bank_views 1
set clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $out_dir/final/cpk_bank.spef
finish_checks

write_timing_model -library_name cpk_bank_$view $view_dir/cpk_bank_$view.lib

# ----------------------------------------------------------------------
# Register clock arrival
# ----------------------------------------------------------------------

# The top's tree delays its own registers by the bank's median register
# arrival at the slow corner, counted from the bank's clock pin with an
# ideal edge there, as in the views. It is taken the same way as the top
# takes its own registers' median.
if {$view eq "ss"} {
  set arrivals [register_arrivals clk_core]
  if {[llength $arrivals] == 0} {
    flow_fail "no register clock arrivals on clk_core"
    finish_checks
  }
  set channel [open $view_dir/cpk_bank_clock.tcl w]
  puts $channel "# Written by flow/cpk_bank/views.tcl from the routed bank at SS"
  foreach {name value} [list \
    bank_register_count    [llength $arrivals] \
    bank_register_earliest [format %.1f [lindex $arrivals 0]] \
    bank_register_latency  [format %.1f [median $arrivals]] \
    bank_register_latest   [format %.1f [lindex $arrivals end]]] {
    puts $channel [format "set %-24s %s" $name $value]
  }
  close $channel
  puts [exec cat $view_dir/cpk_bank_clock.tcl]
}
