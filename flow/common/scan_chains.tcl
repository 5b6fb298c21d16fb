# ============================================================================
# scan_chains.tcl -- scan chains stitched by location
# ============================================================================

source flow/common/openroad.tcl

flow_open $build/placed.odb $timing_corners

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# A domain is the clock gate or port at the root of a flop's clock net,
# with the parity of the inverters on the way. Buffers are passed.
proc clock_root {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list [$driver getName] $inverted]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  lappend flops $inst
}

set domains [dict create]
foreach inst $flops {
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $domain $inst
}

# Clock port behind a domain's gate, for the reports
proc domain_label {domain} {
  lassign $domain root inverted
  set label $root
  set gate [$::block findInst $root]
  if {$gate ne "NULL" && [$gate findITerm CLK] ne "NULL"} {
    set net [[$gate findITerm CLK] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      set label [[lindex [$net getBTerms] 0] getName]
    }
  }
  return [expr {$inverted ? "$label~" : $label}]
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each domain is walked in bands, west to east in one band and back in the
# next. Domains follow one another from the northmost mean, every second one
# walked from the south, so that a chain changes domain only where the walk
# does and the step between domains stays short.
set core     [$block getCoreArea]
set top_y    [$core yMax]
set band     [expr {round($scan_band_height * $dbu)}]

proc walk_key {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {($::top_y - $y) / $::band}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

set ranked {}
dict for {domain members} $domains {
  set sum 0.0
  foreach inst $members {
    set sum [expr {$sum + [[$inst getBBox] yMin]}]
  }
  lappend ranked [list [expr {-$sum / [llength $members]}] $domain]
}

set order {}
set northward 0
foreach entry [lsort -real -index 0 $ranked] {
  set domain [lindex $entry 1]
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lassign [walk_key $inst] row x
    lappend keyed [list $row $x [$inst getName] $inst]
  }
  set walk [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  if {$northward} {
    set walk [lreverse $walk]
  }
  foreach item $walk {
    lappend order [lindex $item 3]
    set domain_of([lindex $item 3]) $domain
  }
  set northward [expr {!$northward}]
}

# ----------------------------------------------------------------------------
# Chains of equal length
# ----------------------------------------------------------------------------

set count [llength $order]
set chains {}
set start 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set length [expr {$count / $scan_chain_count + ($k < $count % $scan_chain_count)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# A synchronizer's first stage must feed its second stage alone, and the
# last flop of a chain also drives scan_out. Such a flop therefore trades
# places with an earlier flop of its domain.
proc sync_first_stage {inst} {
  foreach pattern $::scan_sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set fixed {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  if {[sync_first_stage [lindex $chain $last]]} {
    set tail [lindex $chain $last]
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      set other [lindex $chain $i]
      if {![sync_first_stage $other] && $domain_of($other) eq $domain_of($tail)} {
        set chain [lreplace $chain $i $i $tail]
        set chain [lreplace $chain $last $last $other]
        break
      }
    }
    if {[sync_first_stage [lindex $chain $last]]} {
      error "scan chain [llength $fixed] can only end on a synchronizer's first stage"
    }
  }
  lappend fixed $chain
}
set chains $fixed

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster $kit_port_buffer]
set lockup_master [$db findMaster $scan_lockup_cell]
set report [open $build/scan_chains.txt w]
puts $report "# Every flop inverts from SI to QN, and a lockup latch passes its data unchanged."
puts $report [format "%-6s %6s  %-8s %-28s %-10s %s" chain index kind cell clock instance]

set lockups 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set chain [lindex $chains $k]

  # Input port buffer
  set port [$block findBTerm "scan_in\[$k\]"]
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block $buffer_master input_scan_in_$k]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block scan_in_${k}_buffered]
  [$buffer findITerm Y] connect $net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  place_at $buffer [expr {[$core xMax] - [$buffer_master getWidth]}] [$pin_box yMin]

  set index 0
  set previous ""
  foreach inst $chain {
    if {$previous ne "" && $domain_of($inst) ne $domain_of($previous)} {
      # Lockup latch, open while the launching clock is low, so the next
      # domain captures half a cycle later whatever the skew between trees
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${lockups}_q]
      [$latch findITerm Q] connect $net
      place_at $latch {*}[$previous getLocation]
      puts $report [format "%-6d %6s  %-8s %-28s %-10s %s" $k - lockup \
        $scan_lockup_cell [domain_label $domain_of($previous)] [$latch getName]]
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst QN]
    puts $report [format "%-6d %6d  %-8s %-28s %-10s %s" $k $index flop \
      [[$inst getMaster] getName] [domain_label $domain_of($inst)] [string map {\\ {}} [$inst getName]]]
    set previous $inst
    incr index
  }

  # Output port buffer, in place of the tie that the RTL leaves there. It
  # stands next to the last flop, so that the wire to the pin does not load
  # that flop's functional paths.
  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL"} {
    error "scan_out\[$k\] is not driven by a buffer"
  }
  set old_net [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  $driver swapMaster $buffer_master
  place_at $driver {*}[$previous getLocation]

  # A second buffer beside the pin drives the port. With the buffer beside
  # the last flop alone, that buffer drove 57 to 77 um of wire to the pin
  # (run whole-10), which the timing model's output transition leaves out:
  # at the top, sign-off on the views read 0.236 ns at wire1005/A, a
  # buffer that a partition scan output drives, and flat timing 0.435 ns.
  # Driven from beside the pin, the port's transition is the model's.
  set port [$block findBTerm "scan_out\[$k\]"]
  set pin_buffer [odb::dbInst_create $block $buffer_master output_scan_out_$k]
  set inner_net [odb::dbNet_create $block scan_out_${k}_inner]
  [$driver findITerm Y] disconnect
  [$driver findITerm Y] connect $inner_net
  [$pin_buffer findITerm A] connect $inner_net
  [$pin_buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  place_at $pin_buffer [expr {[$core xMax] - [$buffer_master getWidth]}] [$pin_box yMin]
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
}
close $report

# ----------------------------------------------------------------------------
# Legalization and reports
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report_timing $build/reports/stitched_timing.txt $timing_corners

set channel [open $build/reports/scan_chains.txt w]
puts $channel [format "%-24s %d" "scan flops" $count]
puts $channel [format "%-24s %d" "lockup latches" $lockups]
dict for {domain members} $domains {
  puts $channel [format "%-24s %d" "flops on [domain_label $domain]" [llength $members]]
}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  puts $channel [format "%-24s %d" "chain $k length" [llength [lindex $chains $k]]]
}
close $channel

flow_save stitched
