# ============================================================================
# pins.tcl -- ulbf_top pins by side in data-flow order
# ============================================================================

source flow/ulbf_top/setup.tcl

read_db $build/pdn.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Ports by side
# ----------------------------------------------------------------------------

# Every signal port must fall on exactly one side, so that a port added to
# the RTL cannot be left to a default place.
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

set placed {}
set side_ports {}
foreach {side patterns} $pin_sides {
  set members {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lsearch -all -inline -glob $signal_ports $pattern]]
    if {[llength $matched] == 0} {
      error "$side side: '$pattern' matches no port"
    }
    foreach name $matched {
      if {$name in $placed} {
        error "port $name is on more than one side"
      }
      lappend members $name
      lappend placed $name
    }
  }
  dict set side_ports $side $members
}
foreach name $signal_ports {
  if {$name ni $placed} {
    error "port $name is on no side"
  }
}

# ----------------------------------------------------------------------------
# Spans
# ----------------------------------------------------------------------------

# West and east pins run the full die height on M6, over the partitions,
# which leave M6 free. North and south pins stay within the spine, between
# the partitions' inner edges.
set west_edge {}
set east_edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ulbf_beam"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] == [$die xMin]} {
    lappend west_edge [$box xMax]
  } else {
    lappend east_edge [$box xMin]
  }
}
set spine_low  [tcl::mathfunc::max {*}$west_edge]
set spine_high [tcl::mathfunc::min {*}$east_edge]
set keepout    [expr {round($pin_corner_keepout * $dbu)}]

set spans [dict create \
  west  [list [expr {[$die yMin] + $keepout}] [expr {[$die yMax] - $keepout}]] \
  east  [list [expr {[$die yMin] + $keepout}] [expr {[$die yMax] - $keepout}]] \
  north [list [expr {$spine_low + $keepout}] [expr {$spine_high - $keepout}]] \
  south [list [expr {$spine_low + $keepout}] [expr {$spine_high - $keepout}]]]

# ----------------------------------------------------------------------------
# Supply shapes in the way
# ----------------------------------------------------------------------------

# Pins keep clear of supply shapes on their own layer. Side pins on M6 also
# keep out of the M8 straps' bands, where the via stacks down to M5 block M6
# every few microns and a bus could not leave the pin along its track.
set supply_boxes [dict create]
set mesh_bands {}
set edge_zone [expr {round(1.0 * $dbu)}]
proc near_edge {x0 y0 x1 y1} {
  set die $::die
  return [expr {$x0 < [$die xMin] + $::edge_zone || $x1 > [$die xMax] - $::edge_zone
                || $y0 < [$die yMin] + $::edge_zone || $y1 > [$die yMax] - $::edge_zone}]
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set name [[$wire getTechLayer] getName]
        if {[near_edge [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]} {
          dict lappend supply_boxes $name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
        if {$name eq "M8"} {
          lappend mesh_bands [list [$wire yMin] [$wire yMax]]
        }
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      lassign [$wire getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        set shape [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
          [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
        if {[near_edge {*}$shape]} {
          dict lappend supply_boxes [[$box getTechLayer] getName] $shape
        }
      }
    }
  }
}

proc track_is_free {layer_name x0 y0 x1 y1} {
  set margin [expr {2 * [[[[ord::get_db] getTech] findLayer $layer_name] getSpacing]}]
  if {[dict exists $::supply_boxes $layer_name]} {
    foreach box [dict get $::supply_boxes $layer_name] {
      lassign $box bx0 by0 bx1 by1
      if {$x0 - $margin < $bx1 && $x1 + $margin > $bx0 && $y0 - $margin < $by1 && $y1 + $margin > $by0} {
        return 0
      }
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Placement on tracks
# ----------------------------------------------------------------------------

# Pins are spread evenly over their span, each on a free track: west and
# east from north to south, north and south from west to east.
set pin_length 0.240
set length_dbu [expr {round($pin_length * $dbu)}]
dict for {side names} $side_ports {
  set vertical_side [expr {$side in {west east}}]
  set layer_name [expr {$vertical_side ? $pin_layer_horizontal : $pin_layer_vertical}]
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set half_width [expr {[$layer getWidth] / 2}]
  lassign [dict get $spans $side] low high
  set tracks {}
  foreach position [expr {$vertical_side ? [$grid getGridY] : [$grid getGridX]}] {
    if {$position < $low || $position > $high} {
      continue
    }
    set in_band 0
    if {$vertical_side} {
      foreach band $mesh_bands {
        if {$position + $half_width >= [lindex $band 0] && $position - $half_width <= [lindex $band 1]} {
          set in_band 1
          break
        }
      }
    }
    switch $side {
      west  { set box [list [$die xMin] [expr {$position - $half_width}] [expr {[$die xMin] + $length_dbu}] [expr {$position + $half_width}]] }
      east  { set box [list [expr {[$die xMax] - $length_dbu}] [expr {$position - $half_width}] [$die xMax] [expr {$position + $half_width}]] }
      north { set box [list [expr {$position - $half_width}] [expr {[$die yMax] - $length_dbu}] [expr {$position + $half_width}] [$die yMax]] }
      south { set box [list [expr {$position - $half_width}] [$die yMin] [expr {$position + $half_width}] [expr {[$die yMin] + $length_dbu}]] }
    }
    if {!$in_band && [track_is_free $layer_name {*}$box]} {
      lappend tracks $position
    }
  }
  if {$vertical_side} {
    set tracks [lreverse $tracks]
  }
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "$count pins do not fit the $side side on $layer_name"
  }
  set step [expr {double([llength $tracks] - 1) / max(1, $count - 1)}]
  set width [expr {double([$layer getWidth]) / $dbu}]
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {double([lindex $tracks [expr {int(round($i * $step))}]]) / $dbu}]
    switch $side {
      west  { set location [list [expr {double([$die xMin]) / $dbu + $pin_length / 2}] $position] }
      east  { set location [list [expr {double([$die xMax]) / $dbu - $pin_length / 2}] $position] }
      north { set location [list $position [expr {double([$die yMax]) / $dbu - $pin_length / 2}]] }
      south { set location [list $position [expr {double([$die yMin]) / $dbu + $pin_length / 2}]] }
    }
    set size [expr {$vertical_side ? [list $pin_length $width] : [list $width $pin_length]}]
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
  }
  dict set spans $side [list $low $high $count $layer_name]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $build/reports/pins.txt w]
puts $channel [format "%-8s %6s  %-6s %10s %10s" side pins layer "from um" "to um"]
dict for {side span} $spans {
  lassign $span low high count layer_name
  puts $channel [format "%-8s %6d  %-6s %10.3f %10.3f" $side $count $layer_name \
    [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}
close $channel

flow_save pins
