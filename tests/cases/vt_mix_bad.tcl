# ----------------------------------------------------------------------
# vt_mix_bad.tcl
# Cells turned to SLVT past the limit
# ----------------------------------------------------------------------

# Every RVT and LVT cell with an SLVT twin of the same footprint is
# swapped until two in five cells are SLVT.
set db [ord::get_db]
set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
    continue
  }
  lappend cells $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set goal [expr {int(0.4 * [llength $cells])}]
foreach inst $cells {
  if {$slvt >= $goal} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "vt_mix_bad: $slvt of [llength $cells] cells are SLVT"
