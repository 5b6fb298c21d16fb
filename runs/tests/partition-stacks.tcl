# ============================================================================
# partition-stacks.tcl -- fewer supply via stacks over the partitions
# ============================================================================
#
# Test script of record t33 (not a stage of the flow). Reads IN_ODB, a top
# database with its supply grid, keeps the partition via stacks of one M8
# strap pair in KEEP, and writes OUT_ODB:
#
#   IN_ODB=... OUT_ODB=... KEEP=2 openroad -no_init -exit \
#     runs/tests/partition-stacks.tcl

# pdngen's partition grid joins each partition M5 strap to every M8 strap
# of its net that crosses it, through a stack of V5, V6 and V7 arrays whose
# M6 and M7 landings stand over the partition. The top has no other layers
# than M6 and M7 over a partition, and two buses cross the partitions
# there: the antenna inputs from the west pins to the spine and the beam
# streams from the spine to the east pins. Each M6 landing is a bar across
# the M6 tracks, and one stood every 2 um in y at each strap column, so a
# third of the M6 tracks were cut at every column (record t31, section 5).
#
# This procedure keeps the stacks over each instance of MASTER under one pair of M8 straps (one VSS and
# the VDD strap above it, 2 um apart) of every KEEP_EVERY pairs and takes
# the others out, so that the M6 tracks between the kept pairs run
# unbroken across the partition. Only shapes that lie wholly inside a
# partition are read: the M6 and M7 shapes and the vias whose bottom layer
# is M5, M6 or M7. The M8 straps and the M8-to-M9 vias stay. The procedure
# stops with an error when it finds no stack, when a stack shape lies in
# no M8 strap's band, or when it would keep or take out none.
proc top_thin_partition_stacks {master keep_every} {
  if {$keep_every < 1} {
    error "keep_every must be 1 or more"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    error "no partition found for the supply stacks"
  }

  # M8 straps of both nets in the order of y; straps 2k and 2k+1 (VSS, then
  # VDD) form pair k.
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
          lappend straps [list [$wire yMin] [$wire yMax] $net]
        }
      }
    }
  }
  set straps [lsort -integer -index 0 [lsort -unique $straps]]
  if {[llength $straps] < 2 || [lindex $straps 0 2] ne "VSS"} {
    error "the M8 straps do not start with a VSS strap"
  }

  set removed 0
  set kept 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          if {[[$via getBottomLayer] getName] ni {M5 M6 M7}} {
            continue
          }
        } elseif {[[$wire getTechLayer] getName] ni {M6 M7}} {
          continue
        }
        set inside 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$wire xMin] >= $x0 && [$wire xMax] <= $x1 && [$wire yMin] >= $y0 && [$wire yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          continue
        }
        set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
        set pair -1
        set index 0
        foreach strap $straps {
          lassign $strap low high strap_net
          if {$centre >= $low && $centre <= $high} {
            if {$strap_net ne $net} {
              error "a $net stack shape lies under a $strap_net strap at y = [expr {double($centre) / $dbu}] um"
            }
            set pair [expr {$index / 2}]
            break
          }
          incr index
        }
        if {$pair < 0} {
          error "a $net stack shape at y = [expr {double($centre) / $dbu}] um lies under no M8 strap"
        }
        if {$pair % $keep_every == 0} {
          incr kept
        } else {
          odb::dbSBox_destroy $wire
          incr removed
        }
      }
    }
  }
  if {$kept == 0 || ($keep_every > 1 && $removed == 0)} {
    error "partition stacks: $kept shapes kept and $removed taken out"
  }
  puts "partition stacks: kept the shapes of one M8 strap pair in $keep_every ($kept shapes), took out $removed"
  return [list $kept $removed]
}

read_db $::env(IN_ODB)
top_thin_partition_stacks ulbf_beam $::env(KEEP)
write_db $::env(OUT_ODB)
