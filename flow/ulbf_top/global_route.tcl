# ============================================================================
# global_route.tcl -- ulbf_top global routing and repair on its parasitics
# ============================================================================

source flow/ulbf_top/setup.tcl

set ::clock_tree_built 1
top_open $build/cts.odb $setup_corners

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

top_route_adjustments
global_route \
  -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $build/reports/global_route_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Moved and added cells are routed again incrementally.
estimate_parasitics -global_routing
top_flow_clock_latency $setup_corners
global_route -start_incremental

# The clock-tree stage balanced the register trees on placement estimates,
# which read them 40 to 60 ps early against the extracted top of run
# top-r1. They are balanced again here on the global routes.
proc estimate_routed {} {
  estimate_parasitics -global_routing
  top_flow_clock_latency $::setup_corners
}
top_rebalance_registers [lindex $setup_corners 0] $cts_balance_step estimate_routed \
  $build/reports/global_route_balance.txt
estimate_routed

repair_design -max_utilization $repair_max_utilization \
  -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup \
  -setup_margin $repair_route_setup_margin \
  -max_utilization $repair_max_utilization

# The repairs' nets are routed incrementally ahead of legalization, and
# every net again once the cells are legal. In test t30 the incremental
# route after legalization, which took up the 1,129 buffers that the repair
# had put in front of partition inputs with the nets of every cell that
# legalization moved, had not ended after 2 h 53 min.
global_route -end_incremental
detailed_placement
check_placement -verbose
set report $build/reports/global_route_congestion_repair.rpt
file delete -force $report
global_route \
  -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $report \
  -allow_congestion \
  -verbose
set overflow [top_congestion_entries $report]
puts "global route congestion entries: $overflow"
if {$overflow > $route_allowed_overflow} {
  error "the global route after repair left $overflow congestion entries, more than $route_allowed_overflow"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_routed
flow_report_timing $build/reports/global_route_timing.txt $setup_corners
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/global_route_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $build/reports/global_route_paths.txt
file delete $build/reports/global_route_skew.txt
foreach corner $setup_corners {
  report_clock_skew -scenes $corner -digits 1 >> $build/reports/global_route_skew.txt
}
flow_report_cells $build/reports/global_route_cells.txt

flow_save global_route
