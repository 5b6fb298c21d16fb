# ============================================================================
# eco_pins.tcl -- ulbf_top pin moves off supply straps, rerouted
# ============================================================================

source flow/ulbf_top/setup.tcl

# A top pin that stands one spacing from a supply strap's end can leave a
# violation that no incremental route clears: in run rc4 the M5 pin of
# s_axil_araddr[5], 0.048 um east of a VSS strap that ends at the north
# edge, kept an M5 spacing and an M4 end-of-line violation from the shift
# ECO pass to the last one. Each pin whose net the last pass's report
# pairs with a supply net moves by one track of its layer, away from the
# supply shape, and its net is routed again.
read_db $build/eco_hold_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pins named by the report
# ----------------------------------------------------------------------------

set report $build/reports/eco_hold_final_drc.rpt
set pins [dict create]
if {[file exists $report]} {
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    set supply ""
    set signal ""
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "the report names net $name, which the database does not hold"
      }
      if {[$net isSpecial]} {
        set supply $net
      } elseif {[llength [$net getBTerms]] > 0} {
        set signal $net
      }
    }
    if {$supply ne "" && $signal ne ""} {
      dict set pins [$signal getName] [$supply getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

# The nearest point of the supply net's shapes on the pin's layer sets the
# direction.
proc supply_side {supply layer x y} {
  set best ""
  set best_distance 1e12
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set near_x [expr {max([$box xMin], min($x, [$box xMax]))}]
      set near_y [expr {max([$box yMin], min($y, [$box yMax]))}]
      set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $near_x $near_y]
      }
    }
  }
  return $best
}

global_route -start_incremental
set moved 0
dict for {name supply_name} $pins {
  set net [$block findNet $name]
  set supply [$block findNet $supply_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes [$bpin getBoxes]
      if {[llength $boxes] != 1} {
        error "pin [$bterm getName] has [llength $boxes] shapes, one expected"
      }
      set box [lindex $boxes 0]
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      set side [supply_side $supply $layer $x $y]
      if {$side eq ""} {
        error "no $supply_name shape on [$layer getName] near pin [$bterm getName]"
      }
      set pitch [$layer getPitch]
      if {[$layer getDirection] eq "VERTICAL"} {
        set step [expr {[lindex $side 0] < $x ? $pitch : -$pitch}]
        set shift [list $step 0]
      } else {
        set step [expr {[lindex $side 1] < $y ? $pitch : -$pitch}]
        set shift [list 0 $step]
      }
      lassign $shift dx dy
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
      $bpin setPlacementStatus $status
      puts [format "pin %s on %s moved %+.3f %+.3f um, away from %s" [$bterm getName] [$layer getName] \
        [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] $supply_name]
      incr moved
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "pins moved: $moved"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

top_route_adjustments
global_route -end_incremental
file delete -force $build/reports/eco_pins_drc.rpt
detailed_route \
  -droute_end_iter $eco_route_end_iteration \
  -output_drc $build/reports/eco_pins_drc.rpt \
  -verbose 1

set violations 0
if {[file exists $build/reports/eco_pins_drc.rpt]} {
  set channel [open $build/reports/eco_pins_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
set channel [open $build/reports/eco_pins_summary.txt w]
puts $channel [format "%-24s %d" "pins moved" $moved]
puts $channel [format "%-24s %d" "router violations" $violations]
close $channel

flow_save eco_pins
