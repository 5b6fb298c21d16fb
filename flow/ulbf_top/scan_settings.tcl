# ============================================================================
# scan_settings.tcl -- ulbf_top scan swap and chain settings
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The reset synchronizers' flops have an asynchronous set and reset, and the
# kit has no scan flop with either, so they stay plain and out of the chains.
set scan_excluded_cells     {DFFASRHQN*}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The top's own chains take scan_in and scan_out bits 16 to 19. Bits 0 to 15
# belong to the partitions.
set scan_chain_count        4
set scan_first_port         16
set scan_lockup_cell        DLLx1_ASAP7_75t_L

# The top's flops stand in tall strips (the input registers, the collector
# and the logic channels of the spine), so each domain is walked in columns,
# north to south in one and back in the next.
set scan_column_width       6.480

# A hop longer than this (um) gets its own buffer beside the launching flop
set scan_isolate_distance   20.0
set scan_isolate_buffer     BUFx2_ASAP7_75t_L

# Clock gate or mux at the root of each domain, and the clock it carries
set scan_domains {
  u_clock_gen.u_clock_mux.u_mux   clk_root
  u_clock_gen.u_gate_fast.u_icg   clk_fast
  u_clock_gen.u_gate_half.u_icg   clk_half
  u_clock_gen.u_gate_smp.u_icg    clk_smp
}

# Order of the domains along the chains, fastest clock first
set scan_domain_order {clk_root clk_fast clk_half clk_smp}

# First stages of synchronizers, which must not end a chain
set scan_sync_first_stages {
  u_sysref_align.sysref_sample_reg
  u_sync_*.u_stage1
  u_reset_seq.divider_rst_n_reg
  u_reset_seq.half_rst_n_sync_reg
  u_reset_seq.smp_rst_n_sync_reg
  u_axil_port.design_rst_n_reg
}
