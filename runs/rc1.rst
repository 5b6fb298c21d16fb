.. ===========================================================================
.. rc1.rst -- first whole run of the release 1.1 flow
.. ===========================================================================

====================================================
rc1: first whole run of the release 1.1 flow
====================================================

1 Run
=====

``make signoff SIGNOFF_RUN=rc1`` ran in a clean clone at commit 35ddc71,
with ``build/`` linked to an empty folder, on 8 threads, from 04:38 to
07:26 (2 h 48 min), beside global-route tests and run rc2 for part of the
time. Against release 1.0 the commit carries:

- the kit's max_transition on every input of the partition's timing
  views, the ECO slew split at partition and SRAM inputs, and a 30% slew
  margin on the top's repairs on global routes (tests t29, t30);
- a second buffer beside each partition ``scan_out`` pin (test t32);
- a buffer beside each partition clock pin (test t31);
- the partition clocks' waveforms of the top (``clk_half`` and
  ``clk_smp`` high for half a clk_fast period);
- supply stacks of 4 cut rows over the partitions, and a full global
  route after the repair on global routes (record t33);
- the own checks of flat transitions, clock trunk routes and bus routes.

Its verdict lines::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ulbf_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

``make`` ended with status 2.

2 The electrical miss
=====================

Sign-off judged every partition input against the views' limit and found
four over at SS, up to 0.679 ns::

    fail slew/func/SS: 4 pins over; worst u_beam3/smp_data[113] 0.6791 ns (at most 0.32), u_beam3/smp_data[78] 0.377 ns (at most 0.32)

Both nets are sample-bus bits that reach u_beam3 and u_beam1 at pins 129
um apart. The ECO slew split of the ``eco_electrical2`` pass put one
buffer at the centroid of the two pins (``slew_split13509`` at x = 117.2,
y = 169.7 um), which then drove 338.7 and 289.4 um of routed wire. The
split now gives each partition among a net's loads its own chain of
buffers (commit 44d6a34, after run rc2 had started); on this run's
``eco_electrical.odb`` and its extraction the split then buffers each of
the two-partition nets once for each partition.

3 Figures
=========

The figures of the run are compared with release 1.0's (run whole-10) in
the following table.

=========================================  =================  =================
Figure                                     whole-10           rc1
=========================================  =================  =================
Partition setup / hold                     +14.8 / +9.3 ps    +11.0 / +8.0 ps
Top setup / hold                           +67.7 / +18.3 ps   +72.2 / +15.3 ps
Top IR drop                                1.87%              2.24%
Partition inputs over 0.32 ns, SS          not judged (74)    4
Top placed cells, cell area                13,745, 1,787.5    14,360, 1,974.0
                                           um2                um2
Top power, workload                        136.1 mW           136.4 mW
ECO passes, cells added or changed         204, 0, 46, 275,   95, 0, 167, 60,
(hold, shift SS, shift FF, setup, three    20, 164, 13        81, 33, 10
electrical)
Partition clock pins, clk_fast, SS         264.0 to 272.9 ps  274.1 to 285.1 ps
Partition clock pins, clk_smp, SS          257.2 to 276.4 ps  268.5 to 272.7 ps
=========================================  =================  =================

4 Own checks
============

The partition's checks passed. At the top, scan shift, layout figures and
flat timing passed, and four failed:

- check-clock-top at SS: skew within clk_smp 112.3 ps (earliest
  ``smp_data[277]_reg`` at 361.8 ps, latest ``rst_smp_n_reg`` at
  474.1 ps; whole-10: 389.4 and 473.1 ps), and 106.6 ps between clk_fast
  and clk_smp crossing flops, against 100 ps. The clk_fast / clk_half
  crossing skew was 64.4 ps (whole-10: 92.8 ps). The cause of the early
  ``smp_data`` registers was not read.
- check-flat-slew: 4 pins over at SS (3 inside u_beam3, the hold buffers
  behind the two inputs of section 2, up to 680.9 ps, and 1 at the top at
  336.2 ps), 3 at TT and 2 at FF (whole-10: 81, 46 and 43).
- check-trunk-routes: the west clk_fast and clk_smp branches ran 20.7%
  and 5.7% of their length off M6 and M7 (M5 28.4 um; M4 5.0 and M5
  3.1 um); every other trunk net passed, and every ratio is within 1.16.
- check-bus-routes: antenna nets 1.53 times their distance in the median
  and up to 4.55, beam nets 1.96 and up to 4.15.

5 Outcome
=========

Not a release. The partition signs off with its input limits and pin
drivers, the flat transitions fall from 81 pins to 4, and what is left
comes from the one-buffer split of section 2 and the sample bus's
two-partition nets (record t33, section 4), which run rc2 takes up.
