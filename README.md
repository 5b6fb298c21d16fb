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

![Routed top of run whole-2: four partitions (blue) around the spine of 11 SRAMs (grey, schedule SRAM dark) and the top logic](runs/ulbf_top_final.png)

The design is **not signed off**, and release 1.0 has not been made. The
figures below come from run whole-2 (record runs/whole-2.rst), a
`make signoff` from a clean checkout with `build/` linked to an empty
folder. It built the partition and the top up to the extraction of its
routed database from commit 9f99ab0; it stopped twice in the top's ECO
passes on the routed database and was resumed in the same folder, so that
the ECO passes and everything after them come from commit fc2130b
(the record lists both stops and their fixes). It is therefore not one
uninterrupted run.

- The partition gives **SIGNOFF PASS** (27 checks) and passes all its own
  checks.
- The top gives **SIGNOFF OPEN**: 26 checks pass, among them slack (setup
  +36.7 ps, hold +3.6 ps, both modes, every corner), clocks, crossings,
  equivalence, DRC, IR drop and the benches on the final netlists; open
  are routing (2 M4 shorts and 1 M4 spacing violation at the east SRAM
  column's pin edge), LVS (the same shorts) and electrical (5 slew pins).
- The project's own checks: four-state reset, gating, scan shift at the partition and through the whole top (490,629 bits), clock insertion and skew at the partition, layout figures and SLVT share at both levels, and the partition's flat timing pass; `check-clock-top` fails at SS (skew 101.1 ps in clk_fast, 104.6 ps in clk_half, 108.9 ps at clk_fast/clk_half crossing flops, against 100 ps) and `check-flat` fails by 1.3 ps of hold at FF from the partition outputs into the top's output collector.

Run whole-1 (the run before) had 6 items open at the top; whole-2 closes
its hold misses in both modes, its clock slew and its clk_smp skew, and
takes its 127 slew and 14 capacitance misses to 5 slew misses. The RTL has changed since the freeze at commit
e889cd3 only for review findings and the timing of the AXI4-Lite outputs
and partition resets, each change naming its reason.

## Targets and results

The targets are the specification's. Figures are those of run whole-2
unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, antenna port to beam capture | at most 10 clk_smp, constant | 8 in every bench run, on RTL and on both levels' final netlists | sign-off bench and gatesim, whole-2 |
| Uplink throughput | 100% | 100% | sign-off bench, `case=workload` |
| Divider phase and latency over 20 release offsets | one value each | one value each, on RTL and on the final netlists (`test=divider`) | sign-off bench and gatesim, whole-2 |
| Setup at SS, partition, both modes | no violation | +14.8 ps, extracted | whole-2 |
| Hold at SS and FF, partition, both modes | no violation | +9.3 ps, extracted | whole-2 |
| Partition crossings with the top's clock budget (35 ps) | no violation | met at SS and FF, worst hold +12.5 ps | `check-flat-beam`, whole-2 |
| Setup at SS, top, both modes | no violation | +36.7 ps | whole-2 |
| Hold at SS and FF, top, both modes | no violation | +3.6 ps (FF), +33.5 ps (SS) | whole-2 |
| Flat timing across the hierarchy | every crossing timed and met | every pair timed; every pair met at SS and FF except clk_smp to itself at FF, -1.3 ps of hold from the partition outputs into the output collector | `check-flat`, whole-2 |
| Routing, top | no violation | 2 M4 shorts and 1 M4 spacing violation at the east SRAM column's pin edge | whole-2 |
| LVS, top | clean | the same two shorts | whole-2 |
| DRC, top | no class beyond a stock block's | none | whole-2 |
| Static IR drop | 2.5% top, 0.5% partition | 1.87% top, 0.30% partition | whole-2 |
| Slew at SS, top | 0.32 ns | 5 pins over, worst 0.853 ns; clock slew met (28.9 ps) | whole-2 |
| Capacitance, top | Liberty limits | none over | whole-2 |
| Partition insertion (its share of 595 / 714 ps) | 250 ps | 175.6 to 190.3 ps at SS | `check-clock-beam`, whole-2 |
| Skew within a clock and at crossings, partition | 50 ps share, 100 ps | 17.7 ps and 18.6 ps | `check-clock-beam`, whole-2 |
| Insertion across the hierarchy | 595 / 714 ps | 482.6 ps (clk_fast), 515.0 ps (divided) at SS | `check-clock-top`, whole-2 |
| Skew within a clock, across the hierarchy | 100 ps | 101.1 ps (clk_fast), 104.6 ps (clk_half), 47.4 ps (clk_smp) at SS; all within 100 ps at FF | `check-clock-top`, whole-2 |
| Skew at crossings, across the hierarchy | 100 ps | 108.9 ps (clk_fast/clk_half) at SS, 97.6 ps at FF | `check-clock-top`, whole-2 |
| Scan shift through every chain | no wrong bit | partition 105,124 bits, whole top with its 20 chains 490,629 bits, none wrong | `check-scan-beam`, `check-scan-top`, whole-2 |
| Four-state reset simulation | no unknown control output | none unknown | `check-reset-x`, whole-2 |
| Gated partition clocks | none in downlink, each on a clk_fast edge | as required (2,701 clk_fast edges, no gated edge in downlink) | `check-gating`, whole-2 |
| Partition size | about 25,000 cells | 34,688 synthesized (WEIGHT_STAGES 1), 39,984 placed | whole-2 |
| Top size, own cells | about 14,000 cells | 7,372 synthesized, 13,837 placed | whole-2 |
| Partition starting utilization | 62% | 61.94% | `check-layout-beam`, whole-2 |
| Top plain channels | at most 10 um | 0.384 um at most | `check-layout-top`, whole-2 |
| SLVT share | at most 32% | 0.23% (partition), 0.22% of all cells (388 of 173,773) | `check-layout-*`, whole-2 |
| Die area | 8,430 um2 partition, 47,510 um2 top | 8,429 um2, 47,508 um2 | whole-2 |
| Power, workload run | | 19.84 mW a partition, 136.0 mW the top with its partitions and macros counted | whole-2 |
| Coverage, lines and branches | 90% | passed at both levels | whole-2 |
| Mutants | every survivor tested or argued | passed at both levels; survivors in doc/verification.rst, section 5 | whole-2 |

## Status

Closed:
- the specification, the interface contract, the integration notes, the
  crossing report and the review records, with every finding of the
  specification review fixed or given its reason;
- the reference model and its cases, both testbenches, and lock, design,
  bench, coverage and mutants at both levels in CI;
- the partition with the top's clock arrival budget: SIGNOFF PASS and
  every own check of the partition passing (whole-2);
- the top to GDS and hand-off views from a clean checkout (whole-2, with
  the two resumptions named above): slack in both modes at every corner,
  clocks (clock slew included), crossings, equivalence, DRC, IR drop and
  the benches on the final netlists pass in sign-off;
- the divider-reset simulation (20 release offsets, one latency and one
  divider phase) and the latency bound (8 clk_smp cycles in every run) on
  RTL and on the final netlists of both levels, in sign-off's bench and
  gatesim of whole-2.

Open, each listed in `signoff/pending` with its figure and its attempts:
- top routing and LVS: 2 M4 shorts and 1 M4 spacing violation inside the
  M4 blockage strip along the east SRAM column's pin edge, left by the
  incremental routing of the ECO passes;
- top electrical: 5 slew pins at SS (worst 0.853 ns), on a net that a
  long-wire buffer of the repair drives over 120 um;
- clock skew across the hierarchy at SS (`check-clock-top`): 101.1 ps
  within clk_fast, between the `rst_fast_n` copies behind their new
  remote-sink buffer chains, 104.6 ps within clk_half and 108.9 ps at
  clk_fast/clk_half crossing flops; clk_smp now meets at 47.4 ps;
- flat timing (`check-flat`): clk_smp to itself misses hold by 1.3 ps at
  FF from the partition outputs into the top's output collector; the
  antenna inputs of whole-1 now meet;
- one uninterrupted `make signoff` of one commit, and release 1.0.

Known weaknesses: the top's timing views are nominal (the model writer
drops the on-chip derate from setup and hold arcs) and give each output
one delay, the latest, which is used for hold too, so output hold and
on-chip variation must be timed with the SDC, netlist and SPEF
(doc/integration.rst, section 10). The kit ships no layout for
fakeram_256x64, so the SRAMs are empty cells in the top's GDS, and its one
Liberty serves every corner. Three surviving mutants are argued equivalent
at the level where they survived, without a proof. The incremental router
of the ECO passes stopped twice on a pin without an access point
(DRT-1231) on instances that the pass had not touched; the pass recovers
by routing that instance's nets again, but the routing after such a
recovery converged to 138 and 393 violations, which the next pass took
down again. The top's setup margin fell from +116.4 ps (whole-1) to
+36.7 ps with the earlier clk_smp tree; the paths were not read.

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
