# ============================================================================
# layout_beam_core.tcl -- scan netlist copy on a core 5% smaller
# ============================================================================

read_db build/ulbf_beam/scan.odb
set block [ord::get_db_block]

set core [$block getCoreArea]
set height [expr {int([$core dy] * 0.95)}]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $height}]
$block setCoreArea $smaller
puts "core height [$core dy] cut to $height database units"
write_db $::env(CASE_ODB)
