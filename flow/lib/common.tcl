# ----------------------------------------------------------------------
# common.tcl
# Views, stage databases and timing reports
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_PLATFORM)
set out_dir      $::env(FLOW_OUT)
file mkdir $out_dir $out_dir/reports

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------

set lib_dir  $platform_dir/lib/NLDM
set lef_dir  $platform_dir/lef
set vt_tags  {R L SL}
set vt_names {RVT LVT SLVT}

# The slow corner alone by default. Given corners as {name process ...},
# each corner reads the cells of its own process corner (SS, FF); the
# SRAMs have one view for all.
proc read_kit_views {{corners {}}} {
  global lib_dir lef_dir vt_tags vt_names
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x128.lef
  read_lef $lef_dir/fakeram7_256x32.lef

  set options {}
  if {[llength $corners] == 0} {
    set corners {{} SS}
  } else {
    define_corners {*}[dict keys $corners]
  }
  foreach {corner process} $corners {
    if {$corner ne ""} {
      set options [list -corner $corner]
    }
    foreach vt $vt_names {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}$options \
          [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz] 0]
      }
      read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty {*}$options $lib_dir/fakeram_256x128.lib
    read_liberty {*}$options $lib_dir/fakeram7_256x32.lib
  }
}

# ----------------------------------------------------------------------
# Cells the steps may not add
# ----------------------------------------------------------------------

# Barred as in synthesis, and the scan flops too, since repair must not
# turn a chain member into a plain flop or the other way round.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG* TIE*}
}

# ----------------------------------------------------------------------
# Timing settings
# ----------------------------------------------------------------------

# The constraints carry the derates and uncertainty; wires are the
# platform's estimates.
proc read_constraints {sdc} {
  global platform_dir
  read_checked_sdc $sdc
  source $platform_dir/setRC.tcl
}

# ----------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------

proc save_stage {name} {
  global out_dir
  write_db  $out_dir/$name.odb
  write_def $out_dir/$name.def
}

proc load_stage {name} {
  global out_dir
  read_db $out_dir/$name.odb
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

proc report_stage_timing {stage} {
  global out_dir
  set file $out_dir/reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file

  set summary $out_dir/reports/$stage.summary.rpt
  set channel [open $summary w]
  puts $channel [format "%-12s %s" stage $stage]
  puts $channel [format "%-12s %.1f" wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $channel [format "%-12s %.1f" tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $channel [format "%-12s %.1f" hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set counts [dict create cells 0 taps 0 fill 0 macros 0 R 0 L 0 SL 0]
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      dict incr counts taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
      dict incr counts fill
    } else {
      dict incr counts cells
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * \
        [ord::dbu_to_microns [$master getHeight]]}]
      regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour
      dict incr counts $flavour
    }
  }
  foreach key {cells taps fill macros} {
    puts $channel [format "%-12s %d" $key [dict get $counts $key]]
  }
  puts $channel [format "%-12s %.1f" cell_area $cell_area]
  puts $channel [format "%-12s %.1f" slvt_pct \
    [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]
  close $channel
  report_design_area
  puts [exec cat $summary]
}
