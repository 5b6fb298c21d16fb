# ============================================================================
# clock_tree.tcl -- clock insertion and skew from the pins
# ============================================================================

# Run in sta from the project's root, with CHECK_LEVEL set to ulbf_beam or
# ulbf_top. CHECK_EDIT names a sed script for a bad-input copy of the
# partition netlist, written into CHECK_OUT.

proc fail_check {message} {
  puts "FAIL clock_tree: $message"
  exit 1
}

set level      $::env(CHECK_LEVEL)
set top_build  build/ulbf_top
set beam_build build/ulbf_beam
set corners    {SS FF}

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
# Register clock arrivals
# ----------------------------------------------------------------------------

# Late arrival of the rising edge at every register clock pin, in ps, by
# corner and clock. Lockup latches open on the other phase and are left
# out. At the top the flops ahead of the clock gates (the phase counter
# and the sysref aligner) are clocked by the root and left out too, so
# only registers of the three gated branches count.
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match DLL* $cell]} {
      continue
    }
    set name [get_full_name $pin]
    if {$::level eq "ulbf_top" && [regexp {u_clock_gen|u_sysref_align|u_sync_root} $name]} {
      continue
    }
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

set arrivals [register_arrivals]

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

puts ""
puts [format "%-6s %-10s %9s %9s %9s %9s  %s" corner clock "min (ps)" "max (ps)" "skew" "limit" result]
foreach corner $corners {
  foreach clock {clk_fast clk_half clk_smp} {
    if {![dict exists $arrivals $corner $clock]} {
      fail_check "no register of $clock has a propagated arrival at $corner"
    }
    lassign [spread [dict values [dict get $arrivals $corner $clock]]] low high
    set skew [expr {$high - $low}]
    set limit [dict get $insertion_limit $clock]
    set verdict [expr {$high <= $limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-6s %-10s %9.1f %9.1f %9.1f %4d/%-4d  %s" $corner $clock $low $high $skew \
      $limit $skew_limit $verdict]
  }
}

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
  puts "FAIL clock_tree $level: $failures figures over their limits"
  exit 1
}
puts "PASS clock_tree $level"
exit 0
