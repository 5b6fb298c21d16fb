# ============================================================================
# extract.tcl -- ulbf_top extraction of the routed database
# ============================================================================

source flow/ulbf_top/setup.tcl

set ::clock_tree_built 1
top_open $build/detail_route.odb $timing_corners

# The database is not written again, since extraction drops the router's
# patches from it.
extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $build/routed.spef

foreach corner $timing_corners {
  read_spef -corner $corner $build/routed.spef
}
top_flow_clock_latency $timing_corners
flow_report_timing $build/reports/routed_timing.txt $timing_corners
