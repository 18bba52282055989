# ----------------------------------------------------------------------
# equiv_job.tcl
# Job file and netlist copy for eqcheck
# ----------------------------------------------------------------------

# Called as: tclsh tools/equiv_job.tcl key=value ..
# Keys: dir, top, netlist, findings, libs, clocks, constants, removed, hints,
# reset, reset_cycles, golden_x, wall, threads

set options [dict create clocks {} constants {} removed {} hints {} reset {} reset_cycles 2 \
  golden_x free wall 1800 threads 4]
foreach word $argv {
  set split [string first = $word]
  dict set options [string range $word 0 [expr {$split - 1}]] [string range $word [expr {$split + 1}] end]
}
set dir [dict get $options dir]
set top [dict get $options top]
file mkdir $dir/in

# ----------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------

set channel [open [dict get $options netlist]]
set netlist [read $channel]
close $channel

# Ports that only the stitched netlist drives leave the port list and
# stay as plain wires, so that nothing inside changes.
set header_start [string first "module $top " $netlist]
if {$header_start < 0} {
  set header_start [string first "module $top(" $netlist]
}
if {$header_start < 0} {
  puts stderr "equiv_job: no module $top in [dict get $options netlist]"
  exit 1
}
set header_end [string first ");" $netlist $header_start]
set header [string range $netlist $header_start $header_end]
set body   [string range $netlist [expr {$header_end + 1}] end]

foreach port [dict get $options removed] {
  set listed [regsub [string map [list PORT $port] {\mPORT\M\s*,\s*}] $header {} header]
  if {!$listed} {
    set listed [regsub [string map [list PORT $port] {,\s*\mPORT\M\s*\)}] $header ")" header]
  }
  set pattern [string map [list PORT $port] {\moutput((?:\s+\[[^\]]*\])?\s+PORT\s*;)}]
  set declared [regsub $pattern $body {wire\1} body]
  if {!$listed || !$declared} {
    puts stderr "equiv_job: $port is not an output of $top"
    exit 1
  }
}

set channel [open $dir/in/net.v w]
puts -nonewline $channel [string range $netlist 0 [expr {$header_start - 1}]]
puts -nonewline $channel $header
puts -nonewline $channel $body
close $channel

# ----------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------

proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words "'$item'"
  }
  return "\[[join $words {, }]\]"
}

# The x sources of the RTL are listed, since a pass under golden_x
# dont_care says nothing about the netlist where they are reached
set channel [open [dict get $options findings]]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)} $line -> kind] && $kind in {x z undriven full_case parallel_case}} {
    puts "equiv_job: the RTL has $line"
  }
}
close $channel

proc pairs {items} {
  set words {}
  foreach {name value} $items {
    lappend words "$name: $value"
  }
  return "{[join $words {, }]}"
}

set channel [open $dir/job.yaml w]
puts $channel "input_paths:"
puts $channel {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $channel {  - ['in/net.v', 'in/ref.v.boxes']}
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: [quoted [dict get $options libs]]"
puts $channel "mode: replace"
if {[llength [dict get $options reset]] > 0} {
  puts $channel "reset: [pairs [dict get $options reset]]"
  puts $channel "reset_cycles: [dict get $options reset_cycles]"
}
puts $channel "golden_x: [dict get $options golden_x]"
puts $channel "coarse_cells: true"
puts $channel "clock: [quoted [dict get $options clocks]]"
if {[llength [dict get $options constants]] > 0} {
  puts $channel "constants: [pairs [dict get $options constants]]"
}
if {[dict get $options hints] ne ""} {
  puts $channel "hints: [quoted [dict get $options hints]]"
}
puts $channel "budget_wall_s: [dict get $options wall]"
puts $channel "threads: [dict get $options threads]"
puts $channel "report_json: 'report.json'"
puts $channel "trace_vcd: 'trace.vcd'"
puts $channel "log_file: 'eqcheck.log'"
close $channel
