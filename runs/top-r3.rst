.. ===========================================================================
.. top-r3.rst -- top routed with scan, and its sign-off run top-s2
.. ===========================================================================

==============================================
top-r3: top routed with scan; sign-off top-s2
==============================================

1 Run
=====

``make top-gds top-views`` on 8 threads took the top from synthesis to GDS
and hand-off views on the views of beam-r3, with the changes of top-r2 and
the fixes that its two stopped runs called for (no routing band, a balance
step that puts a buffer back when removing it makes a tree later, hold
repair at FF alone with up to 40% buffers). Global routing took 930 s with
no overflow. The second balance gave these lines::

    root                         clock                target     before      after     pads
    registers_clk_fast_gated7381 clk_fast_gated        417.1      400.4      425.4       +1
    registers_clk_half7385       clk_half              412.7      437.7      407.6       +0
    registers_clk_smp7389        clk_smp               437.3      452.7      428.0       -1
    registers_root7393           clk_fast              417.1      391.2      416.6       +1

Hold repair before detailed routing found 1,867 endpoints at FF (worst
-54.5 ps, from the AXI inputs) and inserted 425 buffers, leaving +15.1 ps
on the global routes. Detailed routing stopped at the 33rd round with 7
violations (1,807 s), all M2 spacing against the east edge of the east SRAM
column::

    violation type: Metal Spacing
        srcs: inst:u_bank0_ram4.u_macro net:net5824
        bbox = (108.8440, 138.1140) - (108.8590, 138.1320) on Layer M2

The stage fails on them after saving its database, and the final stage,
GDS and views were made from that database.

2 Sign-off (top-s2)
===================

``signoff run signoff/ulbf_top.toml --record`` on top-r3 took about 9
minutes. Structure, crossings, constrained, exceptions, ir, drc, levels and
record failed only on their stale pending rows, which were removed. The
second whole run gave::

    SIGNOFF OPEN ulbf_top (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The open items are::

    setup/func/SS fail -0.043461 ns, scan_lockup_0/Q to u_sysref_align.hold_count[0]_reg/SI; 3 of 5102 endpoints miss
    output_setup/func/SS fail -0.047414 ns, rst_half_n_reg/QN to s_axil_wready; 2 of 191 endpoints miss
    hold/shift/SS fail -0.039743 ns, scan_in[16] to smp_data[383]_reg/SI; 6 of 5122 endpoints miss
    hold/shift/FF fail -0.028883 ns, scan_in[16] to smp_data[383]_reg/SI; 20 of 5122 endpoints miss
    slew/func/SS fail 81 pins over; worst hold8074/Y 0.5325 ns (at most 0.32)
    rules/Metal_Spacing/M2 fail 7 ... inst:u_bank0_ram4.u_macro and net5824 at 108.851 138.123 um

The figures before and after are given in the following table.

=======================  ===========================  ===========================
Item                     top-s1 (top-r1)              top-s2 (top-r3)
=======================  ===========================  ===========================
Setup, func, SS          -54.7 ps (into u_beam3)      -43.5 ps (scan hop, SI pin)
Hold, func, FF           -12.0 ps (51 endpoints)      +4.5 ps
Hold, shift              -7.6 to -12.0 ps             -28.9 to -39.7 ps (scan_in)
IR drop, VDD             2.62%                        1.86%
DRC markers              203 (power grid)             0
Slew misses at SS        257                          81
Router violations        1                            7
Checks passing           19 (10 fail, 1 open)         26 (3 open)
=======================  ===========================  ===========================

The paths from the top's reset and run registers into the partitions now
meet setup. The new setup miss is a scan hop from a lockup latch into the
SI pin of a sysref aligner flop, timed in one clk_fast period in functional
mode, and the shift misses are the hop from ``scan_in[16]`` to the first
flop of chain 16. Both follow from the chain order and a missing input
buffer delay rather than from the clock trees.

3 Project's own checks
======================

``make -k check-scan-top check-flat check-clock-top check-layout-top`` on
top-r3 gave these verdicts. Layout figures pass (plain channels 0.384 um at
most, utilization and SLVT share within their targets). The clock check
passes insertion and skew within each clock at SS and FF, and fails the
crossing skew at FF (109.5 ps between clk_fast and clk_half registers and
112.0 ps between clk_fast and clk_smp, against 100 ps). Flat timing fails
13 of 18 clock pairs, with a worst setup of -113.7 ps (clk_half to clk_fast
at SS) and a worst hold of -74.1 ps (clk_half to clk_smp at FF). Sign-off,
which times the top on the partition's Liberty views, meets these crossings,
so the flat netlist and the timing model disagree by up to about 100 ps.
That difference has not been diagnosed. The scan shift simulation passed
through all 20 chains of the final netlists (14,235 cycles, 490,321 bits
compared, none wrong) in about 23 minutes.

4 Next
======

The next run should order the top's chains so that no hop crosses into
the sysref aligner, give ``scan_in`` and the AXI outputs their own buffers,
cap the hold buffers' loads, keep M2 off the SRAM edges, and find the cause
of the difference between flat timing and the partition views.
