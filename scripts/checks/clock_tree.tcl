# ============================================================================
# clock_tree.tcl -- clock insertion and skew from the pins
# ============================================================================

# Run in sta from the project's root, with CHECK_LEVEL set to ulbf_beam or
# ulbf_top. CHECK_TOP_BUILD and CHECK_BEAM_BUILD name the folders that hold
# each level's final.v and final.spef. For the bad-input cases, CHECK_EDIT
# names a sed script for a copy of the partition netlist, written into
# CHECK_OUT, and CHECK_SDC_EXTRA an SDC read after the level's own.

proc fail_check {message} {
  puts "FAIL clock_tree: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level      $::env(CHECK_LEVEL)
set top_build  [setting CHECK_TOP_BUILD build/ulbf_top]
set beam_build [setting CHECK_BEAM_BUILD build/ulbf_beam]
set corners    [setting CHECK_CORNERS {SS FF}]

# One corner a session. With SS and FF loaded together, the timer gave the
# divided clocks the slow corner's latency up to their gates at FF too: the
# top's clk_smp registers came out 50 ps late at FF (run top-r3), against
# the same netlist read at FF alone.
if {[llength $corners] > 1} {
  set failed {}
  foreach corner $corners {
    set status [catch {exec env CHECK_CORNERS=$corner [info nameofexecutable] -no_init -no_splash \
      -threads 3 -exit [info script] 2>@1} output]
    puts $output
    if {$status} {
      lappend failed $corner
    }
  }
  puts ""
  if {[llength $failed]} {
    puts "FAIL clock_tree $level: fails at [join $failed {, }]"
    exit 1
  }
  puts "PASS clock_tree $level"
  exit 0
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The specification's limits hold from the top's pins. A partition alone
# is held to its share: the top brings every clock to the partition pins
# at one arrival of 330 ps, which leaves 250 ps of the 595 ps to the
# partition, and each level takes half of the 100 ps skew.
if {$level eq "ulbf_top"} {
  set insertion_limit {clk_fast 595 clk_half 714 clk_smp 714}
  set skew_limit 100
} else {
  set insertion_limit {clk_fast 250 clk_half 250 clk_smp 250}
  set skew_limit 50
}
set crossing_limit 100

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source flow/common/platform.tcl
suppress_msg 1111
suppress_msg 1212

if {$level eq "ulbf_beam"} {
  set netlists [list $beam_build/final.v]
  set parasitics [list $beam_build/final.spef {}]
  set sdc constraints/ulbf_beam.func.sdc
} elseif {$level eq "ulbf_top"} {
  set netlists [list $top_build/final.v $beam_build/final.v]
  set parasitics [list $top_build/final.spef {}]
  foreach beam {0 1 2 3} {
    lappend parasitics $beam_build/final.spef u_beam$beam
  }
  set sdc constraints/ulbf_top.func.sdc
} else {
  fail_check "unknown level $level"
}
foreach {file scope} $parasitics {
  lappend needed $file
}
foreach file [concat $netlists $needed $sdc] {
  if {![file exists $file]} {
    fail_check "$level: no $file (the level is not routed yet)"
  }
}

set beam_netlist $beam_build/final.v
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  file mkdir $::env(CHECK_OUT)
  set beam_netlist $::env(CHECK_OUT)/edited_final.v
  if {[catch {exec sed -f $::env(CHECK_EDIT) $beam_build/final.v > $beam_netlist} message]} {
    fail_check "editing the netlist failed: $message"
  }
  if {[catch {exec cmp -s $beam_build/final.v $beam_netlist}] == 0} {
    fail_check "$::env(CHECK_EDIT) changed nothing"
  }
  set netlists [lreplace $netlists end end $beam_netlist]
  puts "netlist edited by $::env(CHECK_EDIT)"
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
# Liberty gives for the falling edge alone, so no rising edge would reach
# the registers behind the gate. A rising case value replaces the
# constant: the condition is then unknown and the unconditioned arc stays,
# as at the divided gates.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach enable {ENA SE} {
    set pin [get_pins [get_full_name $gate]/$enable]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_case_analysis rising $pin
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

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------

# At the top the flops ahead of the clock gates (the phase counter, the
# sysref aligner, the root reset synchronizers and the divider clear) are
# clocked by the root and left out, so only registers of the three gated
# branches count. They are found by following the clk_fast pin's net
# through every cell but a clock gate. Some carry no block name in the netlist (phase[1]_reg,
# sysref_error_reg), so a match on instance names missed them.
proc root_registers {} {
  set registers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set found {}
  set nets [list [get_nets clk_fast]]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[dict exists $registers $name]} {
        lappend found $name
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
  return $found
}

set root_registers {}
if {$level eq "ulbf_top"} {
  set root_registers [root_registers]
  if {[llength $root_registers] == 0} {
    fail_check "no register found ahead of the clock gates"
  }
  puts "registers ahead of the clock gates, left out: [llength $root_registers]"
  foreach name $root_registers {
    puts "       $name"
  }
}

# Late arrival of the rising edge at every register clock pin, in ps, by
# corner and clock. Lockup latches open on the other phase and are left
# out. SRAM clock pins count with the registers.
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match DLL* $cell]} {
      continue
    }
    set name [get_full_name $pin]
    if {$name in $::root_registers} {
      continue
    }
    lappend ::register_pins $name
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $arrivals $corner $clock $name]
          || $time > [dict get $arrivals $corner $clock $name]} {
        dict set arrivals $corner $clock $name $time
      }
    }
    $paths finish
  }
  return $arrivals
}

