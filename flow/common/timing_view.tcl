# ============================================================================
# timing_view.tcl -- partition timing model at one corner
# ============================================================================

source flow/common/openroad.tcl

set corner $::env(VIEW_CORNER)

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output, which would hide hold misses at the top.
read_db $build/final.odb
flow_read_liberty [list $corner]
flow_set_rc

# The view's SDC is the functional one without its port drivers, which the
# model would otherwise count into every arc.
set ::clock_tree_built 1
flow_read_sdc $build/model.func.sdc
read_spef $build/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build/views/${design}_$corner.lib
