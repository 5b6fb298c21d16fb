# ============================================================================
# eco.tcl -- ulbf_top repair on the routed database
# ============================================================================

source flow/ulbf_top/setup.tcl

# One pass a session and one corner a pass: functional hold at FF, shift
# hold at SS and then at FF, then slew, capacitance and setup at SS, since
# the timer mixes the generated clocks' latencies with two corners loaded,
# and in shift mode the flow's clocks at the gates held open.
# A last functional hold pass at FF reads an extraction of the third
# electrical pass: in run rc2 one clk_half endpoint in the sequencer that
# the first pass had left standing missed hold by 13.4 ps at sign-off,
# after the passes at SS had rerouted nets around it.
# The last electrical pass repeats the electrical and setup repair on an
# extraction of the database that the third pass routed: the third pass
# estimates the nets that it changes, and in run whole-1 the estimate left 127 slew and 14
# capacitance misses behind it, each on a net that it had buffered (a weak
# driver of the sample bus beside its new buffer, whose routed wire to the
# partition pins carried 117 fF). A second electrical pass does the same on
# an extraction of the first one's routes.
set pass $::env(ECO_PASS)
set spef $build/clocked.spef
set mode func
switch $pass {
  hold {
    set input  $build/eco_clock.odb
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
    set corners [lindex $eco_electrical_corners 0]
    set spef   $build/eco.spef
  }
  electrical2 {
    set input  $build/eco_electrical.odb
    set output eco_electrical2
    set corners [lindex $eco_electrical_corners 1]
    set spef   $build/eco2.spef
  }
  electrical3 {
    set input  $build/eco_electrical2.odb
    set output eco_electrical3
    set corners [lindex $eco_electrical_corners 1]
    set spef   $build/eco3.spef
  }
  hold_final {
    set input  $build/eco_electrical3.odb
    set output eco_hold_final
    set corners $hold_corners
    set spef   $build/eco4.spef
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
if {$pass ni {hold hold_final}} {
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

# The clock ECO's database is extracted once ahead of the passes
# (clocked.spef).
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

# Slew misses that the electrical repair leaves on extracted nets. The
# repair finds them on the extraction but buffers each net along its own
# Steiner estimate, which reads them as met: in run whole-3 the second
# electrical pass found 25 slew misses, resized 2 cells and added 1 buffer.
# The misses that sign-off then read were all on nets driven by the repair's
# own long-wire buffers, which cannot be sized up: wire11224 (BUFx16f at y =
# 137 um) driving 41 AO21 inputs of the spine, the ones read at y = 45 to 76
# um (0.357 ns at wire6561/A at FF), and a two-pin wire of 78 um between two
# such buffers (wire11367 to wire11366, 0.352 ns at SS). Before the repair,
# each net with a standard-cell input over the limit less the margin on the
# extraction gets one buffer that drives all its loads: at the loads'
# centroid when it has several, half way from the driver when it has one.
# The driver then sees one input at the end of its wire. Standard-cell pins
# and the partitions' and SRAMs' inputs are read (the partition's views
# carry the kit's input limit, view_limits.tcl; until run whole-9 they
# carried none and the split left those inputs out). Standard-cell outputs
# are read too: in run whole-4, which read inputs alone, the two misses left
# were the outputs of inverters that drive the weight bus to partition pins
# only. Tested on run whole-3's routed database (electrical passes at FF,
# then SS, each extracted): 1 pin over at SS (0.334 ns), none at TT and FF,
# against 8, 10 and 23. A form that moved only the slow inputs to the new
# buffer left the partition pins of the sample bus on their drivers and
# their wires, and read 58 misses at SS and 10 capacitance misses.
# A split position inside a macro (an SRAM or a partition) is moved back
# along the line to the driver, to eco_split_clearance outside the macro's
# side that faces the driver, or to the driver itself where that stands
# nearer the macro. Legalization would otherwise
# put the buffer on whichever side of the macro lies nearest: in run
# whole-8 the SS pass split _03227_ (an AO221x1 at x = 71.6 um, one load
# 40.7 um east across the SRAM spine) half way, inside the spine; the
# buffer was legalized beside the load at x = 112.1 um, and the AO221x1
# then drove the whole width of the spine, 0.357 ns at SS in sign-off.
set eco_split_clearance 3.0
proc eco_split_outside_macros {dx dy x y} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set c $::eco_split_clearance
  for {set round 0} {$round < 8} {incr round} {
    set inside ""
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$x > [$box xMin] / $dbu && $x < [$box xMax] / $dbu
          && $y > [$box yMin] / $dbu && $y < [$box yMax] / $dbu} {
        set inside [list [expr {[$box xMin] / $dbu - $c}] [expr {[$box yMin] / $dbu - $c}] \
          [expr {[$box xMax] / $dbu + $c}] [expr {[$box yMax] / $dbu + $c}]]
        break
      }
    }
    if {$inside eq ""} {
      return [list $x $y]
    }
    lassign $inside x0 y0 x1 y1
    # Where the line from the driver enters the box
    set t 0.0
    if {$x > $dx && $dx <= $x0} {
      set t [expr {max($t, ($x0 - $dx) / ($x - $dx))}]
    } elseif {$x < $dx && $dx >= $x1} {
      set t [expr {max($t, ($x1 - $dx) / ($x - $dx))}]
    }
    if {$y > $dy && $dy <= $y0} {
      set t [expr {max($t, ($y0 - $dy) / ($y - $dy))}]
    } elseif {$y < $dy && $dy >= $y1} {
      set t [expr {max($t, ($y1 - $dy) / ($y - $dy))}]
    }
    set t [expr {max(0.0, $t - 0.01)}]
    set x [expr {$dx + ($x - $dx) * $t}]
    set y [expr {$dy + ($y - $dy) * $t}]
  }
  return [list $x $y]
}

