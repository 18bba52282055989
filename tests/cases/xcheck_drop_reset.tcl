#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# xcheck_drop_reset.tcl
# RTL copy with one register left unreset
# ----------------------------------------------------------------------

# Usage: tclsh xcheck_drop_reset.tcl FILE_LIST OUTPUT_FOLDER [SOURCE REGISTER]
# Writes OUTPUT_FOLDER/rtl_files.f, which names an edited copy of SOURCE
# in place of the original. The assignment to REGISTER in the reset
# branch is removed. The default leaves the read merge's slot valids
# unreset, which makes m_axis_rd_tvalid unknown until traffic sets them.

lassign $argv file_list folder source register
if {$folder eq ""} {
  puts stderr "usage: xcheck_drop_reset.tcl FILE_LIST OUTPUT_FOLDER ?SOURCE REGISTER?"
  exit 2
}
if {$source eq ""} {
  set source   rtl/cpk_read_merge.sv
  set register slot_valid
}

# Edited copy
set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set removed 0
set in_reset 0
foreach line $lines {
  if {[regexp {if \(!rst\w*\) begin} $line]} {
    set in_reset 1
  } elseif {$in_reset && [regexp {^\s*end\M} $line]} {
    set in_reset 0
  }
  if {$in_reset && [regexp "^\\s*$register\\s*<=" $line]} {
    incr removed
    continue
  }
  lappend kept $line
}
if {$removed != 1} {
  puts stderr "expected one reset of $register in $source, found $removed"
  exit 1
}
file mkdir $folder
set copy [file join $folder [file tail $source]]
set channel [open $copy w]
puts -nonewline $channel [join $kept "\n"]
close $channel

# File list with the copy in place of the original
set channel [open $file_list]
set entries [split [read $channel] "\n"]
close $channel
set output [open [file join $folder rtl_files.f] w]
set found 0
foreach entry $entries {
  set entry [string trim $entry]
  if {$entry eq "" || [string match //* $entry]} {
    continue
  }
  if {$entry eq $source} {
    set entry $copy
    set found 1
  }
  puts $output $entry
}
close $output
if {!$found} {
  puts stderr "$source is not in $file_list"
  exit 1
}
puts "$copy: reset of $register removed"
