# ----------------------------------------------------------------------
# notch_pins_bad.tcl
# Notch pins swapped and moved to another layer
# ----------------------------------------------------------------------

# Centre, size and layer of a pin's first shape
proc pin_shape {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  set center [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set size [list [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]]
  return [list $center $size [[$box getTechLayer] getName]]
}

# Two data bits change places
lassign [pin_shape {s_axis_cmp_tdata[5]}] center_5 size_5 layer_5
lassign [pin_shape {s_axis_cmp_tdata[6]}] center_6 size_6 layer_6
place_pin -pin_name {s_axis_cmp_tdata[5]} -layer $layer_6 -location $center_6 -pin_size $size_6
place_pin -pin_name {s_axis_cmp_tdata[6]} -layer $layer_5 -location $center_5 -pin_size $size_5

# A sideband bit from M5 to M7 in its place
lassign [pin_shape {s_axis_cmp_tuser[3]}] center size layer
set width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer M7] getWidth]]
place_pin -pin_name {s_axis_cmp_tuser[3]} -layer M7 -location $center \
  -pin_size [list $width [lindex $size 1]]
