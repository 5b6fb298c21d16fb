# ============================================================================
# gr-first-pass.tcl -- first global route pass with its congestion report
# ============================================================================
#
# Test script of record t33 (not a stage of the flow). Run as 'openroad
# -threads N -no_init -exit' with the top stage's environment (as for
# gr-partition-stacks.tcl), GR_ODB at a top database and REPORT at the
# congestion report to write. It routes once, with the stage's
# adjustments and no congestion rounds, so that the report names every
# edge where the first pass is over capacity. Read it with
# congestion-regions.py.
source flow/ulbf_top/setup.tcl
set ::clock_tree_built 1
top_open $::env(GR_ODB) SS
top_route_adjustments
global_route -congestion_iterations 0 -allow_congestion \
  -congestion_report_file $::env(REPORT) -verbose
if {![file exists $::env(REPORT)]} {
  error "no congestion report was written"
}
