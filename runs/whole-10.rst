.. ===========================================================================
.. whole-10.rst -- make signoff of the release commit from a clean checkout
.. ===========================================================================

====================================================
whole-10: release 1.0 from a clean checkout
====================================================

1 Run
=====

``make signoff SIGNOFF_RUN=whole-10`` was started at 14:14:04 in a clean
clone of the repository at commit d7b4214, the commit of release 1.0,
with ``build/`` linked to an empty folder, on 8 threads, and ran to its
end without a stop or a resume: both levels from synthesis to GDS and
views, sign-off at both levels, the project's own checks and the crossing
report. Between d7b4214 and 2b79bed, the commit that run whole-9 built,
only records, documents, test scripts and generated reports changed; the
flow, the RTL and the constraints are 2b79bed's.

Its verdict lines::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run's commit had no pending row. ``make`` ended with status 0
(``MAKE_RC=0``).

2 Repeatability
===============

Every database of the run equals the one that runs whole-8 and whole-9
built from the same inputs, byte for byte (MD5 of the files): the
partition's final netlist, the top's synthesized netlist, the top's
``detail_route.odb`` (whole-8), ``eco.odb`` and ``eco_electrical3.odb``
(whole-9) and the top's final netlist (whole-9). The repair counts of the
ECO passes are whole-9's (eco_hold 204 cells added or changed, eco_shift_ss
0, eco_shift 46, eco 275; every router at 0 violations). The GDS files
differ from whole-9's in their bytes; a KLayout XOR after the run found
their layouts equal at both levels (record gds-xor).

Sign-off's figures equal whole-9's at both levels, with two exceptions in
the mutant runs: at the partition, mutant 92 (``ulbf_interp.sv`` line 174,
the target registers loaded whenever a ramp could start), which survived
in whole-9, was marked equivalent in this run, and the draw held one
mutant more (111, caught), so the share of control mutants caught or
proved read 100% against 95%. At the top the same six mutants survived,
were proved equivalent or were set aside as in whole-9. The verification
notes (section 5) argue partition 92 equivalent by hand. The mutant runs
are therefore not repeated exactly from run to run.

3 Partition
===========

SIGNOFF PASS (27 checks): setup +14.8 ps, hold +9.3 ps over both modes and
corners (shift at FF), 34,688 synthesized and 39,984 placed cells, a die of
8,429 um2, an IR drop of 0.30% (2.1 mV) and 19.84 mW in the workload run.

4 Top sign-off
==============

::

    SIGNOFF PASS ulbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Setup, both modes, SS           +67.7 ps
Hold, both modes                +18.3 ps (FF), +32.9 ps (TT), +52.7 ps (SS)
Clocks                          pass; clock slew 23.8 ps at most; port skew
                                55.2 ps
Slew                            none over the Liberty limits (0.32 ns at
                                standard-cell pins); the partition inputs
                                carry no limit in the views (section 6)
Capacitance                     none over
Routing, LVS, DRC               no violation, clean, no violation
IR drop                         1.87% (13.1 mV)
Cell area, die                  1,787.5 um2 of cells, 47,508 um2 die
Cells                           7,372 synthesized, 13,745 placed
Power, workload run             136.06 mW with partitions and macros
Bench latency                   8 clk_smp cycles in every run, RTL and
                                netlists
==============================  ==================================================

5 Checks
========

The own checks ran on the final netlists and parasitics of this run
(``make -k checks`` inside ``make signoff``), and every one passed, with
whole-9's figures:

==================  =======================================================  =======
Check               Figure                                                   Result
==================  =======================================================  =======
check-reset-x       no unknown control output (961 clk_fast edges, 9         PASS
                    register reads)
check-gating        2,701 clk_fast edges, no gated edge in downlink, every   PASS
                    gated edge on a clk_fast edge
check-scan-beam     14,235 shift cycles, 105,124 bits compared, none wrong   PASS
check-clock-beam    insertion 170.3 to 190.3 ps at SS, skew 17.7 ps within   PASS
                    a clock and 18.6 ps at crossing flops at SS (11.2 and
                    14.1 ps at FF)
check-layout-beam   starting utilization 61.94%, SLVT 0.23% (93 of           PASS
                    39,984)
check-flat-beam     every pair met at SS and FF (worst hold 12.5 ps at FF)   PASS
check-scan-top      20 chains through both levels' final netlists,           PASS
                    14,235 shift cycles, 490,629 bits compared, none wrong
check-clock-top     skew within a clock at SS: clk_fast 52.0 ps, clk_half    PASS
                    83.2 ps, clk_smp 83.7 ps; at FF 48.6, 61.3 and
                    57.5 ps; crossing flops clk_fast / clk_half 92.8 ps
                    (SS) and 83.9 ps (FF), clk_fast / clk_smp 70.0 and
                    58.4 ps, against 100 ps; insertion at most 454.9 ps
                    (clk_fast) and 511.0 ps (divided) at SS, against 595
                    and 714 ps
check-layout-top    plain channels 0.384 um at most, SLVT 0.22% of all       PASS
                    cells (378 of 173,681, four partitions counted)
check-flat          every ordered pair met at SS and FF (worst: setup        PASS
                    +14.8 ps clk_fast to clk_fast at SS, hold +12.5 ps
                    clk_smp to clk_smp at FF)