proc spread {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set register_pins {}
set arrivals [register_arrivals]

# A register behind a gate that passes no edge would drop out of every
# figure below, so each one must see a rising edge of one of the clocks.
foreach corner $corners {
  set unclocked {}
  foreach name $register_pins {
    set found 0
    foreach clock {clk_fast clk_half clk_smp} {
      if {[dict exists $arrivals $corner $clock $name]} {
        set found 1
      }
    }
    if {!$found} {
      lappend unclocked $name
    }
  }
  puts "$corner: [llength $register_pins] register clock pins, [llength $unclocked] without a rising edge"
  if {[llength $unclocked]} {
    foreach name [lrange $unclocked 0 19] {
      puts "       no clock edge: $name"
    }
    fail_check "[llength $unclocked] register clock pins see no rising clock edge at $corner"
  }
}

# ----------------------------------------------------------------------------
# Crossing registers
# ----------------------------------------------------------------------------

# A crossing register of clock A launches a path that a register of clock
# B captures, or captures one that B launches. Both are taken from the
# timed paths between the two clocks, up to 64 startpoints for each
# endpoint. OpenSTA's get_fanin and get_fanout crashed on these pin lists.
proc crossing_registers {clock other} {
  set found [dict create]
  foreach {from to end} [list $clock $other startpoint $other $clock endpoint] {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                    -path_delay max -group_path_count 1000000 -endpoint_path_count 64 \
                    -unique_paths_to_endpoint] {
      set pin [get_property $path $end]
      dict set found [file dirname [get_full_name $pin]] 1
    }
  }
  set names {}
  foreach name [dict keys [dict get $::arrivals [lindex $::corners 0] $clock]] {
    if {[dict exists $found [file dirname $name]]} {
      lappend names $name
    }
  }
  return $names
}

set failures 0
set extremes {}

puts ""
puts [format "%-6s %-10s %9s %9s %9s %9s  %s" corner clock "min (ps)" "max (ps)" "skew" "limit" result]
foreach corner $corners {
  foreach clock {clk_fast clk_half clk_smp} {
    if {![dict exists $arrivals $corner $clock]} {
      fail_check "no register of $clock has a propagated arrival at $corner"
    }
    set times [dict get $arrivals $corner $clock]
    lassign [spread [dict values $times]] low high
    set skew [expr {$high - $low}]
    set limit [dict get $insertion_limit $clock]
    set verdict [expr {$high <= $limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-6s %-10s %9.1f %9.1f %9.1f %4d/%-4d  %s" $corner $clock $low $high $skew \
      $limit $skew_limit $verdict]
    foreach {label time} [list earliest $low latest $high] {
      dict for {name arrival} $times {
        if {$arrival == $time} {
          lappend extremes [format "%-6s %-10s %-8s %s" $corner $clock $label $name]
          break
        }
      }
    }
  }
}
puts ""
puts [join $extremes \n]

puts ""
puts [format "%-6s %-22s %10s %10s %9s %9s  %s" corner "clocks" "fast regs" "other regs" \
  "skew" "limit" result]
foreach other {clk_half clk_smp} {
  set fast_side [crossing_registers clk_fast $other]
  set other_side [crossing_registers $other clk_fast]
  foreach corner $corners {
    set fast_times {}
    set other_times {}
    foreach name $fast_side {
      lappend fast_times [dict get $arrivals $corner clk_fast $name]
    }
    foreach name $other_side {
      lappend other_times [dict get $arrivals $corner $other $name]
    }
    if {![llength $fast_times] || ![llength $other_times]} {
      fail_check "no crossing registers found between clk_fast and $other"
    }
    lassign [spread $fast_times] fast_low fast_high
    lassign [spread $other_times] other_low other_high
    set skew [expr {max($fast_high - $other_low, $other_high - $fast_low)}]
    set verdict [expr {$skew <= $crossing_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-6s %-22s %10d %10d %9.1f %9d  %s" $corner "clk_fast / $other" \
      [llength $fast_times] [llength $other_times] $skew $crossing_limit $verdict]
  }
}

puts ""
if {$failures > 0} {
  puts "FAIL clock_tree $level at $corners: $failures figures over their limits"
  exit 1
}
puts "PASS clock_tree $level at $corners"
exit 0
