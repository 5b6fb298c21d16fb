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

![Routed top of run whole-5: four partitions (blue) around the spine of 11 SRAMs (grey, schedule SRAM dark) and the top logic](runs/ulbf_top_final.png)

Release 1.0 is commit df88c39, and the figures below come from its run
whole-5 (record runs/whole-5.rst): one uninterrupted `make signoff` from a
clean checkout of that commit, with `build/` linked to an empty folder,
in 3 hours 54 minutes of wall time. Later commits change records and
documents only (README, doc/, runs/, signoff/pending), no input of the
build.
**The partition is signed off; the top is not.**

- The partition gives **SIGNOFF PASS** (27 checks) and passes all its own
  checks.
- The top's run verdict is **SIGNOFF FAIL**: 26 checks pass, among them
  slack (setup +46.1 ps, hold +11.3 ps, both modes, every corner),
  clocks, crossings, equivalence, DRC, IR drop and the benches on the
  final netlists. Electrical failed only on a pending row left from
  whole-4 under which nothing failed; with the row removed, sign-off's
  electrical check passes on this run's build (no slew or capacitance
  miss at any corner). Open are routing (2 M4 shorts of one net at the
  east SRAM column's pin edge, made by the ECO passes' incremental
  routes) and LVS (the same shorts), which stand in `signoff/pending`.
- The project's own checks all pass at both levels: four-state reset,
  gating, scan shift at the partition and through the whole top
  (490,629 bits), clock insertion and skew across the hierarchy at SS
  and FF (clk_smp skew 53.6 ps at SS, 104.6 ps in whole-4), flat timing
  across the hierarchy at SS and FF (worst hold +5.8 ps), layout figures
  and SLVT share.

Against run whole-4, the slew misses are gone (the slew split of the
electrical passes reads standard-cell outputs too), setup rose from +41.6
to +46.1 ps and hold from +10.1 to +11.3 ps, and routing went from 3
entries (1 short) to 2 shorts. Detailed routing no longer carries the
pin-edge adjustment of the global route, which in whole-4 slowed one
clk_smp branch by 70 ps; rerouting only the nets in violation with that
adjustment did not mend them, and in the electrical passes it added
entries (record whole-5, section 4.3).
The RTL has changed since the freeze at commit e889cd3 only for review
findings and the timing of the AXI4-Lite outputs and partition resets,
each change naming its reason.

## Targets and results

