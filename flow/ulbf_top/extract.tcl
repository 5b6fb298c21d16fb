# ============================================================================
# extract.tcl -- ulbf_top extraction of the routed database
# ============================================================================

source flow/ulbf_top/setup.tcl

# The routed database by default; the ECO stage names another with its
# extraction (EXTRACT_STAGE, EXTRACT_SPEF).
set stage  [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "detail_route"}]
set output [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "routed"}]

set ::clock_tree_built 1
top_open $build/$stage.odb $timing_corners

# The database is not written again, since extraction drops the router's
# patches from it.
extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $build/$output.spef

foreach corner $timing_corners {
  read_spef -corner $corner $build/$output.spef
}
top_flow_clock_latency $timing_corners
flow_report_timing $build/reports/${output}_timing.txt $timing_corners
