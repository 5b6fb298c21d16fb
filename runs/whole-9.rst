.. ===========================================================================
.. whole-9.rst -- make signoff of commit 2b79bed in a copy of whole-8's folder
.. ===========================================================================

====================================================
whole-9: both levels signed off
====================================================

1 Run
=====

``make signoff SIGNOFF_RUN=whole-9`` was started at 11:48:48 in a clean
clone of the repository at commit 2b79bed, on 8 threads, with ``build/``
linked to a copy of run whole-8's build folder (its ``ulbf_beam`` and
``ulbf_top`` folders; whole-8's sign-off and check folders were not
copied). It ran to its end without a stop. It is not a run from an empty
folder: the content stamps of the flow (``scripts/content_stamp``) reran
each stage whose inputs' content had changed since whole-8 and took the
others from whole-8, which had built them from a clean checkout of
commit d6de32e. Between d6de32e and 2b79bed only the top's ECO script,
its final stage's input and the make rules of the ECO passes changed
(``flow/ulbf_top/eco.tcl``, ``final.tcl``, ``top.mk``), besides
``doc/flow.rst``.

Its verdict lines::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run's commit had no pending row.

2 What was rebuilt
==================

The partition's stages were all up to date and were not rerun; sign-off
and the own checks ran on them again. At the top, every stage up to
detailed routing and its extraction was taken from whole-8. The ECO
passes reran from ``eco_hold``, since ``eco.tcl`` is an input of each.
They gave whole-8's repair counts and router violation sequences
(eco_hold 164 endpoints and 146 buffers, eco_shift 33 and 46, eco 205
slew misses and 233 buffers, eco_electrical 10 nets split), and
``eco`` and ``eco_electrical`` wrote databases whose content equalled
whole-8's: the stamps of the extractions ``eco_routed`` and
``eco_routed2``, which take those databases as inputs, were unchanged,
and those two stages did not rerun. ``eco_electrical2`` and everything after it were new:

- ``eco_electrical2``: the slew split's positions now move out of the
  macros (``eco_split_outside_macros``): ``_03227_``, the net that failed
  whole-8, was split with its buffer at (72.18, 78.44) um, beside its
  AO221x1 driver on the west side of the SRAM spine, where whole-8 put it
  half way, at (92.04, 78.83) um inside u_bank0_ram2. The pass split 101
  of 103 nets (the 2 others are driven by antenna ports and are left to
  the repair), and changed 164 cells; its router ended at 0 violations
  (4,714 226 94 6 0).
- ``eco_routed3`` and ``eco_electrical3`` (new): on an extraction of the
  second pass's routes, 10 nets stood over the split threshold (0.288 ns,
  the limit less the 10% margin); 9 were split and one, driven by the
  port ``ant_tdata[269]``, was left to the repair, which found 2 slew
  misses. 13 cells changed; the router ended at 0 violations (493 29 11
  0).
- ``final``, GDS and the views, then sign-off and the own checks.

3 Partition
===========

SIGNOFF PASS (27 checks) on whole-8's partition, with its figures: setup
+14.8 ps, hold +9.3 ps over both modes and corners, 34,688 synthesized
and 39,984 placed cells, a die of 8,429 um2, an IR drop of 0.30%
(2.1 mV) and 19.84 mW in the workload run.

4 Top sign-off
==============

::

    SIGNOFF PASS ulbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Setup, both modes, SS           +67.7 ps (functional: u_regfile.read_macro[1]_reg
                                to s_axil_rdata[23]_reg)
Hold, both modes                +18.3 ps (FF, both modes: u_beam1 to
                                u_collector.tdata_reg[53]_reg), +32.9 ps (TT),
                                +52.7 ps (SS)
Clocks                          pass; clock slew 23.8 ps at most; port skew
                                55.2 ps
Slew                            none over: worst 0.290 ns at SS, 0.282 ns at
                                FF, against 0.32 ns
Capacitance                     none over
Routing                         no violation
LVS                             pass
DRC                             no violation
IR drop                         1.87% (13.1 mV)
Cell area, die                  1,787.5 um2 of cells, 47,508 um2 die
Cells                           7,372 synthesized, 13,745 placed
Power, workload run             136.06 mW with partitions and macros
==============================  ==================================================

5 Checks
========

The own checks ran on the final netlists and parasitics of this run
(``make -k checks`` inside ``make signoff``), and every one passed:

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

Read after the run, on its final database and sign-off's extraction, one
corner a session (not part of the flow or of sign-off):

- the arrivals at the partitions' clock pins, with the flow's clock at
  the always-open clk_fast gate given the gate's delay: the three clocks
  reach each partition within 10.3 ps of one another at SS and at FF
  (u_beam1: 272.9, 266.2 and 276.4 ps at SS), inside the 15 ps that the
  integration notes promise (doc/integration.rst, section 2.3, which
  gives the table);
- the transitions at macro inputs (``runs/tests/macro-input-slew.tcl``):
  74 partition inputs over 0.32 ns at SS (70 of the sample bus, 2 scan
  inputs, 2 of the weight bus), up to 1.75 ns at
  ``u_beam0/smp_data[325]``, and 40 at FF; no SRAM input. No view gives
  these pins a limit and sign-off does not read them (README, Status).

6 Wall time
===========

Started at 11:48:48, ended at 13:56:16: 7,648 s (2 h 7 min), on 8
threads. The seven ECO passes with their extractions 11:49 to 12:54, the
final stage, GDS and views by 12:56; sign-off of the partition to 13:03
and of the top to 13:14; the own checks and the crossing report to 13:56.
Run whole-8's own checks ran beside its first 40 minutes.

7 After the run
===============

The README's figures, the crossing report (``doc/crossings.rst``,
written by the run's ``make crossing-report``), ``runs/signoff.csv`` and
the layout picture come from this run, and release 1.0 is stated on it.
