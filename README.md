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

![Routed top: four partitions (blue) around the spine of 11 SRAMs (grey, schedule SRAM dark) and the top logic](runs/ulbf_top_final.png)

The design is **not signed off**. The partition's whole sign-off run gives
SIGNOFF PASS (run beam-r3, commit 5b98fd4). The top is routed to GDS with
its own scan chains, and its whole sign-off run (top-s2 on run top-r3) gives
SIGNOFF OPEN: 26 checks pass, and routing, slack and electrical are open,
each listed in `signoff/pending` with its figure. The RTL is frozen as of
commit e889cd3. The figures below come from commit 5b98fd4 (partition) and
commit ffcde93 (top), and the runs named in each row; runs/ holds the
records.

## Targets and results

The targets are the specification's. *Open* marks a figure that no run has
measured yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, antenna port to beam capture | at most 10 clk_smp, constant | 8 in every bench run | top bench (top-s2) |
| Uplink throughput | 100% | 100% | top bench, `case=workload` (top-s2) |
| Divider phase and latency over 20 release offsets | one value each | one value each | top bench, `test=divider` |
| Setup at SS, partition, all clocks | no violation | +15.9 ps (clk_fast), extracted | beam-r3 sign-off |
| Hold at SS and FF, partition | no violation | +4.2 ps, extracted | beam-r3 sign-off |
| Setup at SS, top, func | no violation | -43.5 ps (a scan hop into an SI pin), -47.4 ps at two AXI outputs; paths into the partitions met | top-s2 |
| Hold at SS and FF, top, func | no violation | +4.5 ps (FF) | top-s2 |
| Hold, top, shift | no violation | -39.7 ps (scan_in[16] to the first flop) | top-s2 |
| Flat timing across the hierarchy | every crossing timed and met | every pair timed; 13 of 18 pairs miss (worst -113.7 ps setup, -74.1 ps hold) | `check-flat` on top-r3 |
| Routing, top | no violation | 7 M2 spacing violations at the SRAM column edge | top-s2 |
| DRC, top | no class beyond a stock block's | none | top-s2 |
| Static IR drop, top share | 2.5% | 1.86% (VDD), 1.38% (VSS); partition 0.24% | top-s2, beam-r3 sign-off |
| Slew at SS, top | 0.32 ns | 81 pins over, worst 0.533 ns | top-s2 |
| Partition insertion (its share of 595 / 714 ps) | 250 ps | 188 to 215 ps at SS | `check-clock-beam` on beam-r3 |
| Skew within a clock and at crossings, partition | 100 ps (50 ps share) | 17.0 ps and 31.7 ps | `check-clock-beam` on beam-r3 |
| Insertion across the hierarchy | 595 / 714 ps | 454 ps (clk_fast), 497 ps (divided) at SS | `check-clock-top` on top-r3 |
| Skew within a clock, across the hierarchy | 100 ps | 85.4 ps at most | `check-clock-top` on top-r3 |
| Skew at crossings, across the hierarchy | 100 ps | 58.5 ps at SS, 112.0 ps at FF | `check-clock-top` on top-r3 |
| Scan shift through every chain | no wrong bit | 20 chains, 490,321 bits, none wrong; partition alone 105,113 bits | `check-scan-top` on top-r3, `check-scan-beam` on beam-r3 |
| Four-state reset simulation | no unknown control output | none unknown | `check-reset-x` |
| Partition size | about 25,000 cells | 34,543 synthesized (WEIGHT_STAGES 1) | beam-r3 |
| Top size, own cells | about 14,000 cells | 7,252 synthesized | top-s2 |
| Partition starting utilization | 62% | 61.9% | `check-layout-beam` |
| Top plain channels | at most 10 um | 0.384 um at most | `check-layout-top` on top-r3 |
| SLVT share | at most 32% | 0.40% of all cells | `check-layout-top` on top-r3 |
| Die area, top | derived | 184.248 x 257.850 um (47,508 um2) | top-r3 |
| Power, workload run | | 19.75 mW a partition, 135.1 mW the top | beam-r3, top-s2 |
| Coverage, lines and branches | 90% | passed at both levels, in CI | `signoff --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | passed at both levels | `signoff --only mutants` |

## Status

Closed:
- the specification, the interface contract and the review records;
- the reference model and its cases, both testbenches, and lock, design,
  bench, coverage (in CI at both levels) and mutants at both levels;
- the partition through scan, clock tree, routing, GDS and hand-off views,
  with a whole sign-off run that gives SIGNOFF PASS (beam-r3);
- the top through scan, clock tree, routing, GDS and hand-off views;
- the project's own checks (four-state reset simulation, scan shift
  through every chain, clock insertion and skew, layout figures and flat
  timing), run at both levels and each seen failing on its bad inputs; the
  top's results that miss a target are open, below;
- RTL freeze.

Open, each listed in `signoff/pending`:
- top sign-off (top-s2): setup -43.5 ps on a scan hop from a lockup latch
  into the sysref aligner's SI pin and -47.4 ps at two AXI outputs, shift
  hold -39.7 ps from `scan_in[16]` to the first flop of chain 16, 81 slew
  misses at SS (hold buffers on long wires), and 7 M2 spacing violations
  against the east SRAM column's edge;
- flat timing across the hierarchy fails 13 of 18 clock pairs, while
  sign-off on the partition's views meets the same crossings; the cause of
  that difference has not been found;
- crossing skew across the hierarchy is 109.5 and 112.0 ps at FF against
  100 ps;
- `make signoff` has not yet been run as a whole from a clean checkout;
  its steps were run one by one in the runs above;
- the open findings of the specification review (design review record,
  section 4).

Known weaknesses, found by mutants and review and not covered by a test:
a clock inverted at a partition gate, which a zero-delay simulation cannot
see; the power-on divider clear, which only removes unknowns; and a
partition clock gate held on, which changes nothing at the ports. The
top's Liberty views carry arcs against clk_fast only: its ports timed
against the divided clocks get none, since the timing model follows no
generated clock. The kit ships no layout for fakeram_256x64, so the SRAMs
are empty cells in the top's GDS. Hold margins are thin: +4.2 ps in the
partition and +4.5 ps at the top, both at FF. The flat check's guard
against unconstrained endpoints relies on OpenSTA's list of them, which
did not name the partitions' clock-gate enables while they were untimed,
so an untimed gating check could pass unseen.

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
| `make signoff` | both levels rebuilt to GDS and views, sign-off at both levels and the project's own checks (hours; outside CI) |
| `make -k checks` | the project's own checks at both levels |
| `signoff run signoff/ulbf_beam.toml` | the partition's whole sign-off run |
| `signoff run signoff/ulbf_top.toml` | the top's whole sign-off run, on the partition's views |
| `python3 tests/gen_cases.py --out tests/cases --weight-stages 1` | the bench cases from the reference model |

Documents: `doc/specification.rst` (function, clocks, resets, floorplan),
`doc/interface.rst` (ports, registers, access rules),
`doc/verification.rst` (model, cases, benches), `doc/flow.rst` (flow and
partition floorplan), `doc/floorplan.rst` (top floorplan and power grid),
`doc/checks.rst` (the project's own checks), `doc/design_review.rst`
(review findings and fixes), and `runs/` (run table and records).
