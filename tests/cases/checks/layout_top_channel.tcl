# ============================================================================
# layout_top_channel.tcl -- top copy with the schedule SRAM moved 12 um south
# ============================================================================

read_db build/ulbf_top/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sram [$block findInst u_schedule_ram.u_macro]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation $x [expr {$y - 12 * $dbu}]
puts "u_schedule_ram.u_macro moved from y [expr {double($y) / $dbu}] um"
write_db $::env(CASE_ODB)
