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
# Crossings of the SRAM columns
# ----------------------------------------------------------------------------

# The buffers that timing-driven placement kept split the broadcast nets by
# distance, so that each group crossed the columns on its own. They are
# removed first. An empty list would strip every buffer in the design.
set placement_buffers {}
foreach inst [$block getInsts] {
  if {[string match place* [$inst getName]]} {
    lappend placement_buffers [$inst getName]
  }
}
if {[llength $placement_buffers] > 0} {
  remove_buffers {*}$placement_buffers
}

# M6 is the only horizontal layer over the SRAM columns, so every net should
# cross them once for each partition that it reaches beyond them, and once
# for its cells there. A net with two or more loads beyond the columns gets
# a buffer in the far channel for each such group, ahead of repair, which
# would otherwise split the loads by distance. One buffer for all of them
# carried each sample-bus bit to both east partitions, whose pins for a bit
# stand 129 um apart, so 384 such wires ran along the east partitions' pin
# edges on M7, and the first global route of run rc1 was over capacity at
# 3,819 vertical edges there (record t33, section 4).
set dbu [$block getDbUnitsPerMicron]
set columns_x0 {}
set columns_x1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend columns_x0 [expr {double([$box xMin]) / $dbu}]
    lappend columns_x1 [expr {double([$box xMax]) / $dbu}]
  }
}
set columns_x0 [tcl::mathfunc::min {*}$columns_x0]
set columns_x1 [tcl::mathfunc::max {*}$columns_x1]
set centre [expr {($columns_x0 + $columns_x1) / 2}]

set crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [regexp -nocase {^clk} [$mterm getName]]} {
      set driver {}
      break
    }
    lassign [$iterm getAvgXY] found x y
    set point [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[$iterm isOutputSignal]} {
      set driver $point
    } else {
      set master [[$iterm getInst] getMaster]
      set group [expr {[$master isBlock] && [$master getName] ne $sram_master ? [[$iterm getInst] getName] : ""}]
      lappend loads [list "[[$iterm getInst] getName]/[$mterm getName]" {*}$point $group]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign $driver driver_x driver_y
  set far_west [expr {$driver_x > $centre}]
  set far {}
  foreach load $loads {
    if {([lindex $load 1] < $centre) == $far_west} {
      lappend far $load
    }
  }
  if {[llength $far] < 2} {
    continue
  }

  set groups [dict create]
  foreach load $far {
    dict lappend groups [lindex $load 3] $load
  }
  set x [expr {$far_west ? $columns_x0 - $crossing_inset : $columns_x1 + $crossing_inset}]
  foreach group [dict values $groups] {
    set group_y [lmap load $group {lindex $load 2}]
    set y [expr {min(max($driver_y, [tcl::mathfunc::min {*}$group_y]), [tcl::mathfunc::max {*}$group_y])}]
    set pins [lmap load $group {sta::find_pin [lindex $load 0]}]
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $kit_port_buffer \
      -location [list $x $y] -buffer_name crossing_$crossings
    incr crossings
  }
}
puts "crossing buffers: $crossings"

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
