# ============================================================================
# setup.tcl -- ulbf_top views, checkpoints and flow-only clocks
# ============================================================================

source flow/common/openroad.tcl

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

proc top_read_macro_lef {} {
  read_lef $::env(TOP_SRAM_LEF)
  read_lef $::env(TOP_BEAM_LEF)
}

# The SRAM has one view, which serves every corner.
proc top_read_liberty {{corners {}}} {
  if {$corners eq ""} {
    set corners $::flow_corners
  }
  flow_read_liberty $corners
  foreach corner $corners {
    read_liberty -corner $corner $::env(TOP_SRAM_LIB)
    read_liberty -corner $corner $::env(TOP_BEAM_LIB_$corner)
  }
}

# ----------------------------------------------------------------------------
# Clock gates held open
# ----------------------------------------------------------------------------

# OpenSTA passes no edge through an ICG whose ENA or SE is a constant 1 (the
# always-open clk_fast gate, and every gate in shift mode), so the flow would
# leave the registers behind it unclocked. Each such gate gets a generated
# clock of its own here, named after its output net, so that placement and
# repair see those paths. Sign-off times them through the gate from the SDC.
set top_flow_clocks {}
proc top_clock_open_gates {} {
  set primary {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      lappend primary $clock
    }
  }
  if {[llength $primary] != 1} {
    error "expected one clock at the pins, found [llength $primary]"
  }
  set source [get_property [lindex $primary 0] sources]

  set defined {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend defined [get_full_name $pin]
    }
  }

  foreach inst [get_cells -filter "ref_name =~ ICG*"] {
    set name   [get_full_name $inst]
    set output [get_pins $name/GCLK]
    if {[get_full_name $output] in $defined} {
      continue
    }
    set held 0
    foreach enable {ENA SE} {
      if {[sta::pin_sim_logic_value [get_pins $name/$enable]] eq "1"} {
        set held 1
      }
    }
    if {!$held} {
      continue
    }
    set clock_name [get_full_name [get_nets -of_objects $output]]
    create_generated_clock -name $clock_name -source $source -divide_by 1 $output
    lappend ::top_flow_clocks $clock_name
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [get_clocks $clock_name]
    }
    lassign [dict get $::flow_clock_uncertainty [get_name [lindex $primary 0]]] setup hold
    set_clock_uncertainty -setup $setup [get_clocks $clock_name]
    set_clock_uncertainty -hold $hold [get_clocks $clock_name]
    puts "flow clock $clock_name at $name/GCLK"
  }
}

# Latest rising arrival at a pin at one corner, in ps
proc top_rise_arrival {pin corner} {
  sta::worst_slack_cmd max
  set latest {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [split [$path tag]] 1] ne $corner} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no clock reaches [get_full_name $pin] at $corner"
  }
  return $latest
}

# A clock defined here starts at its gate's output, without the way from
# the clk_fast pin to the gate. Once the tree is built, that way is given to
# it as source latency: the arrival at the gate's clock pin plus the delay
# of an identical gate whose clock the SDC defines. The late value is the
# slow corner's and the early value the fast corner's, as the timer mixes
# them for the SDC's own generated clocks.
proc top_flow_clock_latency {corners} {
  set reference {}
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    if {[get_name $clock] ni $::top_flow_clocks && [string match */GCLK $source]} {
      set reference [string range $source 0 end-5]
    }
  }
  # In shift mode every gate is held open and none has an SDC clock; the
  # gate delay is then the kit's, as settings.tcl gives it by corner.
  if {$reference eq "" && [llength $::top_flow_clocks] == 0} {
    error "no clock gate with an SDC clock to take the gate delay from"
  }
  foreach name $::top_flow_clocks {
    set clock [get_clocks $name]
    set gate [string range [get_full_name [lindex [get_property $clock sources] 0]] 0 end-5]
    set_clock_latency -source 0 $clock
    set latency {}
    foreach corner [list [lindex $corners 0] [lindex $corners end]] {
      if {$reference ne ""} {
        set delay [expr {[top_rise_arrival [sta::find_pin $reference/GCLK] $corner]
                         - [top_rise_arrival [sta::find_pin $reference/CLK] $corner]}]
      } else {
        set delay [dict get $::flow_open_gate_delay $corner]
      }
      lappend latency [expr {[top_rise_arrival [sta::find_pin $gate/CLK] $corner] + $delay}]
    }
    set_clock_latency -source -late  [lindex $latency 0] $clock
    set_clock_latency -source -early [lindex $latency 1] $clock
    puts [format "flow clock %s source latency %.1f ps late, %.1f ps early" $name {*}$latency]
  }
}

