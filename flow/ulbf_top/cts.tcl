# ============================================================================
# cts.tcl -- ulbf_top clock trees, partition clock pins and repair
# ============================================================================

source flow/ulbf_top/setup.tcl

top_open $build/stitched.odb $setup_corners
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set balance_corner [lindex $setup_corners 0]

# Instance names keep their escapes in the database, so pins are found by
# their exact path rather than by pattern. Pins are connected through the
# timer's commands, since a change made in the database alone leaves the
# parasitics estimate inconsistent (EST-0104).
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# insert_buffer appends a number to the name that it is given, so the new
# buffer is found as the driver of one of its loads.
proc buffer_before {pin} {
  return [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}


# ----------------------------------------------------------------------------
# Macro clock pins off their nets
# ----------------------------------------------------------------------------

# The tree builder gives the SRAMs and the partitions a macro tree of their
# own, which it does not balance against the registers. Their clock pins
# are taken off the nets here and joined again once the register trees
# stand.
set partition_pins [dict create]
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp -nocase {^clk} [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$master getName] eq $sram_master} {
      lappend sram_pins [list $iterm [$net getName]]
    } else {
      dict lappend partition_pins [$net getName] $iterm
    }
    disconnect_pin [$net getName] [sta_pin $iterm]
  }
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The builder moves the clock gates and the test clock mux towards their
# sinks, into the middle of the spine, so they are held at the south end
# next to the clock pins while it runs.
set held {}
foreach inst [$block getInsts] {
  foreach pattern $cts_held_cells {
    if {[string match $pattern [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
      break
    }
  }
}

# The builder's dummy loads are RVT inverters, and clock cells must be LVT
# or SLVT. The non-default rules of the root nets stop repair_timing later
# (ODB-0445).
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load \
  {*}$cts_tree_options

foreach inst $held {
  $inst setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree nets across the spine
# ----------------------------------------------------------------------------

# A net of the register trees whose loads span more than cts_branch_span
# (um, half perimeter) and stand on both sides of the SRAM spine gets one
# buffer at the centroid of the loads on the far side from its driver,
# which then drives them alone. In run whole-7 clknet_2_1_0_clk_smp, a
# BUFx12 in the west channel driving one leaf buffer beside it, one at the
# south end of the spine and seven along the east channel (169 um), routed
# round the south end and up the east channel (52 fF, extracted), and
# sign-off read the slew of its northern leaves at up to 0.415 ns at SS
# against 0.32 ns. The next longest such net (clknet_2_3_0_clk_smp,
# 145 um, 38.6 fF) met the limit. A net with fewer than
# cts_branch_far_loads loads across the spine is left: the builder's
# clknet_1_1_0_clk_fast_gated (191 um, two loads across) met the limit in
# whole-7, and a buffer there would add a stage to the fastest clock.
set spine_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend spine_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
if {[llength $spine_x] == 0} {
  error "no SRAM found for the spine's centre line"
}
set spine_x [expr {([tcl::mathfunc::min {*}$spine_x] + [tcl::mathfunc::max {*}$spine_x]) / 2.0}]
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $cts_branch_span} {
    lappend split_nets [list [$net getName] $span]
  }
}
set branch_buffers 0
foreach entry $split_nets {
  lassign $entry name span
  set net [$block findNet $name]
  set driver [net_driver $net]
  set side [expr {[lindex [iterm_xy $driver] 0] < $spine_x ? -1 : 1}]
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    if {($x < $spine_x ? -1 : 1) != $side} {
      lappend far [sta_pin $iterm]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far] < $cts_branch_far_loads} {
    puts [format "tree net %s: %.1f um, %d loads across the spine, left" $name $span [llength $far]]
    continue
  }
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]
  insert_buffer -net $name -load_pins $far -buffer_cell $cts_branch_buffer \
    -location [list $x $y] -buffer_name clock_branch
  set new_net [[[buffer_before [lindex $far 0]] findITerm Y] getNet]
  $new_net setSigType CLOCK
  incr branch_buffers
  puts [format "tree net %s: %.1f um, %d loads across the spine behind a buffer at (%.2f, %.2f)" \
    $name $span [llength $far] $x $y]
}
puts "tree nets across the spine buffered: $branch_buffers"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Remote clock sinks
# ----------------------------------------------------------------------------

