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

![Routed top of run whole-1: four partitions (blue) around the spine of 11 SRAMs (grey, schedule SRAM dark) and the top logic](runs/ulbf_top_final.png)

The design is **not signed off**, and release 1.0 has not been made. The
whole flow was run from a clean checkout (run whole-1): both levels to GDS
and hand-off views, sign-off at both levels and the project's own checks.
The top was rebuilt five times in that folder as the run called for fixes,
the last time from commit 2b7fcf4, and the steps after the views were run
by hand with the commands that `make signoff` gives (record whole-1). The
partition gives **SIGNOFF PASS** (27 checks) and passes all its own checks.
The top gives **SIGNOFF OPEN**: 25 checks pass, among them setup in both
modes at every corner (+116.4 ps), crossings, equivalence, LVS, DRC, IR
drop and the benches on the netlists, and clocks, electrical, routing and
slack stand open in `signoff/pending`. Flat timing across the hierarchy
now meets every crossing between the clocks. The RTL has changed since the
freeze at commit e889cd3 for the review findings and for the timing of the
AXI4-Lite outputs and the partition resets, each change naming its
reason. The figures below are those of run whole-1 unless a row names
another run; runs/ holds the records.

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
| Setup at SS, top, both modes | no violation | +116.4 ps | whole-1 |
| Hold at SS and FF, top, func | no violation | -6.9 ps at FF on 7 antenna inputs | whole-1 |
| Hold, top, shift | no violation | -60.6 ps (scan_in[17] to the first flop) | whole-1 |
| Flat timing across the hierarchy | every crossing timed and met | every pair timed; every crossing met at SS and FF; clk_smp to itself misses hold by 44.3 ps on the antenna inputs | `check-flat`, whole-1 |
| Routing, top | no violation | 6 M4 spacing violations at the east SRAM column edge | whole-1 |
| DRC, top | no class beyond a stock block's | none | whole-1 |
| Static IR drop | 2.5% top, 0.5% partition | 1.17% top, 0.30% partition | whole-1 |
| Slew at SS, top | 0.32 ns | 127 pins over, worst 0.714 ns; clock slew 127 ps at 9 drive registers (TT, 60 ps) | whole-1 |
| Partition insertion (its share of 595 / 714 ps) | 250 ps | 185.8 to 190.3 ps at SS | `check-clock-beam`, whole-1 |
| Skew within a clock and at crossings, partition | 50 ps share, 100 ps | 17.7 ps and 18.6 ps | `check-clock-beam`, whole-1 |
| Insertion across the hierarchy | 595 / 714 ps | 468 ps (clk_fast), 524 ps (divided) at SS | `check-clock-top`, whole-1 |
| Skew within a clock, across the hierarchy | 100 ps | 99.7 ps (clk_half), 102.2 ps (clk_smp) at SS | `check-clock-top`, whole-1 |
| Skew at crossings, across the hierarchy | 100 ps | 86.8 ps at SS, 78.0 ps at FF | `check-clock-top`, whole-1 |
| Scan shift through every chain | no wrong bit | partition 105,124 bits, whole top with its 20 chains 490,629 bits, none wrong | `check-scan-beam`, `check-scan-top`, whole-1 |
| Four-state reset simulation | no unknown control output | none unknown | `check-reset-x`, commit 6a73604 |
| Gated partition clocks | none in downlink, each on a clk_fast edge | as required | `check-gating`, commit 6a73604 |
| Partition size | about 25,000 cells | 34,688 synthesized (WEIGHT_STAGES 1), 39,984 placed | whole-1 |
| Top size, own cells | about 14,000 cells | 7,372 synthesized | whole-1 |
| Partition starting utilization | 62% | 61.94% | `check-layout-beam`, whole-1 |
| Top plain channels | at most 10 um | 0.384 um at most | `check-layout-top`, whole-1 |
| SLVT share | at most 32% | 0.23% (partition), 0.22% of all cells (whole-1) | `check-layout-*`, whole-1 |
| Die area | 8,430 um2 partition, 47,510 um2 top | 8,429 um2, 47,508 um2 | whole-1 |
| Power, workload run | | 19.84 mW a partition, 56.5 mW the top with its macros counted | whole-1 |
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
  section 5.5): SIGNOFF PASS in run whole-1, and every own check of the
  partition passing;
- the top to GDS and hand-off views from a clean checkout, with setup met
  in both modes at every corner, every crossing met in flat timing across
  the hierarchy, and equivalence, LVS, DRC, IR drop, crossings and the
  benches on the netlists passing in sign-off;
- the diagnosis of the flat timing (record top-d1) and of the slow
  detailed routing (record whole-1); the top's timing views with an arc
  against clk_fast at every functional port.

Open, each listed in `signoff/pending` with its figure:
- top hold: -6.9 ps at FF on seven antenna inputs, and -60.6 ps in shift
  mode from `scan_in[17]` to the first flop of its chain;
- top electrical: 127 slew and 14 capacitance misses at SS, left after the
  ECO pass;
- top clocks: 127 ps of clock slew at TT at the per-partition `rst_fast_n`
  copies, which stand far from the rest of the clk_fast register tree, and
  102.2 ps of skew within clk_smp at SS (`check-clock-top`);
- top routing: six M4 spacing violations at the east edge of the east SRAM
  column;
- flat timing: clk_smp to itself misses hold by 44.3 ps on the antenna
  inputs (`check-flat`);
- a single uninterrupted `make signoff` of one commit, and release 1.0.

Known weaknesses: the top's timing views are nominal (the model writer
drops the on-chip derate from setup and hold arcs) and give each output
one delay, the latest, which is used for hold too, so output hold and
on-chip variation must be timed with the SDC, netlist and SPEF
(doc/integration.rst, section 10). The kit ships no layout for
fakeram_256x64, so the SRAMs are empty cells in the top's GDS, and its one
Liberty serves every corner. Three surviving mutants are argued equivalent
at the level where they survived, without a proof. The top's hold repair
on global routes stops short (RSZ-0064, -29.4 ps left at `run_reg/SI` in
run whole-1), and the ECO hold pass takes up the rest.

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
