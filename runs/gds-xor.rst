.. ===========================================================================
.. gds-xor.rst -- layout XOR of runs whole-10 and whole-9
.. ===========================================================================

====================================================
gds-xor: whole-10 against whole-9, both levels
====================================================

1 Run
=====

Record whole-10 found its databases equal to whole-9's byte for byte but
its GDS files different in their bytes, and did not compare the layouts.
``runs/tests/gds-xor.py`` (run with ``$PYTHON_EXE``, KLayout's
``klayout.db``) reads two GDS files, flattens the whole hierarchy under
the top cell and, layer by layer, XORs the polygons and compares the
labels as a multiset of string and position. It prints the shape count of
each file, the XOR's shape count and area and the label counts for each
layer and in total, and exits 1 when any layer differs and 2 when a file
is missing, does not read or has no shapes. Each level was run from the
checkout as ``$PYTHON_EXE runs/tests/gds-xor.py`` with whole-10's file
first and whole-9's second.

The files and the commits that wrote them are given in the following
table.

=========  ================================================  ========  =======================
Level      File                                              Commit    Written by
=========  ================================================  ========  =======================
ulbf_beam  ``/var/cache/ulbf-whole10/ulbf_beam/final.gds``   d7b4214   run whole-10, 14:34:36
ulbf_beam  ``/var/cache/ulbf-whole9/ulbf_beam/final.gds``    d6de32e   run whole-8, 09:14:39
ulbf_top   ``/var/cache/ulbf-whole10/ulbf_top/final.gds``    d7b4214   run whole-10, 16:24:11
ulbf_top   ``/var/cache/ulbf-whole9/ulbf_top/final.gds``     2b79bed   run whole-9, 12:55:25
=========  ================================================  ========  =======================

The two partition files come from different commits. Run whole-9 ran in
a copy of whole-8's build folder and reran no stage of the partition, so
its folder holds whole-8's partition GDS (the time in the file's library
header and its ``gds.log`` fall inside whole-8's run, 08:51:56 to
12:27:43). Between d6de32e and d7b4214 three commits changed the
repository (``git log d6de32e..d7b4214``). 2b79bed changed the top's ECO
script, its final stage and their make rules (``flow/ulbf_top/eco.tcl``,
``final.tcl``, ``top.mk``) and the flow notes. b370ae5 and d7b4214
changed records, documents, generated reports and the test scripts under
``runs/tests``, which no build reads. No input of the partition changed.
Between 2b79bed and d7b4214, the commits of the two top files, only
b370ae5 and d7b4214 came, and they changed no RTL, constraint, flow,
Makefile or sign-off file. No layout difference was therefore expected at
either level.

2 Results
=========

The XOR found no difference at either level, as given in the following
table.

=========  ======  ==========  ===========  ===========  ==========  ========
Level      Layers  Shapes      XOR shapes   XOR area     Labels      Verdict
=========  ======  ==========  ===========  ===========  ==========  ========
ulbf_beam  32      9,133,707   0            0 um2        665,505     PASS
ulbf_top   46      42,367,415  0            0 um2        3,140,994   PASS
=========  ======  ==========  ===========  ===========  ==========  ========

The last lines of the two runs::

    GDS XOR PASS 32 layers, 9133707 shapes and 665505 labels alike
    GDS XOR PASS 46 layers, 42367415 shapes and 3140994 labels alike

Every layer of both files holds the same count of shapes. The bytes of
each pair differ only in dates: read record by record, the two files of a
level have the same number of GDS records (5,584,989 for the partition,
9,296,097 for the top), and the only records that differ are the library
header (BGNLIB) and the header of every structure (BGNSTR, 103 in the
partition and 132 in the top), which carry the time of writing.

3 Bad input
===========

``tests/cases/gds_xor/add_shape.py SOURCE TARGET`` (run with
``$PYTHON_EXE``) writes a copy of a GDS with one 1 x 1 um box added on M2
(20/0) at the middle of the top cell. A copy of
whole-10's partition GDS with that box
(``build/gds-xor/beam_one_box.gds``, at (32.724, 64.395) um) against the
original fails on that layer alone, where the box overlaps existing M2::

       layer   shapes 1   shapes 2 xor shapes      xor um2  labels 1  labels 2 label diff
        20/0     558478     558479          5     0.793990         0         0          0
       total    9133707    9133708          5     0.793990    665505    665505          0
    GDS XOR FAIL 1 layers differ: 20/0

It exited with status 1. A missing second file (``GDS XOR FAIL no file
...``) and a GDS holding only an empty ``ulbf_beam`` cell (``GDS XOR FAIL
... has no shapes``), written with ``klayout.db`` as
``Layout(); dbu = 0.00025; create_cell("ulbf_beam"); write(...)``, each
exited with status 2.

4 Wall time
===========

One thread each. The partition's XOR took 83 s at 0.77 GB of memory, the
top's 395 s at 2.8 GB, and the bad-input case 82 s.

5 Not checked
=============

The SRAMs are empty cells in the top's GDS, since the kit ships no layout
for fakeram_256x64, so their content was not compared. The XOR compares
layers and labels under the top cell, not cell names, properties or the
hierarchy.
