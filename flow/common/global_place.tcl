# ============================================================================
# global_place.tcl -- timing- and routability-driven global placement
# ============================================================================

source flow/common/openroad.tcl

flow_open $build/scan.odb

set_placement_padding -global -left $place_padding -right $place_padding
global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density

estimate_parasitics -placement
flow_report_clocks $build/reports/global_place_timing.txt

flow_save global_place
