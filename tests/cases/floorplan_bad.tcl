# ----------------------------------------------------------------------
# floorplan_bad.tcl
# Edits that break a placed bank for the floorplan check
# ----------------------------------------------------------------------

# Staging word 2 turned to face its partner column
set sram [lindex [insts_of_master fakeram_256x128] 2]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM

# A read-out bit moved to the north edge
place_pin -pin_name {rd_data[0]} -layer M5 -location [list 60.0 [expr {$bank_height - 0.2}]] \
  -pin_size {0.024 0.4}

# Chain 0 cut behind its first flop
set chain_file [open $out_dir/scan_chains.txt]
set second [lindex [regexp -all -inline -line {^  (\S+)$} [read $chain_file]] 3]
close $chain_file
set flop [[ord::get_db_block] findInst $second]
[$flop findITerm SI] connect [[[ord::get_db_block] findBTerm scan_en] getNet]