# A register clock pin far from the tree buffer that drives it gets a
# chain of buffers of its own, evenly along the wire, so that no piece of
# the wire is longer than cts_leaf_reach and slows the edge past the clock
# slew limit.
set leaf_buffers 0
set remote {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [iterm_xy $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [iterm_xy $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $cts_leaf_reach} {
      lappend remote [list [$net getName] $iterm $driver_x $driver_y $x $y]
    }
  }
}
foreach entry $remote {
  lassign $entry net_name iterm driver_x driver_y x y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set pieces [expr {int(ceil($distance / $cts_leaf_reach))}]
  # Each buffer goes in beside the sink, behind the one before it, from
  # the driver's end of the wire to the sink's.
  set net $net_name
  for {set k 1} {$k < $pieces} {incr k} {
    set fraction [expr {double($k) / $pieces}]
    insert_buffer -net $net -load_pins [list [sta_pin $iterm]] -buffer_cell $cts_leaf_buffer \
      -location [list [expr {$driver_x + ($x - $driver_x) * $fraction}] \
                      [expr {$driver_y + ($y - $driver_y) * $fraction}]] \
      -buffer_name clock_leaf
    set net [[[buffer_before [sta_pin $iterm]] findITerm Y] getNet]
    $net setSigType CLOCK
    set net [$net getName]
    incr leaf_buffers
  }
  puts [format "remote clock sink %s/CLK: %.1f um from its tree buffer, %d buffers" \
    [[$iterm getInst] getName] $distance [expr {$pieces - 1}]]
}
puts "remote clock sinks buffered: $leaf_buffers"
estimate_parasitics -placement

