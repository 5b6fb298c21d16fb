# ============================================================================
# gr-partition-stacks.tcl -- global route with or without the partition
# grid's via stacks over the partitions
# ============================================================================
#
# Test script of record t31 (not a stage of the flow). Run as 'openroad
# -threads N -no_init -exit' in a checkout with the top stage's environment
# (DESIGN, BUILD_DIR, DESIGN_SETTINGS, TOP_BUILD, TOP_SRAM_LEF/LIB,
# TOP_BEAM_LEF, TOP_BEAM_LIB_SS/TT/FF), GR_ODB at a top database after the
# clock tree, GR_OUT at the database to write, and STRIP=0 or 1. It opens
# the database as the global-route stage does and routes it with the
# stage's adjustments and iterations. With STRIP=1 it first takes out every
# supply shape on M6 and M7, and every supply via, that lies wholly inside
# a partition: the M6 and M7 landings of the M5-to-M8 via stacks that feed
# the partitions. The result is a test database only: it has no supply
# connection to the partitions. Read its guides with guide-ratios.py.
source flow/ulbf_top/setup.tcl
set ::clock_tree_built 1
top_open $::env(GR_ODB) SS

if {$::env(STRIP) eq "1"} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ulbf_beam"} {
      lappend boxes [$inst getBBox]
    }
  }
  set removed 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni {M6 M7}} {
          continue
        }
        foreach b $boxes {
          if {[$box xMin] >= [$b xMin] && [$box xMax] <= [$b xMax]
              && [$box yMin] >= [$b yMin] && [$box yMax] <= [$b yMax]} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  if {$removed == 0} {
    error "no supply shape over a partition was found to take out"
  }
  puts "taken out: $removed supply shapes over the partitions"
} elseif {$::env(STRIP) ne "0"} {
  error "STRIP must be 0 or 1"
}

top_route_adjustments
global_route -congestion_iterations $route_congestion_iterations -verbose
write_db $::env(GR_OUT)
