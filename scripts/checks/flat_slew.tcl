# ============================================================================
# flat_slew.tcl -- transition limits of every pin, flat
# ============================================================================

# Run in sta from the project's root with CHECK_LEVEL=ulbf_top. The design
# is read by flat_design.tcl, whose settings hold here too.
set check_name      flat_slew
set check_script    [info script]
set default_corners {SS TT FF}
source scripts/checks/flat_design.tcl

if {$level ne "ulbf_top"} {
  fail_check "reads the whole hierarchy, not $level"
}
set corner [lindex $corners 0]
set listed [setting CHECK_PINS 10]

# ----------------------------------------------------------------------------
# Pins over their limit
# ----------------------------------------------------------------------------

# The limits are the Liberty's: max_transition on every kit cell pin and
# the SRAM library's default. The SDCs set none of their own.
proc slew_lines {args} {
  sta::redirect_string_begin
  report_check_types -max_slew -no_line_splits {*}$args
  set report [sta::redirect_string_end]
  set rows {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line \
           -> pin limit slew slack]} {
      lappend rows [list $pin $slew $limit]
    } elseif {[string trim $line] ne "" && ![regexp {^(max slew|Pin +Limit|-+)} $line]} {
      fail_check "cannot read the slew report at $::corner: $line"
    }
  }
  return $rows
}

set worst [slew_lines -max_count 1]
if {[llength $worst] != 1} {
  fail_check "no pin carries a transition limit at $corner"
}
lassign [lindex $worst 0] pin slew limit
puts ""
puts [format "%-6s worst pin %s: %.1f ps against %.1f ps" $corner $pin $slew $limit]

set over [slew_lines -violators -max_count 1000000]
set count [sta::max_slew_violation_count]
if {[llength $over] != $count} {
  fail_check "the slew report at $corner lists [llength $over] of $count pins over their limit"
}

set inside {}
set own {}
foreach row $over {
  if {[regexp {^u_beam\d+/} [lindex $row 0]]} {
    lappend inside $row
  } else {
    lappend own $row
  }
}
proc worst_slew {rows} {
  if {[llength $rows] == 0} {
    return none
  }
  return [format "%.1f ps" [lindex [lsort -real -decreasing -index 1 $rows] 0 1]]
}
puts [format "%-6s %d pins over their limit, %d inside the partitions (worst %s) and %d at the top (worst %s)" \
  $corner $count [llength $inside] [worst_slew $inside] [llength $own] [worst_slew $own]]

foreach {place rows} [list "inside the partitions" $inside "at the top" $own] {
  if {[llength $rows] == 0} {
    continue
  }
  puts ""
  puts "worst pins $place at $corner (slew and limit in ps)"
  foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$listed - 1}]] {
    lassign $row pin slew limit
    puts [format "  %8.1f %8.1f  %s" $slew $limit $pin]
  }
}

puts ""
if {$count > 0} {
  puts "FAIL flat_slew $level at $corner: $count pins over their transition limit"
  exit 1
}
puts "PASS flat_slew $level at $corner"
exit 0
