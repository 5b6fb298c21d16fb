# ============================================================================
# side-buffers-gr.tcl -- global route with the side port buffers moved
# ============================================================================
#
# Test script of record t33 (not a stage of the flow). Run as 'openroad
# -threads N -no_init -exit' with the top stage's environment (as for
# gr-partition-stacks.tcl), GR_ODB at a top clock-tree database, GR_OUT at
# the database to write, and COLUMNS, STEP and INSET (um) for the buffers'
# places. It moves the port buffers of the west and east pins, legalizes
# and routes with the stage's adjustments and iterations.

# The west and east pins stand over the partitions, and buffer_ports puts
# each port's buffer at the nearest legal site, in one column along the
# partition's pin edge. There the 384 antenna nets of run whole-10 all came
# down from M6 to their buffers within half a micron of x, beside the
# partition's own pin wiring, and were routed 1.56 times their distance in
# the median and up to 4.23 times. Each buffer here takes the pin's y and
# one of COLUMNS positions STEP um apart, in turn by the pins' order in y,
# so that neighbouring nets come down at different places.
proc top_spread_side_buffers {patterns side columns step inset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ulbf_beam"} {
      set box [$inst getBBox]
      lappend edges [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
    }
  }
  if {[llength $edges] == 0} {
    error "no partition found for the side buffers"
  }
  set edge [expr {$side eq "west" ? [tcl::mathfunc::max {*}$edges] : [tcl::mathfunc::min {*}$edges]}]

  set buffers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
      error "$name: [llength $iterms] cell pins on its net, one port buffer expected"
    }
    set inst [[lindex $iterms 0] getInst]
    if {![[$inst getMaster] isCore] || [llength [$inst getITerms]] > 4} {
      error "$name: [$inst getName] is not a port buffer"
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lappend buffers [list $pin_y $inst]
  }
  if {[llength $buffers] == 0} {
    error "no port buffer found for $patterns"
  }

  set rank 0
  foreach entry [lsort -integer -index 0 $buffers] {
    lassign $entry pin_y inst
    set offset [expr {round(($inset + ($rank % $columns) * $step) * $dbu)}]
    set width [[$inst getMaster] getWidth]
    set x [expr {$side eq "west" ? $edge + $offset : $edge - $offset - $width}]
    set y [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr rank
  }
  puts "side buffers $side: $rank spread over $columns columns $step um apart"
  return $rank
}

source flow/ulbf_top/setup.tcl
set ::clock_tree_built 1
top_open $::env(GR_ODB) SS
top_spread_side_buffers {ant_tvalid ant_tdata*} west $::env(COLUMNS) $::env(STEP) $::env(INSET)
top_spread_side_buffers {ctl_* beam_tvalid beam_tuser beam_tdata*} east $::env(COLUMNS) $::env(STEP) $::env(INSET)
detailed_placement
check_placement
top_route_adjustments
global_route -congestion_iterations $route_congestion_iterations -verbose
write_db $::env(GR_OUT)
