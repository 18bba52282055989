# ----------------------------------------------------------------------
# check_vt_mix.tcl
# SLVT share of a level's instances
# ----------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow lib common.tcl]

set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set slvt_limit 35.0

load_stage $stage
set report_name vt_mix.rpt
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
  puts "applying $::env(FLOW_CASE)"
  source $::env(FLOW_CASE)
  set report_name vt_mix_case.rpt
}

set failures 0
proc fail {message} {
  global failures
  puts "VT FAIL $message"
  incr failures
}

# ----------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------

# Macros, taps, fill and decap cells are not counted as instances.
set counts [dict create R 0 L 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
    if {[dict get $counts other] <= 5} {
      puts "no flavour in the name of [$inst getName] ([$master getName])"
    }
  }
}
set total 0
foreach flavour {R L SL other} {
  incr total [dict get $counts $flavour]
}
if {$total == 0} {
  fail "$level at $stage has no standard cells"
  exit 1
}

set report [open $out_dir/reports/$report_name w]
puts $report [format "%-8s %s" level $level]
puts $report [format "%-8s %s" stage $stage]
puts $report [format "%-8s %d" cells $total]
foreach flavour {R L SL other} {
  puts $report [format "%-8s %d" $flavour [dict get $counts $flavour]]
}
close $report

proc share {slvt cells} {
  return [expr {100.0 * $slvt / $cells}]
}

set level_share [share [dict get $counts SL] $total]
puts [format "%s at %s: %d instances, RVT %d, LVT %d, SLVT %d (%.1f%%)" $level $stage $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $level_share]
if {[dict get $counts other] > 0} {
  fail "[dict get $counts other] instances of no known flavour"
}
if {$level_share > $slvt_limit} {
  fail [format "%s: SLVT on %.1f%% of instances, limit %.0f%%" $level $level_share $slvt_limit]
}

# ----------------------------------------------------------------------
# Whole chip
# ----------------------------------------------------------------------

# FLOW_VT_PARTS names the reports of this check on the hardened levels.
# Every copy of a level counts with the cells of its report.
set chip_cells $total
set chip_slvt  [dict get $counts SL]
if {[info exists ::env(FLOW_VT_PARTS)] && $::env(FLOW_VT_PARTS) ne ""} {
  foreach part_report $::env(FLOW_VT_PARTS) {
    if {![file exists $part_report]} {
      fail "no report $part_report"
      continue
    }
    set channel [open $part_report]
    set part [dict create]
    foreach line [split [read $channel] "\n"] {
      if {[llength $line] == 2} {
        dict set part {*}$line
      }
    }
    close $channel
    set copies 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq [dict get $part level]} {
        incr copies
      }
    }
    if {$copies == 0} {
      fail "no instance of [dict get $part level] in $level"
    }
    puts [format "%d copies of %s at %s: %d instances, SLVT %d each" $copies \
      [dict get $part level] [dict get $part stage] [dict get $part cells] [dict get $part SL]]
    incr chip_cells [expr {$copies * [dict get $part cells]}]
    incr chip_slvt  [expr {$copies * [dict get $part SL]}]
  }
  set chip_share [share $chip_slvt $chip_cells]
  puts [format "whole chip: %d instances, SLVT %d (%.1f%%)" $chip_cells $chip_slvt $chip_share]
  if {$chip_share > $slvt_limit} {
    fail [format "whole chip: SLVT on %.1f%% of instances, limit %.0f%%" $chip_share $slvt_limit]
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures > 0} {
  puts "VT FAIL: $failures findings"
  exit 1
}
set verdict [format "SLVT %.1f%% of %d instances" $level_share $total]
if {[info exists chip_share]} {
  append verdict [format ", whole chip %.1f%% of %d" $chip_share $chip_cells]
}
puts "VT PASS $level: $verdict (limit [format %.0f $slvt_limit]%)"
