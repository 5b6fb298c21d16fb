# Test script of record whole-10: not part of the flow. Run as 'openroad
# -threads 2 -no_init -exit' in a checkout with the top stage's environment
# (the partition views of the run read), PIS_ODB at a routed top database
# that keeps its global routes (detail_route.odb), PIS_SPEF at its
# extraction (routed.spef) and OUT at a text file: at SS, the slew at every
# input of the top's cells and macros under the global-route estimate and
# under the extraction, one line for each input over 0.2 ns in either
# ("pin net estimate extraction", ps).
source flow/ulbf_top/setup.tcl
set ::clock_tree_built 1
set c SS
top_open $::env(PIS_ODB) $c
estimate_parasitics -global_routing
top_flow_clock_latency $c
set est [dict create]
set pins [get_pins -of_objects [get_cells *] -filter "direction==input"]
foreach pin $pins {
  set s [get_property $pin slew_max]
  if {$s eq "" || $s eq "INF"} continue
  dict set est [get_full_name $pin] $s
}
read_spef -corner $c $::env(PIS_SPEF)
set out [open $::env(OUT) w]
foreach pin $pins {
  set s [get_property $pin slew_max]
  set n [get_full_name $pin]
  if {$s eq "" || $s eq "INF" || ![dict exists $est $n]} continue
  set e [dict get $est $n]
  if {$s > 200 || $e > 200} {
    set net [get_full_name [get_nets -of_objects $pin]]
    puts $out [format "%s %s %.1f %.1f" $n $net $e $s]
  }
}
close $out
