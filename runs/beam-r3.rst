.. ===========================================================================
.. beam-r3.rst -- partition with RTL register names, signed off
.. ===========================================================================

=====================================================
beam-r3: partition rerun with RTL names, SIGNOFF PASS
=====================================================

1 Cause and fix
===============

The whole sign-off run of beam-r1 failed only ``rtl``: 53 registers of
``u_interp`` read as different, because synthesis had widened the
interpolator's unpacked arrays into two words of 16 elements and the flops
took names such as ``u_interp.step_size[1][0]`` (component 16, not 1).
Packing the arrays in the RTL (beam-r2) changed the logic and did not
route. This run keeps the RTL and changes synthesis only: the arrays that
``synth_register_arrays`` names are mapped to registers ahead of the
memory passes, one word per element, so every flop is named after its
element (``u_interp.accumulator[c][b]``). Synthesis gave 34,543 cells, 144
fewer than beam-r1, and 4,643 um2.

2 Run
=====

``make beam-views`` on 8 threads ran from synthesis to the hand-off views in
43 minutes (global route 648 s with no overflow, detailed route 1,570 s
with 0 violations). The flow's own figures at SS are given in the
following table (setup in ps, mean clock insertion from the clock pin).

==============  ===========  ============  ===========  ==========
Clock           Placed       Global route  Final        Insertion
==============  ===========  ============  ===========  ==========
clk_fast        -1.0         -1.1          +15.9        175
clk_half        +321.4       +64.9         +95.5        170
clk_smp         +272.5       +13.8         +44.4        195
==============  ===========  ============  ===========  ==========

3 Sign-off
==========

``signoff run signoff/ulbf_beam.toml --record`` first failed only because
the pending row for ``rtl`` no longer had anything to cover::

    FAIL  rtl          6 of 7 items passed, 352 s
            fail pending/*: nothing fails under the pending row ulbf_beam:rtl: remove the row

With the row removed, the second whole run gave::

    PASS  slack        30 of 30 items passed, 95 s
    PASS  rtl          6 of 6 items passed, 418 s
    SIGNOFF PASS ulbf_beam: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``: setup +15.9 ps, hold +4.2 ps,
19.75 mW, 5,347 um2 of cells on a 65.448 x 128.790 um die. The hold margin
is 5 ps less than beam-r1's, which leaves little for the flat timing of the
top, where hold inside a partition can read a few ps worse.
