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
SIGNOFF OPEN with one open item. The top is routed to GDS, and its first
whole sign-off run (top-s1) gives SIGNOFF FAIL with 19 checks passed and
10 failed, each listed in `signoff/pending`. The
figures below come from commit `3fd7265` (partition) and commit `ece149f`
(top, run top-r1), and the runs named in each row;
runs/ holds the records.

## Targets and results

The targets are the specification's. *Open* marks a figure that no run has
measured yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, antenna port to beam capture | at most 10 clk_smp, constant | 8 in every bench run | top bench |
| Uplink throughput | 100% | 100% | top bench, `case=workload` |
| Divider phase and latency over 20 release offsets | one value each | one value each | top bench, `test=divider` |
| Setup at SS, partition, all clocks | no violation | +11.7 ps (clk_fast), extracted | partition sign-off, beam-r1 |
| Hold at SS and FF, partition | no violation | +9.6 ps, extracted | partition sign-off, beam-r1 |
| Setup at SS, top | no violation | -50.2 ps after extraction (clock-gate enables) | top-r1 |
| Hold at FF, top | no violation | -12.0 ps (clk_smp) | top-r1 |
| Flat timing across the hierarchy | every crossing timed | open (check stops on unannotated drivers) | `check-flat` |
| Routing, top | no violation | 1 M2 spacing violation | top-r1 |
| Partition insertion (its share of 595 / 714 ps) | 250 ps | 166 to 169 ps at SS | beam-r1, `check-clock-beam` |
| Skew within a clock and at crossings, partition | 100 ps (50 ps share) | 16.6 ps and 15.6 ps | `check-clock-beam` |
| Skew and insertion across the hierarchy | 100 ps; 595 / 714 ps | open; partition pins at 253 to 264 ps, top registers spread to 102 ps (flow's figures) | top-r1 |
| Partition size | about 25,000 cells | 34,687 synthesized (WEIGHT_STAGES 1) | beam-p1 |
| Top size, own cells | about 14,000 cells | 7,267 synthesized | `make top-synth` |
| Partition starting utilization | 62% | 61.9% | `check-layout-beam` |
| Top plain channels | at most 10 um | 0.384 um at most | `check-layout-top` |
| SLVT share | at most 32% | 0.35% of all cells | `check-layout-top` |
| Static IR drop, top share | 2.5% | 2.62% (VDD, at u_beam0), partition 0.25% | top-s1, partition sign-off |
| Partition power, workload run | | 19.7 mW | partition sign-off |
| Coverage, lines and branches | 90% | passed at both levels | `signoff --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | passed at both levels | `signoff --only mutants` |

## Status

Closed:
- the specification, the interface contract and the review records (doc/);
- the reference model and its cases, both testbenches, and lock, design,
  bench, coverage and mutants at both levels;
- the partition through scan, clock tree, routing, GDS and hand-off views,
  with a whole sign-off run that passes 25 checks;
- the top's floorplan, placement, clock tree, routing and GDS (not clean:
  one routing violation, -50.2 ps setup and -12.0 ps hold left), and early
  sign-off at both levels;
- the project's own checks on the partition: four-state reset simulation,
  scan shift through every chain, clock insertion and skew, layout figures.

Open, each listed in `signoff/pending`:
- `ulbf_beam:rtl`: Yosys split three unpacked register arrays of the
  interpolator into halves, so their names no longer match the RTL. Packing
  them changed synthesis enough that the incremental global route after
  repair failed (run beam-r2), so that change was taken back.
- The top's ten failing sign-off checks (run top-s1: slack, IR drop,
  DRC on the power grid, slew, one routing violation, and the checks that
  wait for its scan chains), flat timing, the top's own scan chains (its synchronizer flops have no
  scan twin), and the clock and flat checks across the hierarchy.
- The open findings of the specification review (doc/design_review.rst,
  section 4).

Known weaknesses, found by mutants and review and not covered by a test:
a clock inverted at a partition gate, which a zero-delay simulation cannot
see; the power-on divider clear, which only removes unknowns; and a
partition clock gate held on, which changes nothing at the ports.

## Use

The tools the project needs are the machine's: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with numpy and pytest.
ASAP7 is used as installed under `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, sign-off's function checks at both levels, the partition through placement with its checks, early sign-off at both levels |
| `make beam-views` | the partition through routing, GDS and hand-off views in `build/ulbf_beam` |
| `make top-place` | the top through placement in `build/ulbf_top` |
| `make -k checks` | the project's own checks at both levels |
| `signoff run signoff/ulbf_beam.toml` | the partition's whole sign-off run |
| `python3 tests/gen_cases.py --out tests/cases --weight-stages 1` | the bench cases from the reference model |

Documents: `doc/specification.rst` (function, clocks, resets, floorplan),
`doc/interface.rst` (ports, registers, access rules),
`doc/verification.rst` (model, cases, benches), `doc/flow.rst` (flow and
partition floorplan), `doc/floorplan.rst` (top floorplan and power grid),
`doc/checks.rst` (the project's own checks), `doc/design_review.rst`
(review findings and fixes), and `runs/` (run table and records).
