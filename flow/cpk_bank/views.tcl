# ----------------------------------------------------------------------
# views.tcl
# Abstract and slow-corner timing view of the routed bank
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_kit_views
load_stage 6_final

# The view is taken from the routed bank with its extracted wires, so
# that its clock pin has the load of the tree's root and its arcs carry
# the routed tree's latency, which the top's tree balances against. It is
# timed without a driving cell on the ports, because the top drives them
# itself; the constraints leave it out when bank_views is set. One corner
# only is loaded, so that the view carries that corner's clock-to-output
# times.
set bank_views 1
set clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $out_dir/final/cpk_bank.spef

file mkdir $out_dir/views
write_timing_model -library_name cpk_bank_ss $out_dir/views/cpk_bank_ss.lib
write_abstract_lef -bloat_occupied_layers $out_dir/views/cpk_bank.lef
