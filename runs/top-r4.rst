.. ===========================================================================
.. top-r4.rst -- top runs on the new clock budget, stopped in routing
.. ===========================================================================

==========================================================
top-r4 to top-r6: top runs stopped in detailed routing
==========================================================

1 Runs
======

Runs top-r4 to top-r6 took the top from synthesis with the fixes of record
top-d1 (per-partition run and reset registers, AXI4-Lite outputs from the
port's own synchronizers, chains from the fastest clock, unpadded partition
trunks, an M2 strip along the SRAM pin edges, shift hold and ECO stages) on
the partition views of run beam-r4. Each was stopped in detailed routing,
after the reports below, and its cause went into the next run. They ran
on 8 threads beside other runs, so their stage times are not comparable.

2 top-r4: a late clk_half tree
==============================

The clock stage left the partition pins within 9 ps of one another (253 to
262 ps at SS), as intended, but the clk_half register tree at 412 ps
against a target of 382 ps. The balance had put one BUFx4 beside the gate
that then drove the long wire to the tree's first buffer, which added
49 ps instead of 20. The global-route balance could not take it out::

    root                         clock                target     before      after     pads
    registers_clk_half6795       clk_half              390.1      426.5      414.9       +0

Hold repair at FF found 1,790 endpoints and inserted 1,643 cells, and
detailed routing converged slowly::

    Number of violations = 17554.
    Number of violations = 9237.
    Number of violations = 7809.
    Number of violations = 4655.
    Number of violations = 3934.
    Number of violations = 3646.

The balance buffers now stand beside the tree's first buffer, the SRAMs
join the trees before they are balanced, and all three trunks get the same
buffers when a tree cannot come down to its target.

3 top-r5 and top-r6: hold cells at the SRAM inputs
==================================================

Run top-r5 brought the register trees within one step of their targets
(385, 388 and 388 ps against 384, 382 and 377 ps), but hold repair still
found 1,785 endpoints, the worst at the SRAM write data::

    0 |  0 |    0 |  0 | +0.0% | -77.194 | -4342.126 | u_bank1_ram2.u_macro/wd_in[29]
    final |  0 | 1636 |  0 | +0.4% |  25.020 |  0.000 | s_axil_rdata[9]_reg/D

The first routing round ended at 18,306 violations and the second at
9,857. Run top-r6 repaired with buffers alone, as run top-r3 had: 2,683
buffers, and 20,186 violations in the first round. The violations were
spread over M2 to M7 (shorts 2,898 on M3 and 1,837 on M5, end-of-line
keep-outs on every layer), so the hold cells crowded the spine's channels
rather than one spot.

The SRAM clock pins stood 55 to 100 ps after the registers around them at
SS (442 to 489 ps against 388 ps), since each joined the tree one level
above its leaves through a buffer beside its pin. They now join two
levels above the leaves.
