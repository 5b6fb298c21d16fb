.. ===========================================================================
.. whole-4.rst -- make signoff from a clean checkout, fourth run
.. ===========================================================================

==================================================
whole-4: the whole flow from a clean checkout
==================================================

1 Run
=====

``make signoff SIGNOFF_RUN=whole-4`` was run in a clean clone of the
repository at commit fae1bbb, with ``build/`` linked to an empty folder,
on 8 threads, from 10:54:23. The partition and the top through detailed
routing, its extraction and the first two ECO passes were built in that
run. The third ECO pass (shift hold at FF) then stopped on an error of
its incremental global route (GRT-0116, congestion), at about 12:22, and
make went on to the sign-off and checks that did not need the top's final
database (the partition's sign-off: SIGNOFF PASS) and ended at 12:35:52.

Commit 03f5e89 takes the SRAM pin-edge adjustment out of the ECO passes'
incremental global routes (section 2). The clone was moved to that commit
and ``make signoff SIGNOFF_RUN=whole-4`` was started again at 12:36:07 in
the same folder. Since the commit changes only ``flow/ulbf_top/eco.tcl``,
the content stamps kept every stage before the ECO passes, and the run
rebuilt the six ECO passes with their extractions, the final database,
GDS and views, then ran sign-off at both levels, the own checks and the
crossing report. It ended at 14:11:28 with exit status 2, for the own
check that failed (section 6). Its verdict lines::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ulbf_top (not signed off): 26 passed; open: routing, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

So this run is not the one uninterrupted run from a clean checkout that
the closure asks for: it is a clean-checkout run resumed once, with the
partition and the top up to its routed extraction from commit fae1bbb and
the ECO passes and all that follows from commit 03f5e89.

2 Fixes carried by the run
==========================

Each open item of run whole-3, its cause as the reports showed it, and the
fix (commits fae1bbb and 03f5e89):

- Routing and LVS at the east SRAM column's pin edge (2 shorts, 4 spacing
  and end-of-line entries): the nets in them ran vertically 0.1 um from
  the pin edge and dropped vias onto the pins' M4 tracks. The global-route
  adjustment that keeps 80% of M3 and M5 back over 1 um along every SRAM
  pin edge now applies only where the routes are made for the detailed
  router. Applied in every global route (commit bbb6280), it had made the
  hold repair before routing insert 4,021 buffers against 1,466. Test on
  whole-3's ``hold_shift.odb``: detailed routing reached 0 violations in 9
  rounds (whole-3: 6 after 40). With M5 alone the same test stood at 1
  violation from round 9 to 13.
- Slew (8 pins at SS, 10 at TT, 23 at FF): ASAP7's input pin
  capacitances are about 20% higher at FF than at SS, and both electrical
  passes ran at SS; the repair found the misses on the extraction but
  buffered along its own Steiner estimate, which read them as met. The
  first electrical pass now runs at FF and the second at SS, and each
  first buffers every net with a standard-cell input over the limit less
  10% on the extraction (``eco_split_slew_nets``, one buffer for all the
  loads at their centroid, half way to a single load). Test on whole-3's
  ``eco.odb``: 1 pin over at SS, none at TT and FF. A form that moved only
  the slow inputs to the new buffer left 58 misses at SS and was dropped.
- The resumed part (commit 03f5e89): the ECO passes route their changes
  without the pin-edge adjustment, after it made the incremental global
  route of the FF shift pass end with congestion.

3 Partition
===========

The partition's inputs had not changed since whole-3 and it was built to
its hand-off views in the first part, in 20 minutes of stages (detailed
routing 713 s against 598 s in whole-3, while test runs of 4 threads
shared the machine). Its sign-off gave SIGNOFF PASS (27 checks) with the
figures of whole-3: setup +14.8 ps, hold +9.3 ps over both modes and
corners, 34,688 synthesized and 39,984 placed cells, a die of 8,429 um2,
an IR drop of 0.30% and 19.84 mW in the workload run.

4 Top
=====

4.1 Clock tree and global routing
---------------------------------

The stages up to the hold repair gave the figures of whole-3: the trim
moved five sinks and padded four (clk_half's top sinks from 376.5 to
489.6 ps to 408.2 to 466.8 ps on placement estimates), global routing took
841 s (11 minutes of routing) with no overflow, and the hold repair at FF
found 1,701 endpoints and inserted 1,466 buffers; the shift repair before
routing found 5 endpoints and inserted 15.

4.2 Detailed routing
--------------------

The stage's second, full global route with the pin-edge adjustment took
22 minutes (10.5 in whole-3) and ended without overflow; the tool warned
six times of the capacity underflow described in the top floorplan notes,
section 3.4. Detailed routing then reached no violation in 9 rounds::

    5033 786 740 63 10 10 1 1 0

The stage took 1,930 s (1,823 s in whole-3).

4.3 ECO passes
--------------

