# ============================================================================
# eco_clock.tcl -- ulbf_top register trees shifted on the routed extraction
# ============================================================================

# The clock-tree stage balances the top's register trees on placement
# estimates and the global-route stage again on global routes, and neither
# sees the routed wires. Routing moved them: in run rc5 the clk_fast_gated
# registers, balanced to 437 ps at SS on the global routes, came out at
# 500.3 to 541.1 ps in flat timing of the extraction, and the clk_smp
# registers, balanced to 399.5 ps, at 406.6 to 472.2 ps, while the
# partition registers of all three clocks stood at 465.7 to 510.6 ps. The
# skew within clk_smp was then 104.0 ps and between the crossing registers
# of clk_fast and clk_smp 134.1 ps, against 100.
#
# This stage reads the routed design as sign-off does: flat, with the top's
# extraction and the partition's own netlist and extraction for each copy
# (clock_arrivals.tcl, in sta, one corner a session). Each gated register
# tree of the top (clk_fast_gated, clk_half, clk_smp, with the SRAMs on the
# clk_half tree) is then moved as a whole by balance buffers between its
# root and its first tree buffer: taken out where the tree is late, put in
# where it is early. The numbers of buffers are chosen together so that the
# registers of all three clocks, the top's and the partitions', span no
# more than eco_clock_span at SS, with the fewest changes; a design that
# already meets it is left as it is. The changes are routed incrementally,
# extracted and measured again, for at most eco_clock_rounds rounds. The
# span over all registers bounds both the skew within each clock and the
# skew between the crossing registers of clk_fast and either divided clock.
# The registers ahead of the clock gates (on the root tree) are left, as
# the requirement's skew does not count them.

source flow/ulbf_top/setup.tcl
source flow/ulbf_top/eco_route.tcl

# Settings of this stage alone (settings.tcl is an input of every stage of
# the top): the trees moved, the span that all registers must keep at SS
# (ps; the requirement's 100 ps less 10 ps at each end for what the later
# ECO passes and the fast corner change), the most balance buffers put into
# one tree, the rounds of change, and the threads of each sta and
# extraction session that the stage starts.
set eco_clock_trees    {clk_fast_gated clk_half clk_smp}
set eco_clock_span     80.0
set eco_clock_max_pads 4
set eco_clock_rounds   3
set eco_clock_threads  4

set output eco_clock
set corner [lindex $setup_corners 0]
set work $build/eco_clock
file mkdir $work

set ::clock_tree_built 1
top_open $build/detail_route.odb $setup_corners
estimate_parasitics -placement
read_spef -corner $corner $build/routed.spef
top_flow_clock_latency $setup_corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Flat arrivals
# ----------------------------------------------------------------------------

# The partition's hand-off netlist and extraction lie beside its LEF.
set views [file dirname $::env(TOP_BEAM_LEF)]
foreach file [list $views/ulbf_beam.v $views/ulbf_beam_SS.spef $views/ulbf_beam_FF.spef] {
  if {![file exists $file]} {
    error "clock ECO: no $file; the top's registers are placed against the partition's routed registers"
  }
}

# Writes the design as it stands and returns the latest rising arrival at
# each register clock pin, in ps: a dict of pin name to a list of clock
# and arrival.
proc flat_arrivals {label spef corner} {
  set netlist $::work/$label.v
  write_verilog -remove_cells [concat $::kit_fill_cells [list $::kit_tap_cell]] $netlist
  set out $::work/arrivals_${label}_$corner.txt
  set log $::work/arrivals_${label}_$corner.log
  file delete -force $out
  if {[catch {exec env ARRIVALS_CORNER=$corner ARRIVALS_TOP_V=$netlist ARRIVALS_TOP_SPEF=$spef \
                ARRIVALS_BEAM_V=$::views/ulbf_beam.v ARRIVALS_BEAM_SPEF=$::views/ulbf_beam_$corner.spef \
                ARRIVALS_SDC=$::sdc_func ARRIVALS_OUT=$out \
                sta -no_init -no_splash -threads $::eco_clock_threads -exit \
                flow/ulbf_top/clock_arrivals.tcl >& $log} message] || ![file exists $out]} {
    error "clock ECO: flat arrivals at $corner failed (see $log): $message"
  }
  set arrivals [dict create]
  set channel [open $out]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3 || ![string is double [lindex $line 2]]} {
      error "clock ECO: unreadable line in $out: $line"
    }
    lassign $line clock pin time
    set pin [plain $pin]
    if {![dict exists $arrivals $pin] || $time > [lindex [dict get $arrivals $pin] 1]} {
      dict set arrivals $pin [list $clock $time]
    }
  }
  close $channel
  return $arrivals
}

