.. ===========================================================================
.. beam-r2.rst -- packed interpolator arrays, stopped at global route
.. ===========================================================================

===================================================
beam-r2: packed interpolator arrays, not routable
===================================================

1 Cause
=======

The whole sign-off run of beam-r1 failed only its ``rtl`` check, with these
lines::

    fail registers: 53 of 4392 registers' next states differ from the RTL:
      u_interp.step_size[1][0], u_interp.step_size[1][10], ... and 48 more
    note: 1 registers of the RTL have no partner: u_interp.step_carry[1]

Yosys split the unpacked arrays ``accumulator``, ``step_size`` and
``step_carry`` of ``ulbf_interp`` into two halves named ``[0]`` and
``[1]`` (``u_interp.accumulator[1][0]`` is component 16, not component 1),
so the check paired registers by names that mean other bits. Gate-level
simulation passes on both netlists, which points to names rather than
function.

2 Run
=====

The arrays were declared packed, and the partition was run again from
synthesis into a separate build folder. Synthesis gave 34,875 cells, 188
more than beam-r1. The clock tree stage was within 1 ps of beam-r1. The
global route itself had no overflow, but the incremental route after the
repairs (62 setup buffers and the hold buffers) stopped with::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The change was taken back, so the RTL is again the one that beam-r1 routed,
and ``ulbf_beam:rtl`` stays pending. Renaming the split registers in
synthesis after their RTL elements would keep the routed netlist and is the
next fix to try.
