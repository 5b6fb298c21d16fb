# ============================================================================
# flat_timing.tcl -- setup and hold for each pair of clocks, flat
# ============================================================================

# Run in sta from the project's root. The design is read by flat_design.tcl,
# whose settings hold here too.
set check_name      flat_timing
set check_script    [info script]
set default_corners {SS FF}
source scripts/checks/flat_design.tcl

set clocks {clk_fast clk_half clk_smp}

# ----------------------------------------------------------------------------
# Worst slack of each ordered pair
# ----------------------------------------------------------------------------

# A pair is timed when some path between its clocks is constrained. It is
# untimed when paths join the two clocks' registers but every one of them
# is unconstrained, as under a false path or clock groups.
proc worst_slack {from to side corner} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -path_delay $side -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc joined {from to} {
  set launch [all_registers -clock $from -clock_pins]
  set capture [all_registers -clock $to -data_pins]
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    return 0
  }
  set paths [find_timing_paths -from $launch -to $capture -unconstrained \
    -path_delay max -group_path_count 1]
  return [expr {[llength $paths] > 0}]
}

set failures 0
set untimed 0
set failing_sides {}

puts ""
puts [format "%-6s %-10s %-10s %12s %12s  %s" corner from to "setup (ps)" "hold (ps)" result]
foreach corner $corners {
  foreach from $clocks {
    foreach to $clocks {
      set setup [worst_slack $from $to max $corner]
      set hold [worst_slack $from $to min $corner]
      if {$setup eq "" && $hold eq ""} {
        if {[joined $from $to]} {
          incr untimed
          incr failures
          puts [format "%-6s %-10s %-10s %12s %12s  %s" $corner $from $to - - "FAIL untimed"]
        } else {
          puts [format "%-6s %-10s %-10s %12s %12s  %s" $corner $from $to - - "no paths"]
        }
        continue
      }
      set result PASS
      if {$setup eq "" || $hold eq "" || $setup < 0 || $hold < 0} {
        set result FAIL
        incr failures
      }
      if {$setup ne "" && $setup < 0} {
        lappend failing_sides $corner $from $to max $setup
      }
      if {$hold ne "" && $hold < 0} {
        lappend failing_sides $corner $from $to min $hold
      }
      set setup_text [expr {$setup eq "" ? "-" : [format %.1f $setup]}]
      set hold_text [expr {$hold eq "" ? "-" : [format %.1f $hold]}]
      puts [format "%-6s %-10s %-10s %12s %12s  %s" $corner $from $to $setup_text $hold_text $result]
    }
  }
}

# ----------------------------------------------------------------------------
# Worst paths of the failing pairs
# ----------------------------------------------------------------------------

# Each path is classed by where it starts and ends, with the clock arrival
# at its launch and capture register pins, so that a miss inside a
# partition can be told from one across its edge.
proc path_place {name} {
  if {[regexp {^(u_beam\d+)/} $name -> instance]} {
    return $instance
  }
  return top
}

proc path_class {start end} {
  set from [path_place $start]
  set to [path_place $end]
  if {$from eq "top" && $to eq "top"} {
    return "top alone"
  } elseif {$from eq "top"} {
    return "top to partition"
  } elseif {$to eq "top"} {
    return "partition to top"
  } elseif {$from eq $to} {
    return "inside partition"
  }
  return "partition to partition"
}

# The clock network delays of one path at one corner, launch first, read
# from its report, since pin arrival properties mix the corners.
proc path_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

proc clock_delays {start end side corner} {
  sta::redirect_string_begin
  report_checks -from [path_object $start] -to [path_object $end] -path_delay $side \
    -scenes $corner
  set report [sta::redirect_string_end]
  set delays [regexp -all -inline {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $report]
  set values {}
  foreach {match delay} $delays {
    lappend values [format %.1f $delay]
  }
  if {[llength $values] != 2} {
    return [list - -]
  }
  return $values
}

set path_count [setting CHECK_PATHS 20]
foreach {corner from to side slack} $failing_sides {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -path_delay $side -scenes $corner -group_path_count $path_count \
    -endpoint_path_count 1 -slack_max 0]
  # Path objects do not survive a later arrival query, so every field is
  # read off them first.
  set sorted {}
  foreach path $paths {
    set capture_pin [get_property $path endpoint_clock_pin]
    lappend sorted [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] \
      [expr {$capture_pin eq "" ? "" : [get_full_name $capture_pin]}]]
  }
  set sorted [lsort -real -index 0 $sorted]
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  puts ""
  puts "worst $name paths $from to $to at $corner (slack, launch and capture clock arrival in ps)"
  foreach entry [lrange $sorted 0 [expr {$path_count - 1}]] {
    lassign $entry path_slack start end capture_name
    lassign [clock_delays $start $end $side $corner] launch capture
    puts [format "  %8.1f %8s %8s  %-22s %s -> %s" $path_slack $launch $capture \
      [path_class $start $end] $start $end]
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# A register that sees no clock edge leaves its data pins unconstrained,
# which the pairs above cannot show. Only the held gate enables, which
# carry no data, may be unconstrained.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set endpoints {}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.\n(.*)$} $report -> count listed]} {
  set endpoints [regexp -all -inline {\S+} $listed]
  if {[llength $endpoints] != $count} {
    fail_check "the endpoint report lists [llength $endpoints] of $count unconstrained endpoints"
  }
} elseif {[string trim $report] ne ""} {
  fail_check "cannot read the endpoint report: [lindex [split [string trim $report] \n] 0]"
}
set unconstrained {}
foreach endpoint $endpoints {
  if {$endpoint ni $open_gate_pins} {
    lappend unconstrained $endpoint
  }
}
puts ""
puts "unconstrained endpoints: [llength $endpoints], of them [llength $unconstrained] not held gate enables"
foreach endpoint [lrange $unconstrained 0 19] {
  puts "       unconstrained: $endpoint"
}

puts ""
if {$failures > 0 || [llength $unconstrained] > 0} {
  puts "FAIL flat_timing $level at $corners: $failures pairs fail, $untimed of them untimed,\
    [llength $unconstrained] endpoints unconstrained"
  exit 1
}
puts "PASS flat_timing $level at $corners"
exit 0
