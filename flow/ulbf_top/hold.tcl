# ============================================================================
# hold.tcl -- ulbf_top functional hold repair at FF
# ============================================================================

source flow/ulbf_top/setup.tcl

set ::clock_tree_built 1
# Inputs timed from a mean clock arrival are repaired with a margin (settings.tcl).
set ::flow_port_hold_margin $flow_port_hold_margin
top_open $build/global_route.odb $hold_corners

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Hold is repaired on the global routes with the FF corner alone. With SS
# loaded as well, the flow's clock at the always-open gate took the slow
# source latency at FF too (119.6 ps, against 67.7 ps at FF alone). The
# repair found 1,867 endpoints, down to -54 ps, which took more than the
# default 20% of the instances in buffers (RSZ-0060 after 2,619), so the
# limit is raised. The added cells are routed incrementally. The top
# repairs with buffers alone: with the kit's delay cells as well, the
# repair put 1,636 cells beside the SRAM inputs and detailed routing of run
# top-r5 still had 9,857 violations after two rounds (3,646 after six in
# run top-r4), where run top-r3 with 425 buffers ended at 7.
estimate_parasitics -global_routing
top_flow_clock_latency $hold_corners
# The changes are routed with the capacity that global routing held back.
top_route_adjustments
global_route -start_incremental
repair_timing -hold \
  -hold_margin $repair_hold_margin \
  -max_buffer_percent 40 \
  -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $build/reports/hold_congestion.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
top_flow_clock_latency $hold_corners
flow_report_timing $build/reports/hold_timing.txt $hold_corners
flow_report_cells $build/reports/hold_cells.txt

flow_save hold
