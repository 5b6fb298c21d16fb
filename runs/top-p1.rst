.. ===========================================================================
.. top-p1.rst -- first placements of the top
.. ===========================================================================

=====================================
top-p1: first placements of ulbf_top
=====================================

1 Result
========

The top was taken from synthesis to detailed placement with ``make
top-place`` on the spine floorplan, with the four partitions as hard macros
from an abstract of the placed partition and all 11 SRAMs in two columns.
The die is 184.8 x 258.9 um, the spine 53.4 um wide, the logic channels
9.9 um and the plain channels between macros 0.384 um at most. Setup at SS
after placement (ideal clocks, estimated parasitics) is given in the
following table for the flow of commit 365c0bd.

================  ==========  ==========  =========================================
Clock             WNS (ps)    TNS (ps)    Worst path
================  ==========  ==========  =========================================
clk_fast          +83.5       0.0         sysref to u_sysref_align.sysref_sample_reg
clk_half          +174.3      0.0         rst_fast_n_reg to u_beam1/rst_fast_n
clk_smp           +139.2      0.0         rst_fast_n_reg to u_beam1/rst_fast_n
================  ==========  ==========  =========================================

2 Decisions
===========

Port gating. The first placement missed clk_half by 517 ps and clk_smp by
1,473 ps. The paths ran from the root reset synchronizer
(``u_sync_root_rst.u_stage2``) through 11 cells to ``s_axil_awready`` and
to every bit of ``beam_tdata``, because the RTL gated the port valids and
readies with a level on the root clock. The RTL now gates them with
synchronizers of rst_n in the clk_half and clk_smp domains, which assert at
once and release on their own clock. The next placement met every clock.

sysref. A budget at the pin moved the locked port budgets and failed the
lock check, so sysref is budgeted against the mean clk_fast arrival like the
other inputs (350 ps). The review of the specification estimates that this
budget fails after the clock tree, since the sampling flop sits on the root
clock; that finding is open.

Routability. A trial global route on an earlier placement did not converge:
the overflow fell from 8,458 to 630 in 19 rounds and then swung between
1,279 and 2,672, with 1,116 of 1,279 horizontal over the SRAM columns, where
M6 is the only horizontal layer above the macros and the M8 via stacks take
part of it. That run was stopped; the fix is open.

3 Not checked
=============

The partition views were a temporary abstract of the placed partition.
Hold, the FF corner and shift mode were not judged at placement.
