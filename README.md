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

![Routed top of run whole-7: four partitions (blue) around the spine of 11 SRAMs (grey, schedule SRAM dark), the top logic, and the empty keep-out bands along the SRAM pin edges](runs/ulbf_top_final.png)

The figures below come from run whole-7 (record runs/whole-7.rst): one
uninterrupted `make signoff` from a clean checkout of commit 6d2da4a,
with `build/` linked to an empty folder, in 3 h 49 min on 8 threads. The
commit after it adds to the top's clock-tree stage a buffer for a tree
net that spans the SRAM spine, which no whole run has used yet (section
Status), besides records and documents. Release 1.0 stays commit df88c39 with its run whole-5
(section "Hand-off views and release 1.0").
**The partition is signed off; the top is not, on one item.**

- The partition gives **SIGNOFF PASS** (27 checks) and passes all its own
  checks.
- The top's run verdict is **SIGNOFF FAIL** on electrical alone: 28
  checks pass, among them routing, LVS, DRC, slack (setup +62.7 ps, hold
  +10.0 ps, both modes, every corner), clocks, crossings, equivalence, IR
  drop and the benches on the final netlists. Electrical failed on the
  slew of 6 clk_smp leaf-buffer inputs on one clock-tree net,
  `clknet_2_1_0_clk_smp` (up to 0.415 ns at SS against 0.32 ns), which
  now stand in `signoff/pending`. The weight-bus slew misses of whole-6
  are gone.
- The project's own checks: four-state reset, gating, scan shift at the
  partition and through the whole top (490,629 bits), the partition's
  clock and flat checks, and layout figures and SLVT share pass;
  **two fail at the top**: check-clock-top (skew within clk_smp 179.9 ps
  at SS and 159.5 ps at FF, and 137.4 / 139.9 ps at the clk_fast/clk_smp
  crossing flops, against 100 ps), whose latest register is clocked
  through the same failing net, and check-flat (hold -24.9 and -24.4 ps
  at FF inside u_beam1, from clk_smp and clk_fast into clk_half, where
  the top's trunk brought clk_half to u_beam1 about 60 ps later than to
  the other partitions). Both are listed as misses under Status.

Routing and LVS, open up to whole-5, pass in whole-6 and whole-7: the rows
are cut back 2.16 um from every SRAM pin edge, so no cell stands beside the
pins, the fenced strips narrow to give the moved cells room, and M3 and M5
obstruction strips 0.3 um wide keep nets that run along a column off the
pins' access band (Harmotome-ULBF top floorplan, section 3.4; records
top-k1 and whole-6). Detailed routing and every ECO pass ended at 0
violations.
The RTL has changed since the freeze at commit e889cd3 only for review
findings and the timing of the AXI4-Lite outputs and partition resets,
each change naming its reason.

## Targets and results

