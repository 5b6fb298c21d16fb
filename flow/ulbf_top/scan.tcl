# ============================================================================
# scan.tcl -- ulbf_top flops swapped for mux-D scan twins
# ============================================================================

source flow/ulbf_top/setup.tcl
source flow/ulbf_top/scan_settings.tcl

read_db $build/taps.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "$design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  error "scan_en drives nothing, so the partitions' scan enables are open"
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# swapMaster refuses a master with more pins (ODB-0045), so each flop is
# rebuilt in place under its own name. Until the chains are stitched, each
# SI takes the flop's own QN, which is the load that the chain will put
# there.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)(_ASAP7_75t_.*)$} [$master getName] -> base suffix]
      || ![dict exists $kit_scan_swap $base]} {
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster [dict get $kit_scan_swap $base]$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin [dict get $kit_scan_swap $base]$suffix for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  if {[dict get $nets QN] ne "NULL"} {
    [$scan findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}

global_connect

# ----------------------------------------------------------------------------
# Remaining registers
# ----------------------------------------------------------------------------

set excluded {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    continue
  }
  set entry "[string map {\\ {}} [$inst getName]] ($master)"
  set listed 0
  foreach pattern $scan_excluded_cells {
    if {[string match $pattern $master]} {
      set listed 1
    }
  }
  if {$listed} {
    lappend excluded $entry
  } else {
    lappend plain $entry
  }
}

set channel [open $build/reports/scan.txt w]
puts $channel [format "%-28s %d" "flops swapped" $swapped]
puts $channel [format "%-28s %d" "flops kept out of the chains" [llength $excluded]]
foreach entry [lsort $excluded] {
  puts $channel "  $entry"
}
puts $channel [format "%-28s %d" "registers left plain" [llength $plain]]
foreach entry [lsort $plain] {
  puts $channel "  $entry"
}
close $channel

if {[llength $plain] > 0} {
  error "[llength $plain] registers have no scan twin"
}
if {$swapped == 0} {
  error "no flop was swapped"
}

flow_save scan
