#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# scan_swap_links.tcl
# Netlist copy with two scan chain links swapped
# ----------------------------------------------------------------------

# Usage: tclsh scan_swap_links.tcl NETLIST CHAIN_REPORT OUTPUT [CHAIN FIRST SECOND]
# The scan inputs of the flops at positions FIRST and SECOND of the chain
# are exchanged. The chain then skips the flops between them, which close
# into a loop of their own, so the chain from scan_in to scan_out is
# shorter than the report says.

lassign $argv netlist report output chain first second
if {$output eq ""} {
  puts stderr "usage: scan_swap_links.tcl NETLIST CHAIN_REPORT OUTPUT ?CHAIN FIRST SECOND?"
  exit 2
}
if {$chain eq ""} {
  set chain 0
  set first 100
  set second 3000
}

# Flop names at the two positions
set channel [open $report]
set current -1
set position 0
set names {}
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> index]} {
    set current $index
    set position 0
    continue
  }
  if {$current == $chain} {
    if {$position == $first || $position == $second} {
      lappend names [string map {\\ {}} [string trim $line]]
    }
    incr position
  }
}
close $channel
if {[llength $names] != 2} {
  puts stderr "chain $chain has no flops at positions $first and $second"
  exit 1
}

# Scan input connection of each flop
set channel [open $netlist]
set lines [split [read $channel] "\n"]
close $channel

set si_lines {}
foreach name $names {
  set escaped "\\$name "
  set start -1
  set number 0
  foreach line $lines {
    if {[regexp {^\s*SDFH} $line] &&
        ([string first $escaped $line] >= 0 || [string first " $name " $line] >= 0)} {
      set start $number
      break
    }
    incr number
  }
  if {$start < 0} {
    puts stderr "flop $name not found in $netlist"
    exit 1
  }
  for {set number $start} {$number < $start + 8} {incr number} {
    if {[regexp {\.SI\(([^)]+)\)} [lindex $lines $number] -> net]} {
      lappend si_lines [list $number $net]
      break
    }
  }
}
if {[llength $si_lines] != 2} {
  puts stderr "scan inputs of $names not found"
  exit 1
}

# Swap
lassign [lindex $si_lines 0] line_a net_a
lassign [lindex $si_lines 1] line_b net_b
lset lines $line_a [string map [list ".SI($net_a)" ".SI($net_b)"] [lindex $lines $line_a]]
lset lines $line_b [string map [list ".SI($net_b)" ".SI($net_a)"] [lindex $lines $line_b]]

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "chain $chain: SI of [lindex $names 0] ($net_a) and [lindex $names 1] ($net_b) swapped"
