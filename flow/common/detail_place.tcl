# ============================================================================
# detail_place.tcl -- legal placement and placement reports
# ============================================================================

source flow/common/openroad.tcl

flow_open $build/resized.odb

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
flow_report_clocks $build/reports/placed_timing.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/placed_paths.txt
flow_report_cells $build/reports/placed_cells.txt

set channel [open $build/reports/placed_area.txt w]
puts $channel [format "%-24s %.4f" utilization [flow_utilization]]
close $channel

flow_save placed