The targets are the specification's. Figures are those of run whole-5
unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, antenna port to beam capture | at most 10 clk_smp, constant | 8 in every bench run, on RTL and on both levels' final netlists | sign-off bench and gatesim, whole-5 |
| Uplink throughput | 100% | 100% | sign-off bench, `case=workload` |
| Divider phase and latency over 20 release offsets | one value each | one value each, on RTL and on the final netlists (`test=divider`) | sign-off bench and gatesim, whole-5 |
| Setup at SS, partition, both modes | no violation | +14.8 ps, extracted | whole-5 |
| Hold at SS and FF, partition, both modes | no violation | +9.3 ps, extracted | whole-5 |
| Partition crossings with the top's clock budget (35 ps) | no violation | met at SS and FF, worst hold +12.5 ps | `check-flat-beam`, whole-5 |
| Setup at SS, top, both modes | no violation | +46.1 ps | whole-5 |
| Hold at SS and FF, top, both modes | no violation | +11.3 ps (FF), +42.7 ps (SS) | whole-5 |
| Flat timing across the hierarchy | every crossing timed and met | every pair timed and met at SS and FF; worst hold +5.8 ps (clk_smp to itself, FF) | `check-flat`, whole-5 |
| Routing, top | no violation | **2 M4 shorts, open**: one net of the ECO passes' slew split (`net11569`) against two write-data nets at the east SRAM column's pin edge | whole-5 |
| LVS, top | clean | **the same shorts, open** | whole-5 |
| DRC, top | no class beyond a stock block's | none | whole-5 |
| Static IR drop | 2.5% top, 0.5% partition | 1.87% top, 0.30% partition | whole-5 |
| Slew, top | 0.32 ns | none over at SS, TT and FF, both modes; clock slew met (27.7 ps); partition inputs carry no limit and are not judged: 64 read over 0.32 ns at SS, up to 1.65 ns (see Status) | whole-5 |
| Capacitance, top | Liberty limits | none over | whole-5 |
| Partition insertion (its share of 595 / 714 ps) | 250 ps | 170.3 to 190.3 ps at SS | `check-clock-beam`, whole-5 |
| Skew within a clock and at crossings, partition | 50 ps share, 100 ps | 17.7 ps and 18.6 ps | `check-clock-beam`, whole-5 |
| Insertion across the hierarchy | 595 / 714 ps | 494.5 ps (clk_fast), 502.4 ps (divided) at SS | `check-clock-top`, whole-5 |
| Skew within a clock, across the hierarchy | 100 ps | 76.1 ps (clk_fast), 73.2 ps (clk_half), 53.6 ps (clk_smp) at SS; 50.2, 56.1 and 40.8 ps at FF | `check-clock-top`, whole-5 |
| Skew at crossings, across the hierarchy | 100 ps | 64.9 ps (clk_fast/clk_half) and 89.4 ps (clk_fast/clk_smp) at SS, 66.3 and 45.8 ps at FF | `check-clock-top`, whole-5 |
| Scan shift through every chain | no wrong bit | partition 105,124 bits, whole top with its 20 chains 490,629 bits, none wrong | `check-scan-beam`, `check-scan-top`, whole-5 |
| Four-state reset simulation | no unknown control output | none unknown | `check-reset-x`, whole-5 |
| Gated partition clocks | none in downlink, each on a clk_fast edge | as required (2,701 clk_fast edges, no gated edge in downlink) | `check-gating`, whole-5 |
| Partition size | about 25,000 cells | 34,688 synthesized (WEIGHT_STAGES 1), 39,984 placed | whole-5 |
| Top size, own cells | about 14,000 cells | 7,372 synthesized, 13,769 placed | whole-5 |
| Partition starting utilization | 62% | 61.94% | `check-layout-beam`, whole-5 |
| Top plain channels | at most 10 um | 0.384 um at most | `check-layout-top`, whole-5 |
| SLVT share | at most 32% | 0.23% (partition, 93 of 39,984), 0.22% of all cells (384 of 173,705) | `check-layout-*`, whole-5 |
| Die area | 8,430 um2 partition, 47,510 um2 top | 8,429 um2, 47,508 um2 | whole-5 |
| Power, workload run | | 19.84 mW a partition, 136.1 mW the top with its partitions and macros counted | whole-5 |
| Coverage, lines and branches | 90% | passed at both levels | whole-5 |
| Mutants | every survivor tested or argued | passed at both levels; survivors in doc/verification.rst, section 5 | whole-5 |

## Status

Closed:
- the specification, the interface contract, the integration notes, the
  crossing report and the review records, with every finding of the
  specification review fixed or given its reason;
- the reference model and its cases, both testbenches, and lock, design,
  bench, coverage and mutants at both levels in CI;
- the partition with the top's clock arrival budget: SIGNOFF PASS and
  every own check of the partition passing (whole-5);
