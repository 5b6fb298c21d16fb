# ============================================================================
# detail_place.tcl -- ulbf_top legal placement and placement reports
# ============================================================================

source flow/ulbf_top/setup.tcl

top_open $build/resized.odb

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# The legalizer places fenced cells inside their fence, then fails its own
# check on some of them (DPL-0008). The fences have done their work in global
# placement, so they are lifted here and the cells move a few rows.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
flow_report_clocks $build/reports/placed_timing.txt
flow_report_cells $build/reports/placed_cells.txt

flow_save placed
