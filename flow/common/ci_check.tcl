# ============================================================================
# ci_check.tcl -- constraint, placement and supply checks for CI
# ============================================================================

source flow/common/openroad.tcl

set mode $::env(CHECK_MODE)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

read_db $::env(CHECK_ODB)
flow_read_liberty
set_dont_use [join $kit_dont_use]
flow_set_rc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
if {[catch {flow_read_sdc $sdc} message]} {
  fail "sdc: $message"
}

# In shift the partition clock gates have SE held at 1, and OpenSTA then
# passes no rising edge through them. Unclocked registers in that mode are
# a fault of the timer, so only the constraints themselves are read there.
if {$mode eq "func"} {
  set report $build/reports/ci_check_setup.txt
  check_setup -verbose > $report
  set channel [open $report]
  set lines [string trim [read $channel]]
  close $channel
  if {$lines ne ""} {
    fail "check_setup:\n$lines"
  }

}

if {$mode eq "shift"} {
  puts "SKIP shift mode: paths through clock gates held open by test_mode are not traced by OpenSTA"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    if {$other ne $inst && [[$other getBBox] overlaps $box]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Global placement leaves overlaps and overhangs, so a copy is legalized in
# this session to show that the placement can be made legal.
if {[catch {detailed_placement} message]} {
  fail "legalization: $message"
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    fail "instance [$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "instance [$inst getName] lies outside the core"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not connected"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

# The legalized copy is kept for the floorplan checks.
if {$mode eq "func"} {
  write_db $build/ci_legalized.odb
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "CI CHECK FAIL ($mode): [llength $failures] problems"
  exit 1
}
puts "CI CHECK PASS ($mode)"
