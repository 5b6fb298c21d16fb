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

![Routed top of run whole-6: four partitions (blue) around the spine of 11 SRAMs (grey, schedule SRAM dark), the top logic, and the empty keep-out bands along the SRAM pin edges](runs/ulbf_top_final.png)

The figures below come from run whole-6 (record runs/whole-6.rst): `make
signoff` from a clean checkout with `build/` linked to an empty folder,
resumed once. Its partition and its top up to the stage before detailed
routing are commit 9e8bbae; detailed routing, the ECO passes, sign-off
and the own checks are commit 98f816f, the flow of this checkout. Later
commits change records and documents only (README, doc/, runs/,
signoff/pending). Release 1.0 stays commit df88c39 with its run whole-5
(section "Hand-off views and release 1.0").
**The partition is signed off; the top is not, on one item.**

- The partition gives **SIGNOFF PASS** (27 checks) and passes all its own
  checks.
- The top's run verdict is **SIGNOFF FAIL** on electrical alone: 28
  checks pass, among them routing and LVS, open since the first routed
  top and now clean, slack (setup +25.5 ps, hold +4.2 ps, both modes,
  every corner), clocks, crossings, equivalence, DRC, IR drop and the
  benches on the final netlists. Electrical failed on 2 slew pins of one
  weight-bus net at SS (0.341 and 0.331 ns against 0.32 ns), which now
  stand in `signoff/pending`.
- The project's own checks: four-state reset, gating, scan shift at the
  partition and through the whole top (490,629 bits), the partition's
  clock and flat checks, and layout figures and SLVT share pass;
  **two fail at the top**: check-clock-top (skew within clk_smp 126.1 ps
  at SS and 110.9 ps at FF, and 102.0 / 103.3 ps at the clk_fast/clk_smp
  crossing flops, against 100 ps; whole-5: 53.6 ps) and check-flat (hold
  -1.1 ps at FF from u_beam1's outputs into the output collector,
  clk_smp to itself, where sign-off on the partition's views reads
  +4.2 ps). Both are listed as misses under Status.

What closed routing and LVS: the rows are cut back 2.16 um from every SRAM
pin edge, so no cell stands beside the pins, the fenced strips narrow to
give the moved cells room, and M3 and M5 obstruction strips 0.3 um wide
keep nets that run along a column off the pins' access band (Harmotome-ULBF
top floorplan, section 3.4; records top-k1 and whole-6). Detailed routing
and every ECO pass ended at 0 violations.
The RTL has changed since the freeze at commit e889cd3 only for review
findings and the timing of the AXI4-Lite outputs and partition resets,
each change naming its reason.

## Targets and results

