# ============================================================================
# flat_design.tcl -- both levels read flat, one corner a session
# ============================================================================

# Sourced from the project's root by flat_timing.tcl and flat_slew.tcl,
# which set check_name, check_script and default_corners first. CHECK_LEVEL
# is ulbf_top, the whole hierarchy, or ulbf_beam, the partition alone.
# CHECK_TOP_BUILD and CHECK_BEAM_BUILD name the folders that hold each
# level's final.v and final.spef, and CHECK_CORNERS the corners. For the
# bad-input cases, CHECK_SDC_EXTRA names an SDC read after the level's own,
# and CHECK_SPEF_EDIT a sed script for a copy of the partition's
# parasitics, written into CHECK_OUT.

proc fail_check {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level      $::env(CHECK_LEVEL)
set corners    [setting CHECK_CORNERS $default_corners]

# One corner a session. With SS and FF loaded together, the timer gave the
# divided clocks the slow corner's latency up to their gates at FF too: the
# top's clk_smp registers came out 50 ps late at FF (run top-r3), against
# the same netlist read at FF alone.
if {[llength $corners] > 1} {
  set failed {}
  foreach corner $corners {
    set status [catch {exec env CHECK_CORNERS=$corner [info nameofexecutable] -no_init -no_splash \
      -threads 3 -exit $check_script 2>@1} output]
    puts $output
    if {$status} {
      lappend failed $corner
    }
  }
  puts ""
  if {[llength $failed]} {
    puts "FAIL $check_name $level: fails at [join $failed {, }]"
    exit 1
  }
  puts "PASS $check_name $level"
  exit 0
}

set top_build  [setting CHECK_TOP_BUILD build/ulbf_top]
set beam_build [setting CHECK_BEAM_BUILD build/ulbf_beam]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source flow/common/platform.tcl
suppress_msg 1111
suppress_msg 1212

set beam_spef $beam_build/final.spef

# The bad-input case reads an edited copy of the partition's parasitics
set spef_edit [setting CHECK_SPEF_EDIT ""]
if {$spef_edit ne ""} {
  set out [setting CHECK_OUT ""]
  if {$out eq ""} {
    fail_check "CHECK_SPEF_EDIT needs CHECK_OUT for the edited copy"
  }
  file mkdir $out
  set edited $out/edited_final.spef
  if {[catch {exec sed -f $spef_edit $beam_spef > $edited} message]} {
    fail_check "editing the parasitics failed: $message"
  }
  if {[catch {exec cmp -s $beam_spef $edited}] == 0} {
    fail_check "$spef_edit changed nothing"
  }
  set beam_spef $edited
  puts "partition parasitics edited by $spef_edit"
}

# The top's netlist holds the partitions as instances of ulbf_beam, whose
# netlist and parasitics are read once and annotated on every copy.
if {$level eq "ulbf_top"} {
  set netlists [list $top_build/final.v $beam_build/final.v]
  set parasitics [list $top_build/final.spef {}]
  foreach beam {0 1 2 3} {
    lappend parasitics $beam_spef u_beam$beam
  }
  set sdc constraints/ulbf_top.func.sdc
} elseif {$level eq "ulbf_beam"} {
  set netlists [list $beam_build/final.v]
  set parasitics [list $beam_spef {}]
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
set sdc_extra [setting CHECK_SDC_EXTRA ""]
if {$sdc_extra ne ""} {
  read_sdc $sdc_extra
  puts "constraints added from $sdc_extra"
}

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------

# A tie cell holds ENA of the top's clk_fast gate at 1. With ENA constant,
# OpenSTA keeps only the gate's arc conditioned on ENA, which the kit's
# Liberty gives for the falling edge alone, so the registers behind the
# gate would see no rising edge and their paths would drop out unnoticed.
# A rising case value replaces the constant: the condition is then
# unknown and the unconditioned arc stays, as at the divided gates.
set open_gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach enable {ENA SE} {
    set pin [get_pins [get_full_name $gate]/$enable]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_case_analysis rising $pin
      lappend open_gate_pins [get_full_name $pin]
      puts "clock gate held open: [get_full_name $pin] at 1, timed as rising"
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# In this OpenSTA, read_spef -corner without -name starts a new set of
# parasitics for the corner, named after it, and drops the set before.
# Reading each copy of the partition that way left only the last copy
# annotated. So only the first file of a corner starts the set, and the
# others are added to it by name.
foreach corner $corners {
  set first 1
  foreach {file scope} $parasitics {
    set options [list -corner $corner]
    if {!$first} {
      lappend options -name $corner
    }
    if {$scope ne ""} {
      lappend options -path $scope
    }
    if {[catch {read_spef {*}$options $file} message]} {
      fail_check "reading $file at $corner failed: $message"
    }
    set first 0
  }
}

# Every driver of every corner must carry parasitics. The exceptions are
# an input port that connects to no pin and a cell output that drives no
# pin, which have no wire to extract.
proc annotation_failures {corner} {
  sta::set_cmd_scene [sta::find_scene $corner]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set pattern {^Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$}
  if {![regexp $pattern $report -> count listed partial partial_listed]} {
    fail_check "cannot read the parasitic annotation report at $corner"
  }
  set names [regexp -all -inline {\S+} $listed]
  if {[llength $names] != $count} {
    fail_check "the annotation report at $corner lists [llength $names] of $count drivers"
  }

  set unloaded 0
  set failures {}
  foreach name $names {
    set port [get_ports -quiet $name]
    set pin [get_pins -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
      incr unloaded
    } elseif {[llength $pin] && [llength [get_nets -quiet -of_objects $pin]]
              && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] == 1
              && [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] == 0} {
      incr unloaded
    } else {
      lappend failures $name
    }
  }
  puts [format "%-6s %8d drivers without parasitics: %d with no load, %d unexplained, %d partial" \
    $corner $count $unloaded [llength $failures] $partial]
  foreach name [lrange $failures 0 19] {
    puts "       no parasitics: $name"
  }
  return [expr {[llength $failures] + $partial}]
}

puts ""
set unannotated {}
foreach corner $corners {
  set count [annotation_failures $corner]
  if {$count > 0} {
    lappend unannotated "$count at $corner"
  }
}
sta::set_cmd_scene [sta::find_scene [lindex $corners 0]]
if {[llength $unannotated]} {
  fail_check "drivers without full parasitics: [join $unannotated {, }]"
}
