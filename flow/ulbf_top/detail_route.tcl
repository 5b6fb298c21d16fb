# ============================================================================
# detail_route.tcl -- ulbf_top detailed routing and antenna check
# ============================================================================

source flow/ulbf_top/setup.tcl

set ::clock_tree_built 1
top_open $build/global_route.odb $hold_corners

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Hold is repaired on the global routes with the FF corner alone. With SS
# loaded as well, the flow's clock at the always-open gate took the slow
# source latency at FF too (119.6 ps, against 67.7 ps at FF alone). The
# repair found 1,867 endpoints, down to -54 ps, which took more than the
# default 20% of the instances in buffers (RSZ-0060 after 2,619), so the
# limit is raised. The added cells are routed incrementally before
# detailed routing.
estimate_parasitics -global_routing
top_flow_clock_latency $hold_corners
global_route -start_incremental
repair_timing -hold \
  -hold_margin $repair_hold_margin \
  -max_buffer_percent 40 \
  -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $build/reports/detail_route_hold_congestion.rpt

estimate_parasitics -global_routing
top_flow_clock_latency $hold_corners
flow_report_timing $build/reports/detail_route_hold_timing.txt $hold_corners

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $build/reports/detail_route_drc.rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so the check should find
# nothing. It runs anyway, so that rules in a later kit stop the flow here.
set antenna_violations [check_antennas -report_file $build/reports/detail_route_antenna.txt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $build/reports/detail_route_drc.rpt]} {
  set channel [open $build/reports/detail_route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}

set channel [open $build/reports/detail_route_summary.txt w]
puts $channel [format "%-24s %d" "router violations" $violations]
puts $channel [format "%-24s %s" "antenna violations" $antenna_violations]
close $channel

flow_save detail_route

if {$violations > 0 || $antenna_violations > 0} {
  error "detailed routing left $violations violations and $antenna_violations antenna violations"
}
