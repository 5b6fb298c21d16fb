# ============================================================================
# eco_route.tcl -- ulbf_top: legalizing and routing the changes of an ECO
# ============================================================================

# Shared by the ECO passes (eco.tcl) and the clock ECO (eco_clock.tcl),
# sourced after setup.tcl. An ECO takes a snapshot of the cells
# (eco_snapshot) and opens the incremental global route
# (top_route_adjustments, global_route -start_incremental) before its
# changes; then eco_unroute_changes legalizes the new and changed cells and
# takes out the wires of their nets, and eco_route routes them.

# Router runs after a stop on a pin without an access point
set eco_route_retries 4
# The route may end with as many congestion entries as the full global
# route of the detailed-routing stage may leave (detail_route.tcl, run
# whole-6), which detailed routing takes up; more stop the ECO.
set eco_allowed_overflow 10

# Nets whose pins change lose their routes, and the router takes them up
# again incrementally.
proc eco_snapshot {} {
  set ::eco_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Returns the number of cells added or changed since the snapshot
proc eco_unroute_changes {} {
  # Cells that the repair left alone are locked while the new and resized
  # ones are legalized, so that only those move. Locked before the repair,
  # resized cells could not move off their neighbours (DPL-0033, run whole-1).
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_before $name]
        && [lindex [dict get $::eco_before $name] 0] eq [[$inst getMaster] getName]} {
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
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $now} {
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
  return $changed
}

# Routes the changes of the ECO named by output, whose log and reports
# carry that name; returns the violations that the router leaves.
proc eco_route {output} {
  set report $::build/reports/${output}_congestion.rpt
  file delete -force $report
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $report
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr overflow
      }
    }
    close $channel
  }
  puts "ECO $output: global route congestion entries: $overflow"
  if {$overflow > $::eco_allowed_overflow} {
    error "the incremental global route left $overflow congestion entries, more than $::eco_allowed_overflow"
  }

  set log_file $::build/logs/$output.log
  set recovered {}
  # A report left by an earlier run of the stage must not be read as this one's.
  file delete -force $::build/reports/${output}_drc.rpt
  for {set attempt 0} {1} {incr attempt} {
    set status [catch {
      detailed_route \
        -droute_end_iter $::eco_route_end_iteration \
        -output_drc $::build/reports/${output}_drc.rpt \
        -verbose 1
    } message]
    if {!$status} {
      break
    }
    set failed [eco_failed_pin $log_file]
    if {$failed eq "" || $attempt >= $::eco_route_retries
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

  # Nets that the router's report names are routed again with the SRAM
  # pin-edge adjustment (top_reroute_violations, setup.tcl).
  return [top_reroute_violations $::build/reports/${output}_drc.rpt $::route_reroute_rounds \
    $::eco_route_end_iteration]
}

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