# A register root beside its gate drives a long wire to the tree's first
# buffer at the middle of the registers, and that wire's delay moved with
# the routes: registers_clk_smp to clkbuf_0_clk_smp took 70 ps on the
# global routes of run whole-2 and 100 ps once extracted, and 144 ps on the
# global routes of a test of the same inputs. Repeaters every
# cts_root_reach of the wire make it shorter pieces, whose delay depends
# less on the layer and the path that the router takes.
proc repeat_root {name} {
  set root [[ord::get_db_block] findInst $name]
  set net [[$root findITerm Y] getNet]
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [sta_pin $iterm]
      lassign [iterm_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  lassign [iterm_xy [$root findITerm Y]] root_x root_y
  set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
  set pieces [expr {int(ceil($distance / $::cts_root_reach))}]
  for {set k 1} {$k < $pieces} {incr k} {
    set fraction [expr {double($k) / $pieces}]
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $::cts_trunk_buffer \
      -location [list [expr {$root_x + ($x - $root_x) * $fraction}] \
                      [expr {$root_y + ($y - $root_y) * $fraction}]] \
      -buffer_name clock_repeater
    set net [[[buffer_before [lindex $loads 0]] findITerm Y] getNet]
    $net setSigType CLOCK
  }
  puts [format "register root %s: %.1f um to its tree, %d repeaters" $name $distance [expr {$pieces - 1}]]
}

# ----------------------------------------------------------------------------
# Partition clock trunks
# ----------------------------------------------------------------------------

# Each gate drives its four partition pins through a trunk of its own: a
# root beside the gate and one branch buffer in each side channel, halfway
# between the north and south pins, so that the four paths match. The
# register tree gets a root beside the gate too, so that every gate drives
# the same two local loads whatever is added behind them.
set centre_x [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]
set trunk_roots    [dict create]
set register_roots [dict create]
foreach gate_net [dict keys $partition_pins] {
  set net  [$block findNet $gate_net]
  set pins [dict get $partition_pins $gate_net]
  lassign [iterm_xy [net_driver $net]] gate_x gate_y

  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [sta_pin $iterm]
    }
  }
  insert_buffer -net $gate_net -load_pins $loads -buffer_cell $cts_trunk_buffer \
    -location [list $gate_x $gate_y] -buffer_name registers_$gate_net
  set root [buffer_before [lindex $loads 0]]
  dict set register_roots $gate_net [$root getName]
  [[$root findITerm Y] getNet] setSigType CLOCK
  repeat_root [$root getName]

  foreach iterm $pins {
    connect_pin $gate_net [sta_pin $iterm]
  }
  estimate_parasitics -placement

  insert_buffer -net $gate_net -load_pins [lmap iterm $pins {sta_pin $iterm}] \
    -buffer_cell $cts_trunk_buffer -location [list $gate_x $gate_y] -buffer_name trunk_$gate_net
  set root [buffer_before [sta_pin [lindex $pins 0]]]
  dict set trunk_roots $gate_net [$root getName]
  set trunk_net [[$root findITerm Y] getNet]
  $trunk_net setSigType CLOCK

  foreach side {west east} {
    set side_pins {}
    set sum_y 0.0
    foreach iterm $pins {
      lassign [iterm_xy $iterm] x y
      if {($x < $centre_x) == ($side eq "west")} {
        lappend side_pins $iterm
        set sum_y [expr {$sum_y + $y}]
        set edge_x $x
      }
    }
    set x [expr {$side eq "west" ? $edge_x + $trunk_inset : $edge_x - $trunk_inset}]
    insert_buffer -net [$trunk_net getName] -load_pins [lmap iterm $side_pins {sta_pin $iterm}] \
      -buffer_cell $cts_trunk_buffer -location [list $x [expr {$sum_y / [llength $side_pins]}]] \
      -buffer_name trunk_${gate_net}_$side
    set side_net [[lindex $side_pins 0] getNet]
    $side_net setSigType CLOCK

    # The global router keeps a clock net on the clock layers only when no
    # register clock pin hangs on it, and a partition clock pin counts as
    # one. Wired straight to the pins, each side branch (about 135 um) was
    # routed on the signal layers: in run whole-10 the west clk_fast and
    # clk_smp branches ran 129 of their 134 and 135 um on M5, the others
    # on M3 to M7 in varying shares, and in test t29 the west clk_smp and
    # clk_half branches took 208 and 195 um round the buffers in the
    # channel. A buffer beside each pin, the same cell at the same offset
    # for every pin, leaves the branch with buffer inputs only, so that it
    # stays on M6 and M7 above the channel, and each pin's own wire a few
    # microns long.
    foreach iterm $side_pins {
      lassign [iterm_xy $iterm] pin_x pin_y
      set x [expr {$side eq "west" ? $pin_x + $trunk_inset : $pin_x - $trunk_inset}]
      insert_buffer -net [$side_net getName] -load_pins [list [sta_pin $iterm]] \
        -buffer_cell $cts_trunk_buffer -location [list $x $pin_y] \
        -buffer_name trunk_${gate_net}_pin
      [$iterm getNet] setSigType CLOCK
    }
  }
}

# Root registers (phase counter, sysref aligner, root reset synchronizers,
# divider clear) feed the gated domains. Left at the root's early arrival, each of their
# paths into a gated register would need some 300 ps of hold delay, so their
# tree gets a root beside the test clock mux and is later delayed to the
# gated registers like the others.
proc subtree_has_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[string match BUF* $master] && [subtree_has_gate [[[$iterm getInst] findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

set gate_clock_pin [[[net_driver [$block findNet [lindex [dict keys $partition_pins] 0]]] getInst] findITerm CLK]
set root_net [$gate_clock_pin getNet]
while {[string match BUF* [[[[net_driver $root_net] getInst] getMaster] getName]]} {
  set root_net [[[[net_driver $root_net] getInst] findITerm A] getNet]
}
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match BUF* [[$inst getMaster] getName]] && [subtree_has_gate [[$inst findITerm Y] getNet]]} {
    continue
  }
  lappend loads [sta_pin $iterm]
}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    set root_clock [get_name $clock]
  }
}
insert_buffer -net [$root_net getName] -load_pins $loads -buffer_cell $cts_trunk_buffer \
  -location [iterm_xy [net_driver $root_net]] -buffer_name registers_root
set root_registers [buffer_before [lindex $loads 0]]
[[$root_registers findITerm Y] getNet] setSigType CLOCK
repeat_root [$root_registers getName]

estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
top_flow_clock_latency $setup_corners

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set gate_clock [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set gate_clock [get_full_name $source] [get_name $clock]
  }
}

set branches [dict create]
dict for {gate_net pins} $partition_pins {
  set driver [net_driver [$block findNet $gate_net]]
  set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  dict set branches $gate_net clock [dict get $gate_clock $source]
  dict set branches $gate_net insertion [top_view_insertion [[[lindex $pins 0] getMTerm] getName]]
}

# Arrivals from the clk_fast pin: at a partition pin, and the mean over a
# clock's own registers
proc pin_latency {iterm gate_net corner} {
  return [top_rise_arrival [sta_pin $iterm] $corner]
}

proc register_latency {clock corner} {
  return [mean_clock_arrival $clock $corner]
}

proc pin_arrivals {} {
  set arrivals [dict create]
  dict for {gate_net pins} $::partition_pins {
    foreach iterm $pins {
      dict set arrivals $iterm [pin_latency $iterm $gate_net $::balance_corner]
    }
  }
  return $arrivals
}

# The register trees are balanced to the latest partition pin.
set arrivals [pin_arrivals]
set common [tcl::mathfunc::max {*}[dict values $arrivals]]

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set pads 0
proc pad {net load_pins location} {
  if {$::pads >= $::cts_balance_limit} {
    error "balancing the clocks took more than $::cts_balance_limit buffers"
  }
  insert_buffer -net $net -load_pins $load_pins -buffer_cell $::cts_balance_cell \
    -location $location -buffer_name clock_pad
  set buffer [buffer_before [lindex $load_pins 0]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  incr ::pads
  estimate_parasitics -placement
  return [$buffer getName]
}

# Pads go behind the roots, so the gates keep their loads.
proc root_loads {name} {
  set loads {}
  set net [[[ord::get_db_block] findInst $name] findITerm Y]
  foreach iterm [[$net getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [sta_pin $iterm]
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM joins the register tree some levels above its leaves, at the
# nearest buffer, through a buffer of its own beside its clock pin, so that
# it does not load the branch that it hangs on. One level up, the SRAMs of
# run top-r6 were clocked 55 to 100 ps after the registers at SS, and their
# inputs' hold took 2,683 repair buffers (worst -77 ps at FF), which then
# crowded detailed routing. Two levels up they are clocked about with the
# registers. The SRAMs join before the trees are balanced, since their load
# makes the clk_half tree later.
proc tree_leaves {net skip} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [$inst getName] eq $skip} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $sram_pins {
  lassign $entry iterm gate_net
  lassign [iterm_xy $iterm] pin_x pin_y
  set skip [expr {[dict exists $trunk_roots $gate_net] ? [dict get $trunk_roots $gate_net] : ""}]
  set best {}
  set parents {}
  foreach leaf [tree_leaves [$block findNet $gate_net] $skip] {
    set parent $leaf
    for {set level 0} {$level < $cts_sram_levels} {incr level} {
      set driver [[net_driver $parent] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set parent [[$driver findITerm A] getNet]
    }
    if {$parent ni $parents} {
      lappend parents $parent
    }
  }
  foreach net $parents {
    lassign [iterm_xy [net_driver $net]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $gate_net for [[$iterm getInst] getName]"
  }
  connect_pin [sta::find_net [$best getName]] [sta_pin $iterm]
  estimate_parasitics -placement
  # The SRAM's clock pin loads about 24 fF: in run whole-2 the BUFx4 beside
  # it took 119 ps at SS, and the wire of up to 120 um from the branch
  # buffer to it loaded that buffer's net (clkbuf_3_4_0_clk_half, 49 fF),
  # which made the branch's registers late too. A strong buffer beside the
  # pin drives the pin, and another beside the branch buffer drives the
  # wire, so that the branch sees one input.
  insert_buffer -net [$best getName] -load_pins [list [sta_pin $iterm]] -buffer_cell $cts_sram_buffer \
    -location [list $pin_x $pin_y] -buffer_name clock_sram
  set near [buffer_before [sta_pin $iterm]]
  [[$near findITerm Y] getNet] setSigType CLOCK
  lassign [iterm_xy [net_driver $best]] driver_x driver_y
  if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $cts_leaf_reach} {
    insert_buffer -net [$best getName] -load_pins [list [sta_pin [$near findITerm A]]] \
      -buffer_cell $cts_sram_buffer -location [list $driver_x $driver_y] -buffer_name clock_sram
    [[[buffer_before [sta_pin [$near findITerm A]]] findITerm Y] getNet] setSigType CLOCK
  }
  estimate_parasitics -placement
}
estimate_parasitics -placement

# The three trunks are built alike and are delayed alike: a pin is never
# padded alone. A buffer that evens out one pin on placement estimates at
# the slow corner leaves it apart once routed: in run top-r3 one BUFx4
# behind each east clk_half pin brought those two pins about 35 ps after
# the other clocks at SS. When a register tree cannot come down to the
# partition registers less the lead, every trunk gets the same number of
# buffers behind its root, so that the top's registers stay ahead of the
# partition's. Without them, in run top-r4, the clk_half tree stood 25 ps
# past its target and hold repair took 1,643 buffers instead of 425.
set step $cts_balance_step
set trunk_step $cts_trunk_pad_step
set need 0.0
dict for {gate_net branch} $branches {
  set registers [register_latency [dict get $branch clock] $balance_corner]
  set late [expr {$registers + [top_register_lead [dict get $branch clock]] - [dict get $branch insertion] - $common}]
  puts [format "register tree %s: %.1f ps, %.1f ps past the partition registers less the lead" \
    [dict get $branch clock] $registers $late]
  set need [expr {max($need, $late)}]
}
set trunk_pads [expr {max(0, int(round($need / $trunk_step)))}]
dict for {gate_net root} $trunk_roots {
  set location [iterm_xy [net_driver [$block findNet $gate_net]]]
  for {set k 0} {$k < $trunk_pads} {incr k} {
    set net [[[$block findInst $root] findITerm Y] getNet]
    set loads [root_loads $root]
    insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $cts_trunk_buffer \
      -location $location -buffer_name trunk_pad
    [[[buffer_before [lindex $loads 0]] findITerm Y] getNet] setSigType CLOCK
  }
}
estimate_parasitics -placement
set arrivals [pin_arrivals]
set common [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "trunk pads: %d on each trunk for %.1f ps, common pin arrival %.1f ps" \
  $trunk_pads $need $common]

# Register trees are delayed between the gate and the tree's root until
# their mean arrival meets the partition registers behind the pins. A pad
# stands beside the tree's first buffer, so that the root keeps driving the
# long wire from the gate. Beside the gate, in run top-r4, one BUFx4 drove
# that wire and added 49 ps to the clk_half tree instead of 20.
proc load_location {name} {
  set sum_x 0.0
  set sum_y 0.0
  set loads [root_loads $name]
  foreach pin $loads {
    lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

dict for {gate_net branch} $branches {
  set clock  [dict get $branch clock]
  set target [expr {$common + [dict get $branch insertion] - [top_register_lead $clock]}]
  set root [dict get $register_roots $gate_net]
  while {$target - [register_latency $clock $balance_corner] >= $step / 2} {
    set net [[[$block findInst $root] findITerm Y] getNet]
    pad [$net getName] [root_loads $root] [load_location $root]
  }
}

dict for {gate_net pins} $partition_pins {
  if {[[[lindex $pins 0] getMTerm] getName] eq $root_clock} {
    set target [expr {$common + [dict get $branches $gate_net insertion] - [top_register_lead $root_clock]}]
  }
}
while {$target - [register_latency $root_clock $balance_corner] >= $step / 2} {
  set net [[$root_registers findITerm Y] getNet]
  pad [$net getName] [root_loads [$root_registers getName]] [load_location [$root_registers getName]]
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Skew trim
# ----------------------------------------------------------------------------

# The tree builder leaves the top's register trees wide: in run whole-2, at
# SS on placement estimates, clk_half's top sinks ran from 382 to 470 ps and
# clk_fast_gated's from 363 to 449 ps, which the routes widened to 104.6 and
# 101.1 ps of skew against 100 ps. The late ones hung below a branch buffer
# that drove a long, heavy net (clkbuf_3_4_0_clk_half, 12 loads, 49 fF), or
# at the end of a remote-sink chain, or below an SRAM's pad. So each tree
# of a trimmed clock is trimmed by measurement, around the median arrival
# of its registers:
# - A late sink's node (the head of the single-load chain that it hangs on,
#   or else the buffer that drives its net) is tried on every other net of
#   the tree whose driver stands near it and outside its own subtree, and
#   stays on the net that brings it nearest the median.
# - A leaf whose sinks are all early gets a pad ahead of its sinks.
proc tree_nets {root_name} {
  set nets {}
  set queue [list [[[[ord::get_db_block] findInst $root_name] findITerm Y] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match -nocase clk [[$iterm getMTerm] getName]] && ![string match DLL* $master]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc tree_arrivals {root_name} {
  set arrivals {}
  foreach net [tree_nets $root_name] {
    foreach sink [net_sinks $net] {
      lappend arrivals [list $sink [top_rise_arrival [sta_pin $sink] $::balance_corner]]
    }
  }
  return $arrivals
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

# The buffer that a late sink is moved by: the head of the single-load
# chain that ends at it, or the buffer that drives its net
proc sink_node {sink root_name} {
  set net [$sink getNet]
  set node [[net_driver $net] getInst]
  while {[load_count $net] == 1} {
    set driver [[net_driver $net] getInst]
    if {![string match BUF* [[$driver getMaster] getName]] || [$driver getName] eq $root_name} {
      break
    }
    set node $driver
    set net [[$driver findITerm A] getNet]
  }
  return $node
}

proc subtree_insts {inst} {
  set found [dict create [$inst getName] 1]
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$load getMaster] getName]]} {
        dict set found [$load getName] 1
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc node_arrival {node} {
  return [top_rise_arrival [sta_pin [$node findITerm Y]] $::balance_corner]
}

proc move_input {node net} {
  set input [$node findITerm A]
  disconnect_pin [[$input getNet] getName] [sta_pin $input]
  connect_pin [$net getName] [sta_pin $input]
  estimate_parasitics -placement
}

set trim_moves 0
set trim_pads 0
set trim_report {}
dict for {gate_net branch} $branches {
  set clock [dict get $branch clock]
  if {$clock ni $cts_trim_clocks} {
    continue
  }
  set root [dict get $register_roots $gate_net]
  set arrivals [tree_arrivals $root]
  set times [lsort -real [lmap entry $arrivals {lindex $entry 1}]]
  set median [lindex $times [expr {[llength $times] / 2}]]
  set early [expr {$median - $cts_trim_window}]
  set late  [expr {$median + $cts_trim_window}]
  set before [list [lindex $times 0] [lindex $times end]]

  # Late sinks: move their nodes, the latest first
  set tried [dict create]
  foreach entry [lsort -real -decreasing -index 1 $arrivals] {
    lassign $entry sink time
    if {$time <= $late} {
      break
    }
    set node [sink_node $sink $root]
    if {[dict exists $tried [$node getName]] || [$node getName] eq $root} {
      continue
    }
    dict set tried [$node getName] 1
    set time [top_rise_arrival [sta_pin $sink] $balance_corner]
    if {$time <= $late} {
      continue
    }
    set home [[$node findITerm A] getNet]
    set own [subtree_insts $node]
    lassign [iterm_xy [$node findITerm A]] node_x node_y
    # What the node's output must lose for the sink to stand at the median
    set offset [expr {$time - [node_arrival $node]}]
    set best $home
    set best_error [expr {abs($time - $median)}]
    set candidates 0
    foreach net [tree_nets $root] {
      if {$net eq $home} {
        continue
      }
      set driver [[net_driver $net] getInst]
      if {[dict exists $own [$driver getName]]} {
        continue
      }
      lassign [iterm_xy [net_driver $net]] x y
      if {abs($x - $node_x) + abs($y - $node_y) > $cts_trim_reach} {
        continue
      }
      incr candidates
      move_input $node $net
      set error [expr {abs([node_arrival $node] + $offset - $median)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    move_input $node $best
    puts [format "trim %s: %s (for %s/%s at %.1f ps) tried %d nets within %.0f um" $clock [$node getName] \
      [[$sink getInst] getName] [[$sink getMTerm] getName] $time $candidates $cts_trim_reach]
    if {$best ne $home} {
      incr trim_moves
      puts [format "trim %s: %s from %s to %s, %s/%s %.1f -> %.1f ps" $clock [$node getName] \
        [$home getName] [$best getName] [[$sink getInst] getName] [[$sink getMTerm] getName] $time \
        [top_rise_arrival [sta_pin $sink] $balance_corner]]
    }
  }

  # Early leaves: a pad ahead of the sinks of a net whose sinks are all early
  for {set round 0} {$round < $cts_trim_rounds} {incr round} {
    set padded 0
    foreach net [tree_nets $root] {
      set sinks [net_sinks $net]
      if {[llength $sinks] == 0} {
        continue
      }
      set latest [tcl::mathfunc::max {*}[lmap sink $sinks {top_rise_arrival [sta_pin $sink] $balance_corner}]]
      if {$latest >= $early} {
        continue
      }
      # The pad takes the sinks alone: a chain or a pad that hangs on the
      # same net keeps its arrival.
      set loads {}
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $sinks {
        lappend loads [sta_pin $iterm]
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      pad [$net getName] $loads [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
      incr padded
      incr trim_pads
    }
    if {$padded == 0} {
      break
    }
  }

  set times [lsort -real [lmap entry [tree_arrivals $root] {lindex $entry 1}]]
  set line [format "trim %-14s median %.1f, window %.1f..%.1f ps: sinks %.1f..%.1f before, %.1f..%.1f after" \
    $clock $median $early $late {*}$before [lindex $times 0] [lindex $times end]]
  puts $line
  lappend trim_report $line
}
puts "trim: $trim_moves moves, $trim_pads pads"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

set channel [open $build/reports/cts_clocks.txt w]
puts $channel [format "%-10s %8s %10s %10s %10s" clock corner "pins (ps)" "view (ps)" "regs (ps)"]
foreach corner $setup_corners {
  dict for {gate_net branch} $branches {
    set pins [lmap iterm [dict get $partition_pins $gate_net] {pin_latency $iterm $gate_net $corner}]
    puts $channel [format "%-10s %8s %4.0f..%4.0f %10.1f %10.1f" [dict get $branch clock] $corner \
      [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [dict get $branch insertion] \
      [register_latency [dict get $branch clock] $corner]]
  }
}
puts $channel ""
puts $channel [format "%-32s %10s" "pin" "SS (ps)"]
dict for {gate_net pins} $partition_pins {
  foreach iterm $pins {
    puts $channel [format "%-32s %10.1f" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [pin_latency $iterm $gate_net $balance_corner]]
  }
}
foreach entry $sram_pins {
  set iterm [lindex $entry 0]
  puts $channel [format "%-32s %10.1f" "[[$iterm getInst] getName]/clk" \
    [top_rise_arrival [sta_pin $iterm] $balance_corner]]
}
puts $channel ""
puts $channel [format "%-32s %10d" "common pin arrival target" [expr {round($common)}]]
puts $channel [format "%-32s %10d" "trunk buffers on each trunk" $trunk_pads]
puts $channel [format "%-32s %10d" "balance buffers" $pads]
puts $channel [format "%-32s %10d" "remote sink buffers" $leaf_buffers]
puts $channel [format "%-32s %10d" "trim moves" $trim_moves]
puts $channel [format "%-32s %10d" "trim pads" $trim_pads]
foreach line $trim_report {
  puts $channel $line
}
close $channel

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only now.
set ::clock_tree_built 1
flow_read_sdc $sdc_func
top_clock_open_gates
estimate_parasitics -placement
top_flow_clock_latency $setup_corners

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -max_utilization $repair_max_utilization

repair_timing -setup \
  -setup_margin $repair_setup_margin \
  -max_utilization $repair_max_utilization

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

flow_report_timing $build/reports/cts_timing.txt $setup_corners
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $build/reports/cts_paths.txt
file delete $build/reports/cts_skew.txt
foreach corner $setup_corners {
  report_clock_skew -scenes $corner -digits 1 >> $build/reports/cts_skew.txt
}
flow_report_cells $build/reports/cts_cells.txt

flow_save cts
