# ============================================================================
# flat_timing.tcl -- setup and hold for each pair of clocks, flat
# ============================================================================

# Run in sta from the project's root. CHECK_LEVEL is ulbf_top, the whole
# hierarchy, or ulbf_beam, the partition alone. CHECK_SDC_EXTRA names an
# SDC read after the level's own, for the bad-input case.

proc fail_check {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

set level     $::env(CHECK_LEVEL)
set corners   {SS FF}
set clocks    {clk_fast clk_half clk_smp}
set beam_build build/ulbf_beam
set top_build  build/ulbf_top

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source flow/common/platform.tcl
suppress_msg 1111
suppress_msg 1212

# The top's netlist holds the partitions as instances of ulbf_beam, whose
# netlist and parasitics are read once and annotated on every copy.
if {$level eq "ulbf_top"} {
  set netlists [list $top_build/final.v $beam_build/final.v]
  set parasitics [list $top_build/final.spef {}]
  foreach beam {0 1 2 3} {
    lappend parasitics $beam_build/final.spef u_beam$beam
  }
  set sdc constraints/ulbf_top.func.sdc
} elseif {$level eq "ulbf_beam"} {
  set netlists [list $beam_build/final.v]
  set parasitics [list $beam_build/final.spef {}]
  set sdc constraints/ulbf_beam.func.sdc
} else {
  fail_check "unknown level $level"
}

set missing {}
foreach file $netlists {
  if {![file exists $file]} {
    lappend missing $file
  }
}
foreach {file scope} $parasitics {
  if {![file exists $file] && $file ni $missing} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail_check "$level is not routed yet: no [join $missing {, no }]"
}

define_corners {*}$corners
foreach corner $corners {
  foreach vt $kit_vts {
    foreach lib [kit_liberty $corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
  if {$level eq "ulbf_top"} {
    read_liberty -corner $corner $kit_dir/lib/NLDM/fakeram_256x64.lib
  }
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail_check "reading $sdc failed: $message"
}
if {[info exists ::env(CHECK_SDC_EXTRA)] && $::env(CHECK_SDC_EXTRA) ne ""} {
  read_sdc $::env(CHECK_SDC_EXTRA)
  puts "constraints added from $::env(CHECK_SDC_EXTRA)"
}

foreach corner $corners {
  foreach {file scope} $parasitics {
    if {$scope eq ""} {
      read_spef -corner $corner $file
    } else {
      read_spef -corner $corner -path $scope $file
    }
  }
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail_check "cannot read the parasitic annotation report"
}
if {$unannotated > 0} {
  fail_check "$unannotated drivers have no parasitics"
}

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
      set setup_text [expr {$setup eq "" ? "-" : [format %.1f $setup]}]
      set hold_text [expr {$hold eq "" ? "-" : [format %.1f $hold]}]
      puts [format "%-6s %-10s %-10s %12s %12s  %s" $corner $from $to $setup_text $hold_text $result]
    }
  }
}

puts ""
if {$failures > 0} {
  puts "FAIL flat_timing $level: $failures pairs fail, $untimed of them untimed"
  exit 1
}
puts "PASS flat_timing $level"
exit 0