The targets are the specification's. Figures are those of run whole-6
unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, antenna port to beam capture | at most 10 clk_smp, constant | 8 in every bench run, on RTL and on both levels' final netlists | sign-off bench and gatesim, whole-6 |
| Uplink throughput | 100% | 100% | sign-off bench, `case=workload` |
| Divider phase and latency over 20 release offsets | one value each | one value each, on RTL and on the final netlists (`test=divider`) | sign-off bench and gatesim, whole-6 |
| Setup at SS, partition, both modes | no violation | +14.8 ps, extracted | whole-6 |
| Hold at SS and FF, partition, both modes | no violation | +9.3 ps, extracted | whole-6 |
| Partition crossings with the top's clock budget (35 ps) | no violation | met at SS and FF, worst hold +12.5 ps | `check-flat-beam`, whole-6 |
| Setup at SS, top, both modes | no violation | +25.5 ps | whole-6 |
| Hold at SS and FF, top, both modes | no violation | +4.2 ps (FF), +45.6 ps (SS) | whole-6 |
| Flat timing across the hierarchy | every crossing timed and met | **1 pair fails**: hold -1.1 ps at FF, clk_smp to itself (u_beam1 outputs into the collector); every other pair met at SS and FF | `check-flat`, whole-6 |
| Routing, top | no violation | none (2 M4 shorts in whole-5) | whole-6 |
| LVS, top | clean | clean | whole-6 |
| DRC, top | no class beyond a stock block's | none | whole-6 |
| Static IR drop | 2.5% top, 0.5% partition | 1.87% top, 0.30% partition | whole-6 |
| Slew, top | 0.32 ns | **2 pins over at SS, open**: 0.341 and 0.331 ns on one weight-bus net (none at TT or FF; none over in whole-5); clock slew met (25.4 ps); partition inputs carry no limit and are not judged: in whole-5, 64 read over 0.32 ns at SS, up to 1.65 ns (see Status) | whole-6 |
| Capacitance, top | Liberty limits | none over | whole-6 |
| Partition insertion (its share of 595 / 714 ps) | 250 ps | 170.3 to 190.3 ps at SS | `check-clock-beam`, whole-6 |
| Skew within a clock and at crossings, partition | 50 ps share, 100 ps | 17.7 ps and 18.6 ps | `check-clock-beam`, whole-6 |
| Insertion across the hierarchy | 595 / 714 ps | 473.1 ps (clk_fast), 518.7 ps (divided) at SS | `check-clock-top`, whole-6 |
| Skew within a clock, across the hierarchy | 100 ps | **clk_smp over**: 56.4 ps (clk_fast), 88.6 ps (clk_half), 126.1 ps (clk_smp) at SS; 54.6, 70.8 and 110.9 ps at FF | `check-clock-top`, whole-6 |
| Skew at crossings, across the hierarchy | 100 ps | **clk_fast/clk_smp over**: 57.1 ps (clk_fast/clk_half) and 102.0 ps (clk_fast/clk_smp) at SS, 46.7 and 103.3 ps at FF | `check-clock-top`, whole-6 |
| Scan shift through every chain | no wrong bit | partition 105,124 bits, whole top with its 20 chains 490,629 bits, none wrong | `check-scan-beam`, `check-scan-top`, whole-6 |
| Four-state reset simulation | no unknown control output | none unknown | `check-reset-x`, whole-6 |
| Gated partition clocks | none in downlink, each on a clk_fast edge | as required (2,701 clk_fast edges, no gated edge in downlink) | `check-gating`, whole-6 |
| Partition size | about 25,000 cells | 34,688 synthesized (WEIGHT_STAGES 1), 39,984 placed | whole-6 |
| Top size, own cells | about 14,000 cells | 7,372 synthesized, 13,885 placed | whole-6 |
| Partition starting utilization | 62% | 61.94% | `check-layout-beam`, whole-6 |
| Top plain channels | at most 10 um | 0.384 um at most | `check-layout-top`, whole-6 |
| SLVT share | at most 32% | 0.23% (partition, 93 of 39,984), 0.22% of all cells (376 of 173,821) | `check-layout-*`, whole-6 |
| Die area | 8,430 um2 partition, 47,510 um2 top | 8,429 um2, 47,508 um2 | whole-6 |
| Power, workload run | | 19.84 mW a partition, 136.1 mW the top with its partitions and macros counted | whole-6 |
| Coverage, lines and branches | 90% | passed at both levels | whole-6 |
| Mutants | every survivor tested or argued | passed at both levels; survivors in doc/verification.rst, section 5 | whole-6 |

## Status

Closed:
- the specification, the interface contract, the integration notes, the
  crossing report and the review records, with every finding of the
  specification review fixed or given its reason;
- the reference model and its cases, both testbenches, and lock, design,
  bench, coverage and mutants at both levels in CI;
- the partition with the top's clock arrival budget: SIGNOFF PASS and
  every own check of the partition passing (whole-6, as in whole-5);
- the top to GDS and hand-off views (whole-6): routing, LVS, DRC, slack in
  both modes at every corner, clocks (clock slew included), crossings,
  equivalence, IR drop, capacitance and the benches on the final netlists
  pass in sign-off; the own checks of scan shift through both levels,
  layout figures and SLVT share pass;
