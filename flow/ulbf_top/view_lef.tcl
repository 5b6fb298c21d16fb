# ============================================================================
# view_lef.tcl -- ulbf_top abstract LEF
# ============================================================================

source flow/ulbf_top/setup.tcl

read_db $build/final.odb
file mkdir $build/views

write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
