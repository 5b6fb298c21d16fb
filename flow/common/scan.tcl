# ============================================================================
# scan.tcl -- swap flops for their mux-D scan twins
# ============================================================================

source flow/common/openroad.tcl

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
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------

# swapMaster refuses a master with more pins (ODB-0045), so each flop is
# rebuilt in place under its own name. Until the chains are stitched, each
# SI takes the flop's own QN, which is the single load that the stitched
# chain will put there.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)(_ASAP7_75t_.*)$} [$master getName] -> base suffix]
      || ![dict exists $kit_scan_swap $base]} {
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster [dict get $kit_scan_swap $base]$suffix]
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

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}

set channel [open $build/reports/scan.txt w]
puts $channel [format "%-24s %d" "flops swapped" $swapped]
puts $channel [format "%-24s %d" "registers left plain" [llength $plain]]
foreach entry $plain {
  puts $channel "  $entry"
}
close $channel

if {[llength $plain] > 0} {
  error "[llength $plain] registers have no scan twin"
}

flow_save scan
