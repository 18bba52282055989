# ----------------------------------------------------------------------
# clock.tcl
# Top clock trees on the placed design
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_design 3_2_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, whose resistance is well under the
# platform's clock default.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M4

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# The map SRAMs and the banks come off the clock net for the build. The
# builder would give the SRAMs a macro tree of their own, and it
# balances the registers against each bank's latest register (the
# view's max_clock_tree_path). That put the registers 795 ps deep (17
# levels), 65 ps after the banks' median register, and hold repair then
# took 16,000 buffers.
set sram_clocks [detach_macro_clocks clk]
set bank_clocks [detach_macro_clocks clk_core]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Bank trunk
# ----------------------------------------------------------------------

# Each bank's clock pin gets its own chain of buffers from the clock
# port, up the middle of the spine and across to the pin, spaced evenly
# at most trunk_step apart, the last just in front of the pin. The
# nearer banks are then delayed to the farthest, within half a buffer.
set trunk_cell   BUFx12_ASAP7_75t_R
set trunk_step   100.0
set delay_cell   BUFx4_ASAP7_75t_R
set block        [ord::get_db_block]
set clock_net    [$block findNet clk_core]
set port_box     [[$block findBTerm clk_core] getBBox]
set port_x       [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y       [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set hand_cells   {}

# Register tree inputs, before the banks join the port's net
set tree_inputs {}
foreach iterm [$clock_net getITerms] {
  lappend tree_inputs [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

foreach iterm $bank_clocks {
  $iterm connect $clock_net
  set bank [[$iterm getInst] getName]
  set pin  [get_pins $bank/clk_core]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x  [ord::dbu_to_microns $pin_x]
  set pin_y  [ord::dbu_to_microns $pin_y]
  set inward [expr {$pin_x < $spine_middle ? 3.0 : -3.0}]
  set points [list [list $port_x $port_y] [list $spine_middle $port_y] \
    [list $spine_middle $pin_y] [list [expr {$pin_x + $inward}] $pin_y]]
  set total 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set total [expr {$total + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set count [expr {int(ceil($total / $trunk_step))}]
  for {set index 1} {$index <= $count} {incr index} {
    set left [expr {$total * $index / $count}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $length || $to eq [lindex $points end]} {
        set share [expr {$length > 0 ? min(1.0, $left / $length) : 1.0}]
        lappend hand_cells [insert_clock_buffer $pin $trunk_cell [expr {$x0 + ($x1 - $x0) * $share}] \
          [expr {$y0 + ($y1 - $y0) * $share}] ${bank}_clock_trunk]
        break
      }
      set left [expr {$left - $length}]
    }
  }
}
estimate_parasitics -placement

set latest [tcl::mathfunc::max {*}[lmap iterm $bank_clocks \
  {get_property [get_pins [[$iterm getInst] getName]/clk_core] arrival_max_rise}]]
foreach iterm $bank_clocks {
  set bank [[$iterm getInst] getName]
  set pin  [get_pins $bank/clk_core]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set step 0
  set pin_x [ord::dbu_to_microns $pin_x]
  set inward [expr {$pin_x < $spine_middle ? 3.0 : -3.0}]
  while {[get_property $pin arrival_max_rise] < $latest - 15.0 && $step < 8} {
    lappend hand_cells [insert_clock_buffer $pin $delay_cell [expr {$pin_x + $inward}] \
      [ord::dbu_to_microns $pin_y] ${bank}_clock_delay]
    estimate_parasitics -placement
    incr step
  }
  puts [format "%s: clock pin at %.1f ps after %d delay buffers" $bank \
    [get_property $pin arrival_max_rise] $step]
  if {[get_property $pin arrival_max_rise] < $latest - 15.0} {
    flow_fail "$bank clock pin stays more than 15 ps before the latest bank's"
  }
}

# ----------------------------------------------------------------------
# Register tree delay
# ----------------------------------------------------------------------

# The registers go after the banks' pins by the median late clock
# arrival at the routed bank's registers (SS), which the bank's views
# stage measures, so that the top's and the banks' registers are clocked
# together. The delay sits in front of the tree's root, where every
# register-to-register path shares it.
source $::env(FLOW_BANK_CLOCK)
set bank_latest [tcl::mathfunc::max {*}[lmap iterm $bank_clocks \
  {get_property [get_pins [[$iterm getInst] getName]/clk_core] arrival_max_rise}]]
set register_target [expr {$bank_latest + $bank_register_latency}]
set step 0
while {[median [register_arrivals clk_core]] < $register_target - 15.0 && $step < 12} {
  lappend hand_cells [insert_clock_buffer $tree_inputs $delay_cell [expr {$port_x + 2.0}] \
    [expr {$port_y + 4.0}] clk_core_tree_delay]
  estimate_parasitics -placement
  incr step
}
set register_median [median [register_arrivals clk_core]]
puts [format "registers: median %.1f ps after %d delay buffers, aim %.1f ps" \
  $register_median $step $register_target]
if {$register_median < $register_target - 15.0} {
  flow_fail "register median stays more than 15 ps before its aim"
}

# Each map SRAM goes on the tree buffer near it that is clocked closest
# to the registers' median, less the buffer that then goes in front of
# its clock pin and the wire to it (about 70 ps). Leaves 25 to 40 um away
# gave the pin slews of 80 to 105 ps without that buffer, and with a
# BUFx4 on a leaf the SRAMs were clocked 95 ps after the registers.
set sram_clock_path 70.0
set sram_clock_cell BUFx8_ASAP7_75t_R
attach_macro_clocks $sram_clocks clkbuf_*clk_core \
  [expr {$register_median - $sram_clock_path}] 25.0
lappend hand_cells {*}[buffer_macro_clocks $sram_clocks $sram_clock_cell map_sram]
set_dont_touch $hand_cells

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers once
# the trees stand, so the constraints are read again.
set clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------

# Insertion delay of the bank view's clock pin, interpolated at a slew
proc view_insertion {lib_file kind slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set pattern [string map [list KIND $kind] \
    {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"}]
  regexp $pattern $text -> template values
  set pattern [string map [list TEMPLATE $template] \
    {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"}]
  regexp $pattern $text -> index
  set index  [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

set arrivals [register_arrivals clk_core]
set count [llength $arrivals]
set report [open $out_dir/reports/4_clock.clock.rpt w]
puts $report "clk_core register arrivals (ps, late): $count registers"
puts $report [format "  %-8s %8.1f" min    [lindex $arrivals 0]]
puts $report [format "  %-8s %8.1f" p1     [lindex $arrivals [expr {$count / 100}]]]
puts $report [format "  %-8s %8.1f" median [lindex $arrivals [expr {$count / 2}]]]
puts $report [format "  %-8s %8.1f" p99    [lindex $arrivals [expr {$count * 99 / 100}]]]
puts $report [format "  %-8s %8.1f" max    [lindex $arrivals end]]
puts $report ""
puts $report [format "%-40s %8s %8s %8s %8s %8s" instance pin_late pin_early slew view_max view_min]
foreach inst [get_cells -filter "ref_name == cpk_bank"] {
  set pin  [get_pins -of_objects $inst -filter "name == clk_core"]
  set slew [get_property $pin slew_max_rise]
  set late [get_property $pin arrival_max_rise]
  puts $report [format "%-40s %8.1f %8.1f %8.1f %8.1f %8.1f" [get_full_name $inst] $late \
    [get_property $pin arrival_min_rise] $slew \
    [expr {$late + [view_insertion $::env(FLOW_BANK_LIB) max $slew]}] \
    [expr {[get_property $pin arrival_min_rise] + [view_insertion $::env(FLOW_BANK_LIB) min $slew]}]]
}
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -of_objects $inst -filter "name == clk"]
  puts $report [format "%-40s %8.1f %8.1f %8.1f" [get_full_name $inst] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [get_property $pin slew_max_rise]]
}
puts $report ""
close $report
report_clock_skew -setup >> $out_dir/reports/4_clock.clock.rpt
puts [exec cat $out_dir/reports/4_clock.clock.rpt]

report_stage_timing 4_clock
finish_checks
save_stage 4_clock
