# Harmotome-ULBF

Harmotome-ULBF is the uplink time-domain beamformer of a 16-receiver radio
unit, built in ASAP7. It takes 16 antenna streams of 12-bit I/Q at
307.2 Msps and forms 4 beams of 16-bit I/Q, each with its own fast AGC. A
beam partition (`ulbf_beam`) holds the multiply-accumulate array on
clk_fast (1,228.8 MHz) and the weight interpolator and AGC on clk_half
(614.4 MHz). It is hardened once and placed four times under the top
(`ulbf_top`), which holds the clock divider, the reset sequence, 11 SRAMs,
the AXI4-Lite port, the schedule sequencer and the stream ports on clk_smp
(307.2 MHz).

![Routed top of run whole-10: four partitions (blue) around the spine of 11 SRAMs (grey, schedule SRAM dark), the top logic, and the empty keep-out bands along the SRAM pin edges](runs/ulbf_top_final.png)

The figures below come from run whole-10 (record runs/whole-10.rst):
one uninterrupted `make signoff` of commit d7b4214, the commit of release
1.0, from a clean checkout with `build/` linked to an empty folder, on 8
threads, in 2 h 53 min. Release 1.0 is this state (section "Hand-off
views and release 1.0"), and it is the current release.

The flow of the later commits changes the partition and the top, and is
**not signed off**. It gives the partition's timing views the kit's input
transition limit, drives each partition scan_out from a buffer beside its
pin, puts a buffer beside each partition clock pin, gives the partition's
divided clocks the top's waveforms, uses partition supply stacks of 4 cut
rows, routes every net again after the repair on global routes, gives
each partition beyond the SRAM columns its own crossing buffer, and
splits slew nets once for each partition (records t33, rc1, rc2). Two
uninterrupted clean-checkout runs of it failed top sign-off: rc1
(commit 35ddc71) on four partition inputs over the slew limit, rc2
(commit acca0d4) on one hold endpoint at FF (-13.4 ps). In rc2 the
partition signs off, every partition input is judged and none is over,
and read flat no pin of either level is over the kit's limit at any
corner. The split change after acca0d4 (commit 44d6a34) has not been
through a whole run. Release 1.1 is not reached.

The rest of this section and the targets table describe release 1.0.
**Both levels are signed off.**

- The partition gives **SIGNOFF PASS** (27 checks) in whole-10.
- The top gives **SIGNOFF PASS** (29 checks) in whole-10: routing, LVS,
  DRC, electrical (no slew or capacitance pin over the limit), slack in
  both modes at every corner (setup +67.7 ps, hold +18.3 ps), clocks,
  crossings, equivalence, IR drop and the benches on the final netlists
  among them.
- Every one of the project's own checks passes at both levels in
  whole-10: four-state reset, gating, scan shift through
  both levels (490,629 bits at the top), clock insertion and skew, flat
  timing across the hierarchy at SS and FF, layout figures and SLVT
  share. The three checks added since then, of flat transitions, clock
  trunk routes and antenna and beam bus routes, fail on whole-10's
  databases (`doc/checks.rst`, sections 10 to 12).
- Outside sign-off, open and listed under Status: on the top's
  extraction, 74 partition inputs read a transition over 0.32 ns at SS,
  up to 1.75 ns, where the partition's timing views give no limit; read
  flat, 75 pins inside the partitions and 6 top pins driven by partition
  scan outputs are over the kit's limit at SS.

## Targets and results

The targets are the specification's. Figures are those of run whole-10
unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, antenna port to beam capture | at most 10 clk_smp, constant | 8 in every bench run, on RTL and on both levels' final netlists | sign-off bench and gatesim, whole-10 |
| Uplink throughput | 100% | 100% | sign-off bench, `case=workload` |
| Divider phase and latency over 20 release offsets | one value each | one value each, on RTL and on the final netlists (`test=divider`) | sign-off bench and gatesim, whole-10 |
| Setup at SS, partition, both modes | no violation | +14.8 ps, extracted | whole-10 |
| Hold at SS and FF, partition, both modes | no violation | +9.3 ps, extracted | whole-10 |
| Partition crossings with the top's clock budget (35 ps) | no violation | met at SS and FF, worst hold +12.5 ps | `check-flat-beam`, whole-10 |
| Setup at SS, top, both modes | no violation | +67.7 ps | whole-10 |
| Hold at SS and FF, top, both modes | no violation | +18.3 ps (FF), +32.9 ps (TT), +52.7 ps (SS) | whole-10 |
| Flat timing across the hierarchy | every crossing timed and met | every ordered pair of the three clocks met at SS and FF; worst setup +14.8 ps (clk_fast to clk_fast at SS), worst hold +12.5 ps (clk_smp to clk_smp at FF) (whole-7: two pairs at -24.9 and -24.4 ps at FF) | `check-flat`, whole-10 |
| Routing, top | no violation | none | whole-10 |
| LVS, top | clean | clean | whole-10 |
| DRC, top | no class beyond a stock block's | none | whole-10 |
| Static IR drop | 2.5% top, 0.5% partition | 1.87% top, 0.30% partition | whole-10 |
| Slew, top | 0.32 ns | none over, worst 0.290 ns at SS and 0.282 ns at FF (whole-8: one net at 0.357 ns; whole-7: six clock-buffer inputs up to 0.415 ns); clock slew at the registers 23.8 ps. Partition inputs carry no limit and are not judged by sign-off: 74 read over 0.32 ns at SS, up to 1.75 ns; read flat, 6 top pins driven by partition scan outputs read up to 0.435 ns (see Status) | whole-10 |
| Capacitance, top | Liberty limits | none over | whole-10 |
| Partition insertion (its share of 595 / 714 ps) | 250 ps | 170.3 to 190.3 ps at SS | `check-clock-beam`, whole-10 |
| Skew within a clock and at crossings, partition | 50 ps share, 100 ps | 17.7 ps and 18.6 ps | `check-clock-beam`, whole-10 |
| Insertion across the hierarchy | 595 / 714 ps | 454.9 ps (clk_fast), 511.0 ps (divided) at SS | `check-clock-top`, whole-10 |
| Skew within a clock, across the hierarchy | 100 ps | 52.0 ps (clk_fast), 83.2 ps (clk_half), 83.7 ps (clk_smp) at SS; 48.6, 61.3 and 57.5 ps at FF (whole-7: clk_smp 179.9 ps at SS) | `check-clock-top`, whole-10 |
| Skew at crossings, across the hierarchy | 100 ps | 92.8 ps (clk_fast/clk_half) and 70.0 ps (clk_fast/clk_smp) at SS, 83.9 and 58.4 ps at FF (whole-7: clk_fast/clk_smp 137.4 ps at SS) | `check-clock-top`, whole-10 |
| Scan shift through every chain | no wrong bit | partition 105,124 bits, whole top with its 20 chains 490,629 bits, none wrong | `check-scan-beam`, `check-scan-top`, whole-10 |
| Four-state reset simulation | no unknown control output | none unknown | `check-reset-x`, whole-10 |
| Gated partition clocks | none in downlink, each on a clk_fast edge | as required (2,701 clk_fast edges, no gated edge in downlink) | `check-gating`, whole-10 |
| Partition size | about 25,000 cells | 34,688 synthesized (WEIGHT_STAGES 1), 39,984 placed | whole-10 |
| Top size, own cells | about 14,000 cells | 7,372 synthesized, 13,745 placed | whole-10 |
| Partition starting utilization | 62% | 61.94% | `check-layout-beam`, whole-10 |
| Top plain channels | at most 10 um | 0.384 um at most | `check-layout-top`, whole-10 |
| SLVT share | at most 32% | 0.23% (partition, 93 of 39,984), 0.22% of all cells (378 of 173,681) | `check-layout-*`, whole-10 |
| Die area | 8,430 um2 partition, 47,510 um2 top | 8,429 um2, 47,508 um2 | whole-10 |
| Power, workload run | | 19.84 mW a partition, 136.1 mW the top with its partitions and macros counted | whole-10 |
| Coverage, lines and branches | 90% | passed at both levels | whole-10 |
| Mutants | every survivor tested or argued | passed at both levels; survivors in doc/verification.rst, section 5 | whole-10 |

## Status

Closed:
- the specification, the interface contract, the integration notes, the
  crossing report and the review records, with every finding of the
  specification review fixed or given its reason;
- the reference model and its cases, both testbenches, and lock, design,
  bench, coverage and mutants at both levels in CI;
- the partition with the top's clock arrival budget: SIGNOFF PASS and
  every own check of the partition passing (whole-10, as in whole-5 to
  whole-9);
- the top to GDS and hand-off views: SIGNOFF PASS in whole-10 (and
  whole-9), with
  routing, LVS, DRC, electrical, slack in both modes at every corner,
  clocks, crossings, equivalence, IR drop and the benches on the final
  netlists; every own check of the top passing (scan shift through both
  levels, clock insertion and skew, flat timing across the hierarchy,
  layout figures and SLVT share);
- the divider-reset simulation (20 release offsets, one latency and one
  divider phase) and the latency bound (8 clk_smp cycles in every run) on
  RTL and on the final netlists of both levels, in sign-off's bench and
  gatesim of whole-10;
- one uninterrupted `make signoff` of the release commit (d7b4214) from
  a clean checkout with `build/` linked to an empty folder: whole-10,
  2 h 53 min on 8 threads, SIGNOFF PASS at both levels and every own
  check passing. Its databases equal those of whole-8 (a clean run of
  d6de32e, up to detailed routing) and whole-9 (2b79bed, in a copy of
  whole-8's folder) byte for byte, so the flow repeats exactly at its
  pinned thread count.

`signoff/pending` holds the misses of run rc2, the latest whole run of
the later flow: the top's hold at FF (-13.4 ps, one endpoint), the
clk_smp skew of check-clock-top (110.4 ps), the same hold path in
check-flat, the trunk branches off M6 and M7 (check-trunk-routes, 7.3%
to 12.4%) and the antenna and beam route ratios (check-bus-routes,
medians 1.49 and 1.06, largest 3.88 and 3.33). Release 1.0 has no miss
within sign-off; on its databases the three own checks added after it
fail (flat transitions 81 pins at SS, six trunk branches off M6 and M7,
bus medians 1.56 and 2.00).

Open outside sign-off in release 1.0, and what the later flow does about
them:
- transitions at partition inputs: release 1.0's views give the inputs
  no limit. On its extraction 74 partition inputs are over 0.32 ns at SS,
  up to 1.75 ns at `u_beam0/smp_data[325]`, and read flat 75 pins inside
  the partitions (record whole-10, section 6). The later flow writes the
  kit's limit into the views; in rc2 sign-off judged every partition
  input and found none over, and read flat none was over at any corner.
- transitions at partition outputs: read flat, 6 top pins driven by
  partition scan outputs are over at SS, up to 0.435 ns, since each
  scan_out buffer stood 57 to 77 um from its pin (record t32). The later
  flow adds a buffer beside each scan_out pin; in rc2 none is over.
- antenna and beam nets: routed up to 4.23 and 3.74 times their
  distance. In rc2 the beam nets are at 1.06 in the median, the antenna
  nets at 1.49 and up to 3.88. Three attempts on the antenna nets (fewer
  partition supply stacks, thinner stacks, moved port buffers) missed the
  target of 1.2 and 2.0; fewer stacks broke the top's IR share (2.95%
  and more), and the remaining cause is the sample bus's vertical wires
  in the west channel, where the antenna nets come down (record t33).
- clock trunk branches: in release 1.0 they run on M5 (the global router
  treats a net to a partition clock pin as a leaf net, record t31). With
  a buffer beside each pin the guides lie on M6 and M7, but in rc2 the
  detailed router still took 7.3% to 12.4% of four branches onto M5, and
  the partition pins of clk_fast spread 6.8 ps and of clk_smp 15.6 ps at
  SS (whole-10: 8.9 and 19.2 ps); the clk_fast / clk_half crossing skew
  is 61.0 ps (whole-10: 92.8 ps, target 60 ps).
- estimate before routing: the global-route estimate still uses the
  kit's layer values, which read slews 1.24 times lower than extraction
  in the median on whole-10 (record whole-10, section 6); no calibration
  is in the flow.

Known weaknesses: the top's timing views are nominal
(the model writer drops the on-chip derate from setup and hold arcs) and
give each output one delay, the latest, which is used for hold too, so
output hold and on-chip variation must be timed with the SDC, netlist
and SPEF (doc/integration.rst, section 10). The kit ships no layout for
fakeram_256x64, so the SRAMs are empty cells in the top's GDS, and its one
Liberty serves every corner. Three surviving mutants, two at the
partition and one at the top, are argued equivalent by hand (verification
document, section 5). The mutant runs are not repeated exactly from run
to run. Sign-off's proof of partition mutant 93 does not always end
within its time, so that mutant is marked equivalent in some runs and
survives in others, and in whole-10 the draw held one mutant more
(caught). The incremental router of the ECO passes stopped on a pin without an access point (DRT-1231) twice
in whole-2, on instances that the pass had not touched, and converged
poorly after recovering; in whole-7 it stopped once in the ``eco`` pass
(at `u_collector.tdata_reg[74]_reg/SI`), ended that pass at 287
violations, and the next pass's router took them to 0; in whole-8 to
whole-10 it did not stop.
The top's clock trees are trimmed on placement estimates only: a trim on
the global routes stopped with EST-0104 in a test, and the global routes
widened the trimmed clk_half tree from 59 to 79 ps. Hold repair before
routing inserted 3,687 buffers in whole-6, with the clock nets on M4 to
M7 and the M3 and M5 strips, against 1,267 in whole-7 (M6 and M7), 355
in whole-8 (M6 and M7 with the spine-branch buffer) and 1,466 in whole-3
to whole-5; the cause of these differences was not read. The clock
trunk wires are left to the router, and nothing in the flow bounds
their length: in whole-7 the east clk_half trunk branch ran 238 um for
pins 132 um apart, which brought clk_half late to u_beam1 and failed
check-flat; in whole-9 and whole-10 it runs 145.8 um, as in test t25 (record whole-8,
section 2). In test t29 the west clk_smp and clk_half trunk nets ran 208
and 195 um against 135 and 139 um in whole-10, which made the top miss
hold (record t29). The cause, read in record t31: the global router
keeps a clock net on the clock layers M6 and M7 only when no register
clock pin hangs on it, and the partition's clock pin is one, so the side
branches that drive the partitions' clock pins are routed on the signal
layers (in whole-10 the west clk_fast and clk_smp branches 129 of their
134 and 135 um on M5). Test t31 gave each partition clock pin a buffer
of its own beside the pin (`runs/tests/t31-trunk-pin-buffers.patch`):
every branch then ran on M6 and M7, the partition pins of a clock came
within 4.4 to 9.2 ps of one another at SS (8.9 to 19.2 ps in whole-10),
and the clk_fast / clk_half crossing skew fell from 92.8 to 49.0 ps,
with every own check passing; but the top failed sign-off on slew at two
antenna input nets (0.4225 ns at SS); the later flow takes it in (run rc2).
Antenna input nets: each crosses a partition from its pin at the die's
edge to a buffer beside the partition's pin edge, and their routes are
long, in whole-10 1.56 times the Manhattan distance in the median and up
to 4.23 times (`ant_tdata[269]`, 282.9 um for 66.9 um;
`runs/tests/port-net-routes.py`); the ECO passes' slew split leaves
nets driven from a port to the repair, which does not shorten them. In
whole-10 sign-off read them under the limit (worst slew 0.290 ns in the
design); in t31 two were over, and in t32 one (0.325 ns at SS). A global-route test on whole-10's
clock-tree database (record t31, section 5) points at the partitions'
supply via stacks from M5 to M8, whose M6 and M7 landings stand over the
partitions: with them taken out, the antenna nets' guides fell from 1.90
to 1.36 times their distance in the median, those over 200 um from 37 to
4, and the global route from 15 to 6 minutes; the grids tried since
are in record t33.
The detailed-routing stage's full global route may end with up to 10
congestion entries, which detailed routing takes up (3 in whole-6, over
u_beam0 on M6; none in whole-7 to whole-10).

## Hand-off views and release 1.0

Release 1.0 is commit d7b4214. Run whole-10 (record
runs/whole-10.rst) is one uninterrupted `make signoff` of it from a clean
checkout with `build/` linked to an empty folder: both levels are signed
off and every own check passes. Its design, constraints and flow files
are those of commit 2b79bed, which run whole-9 built in a copy of
whole-8's folder with the same results; the commits after 2b79bed up to
d7b4214 add records, documents, test scripts and generated reports. The
open items outside sign-off, the transitions at partition inputs and
outputs read flat, are listed under Status and in doc/integration.rst,
section 11.
An earlier statement of release 1.0 named commit df88c39 (run whole-5),
whose top was not signed off (2 M4 shorts at the east SRAM column's pin
edge); it is withdrawn.

The releases are listed in the following table, with the verdicts that
their runs' records give.

| Release | Commit | Run | Verdict at ulbf_beam | Verdict at ulbf_top |
|---|---|---|---|---|
| 1.0 | d7b4214 | whole-10 (runs/whole-10.rst) | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 29 passed |
| not released | acca0d4 | rc2 (runs/rc2.rst) | SIGNOFF PASS, 27 passed | SIGNOFF FAIL, slack (hold -13.4 ps at FF) |

A release is named by its commit, since the repository holds no tags. It
is rebuilt from that commit in a clean clone with `build/` linked to an
empty folder, as run whole-10 was:

    git clone REPOSITORY ulbf-1.0
    cd ulbf-1.0
    git checkout d7b4214
    mkdir -p EMPTY_FOLDER
    ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_RUN=name

`make signoff` runs OpenROAD on 8 threads (`THREADS`), as in whole-10,
which took 2 h 53 min. A checkout of a later commit builds that commit's
state, not the release's: the partition's functional constraints have
changed since d7b4214 (doc/flow.rst, section 4.1).

The views are built, for each level from its final database, by `make
beam-views` (partition, in `build/ulbf_beam/views`) and `make top-gds
top-views` (top, in `build/ulbf_top/views`), and `make signoff` builds
both with the rest: GDS, LEF, Liberty at SS, TT and FF (one session a
corner), the final netlist, SPEF at each corner, and the SDC of the
functional and shift modes. The partition's LEF and Liberty are the
abstract that the top is built on. doc/integration.rst says how to use
them, and doc/crossings.rst gives every clock-domain crossing at both
levels, from run whole-10.

## Use

The tools the project needs are the machine's: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with numpy and pytest.
ASAP7 is used as installed under `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, sign-off's function checks at both levels, the partition through placement with its checks, early sign-off at both levels |
| `make beam-views` | the partition through routing, GDS and hand-off views in `build/ulbf_beam` |
| `make top-gds top-views` | the top through routing, GDS and hand-off views in `build/ulbf_top` |
| `make signoff SIGNOFF_RUN=name` | both levels rebuilt to GDS and views, sign-off at both levels with their figures recorded, the project's own checks and the crossing report (hours; outside CI) |
| `make -k checks` | the project's own checks at both levels |
| `signoff run signoff/ulbf_beam.toml` | the partition's whole sign-off run |
| `signoff run signoff/ulbf_top.toml` | the top's whole sign-off run, on the partition's views |
| `python3 tests/gen_cases.py --out tests/cases --weight-stages 1` | the bench cases from the reference model |

Documents: `doc/specification.rst` (function, clocks, resets, floorplan),
`doc/integration.rst` (integration notes), `doc/crossings.rst` (crossing
report, generated by `make crossing-report`),
`doc/interface.rst` (ports, registers, access rules),
`doc/verification.rst` (model, cases, benches), `doc/flow.rst` (flow and
partition floorplan), `doc/floorplan.rst` (top floorplan and power grid),
`doc/checks.rst` (the project's own checks), `doc/design_review.rst`
(review findings and fixes), and `runs/` (run table and records).
