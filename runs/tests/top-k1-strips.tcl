# Test script of record top-k1, section 4: not part of the flow. Each test
# was the top's detailed-routing stage (flow/ulbf_top/detail_route.tcl at
# commit b4f965d) with one change, run as 'openroad -threads 4 -no_init
# -exit' on a copy of top-k1's hold_shift.odb, with the stage's environment
# and BUILD_DIR set to a scratch folder.
#
# Test A: the line 'top_route_adjustments 1' ahead of the stage's full
# global_route (the SRAM pin-edge adjustment of M3 and M5 for every net).
#
# Test B: the lines below, right after 'top_open $build/hold_shift.odb
# $setup_corners': obstruction strips of M3 and M5, 0.3 um wide, along the
# pin edge of every SRAM, over the SRAM's height.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set w 300
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::sram_master} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} { set x0 [expr {[$box xMin]-$w}]; set x1 [$box xMin] } else { set x0 [$box xMax]; set x1 [expr {[$box xMax]+$w}] }
  foreach l {M3 M5} { odb::dbObstruction_create $block [$tech findLayer $l] $x0 [$box yMin] $x1 [$box yMax] }
}
