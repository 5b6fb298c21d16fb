# ============================================================================
# abstract.tcl -- partition abstract for the top
# ============================================================================

source flow/common/openroad.tcl

read_db $build/final.odb
file mkdir $build/views

# Every layer that the partition uses is blocked whole, so the top crosses
# it from M6 up only.
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
