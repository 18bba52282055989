# ----------------------------------------------------------------------
# synth.tcl
# Slow-corner synthesis of one level with gatesyn
# ----------------------------------------------------------------------

# Called as: gatesyn tools/synth.tcl key=value ..
# Keys: top, files, sdc, out, threads, blackbox, params, libs, macro_libs, lef

set options [dict create threads 8 blackbox {} params {} effort medium]
foreach word $argv {
  set split [string first = $word]
  dict set options [string range $word 0 [expr {$split - 1}]] [string range $word [expr {$split + 1}] end]
}
set top     [dict get $options top]
set out_dir [dict get $options out]
file mkdir $out_dir

set_thread_count [dict get $options threads]

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The first file sets the time unit (ps), so the macros' views, in ns, go last.
read_liberty [dict get $options libs]
read_liberty [dict get $options macro_libs]
read_lef [dict get $options lef]

# Small cells are barred for routability. Flops map to DFFHQN only, which
# have SDFH twins for the scan swap in layout, and no latch or
# falling-edge cell is allowed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICGx*DC* TAPCELL* FILLER* DECAP*}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set read_options [list -top $top]
foreach module [dict get $options blackbox] {
  lappend read_options -blackbox $module
}
foreach parameter [dict get $options params] {
  lappend read_options -parameter $parameter
}
set sources {}
set list_file [open [dict get $options files]]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  lappend sources $line
}
close $list_file
read_rtl {*}$read_options $sources

# Registers pair by name with the RTL for the sign-off register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top
flow_source [dict get $options rc]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# ----------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------

synthesize -effort [dict get $options effort] -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
report_self_check > $out_dir/self_check.rpt

# ----------------------------------------------------------------------
# Threshold-voltage mix
# ----------------------------------------------------------------------

set counts [dict create R 0 L 0 SL 0]
set channel [open $out_dir/cells.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)\s*$} $line -> count vt]} {
    dict incr counts $vt $count
  }
}
close $channel
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set channel [open $out_dir/vt.rpt w]
puts $channel [format "%-10s %8d" rvt_cells  [dict get $counts R]]
puts $channel [format "%-10s %8d" lvt_cells  [dict get $counts L]]
puts $channel [format "%-10s %8d" slvt_cells [dict get $counts SL]]
puts $channel [format "%-10s %8.1f" slvt_pct [expr {100.0 * [dict get $counts SL] / max(1, $total)}]]
close $channel
