# Test script of records whole-10 and t29: not part of the flow. Run as
# 'sta -no_init -no_splash -threads 2 -exit' from a checkout with CORNER=SS
# or FF, CHECK_TOP_BUILD and CHECK_BEAM_BUILD at the folders that hold each
# level's final.v and final.spef: the whole hierarchy read flat, as
# check-flat reads it (one corner a session, each partition copy annotated
# with the partition's parasitics), and every pin whose slew is over its
# Liberty limit, counted inside the partitions and at the top, with the
# worst inside. The flow's final.spef of the top is read, not sign-off's
# extraction, so the top's own pins may read a few ps from sign-off.
set corner $::env(CORNER)
set top_build $::env(CHECK_TOP_BUILD)
set beam_build $::env(CHECK_BEAM_BUILD)
source flow/common/platform.tcl
suppress_msg 1111
suppress_msg 1212
define_corners $corner
foreach vt $kit_vts { foreach lib [kit_liberty $corner $vt] { read_liberty -corner $corner $lib } }
read_liberty -corner $corner $kit_dir/lib/NLDM/fakeram_256x64.lib
read_verilog $top_build/final.v
read_verilog $beam_build/final.v
link_design ulbf_top
set ::clock_tree_built 1
read_sdc constraints/ulbf_top.func.sdc
read_spef -corner $corner $top_build/final.spef
foreach b {0 1 2 3} { read_spef -corner $corner -name $corner -path u_beam$b $beam_build/final.spef }
set n_in 0; set n_top 0; set worst 0; set wpin ""
set hist [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} continue
  set sl [get_property $pin slew_max]
  if {$sl eq "" || $sl eq "INF" || $sl <= 320} continue
  set name [get_full_name $pin]
  if {[string match u_beam* $name]} { incr n_in; if {$sl > $worst} { set worst $sl; set wpin $name } } else { incr n_top }
}
puts [format "%s flat: partition-internal pins over 320 ps: %d, worst %s %.1f ps; top pins over: %d" $corner $n_in $wpin $worst $n_top]
report_check_types -max_slew -violators -format end 
