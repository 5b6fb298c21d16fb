# ============================================================================
# floorplan.tcl -- ulbf_beam core outline from the synthesized area
# ============================================================================

source flow/common/openroad.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

flow_read_lef
flow_read_liberty
read_verilog $build/synth.v
link_design $design
set_dont_use [join $kit_dont_use]
flow_read_sdc $sdc_func

# ----------------------------------------------------------------------------
# Cell area with scan flops
# ----------------------------------------------------------------------------

# The core is sized for the netlist as it stands after the scan swap, so the
# area of each flop is counted as that of its scan twin.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set synth_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set synth_area [expr {$synth_area + $area}]
  if {[regexp {^(.*)(_ASAP7_75t_.*)$} [$master getName] -> base suffix]
      && [dict exists $kit_scan_swap $base]} {
    set twin [$db findMaster [dict get $kit_scan_swap $base]$suffix]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set scan_area [expr {$scan_area + $area}]
}

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------

# A 2:1 core with its long edge vertical, the width in whole sites and the
# height in whole rows
foreach lib [$db getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area   [expr {$scan_area / $floorplan_utilization}]
set core_width  [expr {sqrt($core_area / $floorplan_aspect)}]
set sites       [expr {int(ceil($core_width / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set rows        [expr {int(ceil($core_width * $floorplan_aspect / $row_height))}]
set core_height [expr {$rows * $row_height}]

set die_width  [expr {$core_width + 2 * $floorplan_margin}]
set die_height [expr {$core_height + 2 * $floorplan_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $floorplan_margin $floorplan_margin \
                   [expr {$floorplan_margin + $core_width}] \
                   [expr {$floorplan_margin + $core_height}]] \
  -site $kit_site

source $kit_dir/openRoad/make_tracks.tcl

# The starting area is kept in the database for the floorplan checks.
odb::dbDoubleProperty_create $block start_cell_area $scan_area

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $build/reports/floorplan.txt w]
puts $channel [format "%-28s %10.2f um2" "synthesized cell area" $synth_area]
puts $channel [format "%-28s %10.2f um2" "cell area with scan flops" $scan_area]
puts $channel [format "%-28s %10.2f" "target utilization" $floorplan_utilization]
puts $channel [format "%-28s %10.3f x %.3f um (%d sites, %d rows)" core \
  $core_width $core_height $sites $rows]
puts $channel [format "%-28s %10.3f x %.3f um" die $die_width $die_height]
puts $channel [format "%-28s %10.4f" "utilization at this area" \
  [expr {$scan_area / ($core_width * $core_height)}]]
close $channel

flow_save floorplan
