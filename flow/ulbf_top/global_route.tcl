# ============================================================================
# global_route.tcl -- ulbf_top global routing and repair on its parasitics
# ============================================================================

source flow/ulbf_top/setup.tcl

set ::clock_tree_built 1
top_open $build/cts.odb $timing_corners

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route \
  -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $build/reports/global_route_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Moved and added cells are routed again incrementally.
estimate_parasitics -global_routing
top_flow_clock_latency $timing_corners
global_route -start_incremental

repair_design -max_utilization $repair_max_utilization
repair_timing -setup \
  -setup_margin $repair_setup_margin \
  -max_utilization $repair_max_utilization
repair_timing -hold \
  -hold_margin $repair_hold_margin \
  -max_utilization $repair_max_utilization

detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $build/reports/global_route_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
top_flow_clock_latency $timing_corners
flow_report_timing $build/reports/global_route_timing.txt $timing_corners
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/global_route_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $build/reports/global_route_paths.txt
file delete $build/reports/global_route_skew.txt
foreach corner $timing_corners {
  report_clock_skew -scenes $corner -digits 1 >> $build/reports/global_route_skew.txt
}
flow_report_cells $build/reports/global_route_cells.txt

flow_save global_route
