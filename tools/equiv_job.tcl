# ----------------------------------------------------------------------
# equiv_job.tcl
# Job file and netlist copy for eqcheck
# ----------------------------------------------------------------------

# Called as: tclsh tools/equiv_job.tcl key=value ..
# Keys: dir, top, netlist, findings, libs, clocks, constants, removed, hints, wall, threads

set options [dict create clocks {} constants {} removed {} hints {} wall 1800 threads 4]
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

# An x, an open input or a unique case in the RTL leaves the value free,
# so the netlist may take any value there.
set golden_x free
set channel [open [dict get $options findings]]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+)} $line -> kind] && $kind in {x z undriven full_case parallel_case}} {
    puts "equiv_job: any value serves where the RTL has $line"
    set golden_x dont_care
  }
}
close $channel

set constants {}
foreach {name value} [dict get $options constants] {
  lappend constants "$name: $value"
}

set channel [open $dir/job.yaml w]
puts $channel "input_paths:"
puts $channel {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $channel {  - ['in/net.v', 'in/ref.v.boxes']}
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: [quoted [dict get $options libs]]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: [quoted [dict get $options clocks]]"
if {[llength $constants] > 0} {
  puts $channel "constants: {[join $constants {, }]}"
}
if {[dict get $options hints] ne ""} {
  puts $channel "hints: [quoted [dict get $options hints]]"
}
puts $channel "budget_wall_s: [dict get $options wall]"
puts $channel "threads: [dict get $options threads]"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel
