# ============================================================================
# check_floorplan.tcl -- hold a partition to its floorplan and scan targets
# ============================================================================

# Usage: CHECK_ODB=... DESIGN_SETTINGS=... openroad -exit check_floorplan.tcl

source $::env(DESIGN_SETTINGS)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The starting utilization is the specification's 62%. The flow sizes the
# core to it from whole sites and rows, which leaves well under a point.
set target_utilization  0.62
set utilization_margin  0.01
set placed_ceiling      0.70
set target_aspect       2.0
set aspect_margin       0.01
set pin_side            east
set top_layer           M5
set supply_layer        M5
set corner_keepout      2.0
set scan_port_names     {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

set failures 0

proc verdict {item problems} {
  if {[llength $problems] == 0} {
    puts "PASS $item"
    return
  }
  incr ::failures
  puts "FAIL $item: [lindex $problems 0]"
  foreach problem [lrange $problems 1 9] {
    puts "     $problem"
  }
  if {[llength $problems] > 10} {
    puts "     ... [expr {[llength $problems] - 10}] more"
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_number {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    return 99
  }
  return [$layer getRoutingLevel]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set problems {}
if {abs($floorplan_utilization - $target_utilization) > 1e-9} {
  lappend problems "floorplan_utilization is $floorplan_utilization, not $target_utilization"
}
if {abs($floorplan_aspect - $target_aspect) > 1e-9} {
  lappend problems "floorplan_aspect is $floorplan_aspect, not $target_aspect"
}
if {$pin_edge ne $pin_side} {
  lappend problems "pin_edge is $pin_edge, not $pin_side"
}
if {[layer_number $pin_layer] > [layer_number $top_layer]} {
  lappend problems "pin_layer $pin_layer lies above $top_layer"
}
if {$pdn_strap_layer ne $supply_layer} {
  lappend problems "pdn_strap_layer is $pdn_strap_layer, not $supply_layer"
}
foreach range [list $route_signal_layers $route_clock_layers] {
  set upper [lindex [split $range -] end]
  if {[layer_number $upper] > [layer_number $top_layer]} {
    lappend problems "routing range $range reaches above $top_layer"
  }
}
if {$pin_corner_keepout < $corner_keepout} {
  lappend problems "pin_corner_keepout $pin_corner_keepout is under $corner_keepout um"
}
verdict settings $problems

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set problems {}
set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - $target_aspect) > $aspect_margin * $target_aspect} {
  lappend problems [format "core height over width is %.4f, not %.1f" $aspect $target_aspect]
}
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$die xMax] - [$core xMax]}] \
                 [expr {[$core yMin] - [$die yMin]}] [expr {[$die yMax] - [$core yMax]}]]
if {[llength [lsort -unique $margins]] != 1} {
  lappend problems "die margins around the core are unequal: $margins"
}
verdict outline $problems

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set property [odb::dbDoubleProperty_find $block start_cell_area]
set problems {}
if {$property eq "NULL"} {
  lappend problems "the database does not record its starting cell area"
} else {
  set start [expr {[$property getValue] / $core_area}]
  puts [format "     starting utilization %.4f" $start]
  if {abs($start - $target_utilization) > $utilization_margin} {
    lappend problems [format "starting utilization %.4f is outside %.2f +- %.2f" \
      $start $target_utilization $utilization_margin]
  }
}
verdict starting_utilization $problems

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isEndCap]} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set placed [expr {$area / $core_area}]
puts [format "     placed utilization %.4f" $placed]
set problems {}
if {$placed > $placed_ceiling} {
  lappend problems [format "placed utilization %.4f is over %.2f" $placed $placed_ceiling]
}
verdict placed_utilization $problems

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set problems {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] lies in the die margin"
  }
}
verdict core_keepout $problems

# Via boxes are judged by their top layer.
proc shape_layer {shape} {
  if {![$shape isVia]} {
    return [$shape getTechLayer]
  }
  if {[$shape getTechVia] ne "NULL"} {
    return [[$shape getTechVia] getTopLayer]
  }
  return [[$shape getBlockVia] getTopLayer]
}

set problems {}
set limit [layer_number $top_layer]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [shape_layer $wire]
      if {[$layer getRoutingLevel] > $limit} {
        lappend problems "[$net getName] has a special wire on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [shape_layer $shape]
      if {[$layer getRoutingLevel] > $limit} {
        lappend problems "[$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend problems "pin [$bterm getName] lies on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict layers_to_$top_layer $problems

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

set problems {}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    lappend problems "[$bterm getName] has [llength $bpins] pin shapes"
    continue
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend problems "[$bterm getName] is not placed"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set name [$bterm getName]
  if {[$box xMax] != [$die xMax]} {
    lappend problems "$name is not on the $pin_side edge"
  }
  if {[[$box getTechLayer] getName] ne $pin_layer} {
    lappend problems "$name is on [[$box getTechLayer] getName], not $pin_layer"
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[microns [expr {$y - [$die yMin]}]] < $corner_keepout
      || [microns [expr {[$die yMax] - $y}]] < $corner_keepout} {
    lappend problems "$name lies in a corner keep-out"
  }
  lappend pins [list $name $y]
}
verdict pin_edge $problems

# Groups follow one another from north to south without interleaving.
set problems {}
set group_of {}
set index 0
foreach {group patterns} $pin_groups {
  foreach entry $pins {
    set name [lindex $entry 0]
    foreach pattern $patterns {
      if {[string match $pattern $name] && ![dict exists $group_of $name]} {
        dict set group_of $name $index
      }
    }
  }
  incr index
}
# Each group is judged against the median heights of its neighbours, so a
# stray pin is named rather than the group that it displaced.
set heights {}
foreach entry $pins {
  set name [lindex $entry 0]
  if {![dict exists $group_of $name]} {
    lappend problems "$name belongs to no pin group"
    continue
  }
  dict lappend heights [dict get $group_of $name] [lindex $entry 1]
}
set medians {}
for {set group 0} {$group < $index} {incr group} {
  set list [lsort -integer [dict get $heights $group]]
  lappend medians [lindex $list [expr {[llength $list] / 2}]]
}
for {set group 1} {$group < $index} {incr group} {
  if {[lindex $medians $group] >= [lindex $medians [expr {$group - 1}]]} {
    lappend problems "group [lindex $pin_groups [expr {2 * $group}]] is not south of the group before it"
  }
}
foreach entry $pins {
  set name [lindex $entry 0]
  set y [lindex $entry 1]
  if {![dict exists $group_of $name]} {
    continue
  }
  set group [dict get $group_of $name]
  if {($group > 0 && $y >= [lindex $medians [expr {$group - 1}]])
      || ($group < $index - 1 && $y <= [lindex $medians [expr {$group + 1}]])} {
    lappend problems "$name is out of data-flow order"
  }
}
verdict pin_order $problems

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set problems {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend problems "$name has no pins"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        lappend problems "$name has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict supply_pins_on_$supply_layer $problems

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set problems {}
foreach name $scan_port_names {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend problems "port $name is missing"
  }
}
verdict scan_ports $problems

# Every register is a scan flop whose SE reaches scan_en through buffers
# only.
set traced {}

proc traces_to_port {net port} {
  set key [$net getName]
  if {[dict exists $::traced $key]} {
    return [dict get $::traced $key]
  }
  set result [trace_buffers $net $port]
  dict set ::traced $key $result
  return $result
}

proc trace_buffers {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set problems {}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    lappend problems "[$inst getName] is a plain flop ($master)"
    continue
  }
  if {![string match SDF* $master]} {
    continue
  }
  incr flops
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || ![traces_to_port $enable scan_en]} {
    lappend problems "[$inst getName]/SE is not driven from scan_en"
  }
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    lappend problems "[$inst getName]/SI is unconnected"
  }
}
if {$flops == 0} {
  lappend problems "the design has no scan flops"
}
puts "     scan flops $flops"
verdict scan_flops $problems

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
