# ----------------------------------------------------------------------
# setup.tcl
# Top-level settings and design loading
# ----------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/pins.tcl
source $flow_dir/lib/macros.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

set design terek_cpk

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The banks stand against the die's east and west edges, mirrored about
# the middle of the spine, which must therefore lie on a bump column: the
# span of the bank columns is a whole number of 48 um bump pitches, with
# the bump columns on the die edges for an even number and 24 um in from
# them for an odd one. The span is the least that leaves the spine its
# 124.5 um. The first global route counted 4,784 nets across the spine
# at the hub's north edge (both broadcast buses, the banks' merged buses
# and their request and map ports), and at 60% of the 64 vertical tracks
# per um of M3, M5 and M7 they need 124.5 um. With 67.5 um the spine
# overflowed there by up to three times its capacity.
# The die is a few nm wider, which completes the last site of each row.
set bump_pitch    48.0
set row_pitch     192.0
set site_width    0.054
set spine_least   124.5

# The bank's size is that of its abstract.
set view [open $::env(FLOW_BANK_LEF)]
regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read $view] -> bank_width bank_height
close $view

set pitches       [expr {int(ceil((2 * $bank_width + $spine_least) / $bump_pitch))}]
set bank_columns  [expr {$pitches * $bump_pitch}]
set bump_origin   [expr {$pitches % 2 == 1 ? $bump_pitch / 2 : 0.0}]
set spine_width   [expr {$bank_columns - 2 * $bank_width}]
set die_width     [expr {ceil($bank_columns / $site_width) * $site_width}]
set die_height    [expr {3 * $row_pitch}]
set spine_west    $bank_width
set spine_east    [expr {$bank_width + $spine_width}]
set notch_south   [expr {2 * $row_pitch}]

# The top's cells take about 15% of the core outside the macros. At a
# target density of 0.55 the placer packed them into one block of the
# spine between banks 1 and 2, where global routing ran up to three
# times over capacity while the hub and the spine's ends stayed empty.
# At 0.30 the 64-entry map victim buffer took the hub's room beside the
# map SRAMs and pushed the W FIFO up the spine to the west junction,
# whose channel then overflowed at global route.
set target_density 0.36

# Bank origins by instance, with their orientation
set bank_places [list \
  0 [list 0           $notch_south R0] \
  1 [list 0           $row_pitch   R0] \
  2 [list $spine_east $row_pitch   MY] \
  3 [list $spine_east 0            MY]]

# ----------------------------------------------------------------------
# Hub SRAMs
# ----------------------------------------------------------------------

# Map ways 0 and 1 face west, 2 and 3 east, back to back, clear of the
# arbiter at the west edge and of the read merge at the south edge.
# Stacked ways stand three M4 tracks apart and the two columns one site
# apart, because abutting ways put their corner M4 pins closer to the
# neighbour's obstruction than the M4 corner spacing.
set map_west_x     45.360
set map_east_x     62.154
set map_bottom     21.600
set macro_gap      0.144
set access_channel 5.400
set axi_strip      20.0
set macro_halo     0.540

# ----------------------------------------------------------------------
# Spine stages
# ----------------------------------------------------------------------

