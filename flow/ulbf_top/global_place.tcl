# ============================================================================
# global_place.tcl -- ulbf_top fences and global placement
# ============================================================================

source flow/ulbf_top/setup.tcl

top_open $build/scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Fence outlines
# ----------------------------------------------------------------------------

# Partition edges that face the spine
set west_edges {}
set east_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ulbf_beam"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] == [$die xMin]} {
    lappend west_edges [$box xMax]
  } else {
    lappend east_edges [$box xMin]
  }
}
set west_edge [tcl::mathfunc::max {*}$west_edges]
set east_edge [tcl::mathfunc::min {*}$east_edges]
set strip     [expr {round($place_strip_width * $dbu)}]

# The free slot is below the SRAM column that ends highest above the south edge.
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  set key [$box xMin]
  if {![dict exists $columns $key] || [$box yMin] < [lindex [dict get $columns $key] 2]} {
    dict set columns $key [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
lassign [lindex [lsort -integer -index 2 [dict values $columns]] end] slot_x0 slot_x1 slot_y0
set south_top [expr {[$die yMin] + round($place_south_height * $dbu)}]
if {$south_top > $slot_y0} {
  error "the south fence does not fit below the SRAM column"
}

set outlines [dict create \
  west_inputs    [list $west_edge [$die yMin] [expr {$west_edge + $strip}] [$die yMax]] \
  east_collector [list [expr {$east_edge - $strip}] [$die yMin] $east_edge [$die yMax]] \
  south_clocks   [list $slot_x0 [$die yMin] $slot_x1 $south_top]]

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

foreach {name patterns} $place_fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[dict get $outlines $name]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "fence $name holds no cell"
  }
  puts [format "fence %-16s %5d cells in (%.3f %.3f) (%.3f %.3f)" $name $count \
    {*}[lmap value [dict get $outlines $name] {expr {double($value) / $dbu}}]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# A phase coefficient below the default 1.05: with the default the placer
# stopped with GPL-0307 (divergence) at iteration 1860 in run rc4, on 39
# cells in the south fence where run b0 had 23; at 1.03 the same database
# converged on 8 threads (test t35).
set_placement_padding -global -left $place_padding -right $place_padding
global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -max_phi_coef 1.03

estimate_parasitics -placement
flow_report_clocks $build/reports/global_place_timing.txt

flow_save global_place
