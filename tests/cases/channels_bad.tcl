# ----------------------------------------------------------------------
# channels_bad.tcl
# Top bank moved up to widen its channel
# ----------------------------------------------------------------------

# Bank 0 moved 6 um north leaves 14.4 um between banks 1 and 0
set bank [[ord::get_db_block] findInst u_bank0]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y + [ord::microns_to_dbu 6.0]}]
$bank setPlacementStatus FIRM