The targets are the specification's. Figures are those of run whole-7
unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, antenna port to beam capture | at most 10 clk_smp, constant | 8 in every bench run, on RTL and on both levels' final netlists | sign-off bench and gatesim, whole-7 |
| Uplink throughput | 100% | 100% | sign-off bench, `case=workload` |
| Divider phase and latency over 20 release offsets | one value each | one value each, on RTL and on the final netlists (`test=divider`) | sign-off bench and gatesim, whole-7 |
| Setup at SS, partition, both modes | no violation | +14.8 ps, extracted | whole-7 |
| Hold at SS and FF, partition, both modes | no violation | +9.3 ps, extracted | whole-7 |
| Partition crossings with the top's clock budget (35 ps) | no violation | met at SS and FF, worst hold +12.5 ps | `check-flat-beam`, whole-7 |
| Setup at SS, top, both modes | no violation | +62.7 ps | whole-7 |
| Hold at SS and FF, top, both modes | no violation | +10.0 ps (FF), +55.3 ps (SS) | whole-7 |
| Flat timing across the hierarchy | every crossing timed and met | **2 pairs fail at FF**: hold -24.9 ps (clk_smp to clk_half) and -24.4 ps (clk_fast to clk_half), both inside u_beam1; every other pair met at SS and FF (clk_smp to itself +4.1 ps; whole-6: -1.1 ps) | `check-flat`, whole-7 |
| Routing, top | no violation | none (as in whole-6; 2 M4 shorts in whole-5) | whole-7 |
| LVS, top | clean | clean | whole-7 |
| DRC, top | no class beyond a stock block's | none | whole-7 |
| Static IR drop | 2.5% top, 0.5% partition | 1.87% top, 0.30% partition | whole-7 |
| Slew, top | 0.32 ns | **6 pins over at SS and TT, 5 at FF, open**: the inputs of six clk_smp leaf buffers on `clknet_2_1_0_clk_smp`, up to 0.415 ns at SS (whole-6: 2 pins of a weight-bus net; whole-5: none); clock slew at the registers met (32.2 ps); partition inputs carry no limit and are not judged: in whole-5, 64 read over 0.32 ns at SS, up to 1.65 ns (see Status) | whole-7 |
| Capacitance, top | Liberty limits | none over | whole-7 |
| Partition insertion (its share of 595 / 714 ps) | 250 ps | 170.3 to 190.3 ps at SS | `check-clock-beam`, whole-7 |
| Skew within a clock and at crossings, partition | 50 ps share, 100 ps | 17.7 ps and 18.6 ps | `check-clock-beam`, whole-7 |
| Insertion across the hierarchy | 595 / 714 ps | 481.3 ps (clk_fast), 570.4 ps (divided) at SS | `check-clock-top`, whole-7 |
| Skew within a clock, across the hierarchy | 100 ps | **clk_smp over**: 48.6 ps (clk_fast), 84.9 ps (clk_half), 179.9 ps (clk_smp) at SS; 30.1, 74.7 and 159.5 ps at FF | `check-clock-top`, whole-7 |
| Skew at crossings, across the hierarchy | 100 ps | **clk_fast/clk_smp over**: 86.3 ps (clk_fast/clk_half) and 137.4 ps (clk_fast/clk_smp) at SS, 85.9 and 139.9 ps at FF | `check-clock-top`, whole-7 |
| Scan shift through every chain | no wrong bit | partition 105,124 bits, whole top with its 20 chains 490,629 bits, none wrong | `check-scan-beam`, `check-scan-top`, whole-7 |
| Four-state reset simulation | no unknown control output | none unknown | `check-reset-x`, whole-7 |
| Gated partition clocks | none in downlink, each on a clk_fast edge | as required (2,701 clk_fast edges, no gated edge in downlink) | `check-gating`, whole-7 |
| Partition size | about 25,000 cells | 34,688 synthesized (WEIGHT_STAGES 1), 39,984 placed | whole-7 |
| Top size, own cells | about 14,000 cells | 7,372 synthesized, 14,239 placed | whole-7 |
| Partition starting utilization | 62% | 61.94% | `check-layout-beam`, whole-7 |
| Top plain channels | at most 10 um | 0.384 um at most | `check-layout-top`, whole-7 |
| SLVT share | at most 32% | 0.23% (partition, 93 of 39,984), 0.22% of all cells (377 of 174,175) | `check-layout-*`, whole-7 |
| Die area | 8,430 um2 partition, 47,510 um2 top | 8,429 um2, 47,508 um2 | whole-7 |
| Power, workload run | | 19.84 mW a partition, 136.1 mW the top with its partitions and macros counted | whole-7 |
| Coverage, lines and branches | 90% | passed at both levels | whole-7 |
| Mutants | every survivor tested or argued | passed at both levels; survivors in doc/verification.rst, section 5 | whole-7 |

## Status

Closed:
- the specification, the interface contract, the integration notes, the
  crossing report and the review records, with every finding of the
  specification review fixed or given its reason;
- the reference model and its cases, both testbenches, and lock, design,
  bench, coverage and mutants at both levels in CI;
- the partition with the top's clock arrival budget: SIGNOFF PASS and
  every own check of the partition passing (whole-7, as in whole-5 and
  whole-6);
- the top to GDS and hand-off views (whole-7): routing, LVS, DRC, slack in
  both modes at every corner, clocks (clock slew at the registers
  included), crossings, equivalence, IR drop, capacitance and the benches
  on the final netlists pass in sign-off; the own checks of scan shift
  through both levels, layout figures and SLVT share pass;
- the divider-reset simulation (20 release offsets, one latency and one
  divider phase) and the latency bound (8 clk_smp cycles in every run) on
  RTL and on the final netlists of both levels, in sign-off's bench and
  gatesim of whole-7;
