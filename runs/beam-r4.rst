.. ===========================================================================
.. beam-r4.rst -- partition closed with the top's clock arrival budget
.. ===========================================================================

===============================================================
beam-r4: partition closed with the top's clock arrival budget
===============================================================

1 Change
========

Record top-d1 found the partition's crossing holds short by up to 17.9 ps
in flat timing on the routed top, because the partition had been closed
with its three clocks aligned at its pins. The specification now gives the
top's share (section 5.5), and the partition's constraints carry it as
35 ps of inter-clock uncertainty on every crossing. The RTL changed for
review finding 17 (the beam port closed by each of its resets). Three runs
of ``make beam-views`` on 8 threads followed.

2 Runs
======

Run beam-r4a repaired hold with BUFx2 alone, as before. The clock-tree
stage found 1,004 hold endpoints and inserted 2,252 buffers (+3.1% area),
and global routing ended with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              202428         92378           45.63%             2 /  0 / 39
    M4              220691         28680           13.00%             3 /  0 / 139
    Total           927276        272189           29.35%             6 /  3 / 190
    [ERROR GRT-0116] Global routing finished with congestion.

Hold repair then took the kit's delay cells (HB1xp67 to HB4xp67), which the
flow leaves out with the other xp cells. Run beam-r4 repaired the same
1,004 endpoints at +2.2% area, routed globally with no overflow and in
detail with no violation, and ended at +13.5 ps setup at SS. One crossing
into clk_fast lost 12.4 ps of its 12 ps hold margin on the way::

    Startpoint: u_interp.accumulator[...]_reg (clk_half)
    Corner: FF
                           45.0  152.7   inter-clock uncertainty
                                  -0.4   slack (VIOLATED)

Run beam-r5 raised the hold margin to 18 ps. The clock-tree stage then
repaired 3,294 endpoints (+6.4% area) and global routing 13 more, again
with no overflow and no routing violation.

3 Results
=========

The flow's final report of each run is given in the following table, in
ps, with setup at SS and hold at FF.

========  ==========  ==========  ==========  ==========  ========  ==========
Run       Setup fast  Setup half  Setup smp   Hold (FF)   Overflow  Violations
========  ==========  ==========  ==========  ==========  ========  ==========
beam-r4a  n/a         n/a         n/a         n/a         190       not routed
beam-r4   +13.5       +56.1       +30.9       -0.4        0         0
beam-r5   +14.8       +55.9       +39.3       +12.5       0         0
========  ==========  ==========  ==========  ==========  ========  ==========

Run beam-r5 took 17 minutes to the views, 40,000 cells without taps and
fill (27,240 logic, 5,299 buffers, 3,056 inverters, 4,382 registers).
