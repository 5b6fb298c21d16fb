.. ===========================================================================
.. floorplan.rst -- top floorplan, pins and power grid
.. ===========================================================================

==========================================
Harmotome-ULBF top floorplan
==========================================

1 Design
========

The top is a rectangle of four hardened beam partitions around a vertical
spine. u_beam0 stands above u_beam2 west of the spine (R0), and u_beam1
above u_beam3 east of it (MY), so that every partition's pin edge faces the
spine. The spine holds the 11 SRAMs in two back-to-back columns and the
top's own logic in the channels that their pin edges face. Host pins enter
the spine's north end and clock and test pins its south end. The antenna
pins lie on the west edge and the beam and strobe pins on the east edge,
and their buses cross the partitions on M6.

The floorplan script derives every size below from the partition's outline,
the SRAM's outline, the number of SRAMs and the top's synthesized cell
area. It finds the macros by their master, never by a list of instances.
The figures in this document are those of the first run at placement, with
a partition abstract written from the partition's placed database.

2 Die size
==========

2.1 Height
----------

The die height is set by the two stacked partitions. The north partitions
start at the first multiple of 0.192 um above the south ones, which keeps
their M4 pins on the top's M4 tracks, and the die height is rounded up to
a whole row (0.27 um).

2.2 Width
---------

The die width is twice the partition width plus the spine. The spine is
the SRAM columns plus one logic channel at each pin edge. Macro positions
are rounded up to the site width (0.054 um).

The main sizes are given in the following table.

=============================  ======================  ==========================================
Figure                         Value                   Derivation
=============================  ======================  ==========================================
Partition outline              65.718 x 129.330 um     partition abstract
SRAM outline                   16.720 x 42.000 um      fakeram_256x64
North partition origin         y = 129.408 um          129.330 um up to the 0.192 um grid
Die height                     258.930 um              129.408 + 129.330 um up to a whole row
SRAM column                    6 SRAMs, 253.92 um      6 x 42 um + 5 gaps of 0.384 um
Logic channel                  9.936 um                the minimum, above the area need (6.7 um)
Spine width                    53.352 um               2 channels + 2 columns + rounding
Die width                      184.788 um              2 x 65.718 + 53.352 um
Die area                       47,847 um2
=============================  ======================  ==========================================

The first estimate of the architecture plan (185 x 205 um) took a
partition of 49 x 99 um. The partition came out at 65.7 x 129.3 um, which
makes the die taller, and the taller spine holds the SRAMs in two columns
of six in place of three of four, which keeps the width.

3 SRAM spine
============

3.1 Columns
-----------

A column holds as many SRAMs as fit in the die height less 0.96 um at each
end, with 0.384 um between neighbours (6 here). The number of columns is
the SRAM count over that (2). The columns stand back to back: the west
column is placed R0 with its pins facing the west channel, and the east
column MY with its pins facing the east channel. The SRAMs fill the slots
by rows from the north end, so the ten codebook macros take the five north
rows and the schedule SRAM the south end of the west column. The south
slot of the east column stays free.

3.2 Channels
------------

A logic channel must hold the top's cells at 50% utilization with room for
1.8 times the synthesized area (scan, buffering, hold repair). It is kept
at least 9.936 um (184 sites) wide for the pin escapes of a six-high SRAM
column and a partition edge, which routing has yet to confirm. The area
need is 6.7 um, so the minimum sets the width. Vertical routing can also
use M5 and M7 over the SRAMs, which block only M1 to M4.

The channels as placed are listed in the following table, measured between
the macros' outlines.

=======================================  ============  =======================================
Channel                                  Width         Faced by
=======================================  ============  =======================================
West partitions to west SRAM column      9.936 um      partition pins, SRAM pins (logic)
Between the SRAM columns                 0.020 um      backs of both columns (plain)
East SRAM column to east partitions      9.956 um      SRAM pins, partition pins (logic)
Between north and south partitions       0.078 um      no pins (plain)
Between SRAMs in a column                0.384 um      no pins (plain)
Free slot, south of the east column      26.696 um     clock and reset logic (logic area)
=======================================  ============  =======================================

Every channel between macros is at most 10 um wide. The free slot is a
logic area, not a channel.

4 Pins
======

Pins are placed after the power grid, on tracks of their layer that are
clear of supply shapes, spread evenly over their span and at least 2.16 um
from the corners. Side pins on M6 also stay out of the bands under the M8
straps, because the via stacks down to the partitions' M5 straps block M6
there every 2.7 um. The sides are given in the following table.

