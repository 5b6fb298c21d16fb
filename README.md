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

![Routed top of run whole-4: four partitions (blue) around the spine of 11 SRAMs (grey, schedule SRAM dark) and the top logic](runs/ulbf_top_final.png)

The design is **not signed off**, and release 1.0 has not been made. The
figures below come from run whole-4 (record runs/whole-4.rst): `make
signoff` from a clean checkout with `build/` linked to an empty folder,
built through the top's routed extraction at commit fae1bbb and, after its
third ECO pass stopped on a global-routing error, resumed once from the
ECO passes at commit 03f5e89 (3 hours 17 minutes of wall time: 1 hour
41 minutes to the stop and its aftermath, 1 hour 35 minutes resumed).
It is therefore not the one uninterrupted run that closure asks for.

- The partition gives **SIGNOFF PASS** (27 checks) and passes all its own
  checks.
- The top gives **SIGNOFF OPEN**: 26 checks pass, among them slack (setup
  +41.6 ps, hold +10.1 ps, both modes, every corner), clocks, crossings,
  equivalence, DRC, IR drop and the benches on the final netlists; open
  are routing (1 M4 short and 2 M4 spacing entries at the east SRAM
  column's pin edge, all made by the ECO passes' incremental routes),
  LVS (the same short) and electrical (2 slew pins at SS, worst 0.330 ns
  against 0.32 ns; none at TT and FF).
- The project's own checks pass at both levels but one: four-state
  reset, gating, scan shift at the partition and through the whole top
  (490,629 bits), layout figures and SLVT share, and flat timing across
  the hierarchy at SS and FF (worst hold +8.0 ps) pass; **check-clock-top
  fails** at SS on the skew within clk_smp, 104.6 ps against 100 ps
  (54.0 ps in whole-3): one leaf branch of the clk_smp tree
  (`clkbuf_leaf_41_clk_smp`) takes 70 ps more than in whole-3. The trees
  are those of whole-3 up to the global routes, so the branch changed
  from the detailed-routing stage on, whose global route now carries the
  pin-edge adjustment; its route was not read (record whole-4,
  section 6).

Against run whole-3, detailed routing now ends without a violation (the
pin-edge adjustment of the global route, confined to that stage), and
the slew misses fell from 8, 10 and 23 pins at SS, TT and FF to 2, 0 and
0 (electrical passes at FF and SS that buffer every net left over the
limit on the extraction). What is left in routing is made by the ECO
passes, which route their changes incrementally without the adjustment.
The RTL has changed since the freeze at commit e889cd3 only for review
findings and the timing of the AXI4-Lite outputs and partition resets,
each change naming its reason.

## Targets and results

The targets are the specification's. Figures are those of run whole-4
unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, antenna port to beam capture | at most 10 clk_smp, constant | 8 in every bench run, on RTL and on both levels' final netlists | sign-off bench and gatesim, whole-4 |
| Uplink throughput | 100% | 100% | sign-off bench, `case=workload` |
| Divider phase and latency over 20 release offsets | one value each | one value each, on RTL and on the final netlists (`test=divider`) | sign-off bench and gatesim, whole-4 |
| Setup at SS, partition, both modes | no violation | +14.8 ps, extracted | whole-4 |
| Hold at SS and FF, partition, both modes | no violation | +9.3 ps, extracted | whole-4 |
| Partition crossings with the top's clock budget (35 ps) | no violation | met at SS and FF, worst hold +12.5 ps | `check-flat-beam`, whole-4 |
| Setup at SS, top, both modes | no violation | +41.6 ps | whole-4 |
| Hold at SS and FF, top, both modes | no violation | +10.1 ps (FF), +42.6 ps (SS) | whole-4 |
| Flat timing across the hierarchy | every crossing timed and met | every pair timed and met at SS and FF; worst hold +8.0 ps (clk_smp to itself, FF) | `check-flat`, whole-4 |
| Routing, top | no violation | 1 M4 short and 2 M4 spacing entries at the east SRAM column's pin edge, made by the ECO passes (detailed routing ended at 0) | whole-4 |
| LVS, top | clean | the same short | whole-4 |
| DRC, top | no class beyond a stock block's | none | whole-4 |
| Static IR drop | 2.5% top, 0.5% partition | 1.87% top, 0.30% partition | whole-4 |
| Slew, top | 0.32 ns | 2 pins over at SS (worst 0.330 ns), none at TT and FF (worst 0.284 ns); clock slew met (27.1 ps); partition inputs carry no limit and are not judged: 90 read over 0.32 ns at SS, up to 1.83 ns (see Status) | whole-4 |
| Capacitance, top | Liberty limits | none over | whole-4 |
| Partition insertion (its share of 595 / 714 ps) | 250 ps | 175.6 to 190.3 ps at SS | `check-clock-beam`, whole-4 |
| Skew within a clock and at crossings, partition | 50 ps share, 100 ps | 17.7 ps and 18.6 ps | `check-clock-beam`, whole-4 |
| Insertion across the hierarchy | 595 / 714 ps | 488.8 ps (clk_fast), 513.3 ps (divided) at SS | `check-clock-top`, whole-4 |
| Skew within a clock, across the hierarchy | 100 ps | 72.3 ps (clk_fast), 86.6 ps (clk_half), **104.6 ps (clk_smp), over** at SS; 60.4, 82.2 and 93.9 ps at FF | `check-clock-top`, whole-4 (fails) |
| Skew at crossings, across the hierarchy | 100 ps | 91.4 ps (clk_fast/clk_half) and 80.4 ps (clk_fast/clk_smp) at SS, 91.9 and 84.0 ps at FF | `check-clock-top`, whole-4 |
| Scan shift through every chain | no wrong bit | partition 105,124 bits, whole top with its 20 chains 490,629 bits, none wrong | `check-scan-beam`, `check-scan-top`, whole-4 |
| Four-state reset simulation | no unknown control output | none unknown | `check-reset-x`, whole-4 |
| Gated partition clocks | none in downlink, each on a clk_fast edge | as required (2,701 clk_fast edges, no gated edge in downlink) | `check-gating`, whole-4 |
| Partition size | about 25,000 cells | 34,688 synthesized (WEIGHT_STAGES 1), 39,984 placed | whole-4 |
| Top size, own cells | about 14,000 cells | 7,372 synthesized, 14,075 placed | whole-4 |
| Partition starting utilization | 62% | 61.94% | `check-layout-beam`, whole-4 |
| Top plain channels | at most 10 um | 0.384 um at most | `check-layout-top`, whole-4 |
| SLVT share | at most 32% | 0.23% (partition, 93 of 39,984), 0.22% of all cells (385 of 174,011) | `check-layout-*`, whole-4 |
| Die area | 8,430 um2 partition, 47,510 um2 top | 8,429 um2, 47,508 um2 | whole-4 |
| Power, workload run | | 19.84 mW a partition, 136.1 mW the top with its partitions and macros counted | whole-4 |
| Coverage, lines and branches | 90% | passed at both levels | whole-4 |
| Mutants | every survivor tested or argued | passed at both levels; survivors in doc/verification.rst, section 5 | whole-4 |

