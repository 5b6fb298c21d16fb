# Test script of record whole-7, section 2 (test t24): not part of the flow.
# The SS electrical pass (flow/ulbf_top/eco.tcl at commit 6d2da4a, with
# the chained slew split, ECO_PASS=electrical2) was run with 'openroad
# -threads 4 -no_init -exit' on copies of run whole-6's eco_electrical.odb
# and eco2.spef in a scratch BUILD_DIR, with the stage's environment and
# whole-6's partition views; its database was then extracted
# (flow/ulbf_top/extract.tcl, EXTRACT_STAGE=eco_electrical2,
# EXTRACT_SPEF=eco3). This script then read the extraction at one corner a
# session (SS, then FF, set in the two lines marked) and listed every slew
# and capacitance pin over its limit. Read in the same way on whole-6's own
# final.odb and final.spef at SS, it listed the 2 pins that sign-off
# failed (slew_split11671/A 0.341 ns, _08467_/Y 0.331 ns); on the test's
# extraction it listed none at SS or FF.
source flow/ulbf_top/setup.tcl
set ::clock_tree_built 1
top_open $build/eco_electrical2.odb SS
read_spef -corner SS $build/eco3.spef
report_check_types -max_slew -max_capacitance -violators -digits 3
