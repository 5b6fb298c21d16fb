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

![Routed top of run top-r3: four partitions (blue) around the spine of 11 SRAMs (grey, schedule SRAM dark) and the top logic](runs/ulbf_top_final.png)

The design is **not signed off**, and release 1.0 has not been made. The
whole `make signoff` of commit 6a73604 from a clean checkout (run whole-1)
built the partition to its hand-off views, and the partition's sign-off
gives **SIGNOFF PASS** (27 checks) with all its own checks passing. The
top's detailed routing of that run did not converge in the session
(16,523 violations after the first round, 2,992 after the tenth), so the
run has no routed top, no top sign-off and none of the top's own checks.
The last routed top is run top-r3 (commit ffcde93), whose sign-off (top-s2)
gives SIGNOFF OPEN. The RTL has changed since the freeze at commit e889cd3
for the review findings and for the timing of the AXI4-Lite outputs and
the partition resets, each change naming its reason. Partition figures
below come from run whole-1 (commit 6a73604), top figures from top-r3 and
top-s2 unless a row says otherwise; runs/ holds the records.

## Targets and results

The targets are the specification's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, antenna port to beam capture | at most 10 clk_smp, constant | 8 in every bench run | top bench, CI on commit 6a73604 |
| Uplink throughput | 100% | 100% | top bench, `case=workload` |
| Divider phase and latency over 20 release offsets | one value each | one value each | top bench, `test=divider` |
| Setup at SS, partition, both modes | no violation | +14.8 ps, extracted | whole-1 partition sign-off |
| Hold at SS and FF, partition, both modes | no violation | +9.3 ps, extracted | whole-1 partition sign-off |
| Partition crossings with the top's clock budget (35 ps) | no violation | met at SS and FF, worst hold +12.7 ps | `check-flat-beam`, whole-1 |
| Setup at SS, top, func | no violation | -43.5 ps (a scan hop into an SI pin), -47.4 ps at two AXI outputs | top-s2 |
| Hold at SS and FF, top, func | no violation | +4.5 ps (FF) | top-s2 |
| Hold, top, shift | no violation | -39.7 ps (scan_in[16] to the first flop) | top-s2 |
| Flat timing across the hierarchy | every crossing timed and met | every pair timed; 7 of 18 pairs miss (worst -102.3 ps setup into a partition clock gate, -17.9 ps hold inside a partition) | `check-flat` on top-r3, one corner a session |
| Routing, top | no violation | 7 M2 spacing violations (top-r3); not finished (whole-1) | top-s2, whole-1 |
| DRC, top | no class beyond a stock block's | none | top-s2 |
| Static IR drop | 2.5% top, 0.5% partition | 1.86% (VDD), 1.38% (VSS) top; 0.30% partition | top-s2, whole-1 |
| Slew at SS, top | 0.32 ns | 81 pins over, worst 0.533 ns | top-s2 |
| Partition insertion (its share of 595 / 714 ps) | 250 ps | 185.8 to 190.3 ps at SS | `check-clock-beam`, whole-1 |
| Skew within a clock and at crossings, partition | 50 ps share, 100 ps | 17.7 ps and 18.6 ps | `check-clock-beam`, whole-1 |
| Insertion across the hierarchy | 595 / 714 ps | 454 ps (clk_fast), 497 ps (divided) at SS | `check-clock-top` on top-r3 |
| Skew within a clock, across the hierarchy | 100 ps | 85.4 ps at most | `check-clock-top` on top-r3 |
| Skew at crossings, across the hierarchy | 100 ps | 58.5 ps at SS, 61.6 ps at FF | `check-clock-top` on top-r3, one corner a session |
| Scan shift through every chain | no wrong bit | partition 105,124 bits (whole-1); whole top 490,321 bits (top-r3), none wrong | `check-scan-beam`, `check-scan-top` |
| Four-state reset simulation | no unknown control output | none unknown | `check-reset-x`, commit 6a73604 |
| Gated partition clocks | none in downlink, each on a clk_fast edge | as required | `check-gating`, commit 6a73604 |
| Partition size | about 25,000 cells | 34,688 synthesized (WEIGHT_STAGES 1), 39,984 placed | whole-1 |
| Top size, own cells | about 14,000 cells | 7,252 synthesized | top-s2 |
| Partition starting utilization | 62% | 61.94% | `check-layout-beam`, whole-1 |
| Top plain channels | at most 10 um | 0.384 um at most | `check-layout-top` on top-r3 |
| SLVT share | at most 32% | 0.23% (partition), 0.40% of all cells (top-r3) | `check-layout-*` |
| Die area | 8,430 um2 partition, 47,510 um2 top | 8,429 um2, 47,508 um2 | whole-1, top-r3 |
| Power, workload run | | 19.84 mW a partition, 135.1 mW the top | whole-1, top-s2 |
| Coverage, lines and branches | 90% | passed at both levels | CI on commit 6a73604 |
| Mutants | every survivor tested or argued | passed at both levels; survivors in doc/verification.rst, section 5 | CI on commit 6a73604 |

## Status

Closed:
- the specification, the interface contract, the integration notes and
  the review records, with every finding of the specification review
  fixed or given its reason (finding 19 confirmed by run `ramp_stop`, the
  specification corrected to the RTL's timing);
- the reference model and its cases, both testbenches with the new runs
  `ramp_stop`, `run_timeout`, `axil_pipeline` and `beam_single_reset`, and
  lock, design, bench, coverage and mutants at both levels in CI;
- the partition with the top's clock arrival budget (specification,
  section 5.5): SIGNOFF PASS from the clean checkout of run whole-1, and
  every own check of the partition passing;
- the diagnosis of the flat timing (record top-d1): the flat and clock
  checks had read both corners in one session, which put the divided
  clocks 50 ps late at FF; read one corner a session, the clock check
  passes on top-r3 and the remaining flat misses fall into four classes,
  each with a fix now in the RTL or the flow;
- the top's timing views with an arc against clk_fast at every functional
  port; the crossing report (doc/crossings.rst, generated).

Open, each listed in `signoff/pending` with its figure:
- flat timing across the hierarchy on a routed top with the fixes (top-r3
  misses 7 of 18 pairs);
- the top's slack, slew and routing items of sign-off top-s2, whose fixes
  (per-partition run and reset registers, AXI4-Lite outputs from the
  port's own synchronizers, chains from the fastest clock, shift hold
  repair, slew repair after hold, M2 blockage along the SRAM pin edges,
  ECO passes) are in the flow but have no routed top yet;
- the top's detailed routing of the present flow converges slowly (runs
  top-r4 to top-r6 and whole-1, records top-r4 and whole-1); the cause is
  not found, and neither the hold cells nor the M2 strips explain it;
- a whole `make signoff` that reaches the top's sign-off and own checks,
  and release 1.0 with it.

Known weaknesses: the top's timing views are nominal (the model writer
drops the on-chip derate from setup and hold arcs) and give each output
one delay, the latest, which is used for hold too, so output hold and
on-chip variation must be timed with the SDC, netlist and SPEF
(doc/integration.rst, section 10). The kit ships no layout for
fakeram_256x64, so the SRAMs are empty cells in the top's GDS, and its one
Liberty serves every corner. Three surviving mutants are argued equivalent
at the level where they survived, without a proof. Top hold repair in run
whole-1 left -29.4 ps at `run_reg/SI` on global routes (RSZ-0064). The
crossing report in doc/crossings.rst still carries the figures of run
top-r3.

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
