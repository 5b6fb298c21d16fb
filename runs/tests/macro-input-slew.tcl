# Test script of records whole-8 and whole-9: not part of the flow. Run as
# 'openroad -threads 1 -no_init -exit' in a checkout with the top stage's
# environment (BUILD_DIR, the partition views of the run read) and
# CORNER=SS or FF, PIS_ODB at a top database and PIS_SPEF at its
# extraction: the inputs of the partitions and SRAMs whose slew is over
# 0.32 ns, which no view gives a limit and sign-off does not read, counted
# by pin name, with the worst, one corner a session.
source flow/ulbf_top/setup.tcl
set ::clock_tree_built 1
set c $::env(CORNER)
top_open $::env(PIS_ODB) $c
read_spef -corner $c $::env(PIS_SPEF)
set_propagated_clock [all_clocks]
set n 0; set worst 0; set wpin ""
set hist [dict create]
foreach cell [get_cells -filter "ref_name==ulbf_beam || ref_name==fakeram_256x64"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} continue
    set sl [get_property $pin slew_max]
    if {$sl eq "" || $sl eq "INF"} continue
    if {$sl > 320} { incr n; set bus "[get_property $cell ref_name]:[regsub {\[.*} [get_property $pin lib_pin_name] {}]"; dict incr hist $bus }
    if {$sl > $worst} { set worst $sl; set wpin [get_full_name $pin] }
  }
}
puts [format "$c block inputs over 320 ps: %d, worst %s %.1f ps" $n $wpin $worst]
dict for {k v} $hist { puts "  $k $v" }