===============  ====================================================  ==========  ==========
Pass             Repair                                                Cells       Router
                                                                       changed     violations
===============  ====================================================  ==========  ==========
eco_hold         148 hold endpoints at FF (12 ps margin), 290 buffers      290           0
eco_shift_ss     no shift hold violation at SS                               0           0
eco_shift        91 shift hold endpoints at FF, 31 buffers                 110           0
eco              226 slew misses, 242 buffers, 53 cells resized; no        295           2
                 setup miss
eco_electrical   at FF on the extraction of the ``eco`` routes: 11          11           2
                 nets split; the repair found 24 capacitance misses
                 and changed nothing more
eco_electrical2  at SS on the extraction of the ``eco_electrical``          84           3
                 routes: 79 of 80 nets split (the other has a port
                 load), 19 slew misses, 2 buffers, 3 cells resized
===============  ====================================================  ==========  ==========

The first two rows are those of the resumed part; they repeat the first
part's figures. The router did not stop on DRT-1231. Every router
violation left is at the east SRAM column's pin edge and was made by the
incremental routes of the ``eco`` and ``eco_electrical2`` passes, which
route without the pin-edge adjustment.

5 Top sign-off
==============

::

    SIGNOFF OPEN ulbf_top (not signed off): 26 passed; open: routing, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================================================
Figure                          Value
==============================  ==================================================
Setup, both modes, SS           +41.6 ps (functional, a scan hop into
                                ``u_beam1_drive.rst_fast_n_reg/SI``), +4,551.8 ps
                                (shift)
Hold, both modes                +10.1 ps (FF), +20.3 ps (TT), +42.6 ps (SS)
Clocks                          pass; clock slew 27.1 ps at most
Slew (limit 0.32 ns)            2 pins over at SS, the outputs of two inverters
                                that drive the weight bus to partition pins
                                alone (``_08582_/Y`` 0.330 ns for
                                ``u_sequencer.wt_data[64]``, ``_08565_/Y``
                                0.326 ns), none at TT and FF (worst 0.284 ns),
                                the same in shift mode; none over the
                                capacitance limit
Routing                         1 M4 short (``net11696``, a wire net of the
                                ``eco`` pass, to ``sram_wd[11]`` at
                                x = 109.01 um, y = 66.8 um) and 2 M4 spacing
                                entries of ``_01728_`` against u_bank0_ram4 at
                                x = 108.87 to 108.98 um, y = 144.9 um
LVS                             the same short
IR drop                         1.87% (VDD), 1.39% (VSS)
Cell area, die                  1,785 um2 of cells, 47,508 um2 die
Cells                           7,372 synthesized, 14,075 placed
Power, workload run             136.1 mW with partitions and macros
==============================  ==================================================

The pending rows of the make run's sign-off were those of whole-3, with
the same three keys. After the run their texts were set to the figures
above; the verdict does not change, and sign-off was not run again.

6 Checks
========

The top's own checks ran on the final netlists and parasitics of this run,
and the partition's on its own (the partition's figures are those of
whole-3, its inputs unchanged; ``check-flat-beam`` is now part of ``make
checks``):

==================  =======================================================  =======
Check               Figure                                                   Result
==================  =======================================================  =======
check-reset-x       no unknown control output after reset                    PASS
check-gating        2,701 clk_fast edges, no gated edge in downlink          PASS
check-scan-beam     105,124 bits over 14,235 shift cycles, none wrong        PASS
check-clock-beam    insertion 190.3 ps at most, skew 17.7 ps at most,        PASS
                    crossing skew 18.6 ps at most (SS)
check-layout-beam   starting utilization 61.94%, SLVT 0.23% of cells         PASS
check-flat-beam     every pair met at SS and FF (worst hold 12.5 ps at FF)   PASS
check-clock-top     insertion 488.8 ps (clk_fast) and 513.3 ps (divided)     FAIL
                    at SS; skew at SS 72.3 ps within clk_fast, 86.6 ps
                    within clk_half, **104.6 ps within clk_smp** (limit
                    100 ps), 91.4 and 80.4 ps at clk_fast/clk_half and
                    clk_fast/clk_smp crossing flops; at FF 60.4, 82.2,
                    93.9, 91.9 and 84.0 ps (all within their limits)
check-flat          every ordered pair of functional clocks met at SS and    PASS
                    FF; worst hold 8.0 ps (clk_smp to itself, FF)
check-layout-top    plain channels 0.384 um at most, SLVT 0.22% of all       PASS
                    cells (385 of 174,011, four partitions counted)
check-scan-top      20 chains through both levels' final netlists,           PASS
                    14,235 shift cycles, 490,629 bits compared, none wrong
==================  =======================================================  =======

