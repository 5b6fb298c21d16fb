# ============================================================================
# global_route.tcl -- global routing and repair on routed parasitics
# ============================================================================

source flow/common/openroad.tcl

set ::clock_tree_built 1
flow_open $build/cts.odb $timing_corners

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $route_signal_layers $route_adjustment
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $build/reports/global_route_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Moved and added cells are routed again incrementally.
# scan_en is released, as at the clock tree stage.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]

repair_design -max_utilization $repair_max_utilization
repair_timing -setup \
  -setup_margin $repair_setup_margin \
  -max_utilization $repair_max_utilization
flow_repair_hold \
  -hold_margin $repair_hold_margin \
  -max_utilization $repair_max_utilization

set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $build/reports/global_route_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
flow_report_timing $build/reports/global_route_timing.txt $timing_corners
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/global_route_paths.txt
flow_report_cells $build/reports/global_route_cells.txt

set channel [open $build/reports/global_route_area.txt w]
puts $channel [format "%-24s %.4f" utilization [flow_utilization]]
close $channel

flow_save global_route
