# ============================================================================
# view_limits_test.tcl -- cases of the timing views' input limit
# ============================================================================
#
# Run with tclsh from the project's root. The good case must gain the
# limit on each of its inputs (4: a clock pin, a bus and its two bits) and
# nothing else; each bad case must be refused. Exits 1 on any other
# outcome.

source flow/common/view_limits.tcl
set cases tests/cases/view_limits
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] view_limits_test.[pid]]
file mkdir $work
set failed 0

file copy -force $cases/good.lib $work/good.lib
if {[catch {view_limit_inputs $work/good.lib 320} count] || $count != 4} {
  puts "FAIL good case: $count"
  incr failed
} else {
  set channel [open $work/good.lib]
  set text [read $channel]
  close $channel
  set lines [regexp -all -line {^\s*max_transition : 320;$} $text]
  set after [regexp -all -line {direction : input;\n\s*max_transition : 320;} $text]
  if {$lines != 4 || $after != 4} {
    puts "FAIL good case: $lines limit lines, $after after an input"
    incr failed
  } else {
    puts "PASS good case: 4 inputs limited"
  }
}

foreach {name reason} {unit_ns "time unit" no_input "no input" limited "already carries"} {
  file copy -force $cases/$name.lib $work/$name.lib
  if {![catch {view_limit_inputs $work/$name.lib 320} message]} {
    puts "FAIL bad case $name: accepted"
    incr failed
  } elseif {![string match "*$reason*" $message]} {
    puts "FAIL bad case $name: refused for another reason: $message"
    incr failed
  } else {
    puts "PASS bad case $name refused: $message"
  }
}

file delete -force $work
if {$failed} {
  puts "FAIL view_limits_test: $failed cases"
  exit 1
}
puts "PASS view_limits_test"
