# ============================================================================
# clock_leaf_cut.sdc -- bad input: one clk_fast leaf buffer cut
# ============================================================================

set_disable_timing [get_cells clkbuf_leaf_7_gclk_fast]
