.. ===========================================================================
.. rc7.rst -- uninterrupted clean-checkout run of commit 1383427
.. ===========================================================================

=======================================================
rc7: uninterrupted clean-checkout run of commit 1383427
=======================================================

1 Run
=====

``make signoff SIGNOFF_RUN=rc7`` ran once, without a stop, in a clean
clone of commit 1383427 on 8 threads, with ``build/`` linked to an empty
folder (15:06 to 18:22, 3 h 16 min). It built the partition from synthesis to its
hand-off views (15:06 to 15:32), the top from synthesis through the clock
ECO, the ECO passes, GDS and views (to 17:24), signed off both levels
(``--record``), ran ``make -k checks`` and wrote the crossing report. Run
rc6 of the same commit ran beside it, in a copy of rc5's build folder,
so both shared the machine's 15 cores for most of the time.

2 Results
=========

The layouts equal rc6's: the final DEF files of both levels are the same
byte for byte, and so are the clock ECO's reports (one balance buffer
into the clk_smp tree, two out of the clk_fast_gated tree, the span of
all registers at SS from 134.1 to 78.9 ps; record rc6, section 3). The
verdict lines of the sign-off runs of the make::

    SIGNOFF PASS ulbf_beam: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ulbf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure of both sign-off reports equals rc6's except the bench's
simulation times and the partition's share of control mutants killed
(100% in rc7, 95% in rc6): sign-off's proof of partition mutant 93 does
not always end within its time (README, known weaknesses). The figures
are those of record rc6, section 4.

3 Own checks
============

Every own check gave the same lines as in rc6 (record rc6, section 5):
every check of the partition passes; at the top check-clock-top passes
at SS and FF (79.2 ps within clk_smp, 58.8 and 62.2 ps at the crossings
at SS), as do the reset assertion paths, power-up, scan shift (519,548
bits), layout figures, flat timing and flat transitions, and
check-trunk-routes (5 of 24 nets) and check-bus-routes (antenna median
1.44, up to 2.87) fail. ``make signoff`` therefore ended with an error,
after the crossing report, which this run wrote.

4 Outcome
=========

Not a release, and the design is not signed off: one uninterrupted
``make signoff`` from a clean checkout gives SIGNOFF PASS at both levels,
and check-clock-top passes at SS and FF, but check-trunk-routes and
check-bus-routes fail at the top and stand in ``signoff/pending``.
