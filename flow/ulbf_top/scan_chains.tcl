# ============================================================================
# scan_chains.tcl -- ulbf_top scan chains stitched by location
# ============================================================================

source flow/ulbf_top/setup.tcl
source flow/ulbf_top/scan_settings.tcl

top_open $build/placed.odb $timing_corners

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Clock domain of each register
# ----------------------------------------------------------------------------

# The root of a clock net is the first driver that is not a buffer or an
# inverter. Every root must be one of the known gates or the test clock mux.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "[plain_name $inst] has no clock"
  }
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "the clock of [plain_name $inst] comes from a port, not from a clock gate"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      break
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  set root [plain_name $driver]
  if {![dict exists $::scan_domains $root] || $inverted} {
    error "the clock of [plain_name $inst] comes from $root[expr {$inverted ? ", inverted" : ""}]"
  }
  return [dict get $::scan_domains $root]
}

set domains [dict create]
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    set domain [clock_domain $inst]
    set domain_of($inst) $domain
    dict lappend domains $domain $inst
  } elseif {[matches_any [$master getName] $scan_excluded_cells]} {
    lappend excluded $inst
  }
}
if {[dict size $domains] == 0} {
  error "no scan flops: the scan stage has not run on this database"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each domain is walked in columns, south to north in one and back in the
# next. Domains follow one another from the fastest clock to the slowest,
# every second one walked from the east. A hop between domains then always
# launches from a lockup latch on the faster clock, which opens half a fast
# cycle after the edge, so the hop has most of the slower clock's cycle in
# functional mode as well, where it is timed too.
set column [expr {round($scan_column_width * $dbu)}]

proc walk_key {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index [expr {($x - [$::core xMin]) / $::column}]
  if {$index % 2} {
    set y [expr {-$y}]
  }
  return [list $index $y]
}

set ranked {}
foreach domain [dict keys $domains] {
  set rank [lsearch -exact $scan_domain_order $domain]
  if {$rank < 0} {
    error "scan domain $domain is not in scan_domain_order"
  }
  lappend ranked [list $rank $domain]
}

set order {}
set eastward 1
foreach entry [lsort -integer -index 0 $ranked] {
  set keyed {}
  foreach inst [dict get $domains [lindex $entry 1]] {
    lappend keyed [list {*}[walk_key $inst] [plain_name $inst] $inst]
  }
  set walk [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  if {!$eastward} {
    set walk [lreverse $walk]
  }
  foreach item $walk {
    lappend order [lindex $item 3]
  }
  set eastward [expr {!$eastward}]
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

# The last flop of a chain also drives scan_out, and a synchronizer's first
# stage must feed its second stage alone. Such a flop trades places with
# the nearest earlier flop of its domain.
set fixed {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  set tail [lindex $chain $last]
  if {[matches_any [plain_name $tail] $scan_sync_first_stages]} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      set other [lindex $chain $i]
      if {![matches_any [plain_name $other] $scan_sync_first_stages]
          && $domain_of($other) eq $domain_of($tail)} {
        set chain [lreplace $chain $i $i $tail]
        set chain [lreplace $chain $last $last $other]
        break
      }
    }
    if {[matches_any [plain_name [lindex $chain $last]] $scan_sync_first_stages]} {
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
    set net [odb::dbNet_create $::block [plain_name $inst]_$pin]
    $iterm connect $net
  }
  return $net
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Nearest core point to a port's pin, for its buffer
proc place_at_pin {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$::core xMin]), [$::core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$::core yMin]), [$::core yMax] - [$master getHeight])}]
  place_at $inst $x $y
}

# Drivers left without a load once a port is taken off its tie
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""
        || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set buffer_master [$db findMaster $kit_port_buffer]
set lockup_master [$db findMaster $scan_lockup_cell]
set report [open $build/scan_chains.txt w]
puts $report "# Every flop inverts from SI to QN, and a lockup latch passes its data unchanged."
puts $report "# The chain number is the scan port bit. A partition line names the partition's"
puts $report "# chain behind the port, and an excluded line a register outside every chain."
set line_format "%-6s %6s  %-10s %-26s %-9s %s"
puts $report [format $line_format chain index kind cell clock instance]

