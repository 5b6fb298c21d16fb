.. ===========================================================================
.. runs.rst -- table of implementation runs
.. ===========================================================================

===================
Implementation runs
===================

Each run that decided something has a record beside this table. Slack is
setup at SS (0.63 V, 100 C) with 5% derates and the specification's
uncertainties, in ps, with ideal clocks before the clock tree. Area is the
standard-cell area without taps.

The runs are listed in the following table.

========  ========  ============  ===========  ===========  ===========  ========  =======  ==========  ============  ============
Run       Commit    Stage         WNS fast     WNS half     WNS smp      TNS fast  Hold     Overflow    DRC           Area (um2)
========  ========  ============  ===========  ===========  ===========  ========  =======  ==========  ============  ============
beam-p1   849ac2e   placed        -1.8         +317.2       +268.2       -3.2      not run  not run     n/a           4,933 (syn.)
top-p1    365c0bd   placed        +83.5        +174.3       +139.2       0.0       not run  630 (p)     n/a           1,189 (top)
beam-r1   see note  final         +11.7        +93.2        +43.4        0.0       +9.6     0           0             5,323
beam-r2   b2d951c   global route  -0.4 (cts)   +56.3 (cts)  +1.5 (cts)   -0.4      +33.6    0 (a)       GRT-0232      n/a
beam-r3   5b98fd4   final         +15.9        +95.5        +44.4        0.0       +4.2     0           0             5,347
top-r1    see note  final         -50.2        +48.6        +2.8         -150.7    -12.0    0           1             see record
top-s1    see note  sign-off      -54.7 (all)  see record   see record   n/a       -12.0    n/a         1 + 203       1,340
top-r2    3f0b6c3   detail route  see record   see record   see record   n/a       n/a      0           15            n/a
top-r3    ffcde93   final         -49.3        -75.5        -19.5        -128.4    -27.2    0           7             1,586
top-s2    see note  sign-off      -43.5 (all)  see record   see record   n/a       +4.5     n/a         7 + 0         1,586
beam-r4a  see note  global route  n/a          n/a          n/a          n/a       n/a      190         not run       n/a
beam-r4   see note  final         +13.5        +56.1        +30.9        0.0       -0.4     0           0             see record
beam-r5   ee8966c   final         +14.8        +55.9        +39.3        0.0       +12.5    0           0             5,565
top-r4    see note  detail route  see record   see record   see record   n/a       n/a      0           3,646 (6)     n/a
top-r5    see note  detail route  see record   see record   see record   n/a       n/a      0           9,857 (2)     n/a
top-r6    see note  detail route  see record   see record   see record   n/a       n/a      0           20,186 (1)    n/a
whole-1   2b7fcf4   sign-off      +116.4       see record   see record   0.0       -6.9     0           6 + 0         1,636
whole-2   fc2130b   sign-off      +36.7        see record   see record   0.0       +3.6     0           3 + 0         1,748
whole-3   af9bab8   sign-off      +46.9        see record   see record   0.0       +10.4    0           6 + 0         1,745
whole-4   see note  sign-off      +41.6        see record   see record   0.0       +10.1    0           3 + 0         1,785
whole-5   df88c39   sign-off      +46.1        see record   see record   0.0       +11.3    0           2 + 0         1,763
whole-6   see note  sign-off      +25.5        see record   see record   0.0       +4.2     0           0 + 0         1,779
top-k1    b4f965d   detail route  +122.4 (gr)  +231.3 (gr)  +250.5 (gr)  0.0       n/a      0           4             n/a
whole-7   6d2da4a   sign-off      +62.7        see record   see record   0.0       +10.0    0           0 + 0         1,824
whole-8   d6de32e   sign-off      +69.1        see record   see record   0.0       +18.4    0           0 + 0         1,784
whole-9   2b79bed   sign-off      +67.7        see record   see record   0.0       +18.3    0           0 + 0         1,788
whole-10  d7b4214   sign-off      +67.7        see record   see record   0.0       +18.3    0           0 + 0         1,788
t29       see note  sign-off      +62.2        see record   see record   0.0       -4.4     0           0 + 0         1,990
t30       see note  global route  n/a          n/a          n/a          n/a       n/a      0 (first)   not run       n/a
t31       see note  sign-off      +62.0        see record   see record   0.0       +13.0    0           0 + 0         1,789
t32       see note  sign-off      +64.7        see record   see record   0.0       +11.7    0           0 + 0         1,806
t33       see note  global route  n/a          n/a          n/a          n/a       n/a      0           not run       n/a
rc1       35ddc71   sign-off      +72.2        see record   see record   0.0       +15.3    0           0 + 0         1,974
rc2       acca0d4   sign-off      +66.2        see record   see record   0.0       -13.4    0           0 + 0         1,968
rc3       44d6a34   stopped       n/a          n/a          n/a          n/a       n/a      n/a         n/a           n/a
b0        debcef1   sign-off      +66.2        see record   see record   0.0       -13.4    0           0 + 0         1,968
t34       see note  clock tree    n/a          n/a          n/a          n/a       n/a      n/a         not run       n/a
t35       see note  placement     n/a          n/a          n/a          n/a       n/a      n/a         not run       n/a
t36       see note  ECO stage     n/a          n/a          n/a          n/a       n/a      n/a         0             n/a
rc4       acfa7bd   sign-off      +60.3        see record   see record   0.0       +16.8    0           0 + 0         2,018
rc5       9fd6b7f   sign-off      +61.9        see record   see record   0.0       +13.1    0           0 + 0         1,968
rc6       1383427   sign-off      +40.9        see record   see record   0.0       +16.6    0           0 + 0         1,967
rc7       1383427   sign-off      +40.9        see record   see record   0.0       +16.6    0           0 + 0         1,967
========  ========  ============  ===========  ===========  ===========  ========  =======  ==========  ============  ============

