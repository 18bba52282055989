#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# scan_move_clock.tcl
# Netlist copy with one scan flop on another chain's clock
# ----------------------------------------------------------------------

# Usage: tclsh scan_move_clock.tcl NETLIST CHAIN_REPORT OUTPUT [CHAIN DONOR]
# The first flop of CHAIN takes the clock net of the first flop of chain
# DONOR. The default moves a flop of the top's clk_mem chain (9) onto
# clk_core (chain 8), so chain 9 then holds flops of both clocks.

lassign $argv netlist report output chain donor
if {$output eq ""} {
  puts stderr "usage: scan_move_clock.tcl NETLIST CHAIN_REPORT OUTPUT ?CHAIN DONOR?"
  exit 2
}
if {$chain eq ""} {
  set chain 9
  set donor 8
}

# First flop of each chain
set channel [open $report]
set current -1
set first {}
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> index]} {
    set current $index
    continue
  }
  if {($current == $chain || $current == $donor) && ![dict exists $first $current]} {
    dict set first $current [string map {\\ {}} [string trim $line]]
  }
}
close $channel
foreach index [list $chain $donor] {
  if {![dict exists $first $index]} {
    puts stderr "chain $index has no flops in $report"
    exit 1
  }
}

set channel [open $netlist]
set lines [split [read $channel] "\n"]
close $channel

# Line and net of each flop's clock connection
proc clock_pin {lines name} {
  set escaped "\\$name "
  set number 0
  foreach line $lines {
    if {[regexp {^\s*SDFH} $line] &&
        ([string first $escaped $line] >= 0 || [string first " $name " $line] >= 0)} {
      for {set offset 0} {$offset < 8} {incr offset} {
        if {[regexp {\.CLK\(([^)]+)\)} [lindex $lines $number+$offset] -> net]} {
          return [list [expr {$number + $offset}] $net]
        }
      }
      break
    }
    incr number
  }
  return {}
}

set target [clock_pin $lines [dict get $first $chain]]
set source [clock_pin $lines [dict get $first $donor]]
if {$target eq {} || $source eq {}} {
  puts stderr "clock pins of [dict values $first] not found in $netlist"
  exit 1
}
lassign $target line old_net
set new_net [lindex $source 1]
lset lines $line [string map [list ".CLK($old_net)" ".CLK($new_net)"] [lindex $lines $line]]

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "chain $chain: [dict get $first $chain] moved from $old_net to $new_net"