## Status

Closed:
- the specification, the interface contract, the integration notes, the
  crossing report and the review records, with every finding of the
  specification review fixed or given its reason;
- the reference model and its cases, both testbenches, and lock, design,
  bench, coverage and mutants at both levels in CI;
- the partition with the top's clock arrival budget: SIGNOFF PASS and
  every own check of the partition passing (whole-4, as in whole-3);
- the top to GDS and hand-off views from a clean checkout (whole-4, with
  one resume): slack in both modes at every corner, clocks (clock slew
  included), crossings, equivalence, DRC, IR drop and the benches on the
  final netlists pass in sign-off, and so do the top's own checks: scan
  shift through both levels, clock insertion across the hierarchy at SS
  and FF and its skew at FF, flat timing at SS and FF, layout figures and
  SLVT share;
- the divider-reset simulation (20 release offsets, one latency and one
  divider phase) and the latency bound (8 clk_smp cycles in every run) on
  RTL and on the final netlists of both levels, in sign-off's bench and
  gatesim of whole-4.

Open (the first two items stand in `signoff/pending` with their figures
and attempts; the others are the project's own):
- top routing and LVS: 1 M4 short and 2 M4 spacing entries at the east
  SRAM column's pin edge, each where a net that an ECO pass rerouted runs
  along the edge and lands on a pin's M4 track. Detailed routing with the
  global-route adjustment along the pin edges ended at 0; the ECO passes
  route their changes without it, because with it the incremental global
  route of one pass ended with congestion and stopped the run (see
  Harmotome-ULBF top floorplan, section 3.4);
- top electrical: 2 slew pins at SS (worst 0.330 ns against 0.32 ns),
  none at TT and FF: the outputs of two inverters that drive the weight
  bus to partition pins alone, which the slew split of the electrical
  passes, reading standard-cell inputs only, did not see;
- the top's clock skew across the hierarchy at SS (check-clock-top):
  104.6 ps within clk_smp against 100 ps in whole-4 (a listed miss; the
  check stays as it is);
- one uninterrupted `make signoff` from a clean checkout with every
  check passing, and release 1.0, which waits for SIGNOFF PASS at the top.

After the run, tests on its databases (record whole-4, section 7): the
ECO setup pass with the pin-edge adjustment and a global route allowed
to end with congestion routed to 0 violations from the run's database,
but the same change in a chain of all ECO passes left 261 after 15
rounds, so it was not committed; writing the kit's slew limit into the
partition's views made the top's repair add buffers without taking the
partition inputs' transitions down, so the views were left as they are.

Known weaknesses: the partition's timing views give their input pins no
slew limit, so neither the top's repair nor sign-off reads the transition
at a partition input; on the extraction of run whole-4's top, 90
partition inputs of the sample bus read over 0.32 ns at SS, up to
1.83 ns (`u_beam0/smp_data[317]`), and the partition's first cells see
those transitions. A test that wrote the kit's limit into the views did
not take them down in the top's repair (Harmotome-ULBF flow, section
3.5). The top's timing views are nominal (the model writer drops the
on-chip derate from setup and hold arcs) and give each output one delay,
the latest, which is used for hold too, so output hold and on-chip
variation must be timed with the SDC, netlist and SPEF
(doc/integration.rst, section 10). The kit ships no layout for
fakeram_256x64, so the SRAMs are empty cells in the top's GDS, and its one
Liberty serves every corner. Three surviving mutants are argued equivalent
at the level where they survived, without a proof. The incremental router
of the ECO passes stopped on a pin without an access point (DRT-1231) twice
in whole-2, on instances that the pass had not touched, and converged
poorly after recovering; it did not stop in whole-3 or whole-4. The top's
clock trees are trimmed on placement estimates only: a trim on the global
routes stopped with EST-0104 in a test, and the global routes widened the
trimmed clk_half tree from 59 to 79 ps. Hold repair before routing
inserted 1,466 buffers in whole-3 and whole-4 against 874 in whole-2; the
cause was not read. The global route of the detailed-routing stage warns
of a capacity underflow where the pin-edge adjustment meets M3 edges of
no capacity (six edges then read 65,535); detailed routing met every
rule there all the same.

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
