# ============================================================================
# layout_beam_slvt.tcl -- partition copy with 40% of its cells in SLVT
# ============================================================================

read_db build/ulbf_beam/final.odb
set db [ord::get_db]
set block [ord::get_db_block]

set cells {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  lappend cells $inst
}

set wanted [expr {int(0.4 * [llength $cells])}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} {
    break
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  set master [$db findMaster ${base}_ASAP7_75t_SL]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "$swapped of [llength $cells] cells swapped to SLVT"
write_db $::env(CASE_ODB)