- the divider-reset simulation (20 release offsets, one latency and one
  divider phase) and the latency bound (8 clk_smp cycles in every run) on
  RTL and on the final netlists of both levels, in sign-off's bench and
  gatesim of whole-6.

Open (it stands in `signoff/pending` with its figures, cause and
attempts):
- top electrical: 2 pins over the 0.32 ns slew limit at SS in both modes,
  on the weight-bus net `u_sequencer.wt_data[179]`: its driver, an INVx1,
  at 0.331 ns, and at 0.341 ns the input of the buffer that the SS
  electrical pass put 44 um from it on the way to u_beam2's pin, 90 um
  away. The pass's own changes are not extracted and judged again before
  the final database. Whole-5 had none over; this run's floorplan moved
  the nets. The next step is a further extraction and electrical pass
  after the last split, or a split that sizes the driver; it has not been
  run.

Open among the project's own checks (whole-6; both passed in whole-5):
- check-clock-top: skew within clk_smp 126.1 ps at SS (earliest
  `u_run_ctrl.drain_count[0]_reg` at 392.6 ps, latest
  `u_beam1_drive.run_reg` at 518.7 ps) and 110.9 ps at FF, and 102.0 and
  103.3 ps between clk_fast and clk_smp crossing flops, against 100 ps.
  The global router took a clk_smp branch round a longer way in the
  rerun top-k1 and in whole-4 as well; a test with the clock nets on M6
  and M7 alone routed it like whole-5 (record top-k1, section 5). Not
  yet run in the flow.
- check-flat: hold -1.1 ps at FF, clk_smp to itself, from u_beam1's
  output registers into `u_collector.tdata_reg[59]_reg` and its
  neighbours (sign-off on the partition's views: +4.2 ps); the late
  collector clock of the item above narrows it.

Closure therefore ends with the top not signed off on one sign-off item,
with two own checks failing.
Whole-6 is resumed once (section 1 of its record), so an uninterrupted
clean-checkout run of this flow has not yet been made.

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
poorly after recovering; it did not stop in whole-3 to whole-6.
The top's clock trees are trimmed on placement estimates only: a trim on
the global routes stopped with EST-0104 in a test, and the global routes
widened the trimmed clk_half tree from 59 to 79 ps. Hold repair before
routing inserted 3,687 buffers in whole-6, 1,466 in whole-3 to whole-5
and 874 in whole-2; the cause was not read. The global router can take a
clk_smp branch round the south end of the spine on M4 and M5 (whole-4,
and the rerun top-k1, where the hold pass then inserted 473 buffers); a
test with the clock nets on M6 and M7 alone routed that branch like
whole-5's (record top-k1, section 5), but it is not in the flow. The
detailed-routing stage's full global route may end with up to 10
congestion entries, which detailed routing takes up (3 in whole-6, over
u_beam0 on M6).

## Hand-off views and release 1.0

Release 1.0 is commit df88c39, made by run whole-5 (record
runs/whole-5.rst). The partition is signed off in it; the top is not:
its routing and LVS stayed open on 2 M4 shorts of one net at the east
SRAM column's pin edge, and an integrator takes its views with that list.
The flow of this checkout builds a top whose routing and LVS pass and
whose one open item is the slew miss listed above (run whole-6, resumed
once); it is not a release, since no uninterrupted run of one commit has
made it. The views are built,
for each level from its final database, by `make beam-views`
(partition, in `build/ulbf_beam/views`) and `make top-gds top-views`
(top, in `build/ulbf_top/views`), and `make signoff` builds both with
the rest: GDS, LEF, Liberty at SS, TT and FF (one session a corner), the
final netlist, SPEF at each corner, and the SDC of the functional and
shift modes. The partition's LEF and Liberty are the abstract that the
top is built on. doc/integration.rst says how to use them, and
doc/crossings.rst gives every clock-domain crossing at both levels, from
run whole-6.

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