check-clock-top passed in whole-3 (54.0 ps within clk_smp at SS). Its
latest clk_smp sink is now ``u_collector.tdata_reg[62]_reg`` at 512.8 ps
(earliest ``smp_data[269]_reg``, 408.2 ps). Sign-off's SS timing of the
two runs, read along that register's clock path, shows where: the leaf
buffer ``clkbuf_leaf_41_clk_smp`` takes 134.8 ps with its input wire in
whole-4 against 64.2 ps in whole-3, on the branch from
``clkbuf_2_1_0_clk_smp``, whose net now carries 49.6 fF against 44.0 fF;
every stage before it is within 6 ps of whole-3. The clock trees are the
same up to the global routes (section 4.1), so the branch changed from
the detailed-routing stage on, whose full global route now carries the
pin-edge adjustment; the route itself was not read. The check fails on
that branch alone, and stays in as a listed miss.

The flat timing of the top, as the worst slack in ps of each ordered pair:

==========  ==========  ==========  =========  ==========  =========
From        To          SS setup    SS hold    FF setup    FF hold
==========  ==========  ==========  =========  ==========  =========
clk_fast    clk_fast    14.8        43.4       195.0       8.1
clk_fast    clk_half    246.9       114.9      383.1       23.8
clk_fast    clk_smp     80.9        142.5      174.8       20.4
clk_half    clk_fast    48.3        66.6       172.6       18.8
clk_half    clk_half    234.6       42.6       328.7       10.1
clk_half    clk_smp     776.4       65.8       903.1       11.8
clk_smp     clk_fast    126.5       95.4       305.8       30.0
clk_smp     clk_half    750.8       73.2       947.4       17.7
clk_smp     clk_smp     140.3       48.4       225.2       8.0
==========  ==========  ==========  =========  ==========  =========

On the extraction that sign-off made of the final top, 90 partition input
pins read transitions over 0.32 ns at SS, up to 1.83 ns
(``u_beam0/smp_data[317]``; 140 and 1.89 ns in whole-3). Sign-off reads no
limit there (the partition's views set none; Harmotome-ULBF flow, section
3.5), so these are not in its electrical figures.

7 After the run
===============

Three tests on this run's databases, each in a folder of its own, with
the committed flow of commit 03f5e89 changed only as said:

- The ECO setup pass (``eco``) on this run's ``eco_shift.odb``, with the
  pin-edge adjustment in its incremental global route and that route
  allowed to end with congestion (``-allow_congestion``), 4 threads:
  295 cells changed as in the run, and detailed routing ended at 0
  violations in five rounds (this run: 2 left after 15).
- The partition's timing views with the kit's slew limit written into
  every input pin, and the top rebuilt from this run's global placement
  through global routing (4 threads). The resize stage found 357 slew
  misses against 338 and inserted 1,046 buffers against 988; global
  routing ended without overflow; its repair found 363 against 208 and
  inserted 680 buffers against 317, and 86 pins stayed over the limit on
  the global-route estimate, 55 of them partition inputs (worst
  1.06 ns), against 45 partition inputs over it (worst 0.50 ns) in this
  run. The views were left as they are (Harmotome-ULBF flow, section
  3.5).
- The same two changes (adjustment and ``-allow_congestion``) in every
  ECO pass, run as a chain from this run's ``detail_route.odb`` (8
  threads): the hold and shift passes ended at 0 violations as in the run
  (290, 0 and 109 cells changed), but detailed routing of the setup pass
  went from 313 violations in its second round to 10,178 in its third and
  stood at 261 from the fifth to the fifteenth (119 cut-spacing entries,
  66 shorts, 59 metal spacing; 81 on M3, 71 on V6, 39 on V5), spread over
  the die from x = 30 to 130 um. Allowing congestion in the ECO routes is
  therefore not safe, and neither change was committed; the chain was
  stopped there. A split that also reads standard-cell outputs, meant for
  the two slew misses left, was in that chain and did not reach its
  electrical passes; it was not committed either.

For the next run, the causes read here are: the pin-edge conflicts come
back wherever the ECO passes reroute nets near the east column without
the adjustment, and with it their incremental global route can end with
congestion; the two slew misses are inverter outputs whose loads are
partition pins alone; and one clk_smp leaf branch became 70 ps slower
from the detailed-routing stage on.


8 Wall time
===========

Part one ran from 10:54:23 to 12:35:52 (1 hour 41 minutes): the
partition's stages took 20 minutes, the top's stages to the stop 65
minutes (global routing 841 s, detailed routing 1,930 s), and make then
spent 14 minutes on the sign-off and checks that could run. Part two ran
from 12:36:07 to 14:11:28 (1 hour 35 minutes): the six ECO passes, their
extractions and the final stage until 13:28:27, GDS and views until
13:29:42, sign-off until 13:43:33 (the partition 5 minutes, the top 9),
and the own checks and crossing report the last 28 minutes (the top's
scan shift simulation 19 of them).
In all, 3 hours 17 minutes of wall time between the first start and the
end. Test runs of 4 and 8 threads shared the machine during parts of both
(records in sections 2 and 7).
