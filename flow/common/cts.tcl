# ============================================================================
# cts.tcl -- clock trees, tree balance and timing repair
# ============================================================================

source flow/common/openroad.tcl

flow_open $build/stitched.odb $timing_corners
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The non-default rules of the root nets stop repair_timing later on
# (ODB-0445), so the trees are built without them. The builder's dummy
# loads are RVT inverters, and clock cells must be LVT or SLVT.
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance between clocks
# ----------------------------------------------------------------------------

# The top brings the three clocks to their pins with one arrival, so the
# trees must reach their registers together. A tree that arrives earlier
# than the latest by more than the tolerance gets buffers between its gate
# and its root.
set balance_corner [lindex $timing_corners 0]
set clocks [get_clocks *]

set latest 0.0
foreach clock $clocks {
  set name [get_name $clock]
  set insertion($name) [mean_clock_arrival $name $balance_corner]
  set latest [expr {max($latest, $insertion($name))}]
}

set channel [open $build/reports/cts_balance.txt w]
puts $channel [format "%-10s %12s %12s %8s" clock "before (ps)" "after (ps)" buffers]

set step 15.0
foreach clock $clocks {
  set name [get_name $clock]
  set before $insertion($name)

  # The clock port drives the gate alone, and the gate the tree.
  set source [lindex [get_property $clock sources] 0]
  set gate [[lindex [[[$block findBTerm [get_full_name $source]] getNet] getITerms] 0] getInst]
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [$iterm getNet]
    }
  }

  set added 0
  while {$latest - $insertion($name) > max($cts_balance_tolerance, $step / 2)} {
    set box [$gate getBBox]
    insert_buffer -net [$root getName] -buffer_cell $cts_balance_cell \
      -buffer_name clock_balance_${name}_$added \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    estimate_parasitics -placement
    set now [mean_clock_arrival $name $balance_corner]
    set step [expr {$now - $insertion($name)}]
    set insertion($name) $now
    incr added
  }
  puts $channel [format "%-10s %12.1f %12.1f %8d" $name $before $insertion($name) $added]
}
close $channel
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only now.
set ::clock_tree_built 1
flow_read_sdc $sdc_func
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# scan_en is released for the repairs. Held at 0 it is a constant, whose
# net to every scan flop repair_design leaves unbuffered. OpenSTA also
# passes no edge through a clock gate whose test enable is held, so the
# shift mode's own constraints time no register here. Released, the shift
# paths are timed with the functional clocks, whose hold checks are the
# same edge for edge.
unset_case_analysis [get_ports scan_en]

repair_design -max_utilization $repair_max_utilization

repair_timing -setup \
  -setup_margin $repair_setup_margin \
  -max_utilization $repair_max_utilization

flow_repair_hold \
  -hold_margin $repair_hold_margin \
  -max_utilization $repair_max_utilization

set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

flow_report_timing $build/reports/cts_timing.txt $timing_corners
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $build/reports/cts_paths.txt
file delete $build/reports/cts_skew.txt
foreach corner $timing_corners {
  report_clock_skew -scenes $corner -digits 1 >> $build/reports/cts_skew.txt
}
flow_report_cells $build/reports/cts_cells.txt

set channel [open $build/reports/cts_area.txt w]
puts $channel [format "%-24s %.4f" utilization [flow_utilization]]
close $channel

flow_save cts