# ----------------------------------------------------------------------------
# Register trees against the partition pins
# ----------------------------------------------------------------------------

# The partition's own insertion behind a clock pin is the mean of the
# view's shortest and longest tree at the slow corner.
proc top_view_insertion {pin_name} {
  set channel [open $::env(TOP_BEAM_LIB_[lindex $::setup_corners 0])]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "the partition view has no pin $pin_name"
  }
  set section [string range $text $start [expr {[string first "pin(" $text [expr {$start + 4}]] - 1}]]
  set values {}
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $kind]
    if {![regexp $pattern $section -> value]} {
      error "the partition view gives no $kind clock tree insertion for $pin_name"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# The lead of a clock's register tree ahead of the partition registers
proc top_register_lead {clock} {
  if {[dict exists $::cts_register_lead $clock]} {
    return [dict get $::cts_register_lead $clock]
  }
  return [dict get $::cts_register_lead default]
}

# Latest arrival over every partition clock pin at one corner
proc top_partition_pin_arrival {corner} {
  set latest {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $::sram_master} {
      continue
    }
    foreach pin_name [dict values $::cts_branch_pins] {
      set arrival [top_rise_arrival [sta::find_pin "[$inst getName]/$pin_name"] $corner]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# Each register tree hangs behind a root buffer named registers_<gate net>,
# with its balance buffers chained between the root and the tree. The gate
# net carries the clock of the same name; the root's tree carries the
# primary clock.
proc top_register_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^registers_(.*?)\d+$} [$inst getName] -> net]} {
      continue
    }
    set clock [expr {[dict exists $::cts_branch_pins $net] ? $net : $::cts_primary_clock}]
    lappend roots [list [$inst getName] $clock [dict get $::cts_branch_pins $clock]]
  }
  if {[llength $roots] == 0} {
    error "no register tree roots found"
  }
  return $roots
}

# The first balance buffer behind a root, or "" when the tree follows it
proc top_first_pad {root} {
  set net [[[[ord::get_db_block] findInst $root] findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match clock_pad* [[$iterm getInst] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Moves each register tree's mean arrival towards the partition registers
# (the latest partition pin plus the view's insertion, less the lead) by taking balance
# buffers out behind its root or putting new ones in. The estimate command
# refreshes the parasitics after each change.
proc top_rebalance_registers {corner step estimate report} {
  # insert_buffer legalizes through the detailed placer, which a session
  # must have run once (it crashed in pointOffMacro otherwise).
  detailed_placement
  set common [top_partition_pin_arrival $corner]
  set channel [open $report w]
  puts $channel [format "%-28s %-16s %10s %10s %10s %8s" root clock "target" "before" "after" "pads"]
  foreach entry [top_register_roots] {
    lassign $entry root clock pin_name
    set target [expr {$common + [top_view_insertion $pin_name] - [top_register_lead $clock]}]
    set before [mean_clock_arrival $clock $corner]
    set change 0
    set removed 0
    while {[mean_clock_arrival $clock $corner] - $target >= $step / 2} {
      set pad [top_first_pad $root]
      if {$pad eq ""} {
        break
      }
      set now [mean_clock_arrival $clock $corner]
      remove_buffers [list $pad]
      {*}$estimate
      incr change -1
      # Without the pad the root can drive a long wire to the tree alone,
      # which made one tree later rather than earlier. The pad then goes
      # back and the tree stays as it was.
      if {[mean_clock_arrival $clock $corner] > $now} {
        set removed -1
        break
      }
    }
    while {$removed < 0 || ($removed == 0 && $target - [mean_clock_arrival $clock $corner] >= $step / 2)} {
      set removed 0
      set net [[[[ord::get_db_block] findInst $root] findITerm Y] getNet]
      # The pad stands beside the root's loads, so that the root keeps
      # driving the long wire from the gate.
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
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set count [llength $loads]
      insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $::cts_balance_cell \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
        -buffer_name clock_pad
      [[[[ord::get_db_block] findInst [top_first_pad $root]] findITerm Y] getNet] setSigType CLOCK
      {*}$estimate
      incr change
      if {$change > $::cts_balance_limit} {
        error "rebalancing $root took more than $::cts_balance_limit buffers"
      }
    }
    puts $channel [format "%-28s %-16s %10.1f %10.1f %10.1f %+8d" $root $clock $target $before \
      [mean_clock_arrival $clock $corner] $change]
  }
  puts $channel ""
  puts $channel [format "%-28s %10.1f" "latest partition pin" $common]
  close $channel
}

# ----------------------------------------------------------------------------
# Global routing capacity
# ----------------------------------------------------------------------------

# The layers' adjustments (route_adjustments), and along each SRAM pin edge
# a strip of route_pin_edge_width in which route_pin_edge_layers keep
# route_pin_edge_adjustment of their capacity back (settings.tcl)
proc top_route_adjustments {{pin_edges 0}} {
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {!$pin_edges} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strips 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set box [$inst getBBox]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "R0"} {
      set x1 [expr {double([$box xMin]) / $dbu}]
      set x0 [expr {$x1 - $::route_pin_edge_width}]
    } else {
      set x0 [expr {double([$box xMax]) / $dbu}]
      set x1 [expr {$x0 + $::route_pin_edge_width}]
    }
    foreach layer $::route_pin_edge_layers {
      set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer \
        -adjustment $::route_pin_edge_adjustment
    }
    incr strips
  }
  if {$strips == 0} {
    error "no SRAM found for the pin-edge routing adjustments"
  }
}

# ----------------------------------------------------------------------------
# Congestion left by a global route
# ----------------------------------------------------------------------------

# The router writes the report only when it ends with congestion (no file
# in runs whole-5 and top-k1, which ended without overflow), and a report
# from an earlier run of the stage is deleted first, so a missing file
# reads as none.
proc top_congestion_entries {report} {
  if {![file exists $report]} {
    return 0
  }
  set entries 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr entries
    }
  }
  close $channel
  return $entries
}

