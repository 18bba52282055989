#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# equiv_fault.tcl
# Netlist copy with one gate of another function
# ----------------------------------------------------------------------

# Usage: tclsh equiv_fault.tcl NETLIST OUTPUT [REGISTER]
# The gate that drives the D pin of REGISTER (an instance name, without
# the escape) takes the cell of the opposite function and the same pins,
# such as NOR2 for NAND2. The default is bit 5 of the bank's write
# address register, so the fault is seen at mem_aw_addr.

lassign $argv netlist output register
if {$output eq ""} {
  puts stderr "usage: equiv_fault.tcl NETLIST OUTPUT ?REGISTER?"
  exit 2
}
if {$register eq ""} {
  set register {u_memreq.mem_aw_addr[5]}
}

set channel [open $netlist]
set text [read $channel]
close $channel

# Register and its data net
set register_start [string first "\\$register\$" $text]
if {$register_start < 0} {
  set register_start [string first "\\$register " $text]
}
if {$register_start < 0} {
  puts stderr "equiv_fault: no register $register in $netlist"
  exit 1
}
set pins [string range $text $register_start [string first ";" $text $register_start]]
if {![regexp {\.D\(([^)]+)\)} $pins -> data_net]} {
  puts stderr "equiv_fault: $register has no D pin"
  exit 1
}
set data_net [string trim $data_net]

# Gate that drives that net
set output_pin -1
while {[set output_pin [string first ".Y($data_net" $text [expr {$output_pin + 1}]]] >= 0} {
  set next [string index $text [expr {$output_pin + [string length ".Y($data_net"]}]]
  if {$next eq ")" || [string is space $next]} {
    break
  }
}
if {$output_pin < 0} {
  puts stderr "equiv_fault: no gate drives $data_net"
  exit 1
}
set gate_start [expr {[string last ";" $text $output_pin] + 1}]
if {![regexp -start $gate_start -indices {\A\s*(\w+)\s+(\S+)} $text -> cell_range name_range]} {
  puts stderr "equiv_fault: no gate drives $data_net"
  exit 1
}
set cell [string range $text {*}$cell_range]
set gate [string range $text {*}$name_range]

# Function swaps with identical pin names
set swaps {NAND2 NOR2 NOR2 NAND2 AND2 OR2 OR2 AND2 AO21 OA21 OA21 AO21
           AOI21 OAI21 OAI21 AOI21 AO22 OA22 OA22 AO22 AOI22 OAI22 OAI22 AOI22
           INV BUF BUF INV}
if {![regexp {^([A-Z]+[0-9]*)(x\w+)$} $cell -> function rest] || ![dict exists $swaps $function]} {
  puts stderr "equiv_fault: no swap for $cell, which drives $data_net"
  exit 1
}
set faulty [dict get $swaps $function]$rest

set text [string replace $text [lindex $cell_range 0] [lindex $cell_range 1] $faulty]
file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "equiv_fault: $gate ($cell to $faulty) drives D of $register"
