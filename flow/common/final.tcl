# ============================================================================
# final.tcl -- filler cells, final database and extraction
# ============================================================================

source flow/common/openroad.tcl

set ::clock_tree_built 1
flow_open $build/detail_route.odb $timing_corners

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set utilization [flow_utilization]
filler_placement $kit_fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so both are
# written ahead of it.
flow_save final
write_def $build/final.def

write_verilog -remove_cells [concat $kit_fill_cells [list $kit_tap_cell]] $build/final.v

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one extraction serves every
# corner.
extract_parasitics -ext_model_file $kit_extraction_rules
write_spef $build/final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build/final.spef
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

flow_report_timing $build/reports/final_timing.txt $timing_corners
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/final_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $build/reports/final_paths.txt
file delete $build/reports/final_skew.txt
foreach corner $timing_corners {
  report_clock_skew -scenes $corner -digits 1 >> $build/reports/final_skew.txt
}
flow_report_cells $build/reports/final_cells.txt

set channel [open $build/reports/final_area.txt w]
puts $channel [format "%-24s %.4f" utilization $utilization]
close $channel
