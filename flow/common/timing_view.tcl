# ============================================================================
# timing_view.tcl -- partition timing model at one corner
# ============================================================================

source flow/common/openroad.tcl
source flow/common/view_limits.tcl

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

# The model takes its place in the views only with its input limit, so a
# failed run leaves no file that make would take as up to date.
set lib_file $build/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file.new
view_limit_inputs $lib_file.new $view_input_max_transition
file rename -force $lib_file.new $lib_file