# Each bank has its own copy of the broadcast stages. The copies of
# the banks at the spine's ends (0 and 3) stand at the bank's pins for
# their bus, a few um into the spine, so that only the whole-cycle run
# from the hub or the distributor to the copy is long: the read data
# copy beside the R pins at the bank's foot, and the write, request,
# pulse and flush copies, with the branch's return pulses, beside the
# pins from the request group to the write data. Both stay a few um
# clear of the junction with the middle row, where the read-out merge
# of banks 2 and 3 and the other bank's pin wires already meet. The
# copies of the middle row's banks stand in the middle of the spine,
# level with their pins, as the shared stages did. Each region's
# pattern takes the names of its copies (u_to_bank_*, to_bank_flush).
set spine_middle  [expr {($spine_west + $spine_east) / 2}]
set branch_offset 4.0
set branch_depth  30.0
set junction_gap  10.0
set spine_stages {}
foreach {bank place} $bank_places {
  lassign $place bank_x bank_y orient
  set edge_x [expr {$orient eq "R0" ? $bank_x + $bank_width : $bank_x}]
  if {$bank == 0 || $bank == 3} {
    if {$orient eq "R0"} {
      set x0 [expr {$edge_x + $branch_offset}]
    } else {
      set x0 [expr {$edge_x - $branch_offset - $branch_depth}]
    }
    set x1 [expr {$x0 + $branch_depth}]
    set read_low  [expr {$bank == 0 ? $bank_y + $junction_gap : $bank_y}]
    set write_top [expr {$bank == 3 ? $bank_y + $bank_height - $junction_gap : $bank_y + $bank_height}]
    lappend spine_stages read_branch_$bank "g_branch*${bank}*.u_to_bank_data.*" \
      [list $x0 $read_low $x1 [expr {$bank_y + 44}]]
    lappend spine_stages write_branch_$bank "g_branch*${bank}*.*_bank_\[fprw\]*" \
      [list $x0 [expr {$bank_y + 100}] $x1 $write_top]
  } else {
    if {$orient eq "R0"} {
      set x0 [expr {$spine_middle - 22}]
      set pulse_x0 [expr {$edge_x + 3}]
    } else {
      set x0 [expr {$spine_middle + 2}]
      set pulse_x0 [expr {$edge_x - 23}]
    }
    set x1 [expr {$x0 + 20}]
    lappend spine_stages read_branch_$bank "g_branch*${bank}*.u_to_bank_data.*" \
      [list $x0 [expr {$row_pitch - 15}] $x1 [expr {$row_pitch + 15}]]
    lappend spine_stages write_branch_$bank "g_branch*${bank}*.*to_bank_\[fprw\]*" \
      [list $x0 [expr {1.75 * $row_pitch - 15}] $x1 [expr {1.75 * $row_pitch + 15}]]
    lappend spine_stages return_pulses_$bank "g_branch*${bank}*.u_from_bank_pulses.*" \
      [list $pulse_x0 [expr {$bank_y + 126}] [expr {$pulse_x0 + 20}] [expr {$bank_y + 148}]]
  }
}

# The bank rows meet at two junctions in the spine (bank 3 under bank 2
# on the east, bank 1 under bank 0 on the west), where the buses of two
# banks run to their pins on every layer. The cells that the placer put
# beside them took the rest of the tracks, so soft blockages hold the
# cell density there to a tenth. One at bank 2's corner under the notch
# moved its overflow onto M7 over the bank, which detailed routing could
# not clear.
set junction_density 10
set junction_boxes [list \
  [list [expr {$spine_east - 40}] [expr {$row_pitch - 32}] $spine_east [expr {$row_pitch + 24}]] \
  [list $spine_west [expr {$notch_south - 60}] [expr {$spine_west + 40}] [expr {$notch_south + 10}]]]

# ----------------------------------------------------------------------
# Layers and pins
# ----------------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M4-M7

set west_groups    {m_axi_aw m_axi_w m_axi_b m_axi_ar m_axi_r}
set south_groups   {m_axis_rd_ req_ clk_core rst_core_n clk_mem rst_mem_n
                    scan_ test_mode tck tms tdi tdo trst_n}
set notch_west_groups  {s_axis_cmp_tdata s_axis_cmp_tkeep}
set notch_south_groups {s_axis_cmp_tvalid s_axis_cmp_tready s_axis_cmp_tlast s_axis_cmp_tuser}

# Pin sides: prefixes, edge, coordinate of the edge, stretch along it
set pin_rules [list \
  [list $west_groups        west  0            0            $row_pitch] \
  [list $south_groups       south 0            0            $spine_east] \
  [list $notch_west_groups  east  $spine_east  $notch_south $die_height] \
  [list $notch_south_groups north $notch_south $spine_east  $die_width]]

# Macro orientations by master, instances in name order
set macro_orientations {
  cpk_bank        {R0 R0 MY MY}
  fakeram_256x128 {R0 R0 MY MY}
}

set top_signal_layer M7
set power_pin_layer  {}
set channel_limit    12.0

# ----------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------

# A reader of the DEF rebuilds the notch's obstructions from the L-shaped
# die, flush with its inner edges, and a wire within 0.072 um of one
# breaks the wide-metal spacing. The notch's own obstructions stand off
# those edges for the pins, so the router ran wires up to 0.02 um from
# them (13 markers in the first sign-off). While the top is routed, a
# wall of minimum width stands 0.1 um inside each inner edge on M4 to
# M7, open where a pin crosses it. Being narrow, it needs only the
# minimum spacing; a full band needed the wide spacing to the pins'
# wires and left 1,751 markers. The walls are taken out before the DEF
# is written.
set keepout_depth  0.1
set keepout_margin 0.04
set keepout_layers {M4 M5 M6 M7}