proc eco_split_slew_nets {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [sta::max_slew_check_limit]
  if {$limit <= 0} {
    error "no slew limit found for the slew split"
  }
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set nets [dict create]
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction==input || direction==output"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ([[[$iterm getInst] getMaster] isBlock] && ![$iterm isInputSignal])} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] < $slew} {
      dict set nets [$net getName] $slew
    }
  }
  set split 0
  dict for {name slew} $nets {
    set net [$block findNet $name]
    set driver ""
    set groups [dict create]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } elseif {[$iterm isInputSignal]} {
        set master [[$iterm getInst] getMaster]
        set group [expr {[$master isBlock] && [$master getName] ne $::sram_master ? [[$iterm getInst] getName] : ""}]
        dict lappend groups $group [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
      }
    }
    # Nets driven from a port, or with a port among their loads, are left
    # to the repair.
    if {$driver eq "" || [llength [$net getBTerms]] > 0 || [dict size $groups] == 0} {
      puts [format "slew split: %s (%.1f ps) left, driven or loaded by a port" $name $slew]
      continue
    }
    # Each partition among the loads gets a chain of its own, and the cells
    # one more. With one chain for all loads, the ECO pass of run rc1
    # buffered the sample-bus bits 113 and 78 at the centroid of their two
    # east partitions' pins, 129 um apart, and the buffer then drove 339
    # and 289 um of wire (0.679 ns at u_beam3/smp_data[113], SS).
    set placed {}
    set load_count 0
    dict for {group members} $groups {
      set loads [lmap member $members {sta::find_pin [lindex $member 0]}]
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
      }
      incr load_count [llength $members]
      # The buffer stands at the loads' centroid, or, for one load, at the
      # load. Where the driver stands farther than eco_split_reach from
      # that point, further buffers stand evenly on the way, so that no
      # piece of wire is longer than the reach. For one load that is at
      # least one buffer half way. In run whole-6 the SS pass split
      # u_sequencer.wt_data[179] half way on its 90 um to u_beam2's pin,
      # and its INVx1 driver then drove 44 um at 0.331 ns.
      set tx [expr {$sum_x / [llength $members] / $dbu}]
      set ty [expr {$sum_y / [llength $members] / $dbu}]
      set dx [expr {[lindex $driver 0] / double($dbu)}]
      set dy [expr {[lindex $driver 1] / double($dbu)}]
      set distance [expr {abs($tx - $dx) + abs($ty - $dy)}]
      set pieces [expr {max(1, int(ceil($distance / $::eco_split_reach)))}]
      if {[llength $members] == 1} {
        set pieces [expr {max(2, $pieces)}]
        set first [expr {$pieces - 1}]
      } else {
        set first $pieces
      }
      # From the far end back to the driver: each new buffer takes the
      # previous one's input as its load.
      for {set k $first} {$k >= 1} {incr k -1} {
        set x [expr {$dx + ($tx - $dx) * $k / double($pieces)}]
        set y [expr {$dy + ($ty - $dy) * $k / double($pieces)}]
        lassign [eco_split_outside_macros $dx $dy $x $y] x y
        set existing [lmap iterm [$net getITerms] {$iterm getId}]
        insert_buffer -net $name -load_pins $loads -buffer_cell $::eco_split_buffer \
          -location [list $x $y] -buffer_name slew_split
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [$iterm getId] ni $existing} {
            lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          }
        }
        if {[llength $loads] != 1
            || ![string match slew_split* [get_full_name [get_cells -of_objects [lindex $loads 0]]]]} {
          error "slew split: $name did not gain one new buffer"
        }
        lappend placed [format "(%.2f, %.2f)" $x $y]
      }
    }
    puts [format "slew split: %s (%.1f ps, %d loads in %d groups) buffered at %s" \
      $name $slew $load_count [dict size $groups] [join $placed " "]]
    incr split
  }
  puts "slew split: $split of [dict size $nets] nets over [format %.1f $threshold] ps buffered"
}

# The routing of the changes is shared with the clock ECO (eco_route.tcl).
source flow/ulbf_top/eco_route.tcl
eco_snapshot

# The changes are routed with the capacity that global routing held back,
# without the SRAM pin-edge adjustment: with it, the incremental global
# route of the shift pass at FF in run whole-4 (23 hold buffers) ended with
# congestion (GRT-0116) and stopped the run, after the functional hold and
# SS shift passes had routed with it.
top_route_adjustments
global_route -start_incremental
if {$pass in {hold hold_final shift_ss shift_ff}} {
  repair_timing -hold \
    -hold_margin [expr {$pass in {hold hold_final} ? $eco_hold_margin : $eco_shift_hold_margin}] \
    -max_buffer_percent 10 \
    -max_utilization $repair_max_utilization
} else {
  # The split reads the extraction, which is consistent only before the
  # repair changes nets.
  if {$pass in {electrical electrical2 electrical3}} {
    eco_split_slew_nets $eco_slew_margin
  }
  repair_design -max_utilization $repair_max_utilization \
    -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  # Setup is repaired at the slow corner alone (the first electrical pass
  # runs at FF).
  if {$corners in $setup_corners} {
    repair_timing -setup \
      -setup_margin $eco_setup_margin \
      -max_utilization $repair_max_utilization
  }
}
set changed [eco_unroute_changes]
puts "ECO pass $pass: $changed cells added or changed"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

eco_route $output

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
