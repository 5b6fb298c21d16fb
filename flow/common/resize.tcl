# ============================================================================
# resize.tcl -- port buffers, electrical repair and setup repair
# ============================================================================

source flow/common/openroad.tcl

flow_open $build/global_place.odb
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# buffer_ports skips inputs under case analysis, so those get their buffer
# by insert_buffer. Each port then drives or is driven by one cell, which
# keeps the partition's timing model independent of its inner loads.
buffer_ports -inputs -outputs -buffer_cell $kit_port_buffer
set block [ord::get_db_block]
foreach name $case_analysis_ports {
  set net [[$block findBTerm $name] getNet]
  insert_buffer -net [$net getName] -buffer_cell $kit_port_buffer \
    -buffer_name input_$name -net_name ${name}_buffered
}

# ----------------------------------------------------------------------------
# Ties, slew, capacitance and fanout
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 1 [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout -separation 1 [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]
repair_design -max_utilization $repair_max_utilization

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

repair_timing -setup \
  -setup_margin $repair_setup_margin \
  -max_utilization $repair_max_utilization

flow_report_clocks $build/reports/resize_timing.txt

flow_save resized