- the top to GDS and hand-off views in one uninterrupted run from a clean
  checkout (whole-5): slack in both modes at every corner, clocks (clock
  slew included), crossings, equivalence, DRC, IR drop, slew and
  capacitance (on the run's build, with the stale pending row removed)
  and the benches on the final netlists pass in sign-off, and every own
  check of the top passes: scan shift through both levels, clock
  insertion and skew across the hierarchy at SS and FF, flat timing at
  SS and FF, layout figures and SLVT share;
- the divider-reset simulation (20 release offsets, one latency and one
  divider phase) and the latency bound (8 clk_smp cycles in every run) on
  RTL and on the final netlists of both levels, in sign-off's bench and
  gatesim of whole-5.

Closure therefore ends with the top not signed off: every own check
passes, and the two remaining sign-off misses, routing and LVS (one
cause), stand in `signoff/pending` with their best figure, their cause
and the attempts made on them, more than three, each recorded in the run
records and the top floorplan notes, section 3.4.

Open (both stand in `signoff/pending` with their figures, cause and
attempts):
- top routing: 2 M4 shorts of `net11569`, the output of a buffer that the
  FF electrical pass put into a net of 41 loads, with the write-data
  nets `net8458` and `net6618` at u_bank1_ram4's pin edge
  (x = 108.96 um); best figure 3 entries (1 short) in whole-4. Cells
  stand up to 0.67 um from the east SRAM column's pin edge, and the nets
  of such cells run vertically in the empty halo through the pins' M4
  access band. Each ECO pass's incremental route mends the conflicts of
  the one before it and makes its own. Rerouting only the nets in
  violation with the pin-edge adjustment of the global route did not
  mend them, and in the electrical passes added entries (record whole-5,
  section 4). A placement keep-out along every SRAM pin edge has not
  been run in the floorplan; applied by ECO to whole-5's last database
  as a test (1.5 um, 5,077 cells moved), it left 2 M4 spacing entries
  against the pin-edge obstruction and no short (record whole-5,
  section 9; Harmotome-ULBF top floorplan, section 3.4);
- top LVS: the same shorts, read as one short of three nets.

Known weaknesses: the partition's timing views give their input pins no
slew limit, so neither the top's repair nor sign-off reads the transition
at a partition input; on sign-off's extraction of run whole-5's top,
OpenSTA read 64 partition inputs of the sample bus over 0.32 ns at SS, up
to 1.65 ns (`u_beam0/smp_data[315]`; 90 and 1.83 ns in whole-4), and the
partition's first cells see those transitions. A test that wrote the
kit's limit into the views did not take them down in the top's repair
(Harmotome-ULBF flow, section 3.5). The top's timing views are nominal
(the model writer drops the on-chip derate from setup and hold arcs) and
give each output one delay, the latest, which is used for hold too, so
output hold and on-chip variation must be timed with the SDC, netlist
and SPEF (doc/integration.rst, section 10). The kit ships no layout for
fakeram_256x64, so the SRAMs are empty cells in the top's GDS, and its one
Liberty serves every corner. Three surviving mutants are argued equivalent
at the level where they survived, without a proof. The incremental router
of the ECO passes stopped on a pin without an access point (DRT-1231) twice
in whole-2, on instances that the pass had not touched, and converged
poorly after recovering; it did not stop in whole-3, whole-4 or whole-5.
The top's clock trees are trimmed on placement estimates only: a trim on
the global routes stopped with EST-0104 in a test, and the global routes
widened the trimmed clk_half tree from 59 to 79 ps. Hold repair before
routing inserted 1,466 buffers in whole-3 to whole-5 against 874 in
whole-2; the cause was not read. The reroute rounds take about 70 of the
ECO passes' 104 minutes and gain nothing (record whole-5, section 7).

## Hand-off views and release 1.0

Release 1.0 is commit df88c39, made by run whole-5 (record
runs/whole-5.rst). The partition is signed off in it; the top is not:
its routing and LVS stay open on the two shorts listed above, and an
integrator takes the top's views with that list. The views are built,
for each level from its final database, by `make beam-views`
(partition, in `build/ulbf_beam/views`) and `make top-gds top-views`
(top, in `build/ulbf_top/views`), and `make signoff` builds both with
the rest: GDS, LEF, Liberty at SS, TT and FF (one session a corner), the
final netlist, SPEF at each corner, and the SDC of the functional and
shift modes. The partition's LEF and Liberty are the abstract that the
top is built on. doc/integration.rst says how to use them, and
doc/crossings.rst gives every clock-domain crossing at both levels, from
run whole-5.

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
