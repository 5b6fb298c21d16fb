# ============================================================================
# eco.tcl -- ulbf_top repair on the routed database
# ============================================================================

source flow/ulbf_top/setup.tcl

# One pass a session and one corner a pass: functional hold at FF, shift
# hold at SS and then at FF, then slew, capacitance and setup at SS, since
# the timer mixes the generated clocks' latencies with two corners loaded,
# and in shift mode the flow's clocks at the gates held open.
# The last pass repeats the electrical and setup repair on an extraction of
# the database that the third pass routed: the third pass estimates the nets
# that it changes, and in run whole-1 the estimate left 127 slew and 14
# capacitance misses behind it, each on a net that it had buffered (a weak
# driver of the sample bus beside its new buffer, whose routed wire to the
# partition pins carried 117 fF). A second electrical pass does the same on
# an extraction of the first one's routes.
set pass $::env(ECO_PASS)
set spef $build/routed.spef
set mode func
switch $pass {
  hold {
    set input  $build/detail_route.odb
    set output eco_hold
    set corners $hold_corners
  }
  shift_ss {
    set input  $build/eco_hold.odb
    set output eco_shift_ss
    set corners [lindex $eco_shift_corners 0]
    set mode shift
  }
  shift_ff {
    set input  $build/eco_shift_ss.odb
    set output eco_shift
    set corners [lindex $eco_shift_corners 1]
    set mode shift
  }
  setup {
    set input  $build/eco_shift.odb
    set output eco
    set corners $setup_corners
  }
  electrical {
    set input  $build/eco.odb
    set output eco_electrical
    set corners $setup_corners
    set spef   $build/eco.spef
  }
  electrical2 {
    set input  $build/eco_electrical.odb
    set output eco_electrical2
    set corners $setup_corners
    set spef   $build/eco2.spef
  }
  default {
    error "unknown ECO pass $pass"
  }
}

set ::clock_tree_built 1
# Inputs timed from a mean clock arrival are repaired with a margin in the
# functional hold pass (settings.tcl). The shift passes take none: in shift
# mode the registers behind the gates are clocked by the flow's own clocks,
# so the SDC's mean scan_clk arrival, read in the flow, is the mean over the
# registers ahead of the gates, which stood 35 ps (SS) earlier than
# sign-off's reference on the routed top of run whole-1 and is margin
# enough. With the 40 ps added as well, the FF shift pass of run whole-2
# found 391 input endpoints and inserted 633 buffers, and its routing stood
# at 2,357 violations after six rounds. settings.tcl defines the margin
# at the global level, where the SDC looks for it, so the other passes take
# it out before they read the SDC (in the run just named it was still in
# force in the shift passes, which is how they came to take it).
if {$pass ne "hold"} {
  unset -nocomplain ::flow_port_hold_margin
}
if {$mode eq "func"} {
  top_open $input $corners
} else {
  read_db $input
  top_read_liberty $corners
  set_dont_use [join $kit_dont_use]
  flow_read_sdc $sdc_shift
  top_clock_open_gates
  flow_set_rc
}

# ----------------------------------------------------------------------------
# Timing on the routes
# ----------------------------------------------------------------------------

# The routed database is extracted once ahead of the passes (routed.spef).
# Nets that a pass adds or reroutes keep an estimate, which the extraction
# then overrides everywhere else. After the hold pass the nets that it
# rerouted no longer match their global routes, and the estimate from them
# stopped the electrical repair (RSZ-0074 in run whole-1), so the second
# pass estimates from placement.
set estimate [expr {$pass in {hold shift_ss shift_ff} ? "-global_routing" : "-placement"}]
estimate_parasitics $estimate
foreach corner $corners {
  read_spef -corner $corner $spef
}
top_flow_clock_latency $corners
flow_report_timing $build/reports/${output}_before.txt $corners

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Nets whose pins change lose their routes, and the router takes them up
# again incrementally.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The changes are routed with the capacity that global routing held back.
top_route_adjustments
global_route -start_incremental
if {$pass in {hold shift_ss shift_ff}} {
  repair_timing -hold \
    -hold_margin [expr {$pass eq "hold" ? $eco_hold_margin : $eco_shift_hold_margin}] \
    -max_buffer_percent 10 \
    -max_utilization $repair_max_utilization
} else {
  repair_design -max_utilization $repair_max_utilization \
    -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup \
    -setup_margin $eco_setup_margin \
    -max_utilization $repair_max_utilization
}
# Cells that the repair left alone are locked while the new and resized
# ones are legalized, so that only those move. Locked before the repair,
# resized cells could not move off their neighbours (DPL-0033, run whole-1).
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental \
  -congestion_report_file $build/reports/${output}_congestion.rpt
puts "ECO pass $pass: $changed cells added or changed"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The incremental router can stop with DRT-1231, a pin without an access
# point, on an instance that the pass left alone (u_collector.tdata_reg[26]
# at SI in the hold pass of run whole-2, in its third round). The wires of
# every net on that instance are then taken out too and the router runs
# again, at most eco_route_retries times. The pin is read from the stage's
# own log, since the error itself carries only its number, and each error
# line so recovered is repeated after "RECOVERED:" once the router has
# finished, so that the stage runner does not count it as a failure.
proc eco_failed_pin {log_file} {
  set channel [open $log_file]
  set pin ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> found]} {
      set pin [list $found $line]
    }
  }
  close $channel
  return $pin
}

# Router runs after such a stop (kept here rather than in settings.tcl,
# which every stage of the top depends on)
set eco_route_retries 4
set log_file $build/logs/$output.log
set recovered {}
for {set attempt 0} {1} {incr attempt} {
  set status [catch {
    detailed_route \
      -droute_end_iter $eco_route_end_iteration \
      -output_drc $build/reports/${output}_drc.rpt \
      -verbose 1
  } message]
  if {!$status} {
    break
  }
  set failed [eco_failed_pin $log_file]
  if {$failed eq "" || $attempt >= $eco_route_retries
      || [lindex $failed 1] in $recovered} {
    error $message
  }
  lassign $failed pin line
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "$message: no instance for $pin"
  }
  set nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  puts "router stopped at $pin without an access point: wires of $nets nets of [$inst getName] taken out, routing again"
  lappend recovered $line
}
foreach line $recovered {
  puts "RECOVERED: $line"
}

estimate_parasitics $estimate
top_flow_clock_latency $corners
flow_report_timing $build/reports/${output}_after.txt $corners

set violations 0
if {[file exists $build/reports/${output}_drc.rpt]} {
  set channel [open $build/reports/${output}_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
set channel [open $build/reports/${output}_summary.txt w]
puts $channel [format "%-24s %d" "cells added or changed" $changed]
puts $channel [format "%-24s %d" "router violations" $violations]
close $channel

flow_save $output
