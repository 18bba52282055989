# ----------------------------------------------------------------------
# place.tcl
# Top placement around the bank views, scan stitching
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]

if {$::env(FLOW_STEP) eq "global"} {

  # --------------------------------------------------------------------
  # Global placement and chains
  # --------------------------------------------------------------------

  load_design 2_2_pdn
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_placement -timing_driven -routability_driven -density $target_density
  stitch_scan_chains $scan_chains $sync_first_stage $out_dir/scan_chains.txt
  global_connect

  estimate_parasitics -placement
  check_constrained $out_dir/reports/3_1_global.unconstrained.rpt
  check_macros
  check_supplies $out_dir/reports 1
  report_stage_timing 3_1_global
  save_stage 3_1_global
  write_verilog $out_dir/3_1_global.v
  finish_checks

} else {

  # --------------------------------------------------------------------
  # Repair and legalization
  # --------------------------------------------------------------------

  load_design 3_1_global
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Port buffers
  buffer_ports -inputs -outputs

  # Bank pin buffers. Every signal pin of a bank gets a buffer of its own
  # beside it, which drives the spine wire for an output and is driven by
  # it for an input. Left to repair, bank 0's rd_data[158] drove 100 fF of
  # global route to a repeater 62 um away (run 41 and its rebuild).
  set pin_buffer_cell BUFx4_ASAP7_75t_R
  set pin_buffers {}
  foreach bank [get_cells -filter "ref_name == cpk_bank"] {
    set bank_name [get_full_name $bank]
    set inst [[ord::get_db_block] findInst $bank_name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin_name [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || $pin_name in {clk_core}} {
        continue
      }
      set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$others == 0} {
        continue
      }
      set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      if {$driver ne "" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      set x [expr {$x < $spine_middle ? $x + 1.5 : $x - 1.5}]
      set base [regsub -all {[^A-Za-z0-9_]} ${bank_name}_$pin_name _]
      if {[$iterm isOutputSignal]} {
        set buffer [insert_buffer -buffer_cell $pin_buffer_cell -net [get_nets [$net getName]] \
          -location [list $x $y] -buffer_name ${base}_pin_buffer -net_name ${base}_pin]
      } else {
        set buffer [insert_buffer -buffer_cell $pin_buffer_cell -load_pins [get_pins $bank_name/$pin_name] \
          -location [list $x $y] -buffer_name ${base}_pin_buffer -net_name ${base}_pin]
      }
      lappend pin_buffers $buffer
    }
  }
  puts "bank pin buffers: [llength $pin_buffers]"
  detailed_placement
  set_dont_touch $pin_buffers

  # One tie cell for each constant input, beside it. With one tie cell a
  # net, the banks' identity pins were driven from across the die at
  # 3.5 ns slew.
  foreach tie_pin [get_lib_pins {*/TIELOx1_ASAP7_75t_*/L */TIEHIx1_ASAP7_75t_*/H}] {
    repair_tie_fanout -separation 1.0 $tie_pin
  }

  # Repeaters at most 100 um apart. The estimates time every wire on the
  # platform's average layer, but the routes put many of the long spine
  # nets on M2 and M3: with the repair left to the estimates, bank
  # outputs drove 70 to 90 fF of routed wire with 600 to 700 ps slews,
  # and the routed top missed setup by 1.2 ns where placement had met.
  estimate_parasitics -placement
  repair_design -max_wire_length 100
  detailed_placement

  # Setup repair took three compressor inputs' port buffers out, so that
  # the ports met logic directly. Sized by now, the port buffers are kept.
  set_dont_touch [get_cells -quiet {input* output*}]

  # Setup in mbist mode first: its select from the march controller fans
  # out to every map SRAM's write data, and func mode never times it.
  estimate_parasitics -placement
  set_mode mbist
  repair_timing -setup -skip_last_gasp
  set_mode func
  repair_timing -setup -skip_last_gasp
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  global_connect
  estimate_parasitics -placement
  check_constrained $out_dir/reports/3_2_place.unconstrained.rpt
  check_supplies $out_dir/reports
  report_stage_timing 3_2_place
  save_stage 3_2_place
  write_verilog $out_dir/3_2_place.v
  finish_checks
}
