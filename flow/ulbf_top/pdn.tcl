# ============================================================================
# pdn.tcl -- ulbf_top rails, spine straps and the M8 and M9 mesh
# ============================================================================

source flow/ulbf_top/setup.tcl

read_db $build/floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and the M5 to M7 straps serve the spine, where the top has its cells.
# The M8 and M9 mesh covers the whole die and is the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
  -pitch $pdn_m7_pitch -offset $pdn_m7_offset
add_pdn_stripe -grid core -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing \
  -pitch $pdn_m8_pitch -offset $pdn_m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $pdn_mesh_width -spacing $pdn_mesh_spacing \
  -pitch $pdn_mesh_pitch -offset $pdn_mesh_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider spacing between V6 and V8 cuts than pdngen's
# default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# M6 and M7 stay free over the partitions for the buses that cross them. The
# partition's M5 supply pins take the M8 mesh through via stacks.
define_pdn_grid -name partition -macro -cells ulbf_beam -voltage_domains CORE \
  -halo {0 0 0 0} -obstructions {M6 M7}
# The stack's M6 landing takes the height of its via array, and M6 may be at
# most 0.64 um wide across its direction (M6.W.2), so the array is cut to
# a few rows under each M8 strap.
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch $pdn_m6_m7_cut_pitch \
  -max_rows $pdn_partition_via_rows

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM's supply pins run across it on M4 and meet the spine's M5 straps.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo [list $floorplan_halo_x $floorplan_halo_y $floorplan_halo_x $floorplan_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Bumps and source points
# ----------------------------------------------------------------------------

# Each rail has its own square bump array, and the two arrays are offset by
# half a pitch, with the die centre on a VSS bump. Every bump is a square pad
# whose M9 straps of its own net take the current at several points, so
# the drop analysis is fed where the pads are and not over every strap end.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set half_pad [expr {$bump_pad / 2.0}]

set sources [open $build/reports/power_sources.toml w]
puts $sources "\[power\]"
foreach {net offset} [list VDD [expr {$bump_pitch / 2.0}] VSS 0.0] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set points {}
  set bumps 0
  foreach axis {x y} {
    set first [expr {[set centre_$axis] - $offset}]
    set limit [expr {($axis eq "x" ? [$die xMax] : [$die yMax]) / double($dbu) - $half_pad}]
    while {$first - $bump_pitch >= $half_pad} {
      set first [expr {$first - $bump_pitch}]
    }
    set positions($axis) {}
    for {set value $first} {$value <= $limit} {set value [expr {$value + $bump_pitch}]} {
      lappend positions($axis) $value
    }
  }
  foreach x $positions(x) {
    foreach y $positions(y) {
      incr bumps
      foreach strap [lsort -unique -real $straps] {
        if {abs($strap - $x) > $half_pad - $pdn_mesh_width / 2} {
          continue
        }
        foreach step {-1 0 1} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step * $bump_point_step}]]
        }
      }
    }
  }
  puts "$net: $bumps bumps, [llength $points] source points"
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

flow_save pdn