- one uninterrupted `make signoff` from a clean checkout (whole-7,
  3 h 49 min).

Open (it stands in `signoff/pending` with its figures, cause and
attempts):
- top electrical: 6 clk_smp leaf-buffer inputs over the 0.32 ns slew
  limit (5 at FF), all on `clknet_2_1_0_clk_smp`, up to 0.415 ns at SS.
  The tree builder's BUFx12 in the west channel drives leaf buffers on
  both sides of the SRAM spine over 169 um; routed with the clock nets on
  M6 and M7, the net carried 52 fF (43 fF on M4 to M7 in whole-6, where
  it met the limit). The flow's estimate on the global routes read those
  pins at 153 to 194 ps, and the ECO passes repair no clock net.

Open among the project's own checks (whole-7):
- check-clock-top: skew within clk_smp 179.9 ps at SS (earliest
  `smp_data[145]_reg` at 390.5 ps, latest `run_reg` at 570.4 ps) and
  159.5 ps at FF, and 137.4 and 139.9 ps between clk_fast and clk_smp
  crossing flops, against 100 ps. `run_reg` is clocked through
  `clkbuf_leaf_39_clk_smp`, the worst pin of the electrical item above.
- check-flat: hold -24.9 ps (clk_smp to clk_half,
  `u_phase.smp_toggle_reg` to `u_phase.half_toggle_reg`) and -24.4 ps
  (clk_fast to clk_half, `beam_sum_q[17]_reg` into the AGC) at FF, both
  inside u_beam1: with the clock nets on M6 and M7 the top's trunk
  brought clk_half to u_beam1's pin at 232.2 ps at FF, against 167.6 to
  191.7 ps at the other partitions (whole-6: 178.6 to 187.8 ps).

The flow of this checkout, after whole-7, gives a register-tree net that
spans more than 150 um with at least three loads across the SRAM spine a
buffer for those loads in the clock-tree stage. In test t25 (whole-7's
placed database through detailed routing and extraction, not through the
ECO passes or sign-off) no clock-buffer input read over the slew limit,
the top's clk_smp registers spread over 84.0 ps at SS against 177.3 ps,
and clk_half reached u_beam1 with the other partitions (record whole-7,
section 8). No whole run has used it.

Closure therefore ends with the top not signed off on one sign-off item,
with two own checks failing, all three traced to the top's clock routing.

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
poorly after recovering; in whole-7 it stopped once in the ``eco`` pass
(at `u_collector.tdata_reg[74]_reg/SI`), ended that pass at 287
violations, and the next pass's router took them to 0.
The top's clock trees are trimmed on placement estimates only: a trim on
the global routes stopped with EST-0104 in a test, and the global routes
widened the trimmed clk_half tree from 59 to 79 ps. Hold repair before
routing inserted 3,687 buffers in whole-6, with the clock nets on M4 to
M7 and the M3 and M5 strips, against 1,267 in whole-7 (M6 and M7) and
1,466 in whole-3 to whole-5; the cause of whole-6's rise was not read.
The detailed-routing stage's full global route may end with up to 10
congestion entries, which detailed routing takes up (3 in whole-6, over
u_beam0 on M6; none in whole-7).

## Hand-off views and release 1.0

Release 1.0 is commit df88c39, made by run whole-5 (record
runs/whole-5.rst). The partition is signed off in it; the top is not:
its routing and LVS stayed open on 2 M4 shorts of one net at the east
SRAM column's pin edge, and an integrator takes its views with that list.
Run whole-7, one uninterrupted `make signoff` of commit 6d2da4a, built a
top whose routing and LVS pass but which fails flat hold at FF inside
u_beam1 (check-flat) besides the items listed above, so it does not
replace release 1.0; the release's own open items are in its record. The
views are built,
for each level from its final database, by `make beam-views`
(partition, in `build/ulbf_beam/views`) and `make top-gds top-views`
(top, in `build/ulbf_top/views`), and `make signoff` builds both with
the rest: GDS, LEF, Liberty at SS, TT and FF (one session a corner), the
final netlist, SPEF at each corner, and the SDC of the functional and
shift modes. The partition's LEF and Liberty are the abstract that the
top is built on. doc/integration.rst says how to use them, and
doc/crossings.rst gives every clock-domain crossing at both levels, from
run whole-7.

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
