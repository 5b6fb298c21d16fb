.. ===========================================================================
.. t35.rst -- tests t34 and t35: clk_smp trim, top placement divergence
.. ===========================================================================

=======================================================
t34 and t35: clk_smp trim and top placement divergence
=======================================================

1 Baseline run b0
=================

Run b0 is a clean-checkout ``make signoff`` of commit debcef1 on 8
threads, the flow of run rc2 with the slew split of commit 44d6a34, on the
RTL before the fault mends, started as a baseline for the stage tests
below. Its results are in section 4.

2 clk_smp trim (test t34)
=========================

Runs rc1 and rc2 missed the clk_smp skew of ``check-clock-top`` (112.3 and
110.4 ps at SS, limit 100), with ``rst_smp_n_reg`` the latest register.
The clock-tree stage trimmed clk_fast_gated and clk_half only. Test t34
ran that stage on b0's ``stitched.odb`` with clk_smp in
``cts_trim_clocks`` (4 threads)::

    trim clk_smp: clock_leaf9250 from clknet_leaf_39_clk_smp to clknet_leaf_38_clk_smp, rst_smp_n_reg/CLK 465.7 -> 436.1 ps
    trim clk_smp        median 381.7, window 351.7..411.7 ps: sinks 360.4..465.7 before, 360.4..436.1 after

The spread of the clk_smp sinks on placement estimates fell from 105.3 to
75.7 ps. The trim keeps the tree's median. The flow takes the change
(commit ec1bed8).

3 Top placement divergence (test t35)
=====================================

The first start of run rc4 (commit 232c3b8, RTL with the fault mends)
stopped in the top's global placement::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The south fence held 39 cells, against 23 in b0, since the divider clear
and the register stages behind the reset synchronizers are placed there.
Up to iteration 1,860 the overflow of the top-level region stood near
0.96 with brief drops, as it had in b0 up to iteration 950, where b0 then
converged. Three variants were placed from rc4's ``scan.odb``.

=======  =========================================  =======  ===========
Variant  Change                                     Threads  Result
=======  =========================================  =======  ===========
t35a     ``-max_phi_coef 1.03``                     8        converged
t35b     south fence 10.8 um tall (8.1 um)          4        diverged
t35c     both                                       4        converged
=======  =========================================  =======  ===========

The flow takes t35a (commit 34a4d8d). The second start of rc4 placed the
top with it on its own netlist, which also carried the AXI4-Lite accept
change, and converged.

4 Outcome of b0
===============

b0 repeated run rc2 to the picosecond on this machine: the partition
gave SIGNOFF PASS (setup +11.0 ps, hold +8.0 ps), and the top missed hold
at FF in both modes on the one endpoint of rc2::

    fail hold/func/FF: -0.013427 ns (at least 0), u_sequencer.preset_hold[4]_reg/QN to u_sequencer.wt_preset[4]_reg/D; 1 of 5151 endpoints miss, by 0.01343 ns in all
    SIGNOFF OPEN ulbf_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is OPEN because the pending row named the item
(``ulbf_top:slack:hold/*/FF``). Its ECO passes added the cells of rc2
(86, 9 and 254 in the hold passes). The own checks were stopped, since
rc2 had run them on the same databases.
