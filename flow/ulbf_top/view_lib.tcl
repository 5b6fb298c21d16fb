# ============================================================================
# view_lib.tcl -- ulbf_top timing model at one corner
# ============================================================================

source flow/ulbf_top/setup.tcl

set corner $::env(VIEW_CORNER)

# One corner a session: with several loaded, the model gets the slow
# corner's clock-to-output at every corner.
read_db $build/final.odb
top_read_liberty [list $corner]
flow_set_rc

# The model's SDC is the functional one without its port drivers, which
# the model would otherwise count into every arc. The registers behind the
# always-open clk_fast gate take the flow's clock at that gate, since the
# timer passes no edge through it.
set ::clock_tree_built 1
flow_read_sdc $build/model.func.sdc
top_clock_open_gates
read_spef $build/final.spef
top_flow_clock_latency [list $corner]

file mkdir $build/views
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build/views/${design}_$corner.lib
