#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# tap_bypass_bad.tcl
# RTL copy of the TAP with a two-bit BYPASS register
# ----------------------------------------------------------------------

# Usage: tclsh tap_bypass_bad.tcl FILE_LIST OUTPUT_FOLDER
# Writes OUTPUT_FOLDER/rtl_files.f, which names an edited copy of
# rtl/cpk_tap.sv in place of the original. MBIST_CTRL keeps its one-bit
# shift, and every code without a register of its own (0xF among them)
# shifts through two bits, so IDCODE and the MBIST registers still work.

lassign $argv file_list folder
if {$folder eq ""} {
  puts stderr "usage: tap_bypass_bad.tcl FILE_LIST OUTPUT_FOLDER"
  exit 2
}
set source rtl/cpk_tap.sv

# Edited copy
set channel [open $source]
set text [read $channel]
close $channel
set pattern {(\n\s*)default:(\s*)dr_shift <= \{31'd0, tdi\};}
set count [regexp -all -- $pattern $text]
if {$count != 1} {
  puts stderr "expected one one-bit default shift in $source, found $count"
  exit 1
}
regsub -- $pattern $text \
  "\\1IR_MBIST_CTRL:   dr_shift <= {31'd0, tdi};\\1default:\\2dr_shift <= {30'd0, tdi, dr_shift\[1\]};" text
file mkdir $folder
set copy [file join $folder [file tail $source]]
set channel [open $copy w]
puts -nonewline $channel $text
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
puts "$copy: BYPASS register two bits long"