# Extracts the design as it stands, in a session of its own, since
# extraction drops the router's patches from the database.
proc extract_now {label} {
  flow_save $label
  set log $::work/extract_$label.log
  if {[catch {exec env EXTRACT_STAGE=$label EXTRACT_SPEF=$label \
                openroad -threads $::eco_clock_threads -no_init -exit flow/ulbf_top/extract.tcl \
                >& $log} message] || ![file exists $::build/$label.spef]} {
    error "clock ECO: extraction of $label failed (see $log): $message"
  }
  return $::build/$label.spef
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $sram_master} {
    lappend partitions [$inst getName]
  }
}

# Clock sinks of a register tree: the register and SRAM clock pins below
# its root through the tree's buffers, lockup latches left out
proc tree_sinks {root} {
  set sinks {}
  set queue [list [[[[ord::get_db_block] findInst $root] findITerm Y] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match -nocase clk [[$iterm getMTerm] getName]] && ![string match DLL* $master]} {
        lappend sinks [plain "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# The balance buffers between a root and its tree, from the root down
proc root_pads {root} {
  set pads {}
  set name $root
  while {1} {
    set net [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match clock_pad* [[$iterm getInst] getName]]} {
        set next [[$iterm getInst] getName]
      }
    }
    if {$next eq "" || [load_count $net] != 1} {
      return $pads
    }
    lappend pads $next
    set name $next
  }
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc pad_delay {pad} {
  return [expr {[top_rise_arrival [sta::find_pin $pad/Y] $::corner]
                - [top_rise_arrival [sta::find_pin $pad/A] $::corner]}]
}

set trees {}
foreach entry [top_register_roots] {
  lassign $entry root clock
  if {$clock in $eco_clock_trees} {
    lappend trees [list $root $clock]
  }
}
if {[llength $trees] != [llength $eco_clock_trees]} {
  error "clock ECO: found the register trees [join $trees {, }], expected one each of [join $eco_clock_trees {, }]"
}

# The delay that one balance buffer adds, from the routed extraction
set delays {}
foreach entry $trees {
  foreach pad [root_pads [lindex $entry 0]] {
    lappend delays [pad_delay $pad]
  }
}
set pad_step $cts_balance_step
if {[llength $delays]} {
  set pad_step [expr {max($cts_balance_step, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
}
puts [format "clock ECO: %d balance buffers on the trees, %.1f ps each at %s" [llength $delays] $pad_step $corner]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Partition registers, and each tree's sinks, as {earliest latest count}
proc figures {arrivals} {
  set result [dict create]
  set low {}
  set high {}
  set count 0
  dict for {pin entry} $arrivals {
    set first [lindex [split $pin /] 0]
    if {$first in $::partitions && [string first / $pin] > 0} {
      set time [lindex $entry 1]
      if {$low eq "" || $time < $low} { set low $time }
      if {$high eq "" || $time > $high} { set high $time }
      incr count
    }
  }
  if {$count == 0} {
    error "clock ECO: no partition register among the flat arrivals"
  }
  dict set result partitions [list $low $high $count]
  foreach entry $::trees {
    lassign $entry root clock
    set times {}
    foreach sink [tree_sinks $root] {
      if {![dict exists $arrivals $sink]} {
        error "clock ECO: no flat arrival for $sink of the $clock tree"
      }
      lappend times [lindex [dict get $arrivals $sink] 1]
    }
    if {![llength $times]} {
      error "clock ECO: the $clock tree has no sinks"
    }
    dict set result $root [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  return $result
}

proc span_of {figures shifts} {
  lassign [dict get $figures partitions] low high
  foreach entry $::trees {
    set root [lindex $entry 0]
    lassign [dict get $figures $root] tree_low tree_high
    set shift [expr {[dict get $shifts $root] * $::pad_step}]
    set low [expr {min($low, $tree_low + $shift)}]
    set high [expr {max($high, $tree_high + $shift)}]
  }
  return [expr {$high - $low}]
}

proc report_figures {channel label corner figures} {
  lassign [dict get $figures partitions] low high count
  puts $channel [format "%-16s %-4s %-44s %6d %8.1f %8.1f %8.1f" $label $corner partitions $count $low $high \
    [expr {$high - $low}]]
  set all_low $low
  set all_high $high
  foreach entry $::trees {
    lassign $entry root clock
    lassign [dict get $figures $root] low high count
    puts $channel [format "%-16s %-4s %-44s %6d %8.1f %8.1f %8.1f" $label $corner "$clock ($root)" $count \
      $low $high [expr {$high - $low}]]
    set all_low [expr {min($all_low, $low)}]
    set all_high [expr {max($all_high, $high)}]
  }
  puts $channel [format "%-16s %-4s %-44s %6s %8.1f %8.1f %8.1f" $label $corner "all registers" "" \
    $all_low $all_high [expr {$all_high - $all_low}]]
}

# The shifts, in balance buffers, that bring the span within the target
# with the fewest changes, or else the smallest span
proc choose_shifts {figures} {
  set ranges {}
  foreach entry $::trees {
    set root [lindex $entry 0]
    lappend ranges [list $root [expr {-[llength [root_pads $root]]}] $::eco_clock_max_pads]
  }
  set best ""
  set combos [list [dict create]]
  foreach range $ranges {
    lassign $range root low high
    set next {}
    foreach combo $combos {
      for {set k $low} {$k <= $high} {incr k} {
        lappend next [dict merge $combo [dict create $root $k]]
      }
    }
    set combos $next
  }
  foreach combo $combos {
    set span [span_of $figures $combo]
    set changes 0
    dict for {root k} $combo {
      incr changes [expr {abs($k)}]
    }
    set met [expr {$span <= $::eco_clock_span}]
    # Met first, then the fewest changes and the smallest span; unmet, the
    # smallest span and then the fewest changes.
    set key [expr {$met ? [list 0 $changes $span] : [list 1 $span $changes]}]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0]
        || ([lindex $key 0] == [lindex $best 0] && ([lindex $key 1] < [lindex $best 1]
            || ([lindex $key 1] == [lindex $best 1] && [lindex $key 2] < [lindex $best 2])))} {
      set best [concat $key [list $combo]]
    }
  }
  return [lindex $best 3]
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# A balance buffer goes in right behind the root, beside the root's loads,
# so that the root keeps driving the wire from the gate, as in the
# global-route stage's balance (setup.tcl); one comes out from the same
# place.
proc shift_tree {root k} {
  set block [ord::get_db_block]
  for {set i 0} {$i < $k} {incr i} {
    set net [[[$block findInst $root] findITerm Y] getNet]
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set count [llength $loads]
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $::cts_balance_cell \
      -location [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]] \
      -buffer_name clock_pad
    [[[$block findInst [lindex [root_pads $root] 0]] findITerm Y] getNet] setSigType CLOCK
  }
  for {set i 0} {$i < -$k} {incr i} {
    set pad [lindex [root_pads $root] 0]
    remove_buffers [list $pad]
    incr ::pads_removed
    # The merged net keeps a wire that no longer reaches its loads.
    set net [[[$block findInst $root] findITerm Y] getNet]
    $net setSigType CLOCK
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set no_shifts [dict create]
foreach entry $trees {
  dict set no_shifts [lindex $entry 0] 0
}
set report [open $build/reports/eco_clock.txt w]
puts $report [format "%-16s %-4s %-44s %6s %8s %8s %8s" round corner "registers" count "min" "max" "span"]
set spef $build/routed.spef
set label routed
set changes_made 0
set pads_removed 0
for {set round 0} {1} {incr round} {
  set figures [flat_arrivals $label $spef $corner]
  set figures [figures $figures]
  report_figures $report $label $corner $figures
  set span [span_of $figures $no_shifts]
  if {$span <= $eco_clock_span} {
    puts [format "clock ECO round %d: span %.1f ps at %s, within %.1f ps" $round $span $corner $eco_clock_span]
    break
  }
  if {$round >= $eco_clock_rounds} {
    puts [format "clock ECO: span %.1f ps at %s after %d rounds, over %.1f ps" $span $corner $round $eco_clock_span]
    break
  }
  set shifts [choose_shifts $figures]
  puts $report [format "%-16s %-4s shifts %s: span %.1f ps expected" $label $corner $shifts [span_of $figures $shifts]]
  if {![llength [lsearch -all -not -exact [dict values $shifts] 0]]} {
    puts [format "clock ECO round %d: span %.1f ps at %s, and no shift narrows it" $round $span $corner]
    break
  }
  puts "clock ECO round $round: shifts in balance buffers $shifts"

  eco_snapshot
  top_route_adjustments
  global_route -start_incremental
  dict for {root k} $shifts {
    shift_tree $root $k
  }
  incr changes_made [eco_unroute_changes]
  eco_route $output
  set label eco_clock_round[expr {$round + 1}]
  set spef [extract_now $label]
}

# The fast corner is read once, for the record
report_figures $report $label FF [figures [flat_arrivals $label $spef FF]]
puts "clock ECO: $changes_made cells added or changed, $pads_removed balance buffers taken out"
puts $report ""
puts $report [format "%-32s %d" "cells added or changed" $changes_made]
puts $report [format "%-32s %d" "balance buffers taken out" $pads_removed]
close $report

flow_save $output