set lockups 0
set hops {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set chain [lindex $chains $k]
  set bit [expr {$scan_first_port + $k}]

  # Input port buffer
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL"} {
    error "$design has no port scan_in\[$bit\]"
  }
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $port connect $port_net
  }
  if {[llength [$port_net getITerms]] > 0} {
    error "scan_in\[$bit\] already drives [llength [$port_net getITerms]] pins"
  }
  set buffer [odb::dbInst_create $block $buffer_master input_scan_in_$bit]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block scan_in_${bit}_buffered]
  [$buffer findITerm Y] connect $net
  place_at_pin $buffer $port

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
      puts $report [format $line_format $bit - lockup $scan_lockup_cell \
        $domain_of($previous) [$latch getName]]
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    if {$previous ne ""} {
      lappend hops $net $scan_input
    }
    set net [output_net $inst QN]
    puts $report [format $line_format $bit $index flop [[$inst getMaster] getName] \
      $domain_of($inst) [plain_name $inst]]
    set previous $inst
    incr index
  }

  # Output port buffer, in place of the buffer and tie that the RTL's
  # constant leaves there. It stands next to the last flop, so that the wire
  # to the pin does not load that flop's functional paths.
  set port [$block findBTerm "scan_out\[$bit\]"]
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL"} {
    error "scan_out\[$bit\] is not driven by a buffer"
  }
  set old_net [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  $driver swapMaster $buffer_master
  place_at $driver {*}[$previous getLocation]
  remove_dead_drivers $old_net
}

# ----------------------------------------------------------------------------
# Partition chains and excluded registers
# ----------------------------------------------------------------------------

# Each of the other scan_in bits must reach exactly one partition scan_in
# pin, through buffers only. The partition's own list gives its chain.
proc partition_pin {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      lappend found {*}[partition_pin [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

for {set bit 0} {$bit < $scan_first_port} {incr bit} {
  set port_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set pins [expr {$port_net eq "NULL" ? {} : [partition_pin $port_net]}]
  if {[llength $pins] != 1
      || ![regexp {^scan_in\[(\d+)\]$} [[[lindex $pins 0] getMTerm] getName] -> partition_chain]} {
    error "scan_in\[$bit\] does not reach exactly one partition scan input"
  }
  set inst [[lindex $pins 0] getInst]
  puts $report [format $line_format $bit $partition_chain partition \
    [[$inst getMaster] getName] - [plain_name $inst]]
}

foreach inst [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $excluded] {
  puts $report [format $line_format - - excluded [[$inst getMaster] getName] \
    [clock_domain $inst] [plain_name $inst]]
}
close $report

# ----------------------------------------------------------------------------
# Long hops
# ----------------------------------------------------------------------------

# A hop between flops shares the launching flop's QN net, so a long one
# gets a buffer beside that flop, and the wire loads only the buffer.
set isolated 0
foreach {net load} $hops {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) <= $scan_isolate_distance * $dbu} {
    continue
  }
  set pin [sta::find_pin "[[$load getInst] getName]/SI"]
  insert_buffer -net [$net getName] -load_pins [list $pin] -buffer_cell $scan_isolate_buffer \
    -location [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]] \
    -buffer_name scan_isolate_$isolated
  incr isolated
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Held at 0 by the functional SDC, scan_en and scan_in are constants, and
# repair leaves their nets unbuffered (scan_en reaches every scan flop). They
# are released here for one round of electrical repair, which also buffers
# the long chain nets.
set scan_ports [get_ports {scan_en scan_in*}]
unset_case_analysis $scan_ports
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization
set_case_analysis 0 $scan_ports

# ----------------------------------------------------------------------------
# Legalization and reports
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report_timing $build/reports/stitched_timing.txt $timing_corners

set channel [open $build/reports/scan_chains.txt w]
puts $channel [format "%-28s %d" "scan flops" $count]
puts $channel [format "%-28s %d" "lockup latches" $lockups]
puts $channel [format "%-28s %d" "hops buffered" $isolated]
puts $channel [format "%-28s %d" "registers outside the chains" [llength $excluded]]
dict for {domain members} $domains {
  puts $channel [format "%-28s %d" "flops on $domain" [llength $members]]
}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set chain [lindex $chains $k]
  set clocks {}
  foreach inst $chain {
    if {[lindex $clocks end] ne $domain_of($inst)} {
      lappend clocks $domain_of($inst)
    }
  }
  puts $channel [format "%-28s %d  %s" "chain [expr {$scan_first_port + $k}]" \
    [llength $chain] [join $clocks ", "]]
}
close $channel

flow_save stitched