proc keepout_pieces {first last cuts} {
  set pieces {}
  set start $first
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut low high
    if {$low > $start} {
      lappend pieces [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $last} {
    lappend pieces [list $start $last]
  }
  return $pieces
}

proc add_notch_keepout {} {
  global keepout_depth keepout_margin keepout_layers spine_east notch_south die_width die_height
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set west  [ord::microns_to_dbu $spine_east]
  set south [ord::microns_to_dbu $notch_south]

  # Pin spans along each inner edge, by layer
  set cuts [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMax] == $west && [$box yMin] >= $south} {
          dict lappend cuts west,$layer [list \
            [expr {[ord::dbu_to_microns [$box yMin]] - $keepout_margin}] \
            [expr {[ord::dbu_to_microns [$box yMax]] + $keepout_margin}]]
        } elseif {[$box yMax] == $south && [$box xMin] >= $west} {
          dict lappend cuts south,$layer [list \
            [expr {[ord::dbu_to_microns [$box xMin]] - $keepout_margin}] \
            [expr {[ord::dbu_to_microns [$box xMax]] + $keepout_margin}]]
        }
      }
    }
  }

  set count 0
  set inner_x [expr {$spine_east - $keepout_depth}]
  set inner_y [expr {$notch_south - $keepout_depth}]
  foreach name $keepout_layers {
    set layer [$tech findLayer $name]
    set wall  [ord::dbu_to_microns [$layer getWidth]]
    set west_cuts  [expr {[dict exists $cuts west,$name] ? [dict get $cuts west,$name] : {}}]
    set south_cuts [expr {[dict exists $cuts south,$name] ? [dict get $cuts south,$name] : {}}]
    foreach piece [keepout_pieces $inner_y $die_height $west_cuts] {
      lassign $piece y0 y1
      odb::dbObstruction_create $block $layer \
        [ord::microns_to_dbu $inner_x] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu [expr {$inner_x + $wall}]] [ord::microns_to_dbu $y1]
      incr count
    }
    foreach piece [keepout_pieces $inner_x $die_width $south_cuts] {
      lassign $piece x0 x1
      odb::dbObstruction_create $block $layer \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $inner_y] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {$inner_y + $wall}]]
      incr count
    }
  }
  puts "notch keep-out: $count pieces"
}

proc remove_notch_keepout {} {
  global keepout_depth keepout_layers spine_east notch_south
  set inner_x [ord::microns_to_dbu [expr {$spine_east - $keepout_depth}]]
  set inner_y [ord::microns_to_dbu [expr {$notch_south - $keepout_depth}]]
  set count 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box   [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getName] ni $keepout_layers} {
      continue
    }
    set wall [$layer getWidth]
    if {([$box xMin] == $inner_x && [$box dx] == $wall) ||
        ([$box yMin] == $inner_y && [$box dy] == $wall)} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  puts "notch keep-out: $count pieces removed"
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains      {clk_core {8} clk_mem {9}}
set scan_excluded    {tck}
set sync_first_stage {*stage1*}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

proc read_bank_views {} {
  read_lef     $::env(FLOW_BANK_LEF)
  read_liberty $::env(FLOW_BANK_LIB)
}

# Timing aims at the sign-off timer where the layout tool needs telling.
# Tie cells are freed for repair at the top, whose constants (the banks'
# identities among them) reach across the die: with one tie cell a net,
# their loads saw slews over 4 ns.
proc aim_timing {} {
  if {[llength [info procs aim_at_signoff]] > 0} {
    aim_at_signoff
  }
  unset_dont_use [get_lib_cells {*/TIEHIx1_ASAP7_75t_* */TIELOx1_ASAP7_75t_*}]
}

proc load_netlist {} {
  global design
  read_kit_views
  read_bank_views
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
  read_constraints $::env(FLOW_SDC)
  set_flow_dont_use
  aim_timing
}

proc load_design {stage} {
  read_kit_views
  read_bank_views
  load_stage $stage
  read_constraints $::env(FLOW_SDC)
  set_flow_dont_use
  aim_timing
}
