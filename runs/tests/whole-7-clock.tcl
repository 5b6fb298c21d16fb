# Test script of record whole-7, section 8: not part of the flow. Run as
# 'openroad -threads 2 -no_init -exit' in a checkout with the top stage's
# environment (BUILD_DIR at a test's build folder, whole-7's partition
# views) and CORNER=SS or FF, on the folder's detail_route.odb and
# routed.spef: the clock-buffer inputs over 0.32 ns, the earliest and
# latest top register of each functional clock, and the arrivals at the
# partitions' clock pins, one corner a session.
# Reads a test's routed database and extraction at one corner: clock-pin
# slew over the limit, the clk_smp arrivals over the top's registers, and
# the partitions' clock-pin arrivals.
source flow/ulbf_top/setup.tcl
set ::clock_tree_built 1
set c $::env(CORNER)
top_open $build/detail_route.odb $c
read_spef -corner $c $build/routed.spef
set_propagated_clock [all_clocks]
set worst 0
set over 0
foreach pin [get_pins -hierarchical clkbuf_*/A] {
  set sl [get_property $pin slew_max]
  if {$sl > 320} { incr over; puts [format "over: %s %.1f ps" [get_full_name $pin] $sl] }
  if {$sl > $worst} { set worst $sl; set wpin [get_full_name $pin] }
}
puts [format "$c clock buffer inputs over 320 ps: %d, worst %s %.1f ps" $over $wpin $worst]
foreach clk {clk_smp clk_half clk_fast} {
  set lo 1e9; set hi -1e9
  foreach pin [all_registers -clock [get_clocks $clk] -clock_pins -edge_triggered] {
    if {[string match u_beam?/* [get_full_name $pin]]} continue
    set a [get_property $pin arrival_max_rise]
    if {$a eq "" || $a == "INF"} continue
    if {$a < $lo} { set lo $a; set lon [get_full_name $pin] }
    if {$a > $hi} { set hi $a; set hin [get_full_name $pin] }
  }
  puts [format "$c %s top registers: earliest %.1f (%s) latest %.1f (%s)" $clk $lo $lon $hi $hin]
}
foreach b {0 1 2 3} {
  set line "$c u_beam$b"
  foreach p {clk_fast clk_half clk_smp} {
    append line [format "  %s %.1f" $p [get_property [get_pins u_beam$b/$p] arrival_max_rise]]
  }
  puts $line
}
