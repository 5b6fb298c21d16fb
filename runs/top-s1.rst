.. ===========================================================================
.. top-s1.rst -- first whole sign-off run of the top
.. ===========================================================================

=======================================
top-s1: first whole sign-off of the top
=======================================

1 Result
========

``signoff run signoff/ulbf_top.toml`` on the database of run top-r1 took
9 minutes 44 seconds and gave SIGNOFF FAIL: 19 checks passed, 10 failed and
``levels`` is open on the partition's own open item. lock, placement, size,
grid, equiv, design, macros, parasitics, corners, bench, rtl, coverage,
lvs, clocks, sdc, gatesim, power, mutants and goals passed. Every miss
stands in ``signoff/pending`` with its figure. The failing lines are these::

    FAIL  slack        setup/func/SS: -0.054683 ns, rst_smp_n_reg/QN to u_beam3/rst_smp_n
                       hold/func/FF: -0.012049 ns, u_beam1/out_data[22] to u_collector.tdata_reg[54]_reg/D
    FAIL  ir           drop/VDD: 2.6204 % (at most 2.5), 18.3 mV at u_beam0 (31.272, 192.9)
    FAIL  drc          rule/M6.W.2: 181 ... rule/V7.M7.EN.1: 22
    FAIL  electrical   slew/func/SS: 257 pins over; worst _08436_/Y 0.5026 ns (at most 0.32)
    FAIL  routing      rules/Metal_Spacing/M2: 1, inst:u_beam3 and net5572
    FAIL  structure    scan_out[19:16] constant, scan_in[19:16] unread
    FAIL  crossings    16 crossings with no [[crossing]] entry: u_beam0.stat_agc_gain[15] ...
    FAIL  constrained  16 outputs have no set_output_delay: scan_out[0] ...
    FAIL  exceptions   1 of 10 exceptions match no path: set_false_path at ulbf_top.func.sdc:133

The power check counted each partition at its own run's 19.71 mW and the
SRAMs as their Liberty and the specification's 3 mW state, 134.9 mW in all.

2 Diagnosis
===========

The timing misses follow from the clock balance of top-r1, which was made
on placement estimates. The IR drop of 2.62% sits at the north-west
partition, so the M8 and M9 mesh needs more feed over the partitions; the
DRC markers lie on the same grid's M6 straps and M7 vias. The structure,
crossing, constrained and exception misses come from the top's own scan
chains, which are not stitched yet, and from the four constant status bits
of each partition, which its Liberty leaves unclocked.

3 Not checked
=============

The flat timing and the clock check across the hierarchy stop on
unannotated drivers (see ``signoff/pending``). The top's figures were not
recorded in ``runs/signoff.csv``.
