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

![Routed top of run whole-3: four partitions (blue) around the spine of 11 SRAMs (grey, schedule SRAM dark) and the top logic](runs/ulbf_top_final.png)

The design is **not signed off**, and release 1.0 has not been made. The
figures below come from run whole-3 (record runs/whole-3.rst): one
uninterrupted `make signoff` of commit af9bab8 from a clean checkout with
`build/` linked to an empty folder (2 hours 59 minutes on 8 threads).

- The partition gives **SIGNOFF PASS** (27 checks) and passes all its own
  checks.
- The top gives **SIGNOFF OPEN**: 26 checks pass, among them slack (setup
  +46.9 ps, hold +10.4 ps, both modes, every corner), clocks, crossings,
  equivalence, DRC, IR drop and the benches on the final netlists; open
  are routing (2 M4 shorts and 4 M4 spacing and end-of-line entries at the
  east SRAM column's pin edge), LVS (the same two shorts) and electrical
  (8 slew pins at SS, worst 0.352 ns against 0.32 ns; 23 at FF).
- The project's own checks all pass at both levels: four-state reset,
  gating, scan shift at the partition and through the whole top
  (490,629 bits), clock insertion and skew (top at SS: 75.0 ps in
  clk_fast, 72.6 ps in clk_half, 54.0 ps in clk_smp, 92.0 ps at crossing
  flops, against 100 ps), layout figures and SLVT share, and flat timing
  across the hierarchy at SS and FF (worst hold +4.9 ps).

Run whole-2 (the run before) left, besides the same three open sign-off
items, two of the top's own checks failing and was resumed three times;
whole-3 is one uninterrupted run, passes both checks (clock skew across
the hierarchy, flat hold), and takes the worst slew from 0.853 to
0.352 ns, while its routing left more entries at the SRAM pin edge (6
against 3). A global-route
adjustment along the SRAM pin edges, which routed whole-2's database
without a violation in a test, is in the flow from commit bbb6280, after
this run; no whole run has used it yet. The RTL has changed since the
freeze at commit e889cd3 only for review findings and the timing of the
AXI4-Lite outputs and partition resets, each change naming its reason.

## Targets and results

The targets are the specification's. Figures are those of run whole-3
unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, antenna port to beam capture | at most 10 clk_smp, constant | 8 in every bench run, on RTL and on both levels' final netlists | sign-off bench and gatesim, whole-3 |
| Uplink throughput | 100% | 100% | sign-off bench, `case=workload` |
| Divider phase and latency over 20 release offsets | one value each | one value each, on RTL and on the final netlists (`test=divider`) | sign-off bench and gatesim, whole-3 |
| Setup at SS, partition, both modes | no violation | +14.8 ps, extracted | whole-3 |
| Hold at SS and FF, partition, both modes | no violation | +9.3 ps, extracted | whole-3 |
| Partition crossings with the top's clock budget (35 ps) | no violation | met at SS and FF, worst hold +12.5 ps | `check-flat-beam`, whole-3, run by hand in the run's folder |
| Setup at SS, top, both modes | no violation | +46.9 ps | whole-3 |
| Hold at SS and FF, top, both modes | no violation | +10.4 ps (FF), +43.2 ps (SS) | whole-3 |
| Flat timing across the hierarchy | every crossing timed and met | every pair timed and met at SS and FF; worst hold +4.9 ps (clk_smp to itself, FF) | `check-flat`, whole-3 |
| Routing, top | no violation | 2 M4 shorts and 4 M4 spacing and end-of-line entries at the east SRAM column's pin edge | whole-3 |
| LVS, top | clean | the same two shorts | whole-3 |
| DRC, top | no class beyond a stock block's | none | whole-3 |
| Static IR drop | 2.5% top, 0.5% partition | 1.87% top, 0.30% partition | whole-3 |
| Slew, top | 0.32 ns | 8 pins over at SS (worst 0.352 ns), 10 at TT, 23 at FF (worst 0.357 ns); clock slew met (28.0 ps) | whole-3 |
| Capacitance, top | Liberty limits | none over | whole-3 |
| Partition insertion (its share of 595 / 714 ps) | 250 ps | 175.6 to 190.3 ps at SS | `check-clock-beam`, whole-3 |
| Skew within a clock and at crossings, partition | 50 ps share, 100 ps | 17.7 ps and 18.6 ps | `check-clock-beam`, whole-3 |
| Insertion across the hierarchy | 595 / 714 ps | 496.6 ps (clk_fast), 502.4 ps (divided) at SS | `check-clock-top`, whole-3 |
| Skew within a clock, across the hierarchy | 100 ps | 75.0 ps (clk_fast), 72.6 ps (clk_half), 54.0 ps (clk_smp) at SS; 48.0, 55.6 and 41.8 ps at FF | `check-clock-top`, whole-3 |
| Skew at crossings, across the hierarchy | 100 ps | 66.2 ps (clk_fast/clk_half) and 92.0 ps (clk_fast/clk_smp) at SS, 65.2 and 45.6 ps at FF | `check-clock-top`, whole-3 |
| Scan shift through every chain | no wrong bit | partition 105,124 bits, whole top with its 20 chains 490,629 bits, none wrong | `check-scan-beam`, `check-scan-top`, whole-2 |
| Four-state reset simulation | no unknown control output | none unknown | `check-reset-x`, whole-3 |
| Gated partition clocks | none in downlink, each on a clk_fast edge | as required (2,701 clk_fast edges, no gated edge in downlink) | `check-gating`, whole-3 |
| Partition size | about 25,000 cells | 34,688 synthesized (WEIGHT_STAGES 1), 39,984 placed | whole-3 |
| Top size, own cells | about 14,000 cells | 7,372 synthesized, 13,703 placed | whole-3 |
| Partition starting utilization | 62% | 61.94% | `check-layout-beam`, whole-3 |
| Top plain channels | at most 10 um | 0.384 um at most | `check-layout-top`, whole-3 |
| SLVT share | at most 32% | 0.23% (partition, 93 of 39,984), 0.22% of all cells (384 of 173,639) | `check-layout-*`, whole-3 |
| Die area | 8,430 um2 partition, 47,510 um2 top | 8,429 um2, 47,508 um2 | whole-3 |
| Power, workload run | | 19.84 mW a partition, 136.1 mW the top with its partitions and macros counted | whole-3 |
| Coverage, lines and branches | 90% | passed at both levels | whole-3 |
| Mutants | every survivor tested or argued | passed at both levels; survivors in doc/verification.rst, section 5 | whole-3 |

## Status

Closed:
- the specification, the interface contract, the integration notes, the
  crossing report and the review records, with every finding of the
  specification review fixed or given its reason;
- the reference model and its cases, both testbenches, and lock, design,
  bench, coverage and mutants at both levels in CI;
- the partition with the top's clock arrival budget: SIGNOFF PASS and
  every own check of the partition passing (whole-3);
- the top to GDS and hand-off views in one uninterrupted `make signoff`
  from a clean checkout (whole-3): slack in both modes at every corner,
  clocks (clock slew included), crossings, equivalence, DRC, IR drop and
  the benches on the final netlists pass in sign-off, and so do the top's
  own checks: scan shift through both levels, clock insertion and skew
  across the hierarchy at SS and FF, flat timing at SS and FF, layout
  figures and SLVT share;
- the divider-reset simulation (20 release offsets, one latency and one
  divider phase) and the latency bound (8 clk_smp cycles in every run) on
  RTL and on the final netlists of both levels, in sign-off's bench and
  gatesim of whole-3.

Open, each listed in `signoff/pending` with its figure and its attempts:
- top routing and LVS: 2 M4 shorts and 4 M4 spacing and end-of-line
  entries at the east SRAM column's pin edge, each where a passing
  write-data or wire net runs 0.1 um from the edge and drops a via onto a
  pin's M4 track; the global-route adjustment of commit bbb6280 removed
  them in a test route of whole-2's database but has not yet run in a
  whole run (applied in every global route, a partial rerun of the top
  then took 4,021 hold buffers before routing against 1,466; see
  Harmotome-ULBF top floorplan, section 3.4);
- top electrical: 8 slew pins at SS (worst 0.352 ns), 10 at TT and 23 at
  FF (worst 0.357 ns), mostly at the inputs of long-wire buffers of the
  repair, against 0.32 ns;
- release 1.0, which waits for SIGNOFF PASS at the top.

Known weaknesses: the top's timing views are nominal (the model writer
drops the on-chip derate from setup and hold arcs) and give each output
one delay, the latest, which is used for hold too, so output hold and
on-chip variation must be timed with the SDC, netlist and SPEF
(doc/integration.rst, section 10). The kit ships no layout for
fakeram_256x64, so the SRAMs are empty cells in the top's GDS, and its one
Liberty serves every corner. Three surviving mutants are argued equivalent
at the level where they survived, without a proof. The incremental router
of the ECO passes stopped on a pin without an access point (DRT-1231) twice
in whole-2, on instances that the pass had not touched, and converged
poorly after recovering; it did not stop in whole-3. The top's clock trees
are trimmed on placement estimates only: a trim on the global routes
stopped with EST-0104 in a test, and the global routes widened the
trimmed clk_half tree from 59 to 79 ps. Hold repair before routing
inserted 1,466 buffers in whole-3 against 874 in whole-2; the cause was
not read.

## Hand-off views

Release 1.0 is not stated, since the top is not signed off. The views
that it would hand off are built, for each level from its final database,
by `make beam-views` (partition, in `build/ulbf_beam/views`) and
`make top-gds top-views` (top, in `build/ulbf_top/views`): GDS, LEF,
Liberty at SS, TT and FF (one session a corner), the final netlist, SPEF at
each corner, and the SDC of the functional and shift modes. The
partition's LEF and Liberty are the abstract that the top is built on.
doc/integration.rst says how to use them, and doc/crossings.rst gives
every clock-domain crossing at both levels.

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
