# ============================================================================
# layout_figures.tcl -- SLVT share, utilization and channel widths
# ============================================================================

# Run in openroad from the project's root, with CHECK_LEVEL set to
# ulbf_beam or ulbf_top. CHECK_ODB, CHECK_START_ODB, CHECK_TOP_ODB and
# CHECK_TOP_FINAL replace the databases that are read, for bad inputs.

proc fail_check {message} {
  puts "FAIL layout_figures: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level $::env(CHECK_LEVEL)
set slvt_limit 32.0
set start_target 62.0
set start_tolerance 1.0
set channel_limit 10.0
set failures 0

proc verdict {pass} {
  if {!$pass} {
    incr ::failures
    return FAIL
  }
  return PASS
}

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

# Every standard cell counts except taps, fill and decaps, which carry no
# logic. A hardened partition counts as its own cells, once per copy.
proc count_cells {block} {
  set counts [dict create all 0 slvt 0 macros {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict lappend counts macros $name
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    dict incr counts all
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
  }
  return $counts
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

# Each database is read into a session database of its own
proc open_block {odb} {
  if {![file exists $odb]} {
    fail_check "no $odb"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $odb} message]} {
    fail_check "cannot read $odb: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    fail_check "$odb holds no design"
  }
  return [$chip getBlock]
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

set beam_odb  [env_or CHECK_ODB build/ulbf_beam/final.odb]
set start_odb [env_or CHECK_START_ODB build/ulbf_beam/scan.odb]

if {$level eq "ulbf_beam"} {
  # Starting utilization: the scan netlist before placement, without taps
  set block [open_block $start_odb]
  set core [$block getCoreArea]
  set start [expr {100.0 * [cell_area $block] / (double([$core dx]) * [$core dy])}]
  puts [format "%-34s %9.2f %%   target %.0f +- %.0f   %s  (%s)" "starting utilization" $start \
    $start_target $start_tolerance [verdict [expr {abs($start - $start_target) <= $start_tolerance}]] \
    $start_odb]

  set block [open_block $beam_odb]
  set core [$block getCoreArea]
  set final [expr {100.0 * [cell_area $block] / (double([$core dx]) * [$core dy])}]
  puts [format "%-34s %9.2f %%   (%s, not judged)" "final utilization" $final $beam_odb]

  set counts [count_cells $block]
  set share [expr {100.0 * [dict get $counts slvt] / [dict get $counts all]}]
  puts [format "%-34s %9.2f %%   limit %.0f   %s  (%d of %d cells)" "SLVT share" $share \
    $slvt_limit [verdict [expr {$share <= $slvt_limit}]] [dict get $counts slvt] [dict get $counts all]]
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The signal pins of a placed macro lie on one edge: west, east, south or
# north, taken from the mean of the pin shapes against the outline.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set x [expr {($sum_x / $count - [$box xMin]) / double([$box getDX])}]
  set y [expr {($sum_y / $count - [$box yMin]) / double([$box getDY])}]
  set distances [list west $x east [expr {1.0 - $x}] south $y north [expr {1.0 - $y}]]
  set edge west
  foreach {name distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $name
    }
  }
  return $edge
}

# A channel lies between two macros whose facing edges overlap, with no
# other macro across the gap. It is a logic channel when either facing
# edge carries its macro's pins, and a plain channel otherwise.
proc channels {block} {
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    fail_check "the top database holds no macros"
  }
  set found {}
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {$first eq $second} {
        continue
      }
      set b [$second getBBox]
      foreach axis {x y} {
        if {$axis eq "x"} {
          set overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
          set gap [expr {[$b xMin] - [$a xMax]}]
          set edges {east west}
        } else {
          set overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
          set gap [expr {[$b yMin] - [$a yMax]}]
          set edges {north south}
        }
        if {$overlap <= 0 || $gap < 0} {
          continue
        }
        set blocked 0
        foreach third $macros {
          if {$third eq $first || $third eq $second} {
            continue
          }
          set c [$third getBBox]
          if {$axis eq "x"} {
            set between [expr {[$c xMax] > [$a xMax] && [$c xMin] < [$b xMin]
                               && [$c yMax] > max([$a yMin], [$b yMin]) && [$c yMin] < min([$a yMax], [$b yMax])}]
          } else {
            set between [expr {[$c yMax] > [$a yMax] && [$c yMin] < [$b yMin]
                               && [$c xMax] > max([$a xMin], [$b xMin]) && [$c xMin] < min([$a xMax], [$b xMax])}]
          }
          if {$between} {
            set blocked 1
            break
          }
        }
        if {$blocked} {
          continue
        }
        set kind plain
        if {[pin_edge $first] eq [lindex $edges 0] || [pin_edge $second] eq [lindex $edges 1]} {
          set kind logic
        }
        lappend found [list [$first getName] [$second getName] [expr {double($gap) / $dbu}] $kind]
      }
    }
  }
  return $found
}

if {$level eq "ulbf_top"} {
  # Macros stay where the floorplan put them, so the channels are read from
  # the latest database of the top.
  set top_odb [env_or CHECK_TOP_ODB ""]
  if {$top_odb eq ""} {
    foreach stage {final placed floorplan} {
      if {[file exists build/ulbf_top/$stage.odb]} {
        set top_odb build/ulbf_top/$stage.odb
        break
      }
    }
  }
  if {$top_odb eq ""} {
    fail_check "no database of the top"
  }
  set block [open_block $top_odb]
  puts "channels of $top_odb"
  puts [format "  %-26s %-26s %9s  %-6s %s" "west or south macro" "east or north macro" "width um" kind result]
  set plain 0
  foreach channel [lsort -index 2 -real -decreasing [channels $block]] {
    lassign $channel first second width kind
    if {$kind eq "plain"} {
      incr plain
      set result [verdict [expr {$width <= $channel_limit}]]
    } else {
      set result "-"
    }
    puts [format "  %-26s %-26s %9.3f  %-6s %s" $first $second $width $kind $result]
  }
  if {$plain == 0} {
    fail_check "no plain channel found between the macros"
  }

  # SLVT share across the hierarchy, from both final databases
  set top_final [env_or CHECK_TOP_FINAL build/ulbf_top/final.odb]
  if {![file exists $top_final]} {
    fail_check "no $top_final, so the SLVT share across the hierarchy cannot be counted yet"
  }
  set top_counts [count_cells [open_block $top_final]]
  set beam_counts [count_cells [open_block $beam_odb]]
  set copies [llength [lsearch -all [dict get $top_counts macros] ulbf_beam]]
  set all [expr {[dict get $top_counts all] + $copies * [dict get $beam_counts all]}]
  set slvt [expr {[dict get $top_counts slvt] + $copies * [dict get $beam_counts slvt]}]
  set share [expr {100.0 * $slvt / $all}]
  puts [format "%-34s %9.2f %%   limit %.0f   %s  (%d of %d cells, %d partitions)" \
    "SLVT share across the hierarchy" $share $slvt_limit [verdict [expr {$share <= $slvt_limit}]] \
    $slvt $all $copies]
}

if {$level ni {ulbf_beam ulbf_top}} {
  fail_check "unknown level $level"
}

if {$failures > 0} {
  puts "FAIL layout_figures $level: $failures figures over their limits"
  exit 1
}
puts "PASS layout_figures $level"
exit 0
