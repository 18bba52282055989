# ----------------------------------------------------------------------
# layout_picture.tcl
# Picture of the placed top or bank
# ----------------------------------------------------------------------

set lef_dir $::env(FLOW_PLATFORM)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x32.lef

# The top shows the banks as their abstracts
if {$::env(FLOW_PICTURE_LEVEL) eq "top"} {
  read_lef $::env(FLOW_BANK)/views/cpk_bank.lef
  read_def $::env(FLOW_TOP_DEF)
  set resolution 1.0
} else {
  read_def $::env(FLOW_BANK_DEF)
  set resolution 0.4
}

# Cells, macros, blockages and pins, without wires, taps or names. The
# display settings hold only inside a drawing session.
proc draw {file resolution} {
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  save_image -resolution $resolution $file
}
gui::show [list draw $::env(FLOW_PICTURE) $resolution] false
