# ============================================================================
# pins.tcl -- ulbf_beam pins on the east edge in data-flow order
# ============================================================================

source flow/common/openroad.tcl

read_db $build/floorplan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

# Every signal port must fall in exactly one group, so that a port added to
# the RTL cannot be left to a default place.
set ordered {}
set group_sizes {}
foreach {group patterns} $pin_groups {
  set members {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lsearch -all -inline -glob $signal_ports $pattern]]
    if {[llength $matched] == 0} {
      error "pin group $group: '$pattern' matches no port"
    }
    foreach name $matched {
      if {$name ni $members} {
        lappend members $name
      }
    }
  }
  foreach name $members {
    if {$name in $ordered} {
      error "port $name is in more than one pin group"
    }
  }
  lappend ordered {*}$members
  lappend group_sizes [llength $members]
}
foreach name $signal_ports {
  if {$name ni $ordered} {
    error "port $name is in no pin group"
  }
}

# ----------------------------------------------------------------------------
# Track positions
# ----------------------------------------------------------------------------

# Pins sit on the layer's tracks with a whole number of tracks between them,
# and groups are set apart by a few tracks more. The pitch is the widest that fits the edge
# less its corner keep-outs, up to the settings' limit.
set layer [$tech findLayer $pin_layer]
set grid  [$block findTrackGrid $layer]
set low   [expr {[$die yMin] + round($pin_corner_keepout * $dbu)}]
set high  [expr {[$die yMax] - round($pin_corner_keepout * $dbu)}]
set tracks {}
foreach y [$grid getGridY] {
  if {$y >= $low && $y <= $high} {
    lappend tracks $y
  }
}

set pin_count  [llength $ordered]
set gap_tracks [expr {$pin_group_gap_tracks * ([llength $group_sizes] - 1)}]
set pitch [expr {min($pin_max_pitch_tracks, \
  ([llength $tracks] - 1 - $gap_tracks) / ($pin_count - 1))}]
if {$pitch < 1} {
  error "$pin_count pins do not fit the $pin_edge edge on $pin_layer"
}
set span  [expr {$pitch * ($pin_count - 1) + $gap_tracks}]
set first [expr {[llength $tracks] - 1 - ([llength $tracks] - 1 - $span) / 2}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set x      [expr {double([$die xMax]) / $dbu - $pin_length / 2}]
set width  [expr {double([$layer getWidth]) / $dbu}]
set index  $first
set number 0
foreach size $group_sizes {
  for {set i 0} {$i < $size} {incr i} {
    set name [lindex $ordered $number]
    set y [expr {double([lindex $tracks $index]) / $dbu}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size [list $pin_length $width] -force_to_die_boundary
    incr number
    incr index -$pitch
  }
  incr index -$pin_group_gap_tracks
}

set track_pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
set channel [open $build/reports/pins.txt w]
puts $channel [format "%-24s %d" "signal pins" $pin_count]
puts $channel [format "%-24s %d tracks (%.3f um)" pitch $pitch \
  [expr {$pitch * $track_pitch}]]
puts $channel [format "%-24s %.3f um of %.3f um" "span" \
  [expr {$span * $track_pitch}] [expr {double([$die dy]) / $dbu}]]
close $channel

flow_save pins
