# ============================================================================
# clock_tree_slow_fast_tree.sed -- bad input: weak clk_fast tree buffers
# ============================================================================

s/^ BUFx\(8\|12\)_ASAP7_75t_L \(clkbuf_[^ ]*_gclk_fast\) / BUFx2_ASAP7_75t_R \2 /
