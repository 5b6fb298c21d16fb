.. ===========================================================================
.. t30.rst -- test t30: view input limits with the clock-pin buffers
.. ===========================================================================

====================================================
t30: view input limits with bounded clock trunks
====================================================

1 Test
======

Test t29 wrote the kit's input limit into the partition's timing views
and took every partition input under it, but its west clock trunk
branches were routed longer and the top missed hold (record t29). Test
t31 keeps the trunk branches on the clock layers with a buffer beside
each partition clock pin (record t31). This test is the two changes
together: ``runs/tests/t30-view-limits-trunk-pins.patch`` (the change of
``t29-view-limits.patch`` with that of ``t31-trunk-pin-buffers.patch``),
which applies to the commit of this record; it is not part of the flow.

``make signoff SIGNOFF_RUN=t30`` ran in a clone of this record's parent
commit (e3ab937) with the change committed on a branch, on 8 threads,
with ``build/`` linked to a copy of run whole-10's folders, from 18:53:50
beside tests t31 and t32. The partition's views were written again with
the limit (502 input pins and buses at each corner), and the top was
rebuilt from its floorplan.

2 What it reached
=================

The clock-tree stage ended at 18:57:56 with no trunk pad on the trunks
and a common pin arrival of 278.9 ps (t31: 279.5 ps). In the
global-route stage, the first global route took 10 min 46 s with no
overflow, and the repair on its parasitics found 598 slew misses and
inserted 1,129 buffers in 563 nets, resizing 195 cells (t29: 593, 1,091
in 547, 207; t31 and whole-10, without the limit: 235 and 233 misses,
377 and 365 buffers).

The incremental global route after that repair
(``global_route -end_incremental``) had not ended 2 h 53 min later. A
stack read of the process at 22:04 showed it in the maze routing of the
dirty nets (``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::updateDirtyRoutes`` and ``endIncremental``), on one
thread; the stage's log had not grown since the legalization at 19:11.
In t29 the whole global-route stage, this route included, took 5,639 s.
The run was stopped at 22:04:12, since what remained (detailed routing,
the ECO passes, sign-off and the checks, about 2 h 15 min in t31) could
not end before the session's work had to land. It gives no routed
figure.

3 Outcome
=========

Not decided. What it adds to t29: the same limit in the views again
makes the top's repair on global routes insert about three times the
buffers, and the incremental global route that takes them up is the
slowest step of the top by far: in t29 over an hour, here 2 h 53 min
without ending, against 1,107 s for the whole global-route stage of
whole-10. Those buffers stand in front of partition inputs, in the side
channels along the partitions' pin edges, which is also where the
antenna input nets of record t31 come down to their buffers; whether
the congestion there is what slows the route was not read. The change
needs that congestion read before it is run again.
