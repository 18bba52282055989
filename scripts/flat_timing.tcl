# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of a level with its routed bank netlists
# ----------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/checks.tcl

set level  $::env(FLAT_LEVEL)
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set name   "$level $mode $corner"
set report $out_dir/reports/flat_${level}_${mode}_${corner}.rpt

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set netlists [list $::env(FLAT_NETLIST)]
if {$level eq "terek_cpk"} {
  lappend netlists $::env(FLAT_BANK_NETLIST)
}
set sdc constraints/${level}_${mode}.sdc

# Ends the session on a failure that leaves nothing to time
proc stop {message} {
  flow_fail $message
  puts "FLAT FAIL $::name: [join $::flow_failures {; }]"
  finish_checks
}

# A test case may add constraints and leave SPEF files out
set case_constraints {}
set case_left_out    0
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  puts "FLAT case $::env(FLAT_CASE)"
  source $::env(FLAT_CASE)
}

foreach file [concat $netlists $sdc] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

set processes {slow SS fast FF}
read_kit_views [list $corner [dict get $processes $corner]]
foreach file $netlists {
  if {[catch {read_verilog $file} message]} {
    stop "cannot read $file: $message"
  }
}
if {[catch {link_design -hier $level} message]} {
  stop "cannot link $level: $message"
}

# Every bank must link as a netlist, since a bank left as an empty box
# would drop its paths without an error. Linking gives each copy a
# module of its own (cpk_bank_u_bank1 and so on).
set banks {}
foreach cell [get_cells -quiet -filter "is_hierarchical == true" *] {
  if {![string match cpk_bank* [get_property $cell ref_name]]} {
    continue
  }
  set bank [get_full_name $cell]
  set leaves [llength [get_cells -quiet $bank/*]]
  if {$leaves == 0} {
    flow_fail "bank $bank has no cells"
  }
  puts "FLAT   bank $bank linked with $leaves cells"
  lappend banks $bank
}
if {$level eq "terek_cpk" && [llength $banks] == 0} {
  stop "no bank instance linked as a netlist"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Each bank instance gets the bank's SPEF
set spef_paths [list {} $::env(FLAT_SPEF)]
foreach bank $banks {
  lappend spef_paths $bank $::env(FLAT_BANK_SPEF)
}
set spef_paths [lrange $spef_paths 0 end-[expr {2 * $case_left_out}]]
foreach {path file} $spef_paths {
  if {![file readable $file]} {
    flow_fail "cannot read $file"
  } elseif {[catch {read_spef {*}[expr {$path eq "" ? "" : "-path $path"}] $file} message]} {
    flow_fail "cannot read $file: $message"
  }
}

# A driver whose net has no load needs no parasitics (the dangling
# complement outputs of adders, for one), so only loaded ones count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts [dict create unannotated 0 partial 0]
set section ""
set headers 0
set unannotated_file [open $out_dir/reports/flat_${level}_${mode}_${corner}.unannotated.rpt w]
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
    incr headers
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
    incr headers
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == false"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      dict incr counts $section
      puts $unannotated_file "$section $pin_name"
    }
  }
}
close $unannotated_file
if {$headers != 2} {
  flow_fail "no count of unannotated drivers in: $annotation"
}
set unannotated [dict get $counts unannotated]
set partial     [dict get $counts partial]
puts "FLAT   parasitics: [expr {[llength $spef_paths] / 2}] files, $unannotated loaded drivers unannotated, $partial in part"
if {$unannotated > 0 || $partial > 0} {
  flow_fail "$unannotated loaded drivers without parasitics and $partial in part"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Port budgets count from the mean register arrival behind the tree,
# which the parasitics above must already set.
set clock_tree_built 1
if {[catch {read_checked_sdc $sdc} message]} {
  stop "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
eval $case_constraints

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

proc ps {seconds} {
  format %+.1f [sta::time_sta_ui $seconds]
}

# Worst path of a kind, as slack, start and end; "none" if no path
# matches
proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return none
  }
  set path [lindex $paths 0]
  format "%s ps  %s -> %s" [ps [$path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns  [ps [sta::worst_slack_cmd min]]
set hold_tns  [ps [sta::total_negative_slack_cmd min]]
puts "FLAT   $name: setup WNS $setup_wns ps TNS $setup_tns ps, hold WNS $hold_wns ps TNS $hold_tns ps"
if {$setup_wns < 0} {
  flow_fail "setup slack $setup_wns ps"
}
if {$hold_wns < 0} {
  flow_fail "hold slack $hold_wns ps"
}

set registers [all_registers]
puts "FLAT   register to register setup: [worst_path max -from $registers -to $registers]"
puts "FLAT   register to register hold:  [worst_path min -from $registers -to $registers]"

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 >> $report

# ----------------------------------------------------------------------
# Paths across and inside the banks
# ----------------------------------------------------------------------

foreach bank $banks {
  set inputs  [get_pins -filter "direction == input" $bank/*]
  set outputs [get_pins -filter "direction == output" $bank/*]
  set cells   [get_cells $bank/*]
  foreach delay {max min} check {setup hold} {
    puts "FLAT   $bank $check into:   [worst_path $delay -through $inputs]"
    puts "FLAT   $bank $check out of: [worst_path $delay -through $outputs]"
    puts "FLAT   $bank $check inside: [worst_path $delay -from $cells -to $cells]"
  }
  report_checks -path_delay max -through $inputs -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay max -through $outputs -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay min -through $inputs -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay min -through $outputs -format full_clock_expanded -digits 1 >> $report
}

# ----------------------------------------------------------------------
# Figures of the separate runs
# ----------------------------------------------------------------------

# The routed bank alone, and the top timed with the bank's view; both
# summaries are written by the layout flow.
foreach {label variable} {"bank alone" FLAT_BANK_SUMMARY "top with bank view" FLAT_VIEW_SUMMARY} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FLAT   $label: no summary"
    continue
  }
  set channel [open $::env($variable)]
  set figures [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $channel
  puts [format "FLAT   %s (%s): setup WNS %s ps TNS %s ps, hold WNS %s ps" $label \
    [dict get $figures stage] [dict get $figures wns_ps] [dict get $figures tns_ps] \
    [dict get $figures hold_ps]]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $flow_failures] > 0} {
  puts "FLAT FAIL $name: [join $flow_failures {; }]"
} else {
  puts "FLAT PASS $name"
}
finish_checks
