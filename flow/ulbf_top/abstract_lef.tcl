# ============================================================================
# abstract_lef.tcl -- partition abstract from its placed database
# ============================================================================

read_db $::env(TOP_BEAM_ODB)

# Every layer that the partition uses is blocked whole, so the top routes
# over it only from M6 up.
write_abstract_lef -bloat_occupied_layers $::env(TOP_BEAM_LEF)
