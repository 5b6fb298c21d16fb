# Harmotome-ULBF

Harmotome-ULBF is the uplink time-domain beamformer of a 16-receiver radio
unit, built in ASAP7. It takes 16 antenna streams of 12-bit I/Q at
307.2 Msps and forms 4 beams of 16-bit I/Q, each with its own fast AGC. A
beam partition (`ulbf_beam`) holds the multiply-accumulate array on
clk_fast (1,228.8 MHz), the weight interpolator and the AGC on clk_half
(614.4 MHz). It is hardened once and placed four times under the top
(`ulbf_top`), which holds the clock divider, the reset sequence, 11 SRAMs,
the AXI4-Lite port, the schedule sequencer and the stream ports on clk_smp
(307.2 MHz).

![Placed beam partition, registers coloured by unit: multiply-accumulate array red, interpolator orange, AGC green](runs/ulbf_beam_placed.png)

The design is **not signed off**. The figures below come from commit
`849ac2e` (flow and partition placement) and the sign-off runs named in
each row.

## Targets and results

The targets are the specification's. A figure marked *open* has not been
measured yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, antenna port to beam capture | at most 10 clk_smp, constant | 8 in every bench run | `signoff --only bench`, top |
| Uplink throughput | 100% | 100% | top bench, `case=workload` |
| Divider phase and latency over 20 release offsets | one value each | one value each | top bench, `test=divider` |
| Setup at SS, clk_fast (813.8 ps) | no violation | -1.8 ps at placement, ideal clocks | beam-p1 |
| Setup at SS, clk_half (1,627.6 ps) | no violation | +317.2 ps at placement | beam-p1 |
| Setup at SS, clk_smp (3,255.2 ps) | no violation | +268.2 ps at placement | beam-p1 |
| Hold at SS and FF | no violation | open | |
| Partition size | about 25,000 cells | 34,687 synthesized (WEIGHT_STAGES 1) | beam-p1 |
| Partition starting utilization | 62% | 61.9% (64.0% after repair) | beam-p1 |
| SLVT share | at most 32% | 0.0% of the partition | beam-p1 |
| Skew, insertion, clock slew | 100 ps, 595 / 714 ps | open | |
| Static IR drop | 3% per rail (2.5% top, 0.5% partition) | open | |
| Top channels | at most 10 um | open | |
| Coverage, lines and branches | 90% | passed at both levels | `signoff --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | passed at both levels | `signoff --only mutants` |

## Status

Closed: the specification and interface contract (doc/), the reference
model and its cases, the RTL of both levels, both testbenches, lock,
design, bench, coverage and mutants at both levels, and the partition flow
through detailed placement with its floorplan checks and early sign-off.

Open: the top's floorplan and placement, scan stitching, clock trees,
routing, GDS, the hand-off views, a whole sign-off run at either level,
flat timing, and the project's own scripts for clock skew, IR drop,
four-state reset and scan shift simulation. Each miss stands in
`signoff/pending` once a whole run has been made.

## Use

The tools the project needs are the machine's: the `signoff` command,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with numpy and pytest. ASAP7 is used as installed under
`$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, sign-off's function checks at both levels, the partition through placement with its checks, and early sign-off at both levels |
| `make beam-place` | the partition through detailed placement in `build/ulbf_beam` |
| `make top-place` | the top through placement in `build/ulbf_top` |
| `python3 tests/gen_cases.py --out tests/cases --weight-stages 1` | regenerate the bench cases from the reference model |

Documents: `doc/specification.rst` (function, clocks, resets, floorplan),
`doc/interface.rst` (ports, registers, access rules), `doc/verification.rst`
(model, cases and benches), `doc/flow.rst` (flow and partition floorplan),
`doc/design_review.rst` (review findings and their fixes), and `runs/` (run
table and records).
