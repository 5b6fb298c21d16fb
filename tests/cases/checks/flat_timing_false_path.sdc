# ============================================================================
# flat_timing_false_path.sdc -- bad input: clk_smp to clk_fast untimed
# ============================================================================

set_false_path -from [get_clocks clk_smp] -to [get_clocks clk_fast]
