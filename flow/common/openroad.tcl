# ============================================================================
# openroad.tcl -- shared procedures of the OpenROAD stages
# ============================================================================

source [file dirname [info script]]/platform.tcl
source $::env(DESIGN_SETTINGS)

set design $::env(DESIGN)
set build  $::env(BUILD_DIR)
file mkdir $build/reports

suppress_message STA 1212

# The FF Liberty of the RVT gates is of a later release than the SS one and
# has arcs that the SS file lacks, which OpenSTA reports for every such cell
# whenever both corners are loaded.
suppress_message STA 1111

# ----------------------------------------------------------------------------
# Kit and checkpoints
# ----------------------------------------------------------------------------

proc flow_read_liberty {{corners {}}} {
  if {$corners eq ""} {
    set corners $::flow_corners
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $::kit_vts {
      foreach lib [kit_liberty $corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc flow_read_lef {} {
  read_lef $::kit_tech_lef
  foreach lef $::kit_cell_lefs {
    read_lef $lef
  }
}

# Opens a stage checkpoint with Liberty, parasitics and the functional SDC
proc flow_open {odb {corners {}}} {
  read_db $odb
  flow_read_liberty $corners
  set_dont_use [join $::kit_dont_use]
  flow_read_sdc $::sdc_func
  flow_set_rc
}

# Cells that a stage added get their supply pins before the checkpoint.
proc flow_save {name} {
  global_connect
  write_db $::build/$name.odb
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Hold repair with the kit's delay cells free for that repair alone
proc flow_repair_hold {args} {
  set cells [get_lib_cells -quiet [join $::kit_hold_cells]]
  if {[llength $cells] == 0} {
    error "no hold delay cells among [join $::kit_hold_cells]"
  }
  unset_dont_use $cells
  set status [catch {repair_timing -hold {*}$args} message]
  set_dont_use $cells
  if {$status} {
    error $message
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's layer values are used as installed. Clock nets are estimated on
# M5, where the tree is routed, in place of the kit's averaged clock wire.
proc flow_set_rc {} {
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::route_signal_layers -clock $::route_clock_layers
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Reads an SDC and fails on any object query that matches nothing, since
# OpenSTA only warns and drops the constraint.
proc flow_read_sdc {sdc} {
  set ::flow_sdc_misses {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::flow_sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set result [::flow_sdc_COMMAND {*}$args]
      if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::flow_sdc_misses "COMMAND $args"
      }
      return $result
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::flow_sdc_$command ::$command
  }
  if {$status} {
    error "reading $sdc failed: $message"
  }
  foreach miss $::flow_sdc_misses {
    puts "ERROR: $sdc: '$miss' matches nothing"
  }
  if {[llength $::flow_sdc_misses] > 0} {
    error "$sdc names objects that do not exist"
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Counts the cell stages of a path, one for each cell output pin passed
proc flow_path_depth {path} {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  return [expr {$depth - 1}]
}

# Worst setup slack, TNS and the worst paths of each clock at one corner
proc flow_report_clocks {file} {
  set channel [open $file w]
  puts $channel [format "%-10s %10s %12s %10s" clock "wns (ps)" "tns (ps)" failing]
  set summary {}
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -path_group $name \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "inf"}]
    puts $channel [format "%-10s %10.1f %12.1f %10d" $name $wns $tns [llength $paths]]
    lappend summary $name $wns
  }
  puts $channel ""

  foreach clock [get_clocks *] {
    set name [get_name $clock]
    puts $channel "Worst paths to $name"
    puts $channel [format "  %9s %6s  %-48s %s" "slack" depth startpoint endpoint]
    set paths [find_timing_paths -path_delay max -path_group $name \
      -group_path_count $::report_path_count -endpoint_path_count 1]
    foreach path $paths {
      puts $channel [format "  %9.1f %6d  %-48s %s" \
        [get_property $path slack] [flow_path_depth $path] \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    puts $channel ""
  }
  close $channel
  return $summary
}

# Cell counts by function and threshold
proc flow_report_cells {file} {
  set counts [dict create]
  set vts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
      set base $master
      set vt -
    }
    switch -regexp -- $base {
      {^TAPCELL}                    { set kind tap }
      {^(FILLER|DECAP)}             { set kind fill }
      {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} { set kind register }
      {^ICG}                        { set kind clock_gate }
      {^TIE}                        { set kind tie }
      {^(BUF|HB)}                   { set kind buffer }
      {^INV}                        { set kind inverter }
      default                       { set kind logic }
    }
    dict incr counts $kind
    if {$kind ni {tap fill}} {
      dict incr vts $vt
      incr total
    }
  }
  set channel [open $file w]
  puts $channel [format "%-12s %8s" kind cells]
  dict for {kind count} $counts {
    puts $channel [format "%-12s %8d" $kind $count]
  }
  puts $channel ""
  puts $channel [format "%-12s %8s %8s" threshold cells share]
  dict for {vt count} $vts {
    puts $channel [format "%-12s %8d %7.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  close $channel
}

# Standard cell area over core area, taps included
proc flow_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] || [$master isEndCap]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}

# Worst setup and hold slack of each clock at each corner, with the clock
# insertion at the registers once the tree is built
proc flow_report_timing {file corners} {
  set propagated [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set channel [open $file w]
  puts $channel [format "%-6s %-10s %9s %10s %9s %10s %9s %9s %9s %9s" \
    corner clock "setup" "setup tns" "hold" "hold tns" "ins min" "ins mean" "ins max" spread]
  foreach corner $corners {
    foreach clock [get_clocks *] {
      set name [get_name $clock]
      set figures {}
      foreach side {max min} {
        set worst [find_timing_paths -path_delay $side -path_group $name -scenes $corner \
          -group_path_count 1]
        lappend figures [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "-"}]
        set tns 0.0
        foreach path [find_timing_paths -path_delay $side -path_group $name -scenes $corner \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set tns [expr {$tns + [get_property $path slack]}]
        }
        lappend figures [format %.1f $tns]
      }
      lassign {- - - -} low mean high spread
      if {$propagated} {
        sta::redirect_string_begin
        report_clock_latency -clocks $name -scenes $corner -digits 2
        set text [sta::redirect_string_end]
        if {[regexp {([-\d.]+)\s+([-\d.]+) latency} $text -> low high]} {
          set spread [format %.1f [expr {$high - $low}]]
        }
        set mean [format %.1f [mean_clock_arrival $name $corner]]
      }
      puts $channel [format "%-6s %-10s %9s %10s %9s %10s %9s %9s %9s %9s" \
        $corner $name {*}$figures $low $mean $high $spread]
    }
  }
  close $channel
}
