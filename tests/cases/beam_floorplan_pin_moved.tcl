# ============================================================================
# beam_floorplan_pin_moved.tcl -- bad case: one pin off the east edge
# ============================================================================

# out_valid is moved to the north edge of a copy of the placed partition.
# The floorplan check must fail it on the pin edge and the pin order.

read_db $::env(BUILD_DIR)/placed.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

set x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set y [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name out_valid -layer M5 -location [list $x $y] \
  -pin_size {0.024 0.240} -force_to_die_boundary

file mkdir [file dirname $::env(CASE_ODB)]
write_db $::env(CASE_ODB)