Runs beam-r4a and beam-r4 ran on the partition changes of commit b142719
before they were committed, and runs top-r4 to top-r6 on those of commits
ebbf8f8 to 6a73604 as they were made. The DRC column of a run stopped in
detailed routing gives the router's violations after the round in
parentheses. Run whole-1 is the clean-checkout run of record whole-1, whose
partition is run beam-r5 rebuilt from commit bf81286 (same figures), and
its WNS is sign-off's worst setup of all paths and its hold sign-off's functional hold at FF.
Run whole-2 is the clean-checkout run of record whole-2: its partition and
its top up to the routed extraction come from commit 9f99ab0, its ECO
passes and what follows from commit fc2130b; its columns are read as those
of whole-1.
Run whole-3 is the uninterrupted clean-checkout run of record whole-3, of
commit af9bab8; its columns are read as those of whole-1, and its DRC
column counts the routing check's entries.
Run whole-4 is the clean-checkout run of record whole-4, resumed once:
its partition and its top up to the routed extraction come from commit
fae1bbb, its ECO passes and what follows from commit 03f5e89; its
columns are read as those of whole-3.
Run whole-5 is the uninterrupted clean-checkout run of record whole-5, of
commit df88c39; its columns are read as those of whole-3.
Run whole-6 is the clean-checkout run of record whole-6, resumed once:
its partition and its top up to the stage before detailed routing come
from commit 9e8bbae, detailed routing and what follows from commit
98f816f; its columns are read as those of whole-3.
Run whole-7 is the uninterrupted clean-checkout run of record whole-7,
of commit 6d2da4a; its columns are read as those of whole-3.
Run whole-8 is the uninterrupted clean-checkout run of record whole-8,
of commit d6de32e; its columns are read as those of whole-3.
Run whole-9 is the run of record whole-9, of commit 2b79bed, in a copy
of whole-8's build folder: its partition and its top up to detailed
routing are whole-8's; its columns are read as those of whole-3.
Run whole-10 is the uninterrupted clean-checkout run of record whole-10,
of commit d7b4214 (release 1.0; design and flow files of 2b79bed); its
databases equal whole-9's and its columns are read as those of whole-3.
Run rc5 is the run of record rc5: the top built at commit 56887ca on
rc4's partition build, both levels signed off at commit 9fd6b7f.
Run rc6 is the run of record rc6, of commit 1383427, in a copy of rc5's
build folder: its partition is rc4's and its top up to detailed routing
rc5's; the top ran from the clock ECO stage on, and both levels were
signed off in the same make.
Run rc7 is the uninterrupted clean-checkout run of record rc7, of commit
1383427; its databases equal rc6's and its columns are read as those of
whole-3.
Run t29 is the test of record t29: commit d7b4214 with the change of
runs/tests/t29-view-limits.patch, in a copy of whole-9's folders (whole-9's
partition, the top rebuilt from its floorplan); its columns are read as
those of whole-3.
Run t30 is the test of record t30: commit e3ab937 with the change of
runs/tests/t30-view-limits-trunk-pins.patch, in a copy of whole-10's
folders; it was stopped in the global-route stage's incremental route
after the repair, and its overflow column is that of the first global
route.
Run t32 is the test of record t32: commit e3ab937 with the change of
runs/tests/t32-scan-out-pin-buffers.patch, in a copy of whole-10's
folders (the partition rebuilt from its scan stitch, the top from its
floorplan); its columns are read as those of whole-3, and it failed
sign-off on slew at one antenna input net (record t32, section 4).
Run t31 is the test of record t31: commit e3ab937 with the change of
runs/tests/t31-trunk-pin-buffers.patch, in a copy of whole-10's folders
(whole-10's partition, the top rebuilt from its floorplan); its columns
are read as those of whole-3, and it failed sign-off on slew at two
antenna input nets (record t31, section 4).
Run t33 is the set of global-route and drop tests of record t33 on
whole-10's and rc1's databases; it built no routed database.
Runs rc1 and rc2 are uninterrupted clean-checkout runs of records rc1 and
rc2; their columns are read as those of whole-3. Both failed top
sign-off (rc1 electrical, rc2 hold at FF). Run rc3, a clean-checkout run
of commit 44d6a34 on 6 threads, was stopped in the partition's detailed
routing at 07:05, since it could not end before the work had to land.
Run b0 is a clean-checkout run of commit debcef1, the flow of rc2 on the
RTL before the fault mends, and repeats rc2's figures exactly (record
t35). Tests t34 (the clk_smp trim on b0's placement) and t35 (the top's
global placement of rc4) are in record t35. Run rc4 is the run of record
rc4, restarted once after the top's global placement stopped; its top was
finished at commit acfa7bd with the eco_pins stage, which test t36 had
run on rc4's last hold-pass database (record rc4, section 3).
Run top-k1 reran the top from its floorplan at commit b4f965d in a copy
of whole-5's build folder (whole-5's partition); its WNS columns are the
global-route stage's at SS, its DRC column the detailed-routing report's
entries, and it stopped in the ECO passes without sign-off.
Overflow is the global router's total at the end of global routing, (p)
after placement with the router stopped early (top-p1) and (a) for the
first global route of beam-r2, whose incremental route after repair then
failed. Run beam-r1 is the flow of the commit that adds the partition back
end, on the RTL of commit 849ac2e, and
run top-r1 the flow of the commit that adds the top back end. WNS fast of
top-r1 is that of the gated clk_fast branch; top-s1 gives the worst setup
of all paths, and its DRC column counts the routing violation and the deck's
markers.
Slack after the clock tree is with propagated clocks and extracted
parasitics; hold is the worst at FF.
The WNS and hold columns of run top-r3 are the final stage's own
report with both corners loaded, which mixes their clock latencies; top-s2
gives sign-off's figures on the same database.