==================  =======================================================  =======

The flat timing of the top, as the worst slack in ps of each ordered pair
(setup, hold):

======  ==========  ==========  ========  ========
Corner  Launch      Capture     Setup     Hold
======  ==========  ==========  ========  ========
SS      clk_fast    clk_fast    14.8      43.4
SS      clk_fast    clk_half    278.0     95.2
SS      clk_fast    clk_smp     105.2     95.8
SS      clk_half    clk_fast    54.2      66.1
SS      clk_half    clk_half    67.7      44.7
SS      clk_half    clk_smp     933.1     75.6
SS      clk_smp     clk_fast    124.9     94.9
SS      clk_smp     clk_half    762.2     65.6
SS      clk_smp     clk_smp     138.0     48.4
FF      clk_fast    clk_fast    193.1     16.5
FF      clk_fast    clk_half    368.1     40.2
FF      clk_fast    clk_smp     197.7     23.3
FF      clk_half    clk_fast    178.9     33.5
FF      clk_half    clk_half    316.4     17.3
FF      clk_half    clk_smp     1042.7    22.7
FF      clk_smp     clk_fast    331.0     47.4
FF      clk_smp     clk_half    958.6     22.8
FF      clk_smp     clk_smp     222.4     12.5
======  ==========  ==========  ========  ========

6 Transitions at partition inputs
=================================

Read after the run on its databases, or on whole-9's, which are the same
(not part of the flow or of sign-off):

- On sign-off's extraction at SS, 74 partition inputs carry more than
  0.32 ns, up to 1.75 ns at ``u_beam0/smp_data[325]``, and 40 at FF
  (``runs/tests/macro-input-slew.tcl``), as in whole-9.
- Read flat, as check-flat reads the hierarchy
  (``runs/tests/flat-input-slew.tcl``, flow's final SPEF of both levels),
  75 pins inside the partitions are over the kit's limit at SS, all of
  them the inputs of the hold buffers behind those partition pins (worst
  ``u_beam0/hold4310/A``, 1.75 ns), and 40 at FF (worst 1.73 ns). Six top
  pins are over at SS too, up to 0.435 ns (``wire1005/A``), and three at
  FF (0.396 ns): the inputs of the BUFx16f buffers that the scan outputs
  0 to 3 of u_beam0 and 1 and 3 of u_beam1 drive over about 200 um of
  top wire. Read with sign-off's extraction of the top in place of the
  flow's, the six read the same. On the partition's views the same pin
  reads 0.236 ns (``wire1005/A``, sign-off's extraction, SS): the model's
  output transition does not carry the partition's internal wire to its
  pin, so sign-off reads these pins under the limit.
- Where the long routes come from: before the ECO passes the branch of
  ``smp_data[325]`` (an INVx2 at (70, 51) um driving u_beam2's pin
  beside it, u_beam0's pin 129 um north and one buffer) had 219.9 um of
  wire, on M5 to M7. The ``eco`` pass (setup pass at SS) found 205 slew
  misses on the extraction of the routed top and inserted 233 buffers in
  196 nets, one of them a BUFx16f (``wire11361``) beside that driver; the
  net from it to the three loads was routed again by the incremental
  router, in 494.3 um (M3 162.4 um, M2 55.5 um), south to the die's edge
  and round the spine. ``smp_data[326]``, ``[343]`` and ``[303]`` went
  from 246, 202 and 215 um to 512, 493 and 604 um in the same way. The
  detours are made by the incremental routes of nets that an ECO pass
  buffers.
- On the detailed-routing stage's database, the extraction read 235
  standard-cell inputs over the ECO passes' threshold (0.288 ns); their
  global-route estimate was 1.24 times lower in the median and 1.40 times
  at the 90th percentile, and 145 of them had been estimated under the
  repair's target of 0.256 ns (``runs/tests/route-estimate-slew.tcl``). On
  the same extraction 438 partition inputs read over 0.288 ns.
- The global router also takes detours before any ECO: in this run's
  ``global_route.odb``, the guides of ``smp_data[111]`` (driver at
  (69, 182) um, loads at u_beam0 (65, 225) and u_beam2 (65, 96)) run
  337.7 um, 189.7 um of it on M7, up over u_beam0 to the die's north edge,
  along it on M6 and back down, while on whole-9's final routes M6 over
  the west partitions carries 7 to 32 wires in each 10 um of height,
  against about 156 tracks. Why the global router avoids that capacity
  was not found.

7 Wall time
===========

Started at 14:14:04, ended at 17:06:39: 10,355 s (2 h 53 min), on 8
threads. The partition to its views by 14:36; the top's stages to
detailed routing by 15:33 (global routing 1,107 s, detailed routing
1,799 s); the seven ECO passes with their extractions to 16:23; the final
stage, GDS and views by 16:25; sign-off of the partition to 16:29 and of
the top to 16:38; the own checks and the crossing report to 17:07. A test
of a flow change (t29, record t29) ran beside it from 14:33 on 8 threads. Run
whole-8, which built the same databases, took 12,947 s.

8 After the run
===============

The README's figures, the crossing report (``doc/crossings.rst``,
written by the run's ``make crossing-report``), ``runs/signoff.csv`` and
the layout picture come from this run, and release 1.0 is stated on it.
