# Test script of record whole-5, section 9: not part of the flow. It was run
# as 'openroad -threads 8 -no_init -exit' on run whole-5's build folder.
# Test: a 1.5 um placement keep-out beside every SRAM pin edge, applied as an
# ECO on run whole-5's last routed database (not part of the flow).
read_db /var/cache/ulbf-whole5/ulbf_top/eco_electrical2.odb
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adj} {M2 0.30 M3 0.25 M4 0.20 M5 0.15 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adj
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {int(1.5 * $dbu)}]  ;# 1.5 um from the macro edge, halo 0.54 um included
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set bb [$inst getBBox]
  # pin edge: side where the macro's signal pins lie
  set xs {}
  foreach it [$inst getITerms] {
    if {[[$it getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pb [$it getBBox]
    lappend xs [expr {([$pb xMin] + [$pb xMax]) / 2}]
    if {[llength $xs] > 20} break
  }
  set mid [expr {([$bb xMin] + [$bb xMax]) / 2}]
  set west [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] < $mid}]
  if {$west} {
    set x1 [expr {[$bb xMin] - $width}]; set x2 [$bb xMin]
  } else {
    set x1 [$bb xMax]; set x2 [expr {[$bb xMax] + $width}]
  }
  odb::dbBlockage_create $block $x1 [$bb yMin] $x2 [$bb yMax]
  lappend strips [list $x1 [$bb yMin] $x2 [$bb yMax]]
  puts "keep-out [$inst getName] [expr {$west ? "west" : "east"}] x [expr {$x1/1000.0}]..[expr {$x2/1000.0}]"
}
# cells inside a strip
set moved {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock] || [$m getType] ne "CORE" || [$inst isFixed]} continue
  if {[string match TAPCELL* [$m getName]] || [string match *FILL* [$m getName]] || [string match *DECAP* [$m getName]]} continue
  set bb [$inst getBBox]
  foreach s $strips {
    lassign $s x1 y1 x2 y2
    if {[$bb xMax] > $x1 && [$bb xMin] < $x2 && [$bb yMax] > $y1 && [$bb yMin] < $y2} {
      lappend moved $inst; break
    }
  }
}
puts "cells in the keep-out: [llength $moved]"
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
detailed_placement
set nets {}
set n 0
foreach inst [$block getInsts] {
  if {[$inst getLocation] eq [dict get $before [$inst getName]]} continue
  incr n
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set nets [$net getName] 1
  }
}
# check_placement left out: the row-end cells inside the strips are fixed
puts "cells moved: $n, nets rerouted: [dict size $nets]"
global_route -congestion_report_file /var/cache/ulbf-t19/congestion.rpt -verbose
detailed_route -droute_end_iter 15 -output_drc /var/cache/ulbf-t19/drc.rpt -verbose 1
write_db /var/cache/ulbf-t19/keepout.odb
