# ============================================================================
# hold_shift.tcl -- ulbf_top scan shift hold repair
# ============================================================================

source flow/ulbf_top/setup.tcl

read_db $build/hold.odb
top_read_liberty $shift_hold_corners
set_dont_use [join $kit_dont_use]
set ::clock_tree_built 1
# Inputs timed from a mean clock arrival are repaired with a margin (settings.tcl).
set ::flow_port_hold_margin $flow_port_hold_margin
flow_read_sdc $sdc_shift
top_clock_open_gates
flow_set_rc

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The functional repair holds scan_en at 0, so the scan inputs and the hops
# between flops are repaired here, in the shift mode's own constraints.
# Releasing scan_en in the functional repair instead took the buffers past
# their limit (RSZ-0060).
estimate_parasitics -global_routing
top_flow_clock_latency $shift_hold_corners
# The changes are routed with the capacity that global routing held back.
top_route_adjustments
global_route -start_incremental
repair_timing -hold \
  -hold_margin $repair_shift_hold_margin \
  -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $build/reports/hold_shift_congestion.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
top_flow_clock_latency $shift_hold_corners
flow_report_timing $build/reports/hold_shift_timing.txt $shift_hold_corners
flow_report_cells $build/reports/hold_shift_cells.txt

flow_save hold_shift
