# ============================================================================
# report.tcl -- ulbf_top placement summary at the slow corner
# ============================================================================

source flow/ulbf_top/setup.tcl

top_open $build/placed.odb
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Setup by clock
# ----------------------------------------------------------------------------

flow_report_clocks $build/reports/setup_$report_corner.txt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/setup_paths_$report_corner.txt

# ----------------------------------------------------------------------------
# Cell area in the spine
# ----------------------------------------------------------------------------

set cell_area 0.0
set row_area  0.0
set cells     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isEndCap]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

# ----------------------------------------------------------------------------
# Where the interface registers sit
# ----------------------------------------------------------------------------

# Mean position of each group's flops, to hold the placement to the plan:
# input registers along the west partitions, collector along the east ones,
# clock and reset cells at the south end.
set groups {
  input_registers  {smp_data*_reg}
  collector        {u_collector.*}
  clocks_resets    {u_clock_gen.* u_sysref_align.* u_sync_* u_reset_seq.*}
}
set positions {}
dict for {group patterns} $groups {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + [microns $x]}]
        set sum_y [expr {$sum_y + [microns $y]}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no cell matches the $group group"
  }
  dict set positions $group [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set channel [open $build/reports/placed_summary.txt w]
puts $channel [format "%-32s %.3f x %.3f um" die [microns [$die dx]] [microns [$die dy]]]
puts $channel [format "%-32s %.1f um2" "die area" [expr {[microns [$die dx]] * [microns [$die dy]]}]]
puts $channel [format "%-32s %d" "placed cells, taps included" $cells]
puts $channel [format "%-32s %.1f um2" "cell area" $cell_area]
puts $channel [format "%-32s %.1f um2" "row area" $row_area]
puts $channel [format "%-32s %.1f %%" "utilization of the rows" [expr {100.0 * $cell_area / $row_area}]]
puts $channel ""
puts $channel [format "%-18s %6s %10s %10s" group cells "mean x um" "mean y um"]
dict for {group position} $positions {
  lassign $position count x y
  puts $channel [format "%-18s %6d %10.1f %10.1f" $group $count $x $y]
}
close $channel