==========  ======  =====  =====================================================  ===================
Side        Pins    Layer  Ports                                                  Span
==========  ======  =====  =====================================================  ===================
West        385     M6     ant_tvalid, ant_tdata                                  die height
East        134     M6     ctl_*, beam_tvalid, beam_tuser, beam_tdata             die height
North       121     M5     s_axil_*                                               spine
South       46      M5     scan_in, test_mode, scan_en, rst_n, clk_fast,          spine
                           sysref, scan_clk, scan_out
==========  ======  =====  =====================================================  ===================

West and east pins run over the partitions, which leave M6 free. On the
south side clk_fast falls at the middle of the spine, next to the free
slot.

5 Placement of the top's cells
==============================

Three fences steer global placement, one for each group in the following
table. The legalizer then works without them, because it fails its own
fence check on cells that it has placed inside a fence.

==================  ====================================  ==========================================
Fence               Cells                                 Outline
==================  ====================================  ==========================================
west_inputs         input registers and markers           6.48 um strip along the west partitions
east_collector      output collector                      6.48 um strip along the east partitions
south_clocks        test clock mux, clock gates, phase    free slot, lowest 8.1 um
                    counter, sysref aligner, reset
                    synchronizers and sequence
==================  ====================================  ==========================================

Placed as such, the input registers average x = 66.4 um (the west
partitions end at 65.718 um), the collector x = 116.5 um (the east
partitions start at 119.070 um), and the clock and reset cells
y = 6.5 um. The rows of the spine are 21.9% full after placement and
repair.

6 Power grid
============

The partition has follow-pin rails on M1 and M2 and straps on M5, which
are its supply pins. The top adds rails and straps up to M7 in the spine,
where it has cells, and a mesh on M8 and M9 over the whole die, whose M9
straps are the top's supply pins. Over the partitions M6 and M7 are kept
free of straps, and the M8 mesh reaches each partition strap through a via
stack. The SRAM supply pins run across the macro on M4 and meet the spine's
M5 straps.

The layers are given in the following table (width, spacing between the
VDD and VSS straps, and pitch of each net).

=======  ============  =======  =========  =========  ==================================
Layer    Where         Width    Spacing    Pitch      Connects to
=======  ============  =======  =========  =========  ==================================
M1, M2   spine rows    0.018    -          0.54       each other, M5
M5       spine         0.120    0.072      5.40       M2, M4 SRAM pins, M6
M6       spine         0.288    0.096      5.40       M5, M7
M7       spine         0.544    0.256      10.80      M6, M8
M8       die           1.600    2.400      8.00       M7, M9, partition M5 pins
M9       die           1.600    2.400      8.00       M8; supply pins
=======  ============  =======  =========  =========  ==================================

The via arrays between M6 and M7 use a cut pitch of 0.078 um and those
between M8 and M9 a cut pitch of 0.114 um, since the grid generator's
default arrays are denser than the kit's deck allows. The via stacks onto
the partitions use the 0.078 um pitch too.

7 Bumps and IR drop
===================

7.1 Bumps
---------

The top is fed from an assumed bump array with a 50 um pitch for each
rail. The VSS array has a bump at the die centre and the VDD array is
offset from it by half a pitch in both directions. Each bump is a 16 um
square pad whose M9 straps of its own net take the current at three points
6 um apart. The bump counts are given in the following table.

======  =====  =============  ==================
Net     Bumps  Source points  Straps under a pad
======  =====  =============  ==================
VDD     16     84             2 (1 at the edge)
VSS     15     90             2
======  =====  =============  ==================

The power-grid stage writes these source points in the form of a sign-off
[power] table, for the drop analysis to be fed where the pads are.

7.2 IR-drop split
-----------------

The static drop limit is 3% of the supply for each rail. It is shared out
between the levels as in the following table, since their drops add.

==========  =====  ============  ==================================================
Level       Share  At 0.70 V     Feeds
==========  =====  ============  ==================================================
Top         2.5%   17.5 mV       bumps to the partition supply pins and the spine
Partition   0.5%   3.5 mV        partition supply pins to its cells
==========  =====  ============  ==================================================

Every SRAM counts as active at 3 mW, which puts 33 mW into the spine
(13,814 um2) before its logic, or 2.4 W/mm2. The drop itself has not been
analysed yet.

8 Status
========

The floorplan, power grid, pins, taps, global and detailed placement have
been run, with a temporary partition abstract, and the placement passes
the legalizer's check. Every clock meets setup at SS after placement.

Global routing has been tried once, on an earlier placement, and stopped
after 24 rounds of overflow removal (25 minutes). The overflow fell from
8,458 to 630 in 19 rounds, then swung between 1,279 and 2,672. At the last
round 1,116 of 1,279 lay in the horizontal direction over the SRAM columns,
where M6 is the only horizontal layer, and the via stacks under the M8
straps leave it only part of its tracks. Clock tree, routing, extraction
and the drop analysis have not been run.
