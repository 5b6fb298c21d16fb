# ============================================================================
# floorplan.tcl -- ulbf_top die, partitions and SRAM spine
# ============================================================================

source flow/ulbf_top/setup.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

flow_read_lef
top_read_macro_lef
top_read_liberty
read_verilog $build/synth.v
link_design $design
set_dont_use [join $kit_dont_use]
flow_read_sdc $sdc_func

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ----------------------------------------------------------------------------
# Macros by master, and the top's own cell area
# ----------------------------------------------------------------------------

set partitions {}
set codebook   {}
set schedule   {}
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {^(.*)(_ASAP7_75t_.*)$} [$master getName] -> base suffix]
        && [dict exists $kit_scan_swap $base]} {
      set twin [$db findMaster [dict get $kit_scan_swap $base]$suffix]
      set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  switch -glob -- [$master getName]/[$inst getName] {
    ulbf_beam/*               { lappend partitions $inst }
    fakeram_256x64/*schedule* { lappend schedule $inst }
    fakeram_256x64/*          { lappend codebook $inst }
    default {
      error "macro [$inst getName] of [$master getName] has no place in the floorplan"
    }
  }
}
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}
set partitions [by_name $partitions]

# Word w of both banks meets in one bank multiplexer, so the two macros of a
# word are kept together, ordered by word and then by bank.
proc by_word {insts} {
  set keyed {}
  foreach inst $insts {
    if {![regexp {bank(\d+)_ram(\d+)} [$inst getName] -> bank word]} {
      error "codebook macro [$inst getName] has no bank and word in its name"
    }
    lappend keyed [list $word $bank $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
set codebook [by_word $codebook]
set srams [concat $codebook $schedule]

if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}
if {[llength $schedule] != 1 || [llength $codebook] == 0} {
  error "expected one schedule SRAM and the codebook SRAMs"
}

# Each macro's signal pins must lie on the edge that the floorplan turns to
# the spine: the partition's east edge and the SRAM's west edge.
proc pin_edge {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count < [$master getWidth] / 2.0 ? "west" : "east"}]
}

set partition_master [[lindex $partitions 0] getMaster]
set sram_master      [[lindex $srams 0] getMaster]
if {[pin_edge $partition_master] ne "east"} {
  error "the partition's pins must lie on its east edge"
}
if {[pin_edge $sram_master] ne "west"} {
  error "the SRAM's pins must lie on its west edge"
}

set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_width       [microns [$sram_master getWidth]]
set sram_height      [microns [$sram_master getHeight]]

foreach lib [$db getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# ----------------------------------------------------------------------------
# Die height from the partition stack
# ----------------------------------------------------------------------------

# The north partitions start on the M4 and M6 track grid, so that their pins
# stay on the top's tracks.
set north_y    [snap_up [expr {$partition_height + $floorplan_partition_gap}] \
                  $floorplan_macro_grid_y]
set die_height [snap_up [expr {$north_y + $partition_height}] $row_height]

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

# As many SRAMs as the die height holds go in each column. Columns stand in
# back-to-back pairs, the first of a pair with its pins west (R0) and the
# second with its pins east (MY), so every pin edge faces a logic channel.
set sram_count     [llength $srams]
set column_rows    [expr {int(($die_height - 2 * $floorplan_sram_end + $floorplan_sram_gap) \
                           / ($sram_height + $floorplan_sram_gap))}]
set columns        [expr {int(ceil(double($sram_count) / $column_rows))}]
set column_rows    [expr {int(ceil(double($sram_count) / $columns))}]
set logic_channels [expr {$columns / 2 + 1}]

# Logic channels take the top's cells at the channel utilization, with room
# for the growth from scan, buffering and hold repair, and never less than
# the minimum that the SRAM and partition pins need.
set channel_need [expr {$cell_area * $floorplan_cell_growth / $floorplan_channel_util \
                        / ($logic_channels * $die_height)}]
set channel [snap_up [expr {max($floorplan_channel_min, $channel_need)}] $site_width]

set column_height [expr {$column_rows * $sram_height + ($column_rows - 1) * $floorplan_sram_gap}]
set column_bottom [snap_up [expr {($die_height - $column_height) / 2}] $floorplan_macro_grid_y]

set column_x {}
set x [snap_up [expr {$partition_width + $channel}] $floorplan_macro_grid_x]
for {set column 0} {$column < $columns} {incr column} {
  lappend column_x $x
  set x [expr {$x + $sram_width}]
  if {$column % 2 == 1} {
    set x [expr {$x + $channel}]
  }
  set x [snap_up $x $floorplan_macro_grid_x]
}
set spine_east [expr {[lindex $column_x end] + $sram_width}]
set east_x     [snap_up [expr {$spine_east + $channel}] $floorplan_macro_grid_x]
set die_width  [expr {$east_x + $partition_width}]

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site $kit_site

source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Beam b stands west for even b and east for odd b, north for b below 2.
# The east copies are mirrored so that their pin edge faces the spine.
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set west [expr {$index % 2 == 0}]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$west ? 0.0 : $east_x}] [expr {$index < 2 ? $north_y : 0.0}]] \
    -orientation [expr {$west ? "R0" : "MY"}]
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Filled column by column from the north end, so both macros of a word
# stand one above the other on the same channel, and the schedule SRAM
# takes the last slot above the free one.
set slot 0
foreach inst $srams {
  set row    [expr {$slot % $column_rows}]
  set column [expr {$slot / $column_rows}]
  set y [expr {$column_bottom + $column_height - $sram_height \
               - $row * ($sram_height + $floorplan_sram_gap)}]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] $y] \
    -orientation [expr {$column % 2 == 0 ? "R0" : "MY"}]
  incr slot
}

foreach inst [concat $partitions $srams] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# SRAM pin edges
# ----------------------------------------------------------------------------

# The SRAM's pins are slivers on M4 at its edge, and its obstruction covers
# M1 to M4 up to that edge. Where the router dropped to M2 beside a pin,
# the wire stood closer than the M2 spacing to the obstruction (run top-r3,
# seven cases on the east column). A strip of M2 blockage along each pin
# edge keeps the pin access off M2 until it is clear of the macro.
# The strips are listed by layer with their widths (settings.tcl).
set tech [$db getTech]
foreach inst $srams {
  set box [$inst getBBox]
  dict for {layer width} $floorplan_pin_edge_layers {
    set strip [expr {round($width * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
      set x0 [expr {[$box xMin] - $strip}]
      set x1 [$box xMin]
    } else {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + $strip}]
    }
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
  }
}

# The obstruction covers M4 up to the pin edge as well, and in run whole-1
# the router ended M4 wires of nets passing along the east column (sample
# bus branches to the partitions) against that edge, one track beside an
# SRAM pin: six spacing and end-of-line violations at x = 108.849 um that
# 15 rounds did not move. A strip of M4 blockage along each pin edge keeps
# the wires of other nets off the edge, with a gap at each connected pin,
# as wide as the pin and the wide-metal spacing either side, through which
# the pin's own wire comes in on its track.
set gap [expr {round($floorplan_pin_edge_gap * $dbu)}]
set strip [expr {round($floorplan_pin_edge_strip * $dbu)}]
set layer [$tech findLayer $floorplan_pin_access_layer]
set strips 0
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - $strip}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $strip}]
  }
  set openings {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    # The SRAM's pins are single slivers on M4, so the pin's box in the
    # die's coordinates is the instance terminal's box.
    set shape [$iterm getBBox]
    lappend openings [list [expr {[$shape yMin] - $gap}] [expr {[$shape yMax] + $gap}]]
  }
  set y [$box yMin]
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening low high
    if {$low > $y} {
      odb::dbObstruction_create $block $layer $x0 $y $x1 $low
      incr strips
    }
    set y [expr {max($y, $high)}]
  }
  if {$y < [$box yMax]} {
    odb::dbObstruction_create $block $layer $x0 $y $x1 [$box yMax]
    incr strips
  }
}
puts "pin edge blockages on $floorplan_pin_access_layer: $strips"

# ----------------------------------------------------------------------------
# Rows around the macros
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $floorplan_halo_x -halo_width_y $floorplan_halo_y

# Beside each SRAM pin edge the rows are cut back further, to the keep-out
# (settings.tcl), over the SRAM's height and its halo. cut_rows reads no
# placement blockage, so the rows are split here: a row that crosses the
# keep-out keeps its whole sites on either side of it.
proc trim_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set trimmed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site   [$row getSite]
    set width  [$site getWidth]
    set pitch  [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set dir    [$row getDirection]
    set name   [$row getName]
    set count  [$row getSiteCount]
    odb::dbRow_destroy $row
    incr trimmed
    set west [expr {int(floor(double($x0 - $origin_x - $width) / $pitch)) + 1}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient $dir \
        [expr {min($west, $count)}] $pitch
    }
    set first [expr {int(ceil(double($x1 - $origin_x) / $pitch))}]
    if {$first < $count} {
      odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $first * $pitch}] $origin_y \
        $orient $dir [expr {$count - $first}] $pitch
    }
  }
  return $trimmed
}

set keepout [expr {round($floorplan_pin_edge_keepout * $dbu)}]
set halo_y  [expr {round($floorplan_halo_y * $dbu)}]
set trimmed 0
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - $keepout}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $keepout}]
  }
  incr trimmed [trim_rows $x0 [expr {[$box yMin] - $halo_y}] $x1 [expr {[$box yMax] + $halo_y}]]
}
puts "rows cut back at the SRAM pin edges: $trimmed"

# A row on the north or south die edge would have its rail half outside the
# die, where the grid cannot drop a via, so those rows are removed.
set die [$block getDieArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Channel widths are measured between the placed macros along each row of
# the spine, so the report holds what was placed, not what was intended.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
                       [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}

set channel_file [open $build/reports/floorplan.txt w]
puts $channel_file [format "%-30s %10.2f um2" "top cell area with scan flops" $cell_area]
puts $channel_file [format "%-30s %10.3f x %.3f um" partition $partition_width $partition_height]
puts $channel_file [format "%-30s %10.3f x %.3f um" die $die_width $die_height]
puts $channel_file [format "%-30s %10.1f um2" "die area" [expr {$die_width * $die_height}]]
puts $channel_file [format "%-30s %10d x %d" "SRAM columns x rows" $columns $column_rows]
puts $channel_file [format "%-30s %10.3f um" "logic channel, planned" $channel]
puts $channel_file [format "%-30s %10.3f um" "SRAM pin edge keep-out" $floorplan_pin_edge_keepout]
puts $channel_file [format "%-30s %10d" "rows cut back at pin edges" $trimmed]
puts $channel_file [format "%-30s %10.3f um" "spine width" [expr {$east_x - $partition_width}]]
puts $channel_file ""
puts $channel_file [format "%-24s %10s %10s %10s %10s  %s" macro x0 y0 x1 y1 orientation]
foreach box [lsort -index 0 -dictionary [macro_boxes]] {
  lassign $box name x0 y0 x1 y1
  puts $channel_file [format "%-24s %10.3f %10.3f %10.3f %10.3f  %s" $name $x0 $y0 $x1 $y1 \
    [[$block findInst $name] getOrient]]
}
puts $channel_file ""

# Horizontal gaps between neighbouring macros, sampled at every SRAM centre
puts $channel_file [format "%-48s %10s" "channel (west macro | east macro)" "width um"]
set boxes [macro_boxes]
set seen {}
foreach sample $boxes {
  set y [expr {([lindex $sample 2] + [lindex $sample 4]) / 2}]
  set row {}
  foreach box $boxes {
    if {[lindex $box 2] <= $y && [lindex $box 4] >= $y} {
      lappend row $box
    }
  }
  set row [lsort -real -index 1 $row]
  for {set i 1} {$i < [llength $row]} {incr i} {
    set left  [lindex $row [expr {$i - 1}]]
    set right [lindex $row $i]
    set key "[lindex $left 0] | [lindex $right 0]"
    if {$key in $seen} {
      continue
    }
    lappend seen $key
    puts $channel_file [format "%-48s %10.3f" $key [expr {[lindex $right 1] - [lindex $left 3]}]]
  }
}
close $channel_file

flow_save floorplan
