# ============================================================================
# abstract_lib.tcl -- partition timing view at one corner
# ============================================================================

source flow/common/platform.tcl
source flow/common/view_limits.tcl

set corner $::env(TOP_CORNER)

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output.
read_db $::env(TOP_BEAM_ODB)
foreach vt $kit_vts {
  foreach lib [kit_liberty $corner $vt] {
    read_liberty $lib
  }
}

# The partition's functional SDC without its port drivers, which the timing
# model would otherwise count into every arc. The copy has its clock trees.
set ::clock_tree_built 1
read_sdc $::env(TOP_BEAM_SDC)

source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set lib_file $::env(TOP_BEAM_DIR)/ulbf_beam_$corner.lib
write_timing_model -library_name ulbf_beam_$corner -cell_name ulbf_beam $lib_file.new
view_limit_inputs $lib_file.new $view_input_max_transition
file rename -force $lib_file.new $lib_file