# ----------------------------------------------------------------------------
# Routes left with violations
# ----------------------------------------------------------------------------

# Global routes for the detailed router are made without the SRAM pin-edge
# adjustment. Applied to every net in the detailed-route stage of run
# whole-4, it ended detailed routing at 0 but moved one clk_smp branch
# (clknet_2_1_0_clk_smp) onto a longer path, of 3.5 kOhm to its far leaf
# against 1.2 kOhm in whole-3, and the clk_smp skew came out at 104.6 ps at
# SS against 54.0 ps; applied in the ECO passes, it stopped the run on
# congestion (GRT-0116). Without it, detailed routing left one M4 short at
# the east SRAM column's pin edge in whole-3, and the ECO passes of whole-4
# left a wire of the setup pass (net11696) shorted to SRAM pin wires and
# another net too close to an SRAM's obstruction, all on M4 at that edge
# (x = 108.9 to 109.1 um). So only the nets that the router's report names
# are taken out and routed again with the adjustment: their disconnection
# and reconnection mark them for the incremental global route, which then
# steers them off the strips. Inside the strips the other nets' routes
# already fill the adjusted capacity, so congestion is allowed there; the
# detailed router judges the result. Returns the violations left.
proc top_violation_nets {drc_file} {
  set nets {}
  if {![file exists $drc_file]} {
    return $nets
  }
  set channel [open $drc_file]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        set name [string range $source 4 end]
        if {$name ni $nets} {
          lappend nets $name
        }
      }
    }
  }
  close $channel
  return $nets
}

proc top_reroute_violations {drc_file rounds iterations} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set names [top_violation_nets $drc_file]
    if {![llength $names]} {
      return 0
    }
    top_route_adjustments 1
    global_route -start_incremental
    set taken {}
    foreach name $names {
      # The report escapes brackets as the database may or may not.
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL" || [$net isSpecial]} {
        error "reroute: no signal net $name in the database"
      }
      set iterms [$net getITerms]
      if {![llength $iterms]} {
        puts "reroute: $name has no instance pin, left"
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set iterm [lindex $iterms 0]
      $iterm disconnect
      $iterm connect $net
      lappend taken $name
    }
    global_route -end_incremental -allow_congestion \
      -congestion_report_file [file rootname $drc_file]_reroute${round}_congestion.rpt
    puts "reroute round $round: [llength $taken] nets taken out ([join $taken {, }])"
    file delete -force $drc_file
    detailed_route \
      -droute_end_iter $iterations \
      -output_drc $drc_file \
      -verbose 1
  }
  return [llength [top_violation_nets $drc_file]]
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc top_open {odb {corners {}}} {
  read_db $odb
  top_read_liberty $corners
  set_dont_use [join $::kit_dont_use]
  flow_read_sdc $::sdc_func
  top_clock_open_gates
  flow_set_rc
}
