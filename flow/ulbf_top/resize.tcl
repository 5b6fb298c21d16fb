# ============================================================================
# resize.tcl -- ulbf_top port buffers, electrical and setup repair
# ============================================================================

source flow/ulbf_top/setup.tcl

top_open $build/global_place.odb
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# buffer_ports skips inputs under case analysis, so those get their buffer
# by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $kit_port_buffer
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  foreach pattern $mode_ports {
    if {[string match $pattern $name]} {
      set base [string map {[ _ ] {}} $name]
      insert_buffer -net [$net getName] -buffer_cell $kit_port_buffer \
        -buffer_name input_$base -net_name ${base}_buffered
      break
    }
  }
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
