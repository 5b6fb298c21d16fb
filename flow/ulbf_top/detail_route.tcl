# ============================================================================
# detail_route.tcl -- ulbf_top detailed routing and antenna check
# ============================================================================

source flow/ulbf_top/setup.tcl

set ::clock_tree_built 1
top_open $build/hold_shift.odb $setup_corners

# ----------------------------------------------------------------------------
# Slew after hold repair
# ----------------------------------------------------------------------------

# Hold buffers go where the repair finds the endpoint's net, and some then
# drove long wires: run top-s2 read 81 slew misses at SS, the worst
# 0.533 ns on a hold buffer. The electrical repair runs again at SS once
# every buffer is in.
estimate_parasitics -global_routing
top_flow_clock_latency $setup_corners
# The changes are routed with the capacity that global routing held back,
# without the SRAM pin-edge adjustment (setup.tcl, top_reroute_violations).
top_route_adjustments
global_route -start_incremental
repair_design -max_utilization $repair_max_utilization \
  -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $build/reports/detail_route_repair_congestion.rpt

estimate_parasitics -global_routing
top_flow_clock_latency $setup_corners
flow_report_timing $build/reports/detail_route_repair_timing.txt $setup_corners

# ----------------------------------------------------------------------------
# Global routes again
# ----------------------------------------------------------------------------

# Detailed routing from the global-route database started at 5,973
# violations, but from the database after the hold, shift-hold and
# electrical repairs, each routed incrementally, at 16,523, which then fell
# by about 3% a round (run whole-1). Every net is routed globally again once
# all repairs are in.

set report $build/reports/detail_route_global_congestion.rpt
file delete -force $report
global_route \
  -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $report \
  -allow_congestion \
  -verbose
set overflow [top_congestion_entries $report]
puts "global route congestion entries: $overflow"
if {$overflow > $route_allowed_overflow} {
  error "the full global route left $overflow congestion entries, more than $route_allowed_overflow"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A report left by an earlier run of the stage must not be read as this one's.
file delete -force $build/reports/detail_route_drc.rpt
detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $build/reports/detail_route_drc.rpt \
  -verbose 1
top_reroute_violations $build/reports/detail_route_drc.rpt $route_reroute_rounds \
  $eco_route_end_iteration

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

# Violations left here go to the ECO passes, whose routing takes them up
# again. Sign-off's routing check judges the final database.
if {$antenna_violations > 0} {
  error "detailed routing left $antenna_violations antenna violations"
}
if {$violations > 0} {
  puts "WARNING: detailed routing left $violations violations"
}
