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

![Routed top of run rc4: four partitions (blue) around the spine of 11 SRAMs (grey, schedule SRAM dark), the top logic, and the empty keep-out bands along the SRAM pin edges](runs/ulbf_top_final.png)

The figures below come from run rc4 (record runs/rc4.rst), a `make
signoff` in a clean clone with `build/` linked to an empty folder, on 8
threads. The partition was built at commit 232c3b8; the top's global
placement then diverged and was restarted at commit c1d9323 with the fix
of record t35, in the same folder, whose content stamps kept the
partition; the top's last ECO stage (eco_pins) and sign-off ran at
commit acfa7bd. No input of the partition's stages changed between these
commits. Release 1.0 (commit d7b4214, run whole-10) is the last release
that was signed off, and it holds the four design faults below.

The RTL of this checkout mends four faults of release 1.0:
- a write of 1 to STATUS.SYSREF_ERR performed at the edge at which the
  flag was set cleared it; the set now wins (interface specification,
  section 5);
- weight-bus words that followed a word 4 changed that load before it
  entered the stage buffer; the partition now keeps each load as word 4
  completed it, in a register of its own;
- after `rst_fast_n` alone, beam sums formed across its release were
  offered; a slot whose clk_fast stages saw `rst_fast_n` low is now
  withheld, and the clk_fast phase ring takes its phase from the clk_smp
  toggle alone (specification, sections 3.1 and 6);
- the assertion of `rst_n` reached the SRAM enables, the host port's
  accept, perform and answer logic and readies, the beam stream and the
  clock gate enables without synchronization; each now takes it through a
  register of its own clock, the divider is cleared after 12 clk_fast
  cycles of both resets, and the host port's accepts no longer see the
  assertion of `s_axil_aresetn` inside a cycle (check-reset-paths lists
  no path).

Each has a test in the project's testbenches that fails on the RTL of
release 1.0 (the partition cases beam_load_overlap and beam_fast_release,
the SYSREF_ERR sweep of the top's `test=sysref`) or, for the timing fault,
the netlist check `check-reset-paths`, which lists 56 paths on that RTL.
No ECO script or patch applies to this layout: both levels are rebuilt
by make, and the pin move of the top's eco_pins stage is part of the
flow.

**Neither level is signed off.** In rc4 the partition gives SIGNOFF OPEN
(26 passed; open: goals) and the top SIGNOFF OPEN (27 passed; open:
goals, and levels, which carries the partition's open item). The open
item at both levels is the die-area goal: the locked limits hold the outlines of the
RTL freeze (8,430 and 47,510 um2), while the mends added 2.3% to the
partition's synthesized area and the specification's 62% starting
utilization then gives 8,640.7 and 48,528.3 um2. The limits misstate the
utilization requirement for this RTL, and the rows stand in
`signoff/pending` with that reason. Every other check of sign-off passes
at both levels, slack in both modes at every corner, electrical, routing,
LVS, DRC, IR drop, crossings, equivalence and the benches on RTL and on
the final netlists among them.

Of the project's own checks in rc4, every check of the partition passes,
and at the top the reset assertion paths, scan shift through both levels
(519,548 bits), layout figures, flat timing across the hierarchy and flat
transitions pass. Three fail and stand in `signoff/pending`:
check-clock-top (the skew between the clk_fast and clk_smp crossing flops
is 100.6 ps at SS against 100), check-trunk-routes (four trunk nets off
M6 and M7) and check-bus-routes (antenna nets 1.54 times their distance
in the median, against 1.2).

## Targets and results

The targets are the specification's. The rc4 column is this checkout's
state; the whole-10 column is release 1.0, for comparison.

| Target | Limit | rc4 | whole-10 (release 1.0) | Source |
|---|---|---|---|---|
| Latency, antenna port to beam capture | at most 10 clk_smp, constant | 8 in every run, on RTL and on both levels' final netlists | 8, the same | sign-off bench and gatesim |
| Uplink throughput | 100% | 100% | 100% | sign-off bench, `case=workload` |
| Divider phase and latency over 20 release offsets | one value each | one value each, on RTL and on the final netlists | the same | sign-off bench and gatesim, `test=divider` |
| Setup at SS, partition, both modes | no violation | +6.4 ps | +14.8 ps | sign-off, extracted |
| Hold at SS and FF, partition, both modes | no violation | +9.0 ps (FF) | +9.3 ps | sign-off, extracted |
| Setup at SS, top, both modes | no violation | +60.3 ps | +67.7 ps | sign-off, extracted |
| Hold at SS and FF, top, both modes | no violation | +16.8 ps (FF), +29.5 ps (TT), +45.7 ps (SS) | +18.3 ps (FF) | sign-off, extracted |
| Flat timing across the hierarchy | every crossing timed and met | every ordered pair of the three clocks met at SS and FF; worst setup +6.4 ps (clk_fast to clk_fast, SS), worst hold +11.5 ps (clk_smp to clk_smp, FF) | every pair met at SS and FF | `check-flat` |
| Partition crossings with the top's clock budget (35 ps) | no violation | met at SS and FF, worst setup +6.4 ps (clk_fast to clk_fast, SS), worst hold +9.0 ps (clk_half to clk_smp, FF) | met, worst hold +12.5 ps | `check-flat-beam` |
| Routing, LVS, DRC, top | none; clean; no class beyond a stock block's | none, clean, none (after the eco_pins stage) | none, clean, none | sign-off |
| Static IR drop | 2.5% top, 0.5% partition | 2.28% top, 0.25% partition | 1.87%, 0.30% | sign-off |
| Slew and capacitance, top | 0.32 ns, Liberty limits | none over, every partition input judged | none over, partition inputs not judged | sign-off |
| Transitions read flat across both levels | 0.32 ns | none over at SS, TT or FF; worst 295.7 ps (SS) | 81 pins over at SS | `check-flat-slew` |
| Insertion and skew, partition | 250 ps; 50 ps share, 100 ps at crossings | 172.6 to 192.2 ps at SS; skew 19.7 ps, 19.3 ps at crossings | 170.3 to 190.3 ps; 17.7 and 18.6 ps | `check-clock-beam` |
| Insertion across the hierarchy | 595 / 714 ps | 485.5 ps (clk_fast), 514.8 ps (divided) at SS | 454.9 / 511.0 ps | `check-clock-top` |
| Skew within a clock, across the hierarchy | 100 ps | 71.3 ps (clk_fast), 86.6 ps (clk_half), 70.0 ps (clk_smp) at SS; 52.8, 66.9 and 45.7 ps at FF | 52.0, 83.2, 83.7 ps at SS | `check-clock-top` |
| Skew at crossings, across the hierarchy | 100 ps | 88.3 ps (clk_fast / clk_half) and **100.6 ps** (clk_fast / clk_smp) at SS, 81.9 and 60.6 ps at FF | 92.8 and 70.0 ps at SS | `check-clock-top` |
| Scan shift through every chain | no wrong bit | partition 111,449 bits, top with its 20 chains 519,548 bits, none wrong | partition 105,124 bits, top 490,629 bits, none wrong | `check-scan-beam`, `check-scan-top` |
| Four-state reset simulation | no unknown control output | none unknown | none unknown | `check-reset-x` |
| Reset assertion paths | none | none (12 synchronizer flops) | not checked (56 paths on its RTL) | `check-reset-paths` |
| Gated partition clocks | none in downlink, each on a clk_fast edge | as required (2,701 clk_fast edges) | the same | `check-gating` |
| Partition size | about 25,000 cells | 35,110 synthesized (WEIGHT_STAGES 1), 40,794 placed | 34,688, 39,984 | sign-off |
| Top size, own cells | about 14,000 cells | 7,378 synthesized, 14,876 placed | 7,372, 13,745 | sign-off |
| Partition starting utilization | 62% | 61.93% | 61.94% | `check-layout-beam` |
| Top plain channels | at most 10 um | 0.384 um at most | 0.384 um | `check-layout-top` |
| SLVT share | at most 32% | 0.38% (partition, 156 of 40,794), 0.36% of all cells (640 of 178,052) | 0.23%, 0.22% | `check-layout-*` |
| Die area | 8,430 um2 partition, 47,510 um2 top (outline at RTL freeze) | 8,640.7 and 48,528.3 um2, pending | 8,429 and 47,508 um2 | sign-off goals |
| Power, workload run | | 20.19 mW a partition, 137.6 mW the top with partitions and macros | 19.84 and 136.1 mW | sign-off |
| Coverage, lines and branches | 90% | passed at both levels | passed | sign-off |
| Mutants | every survivor tested or argued | passed at both levels; survivors partition 4 and 93, top 13, argued | passed | sign-off; survivors in doc/verification.rst, section 5 |
| Antenna and beam bus routes | median at most 1.2, none over 2.0 | **antenna 1.54 / 3.47 (60 over 2.0), beam 1.04 / 3.56 (7 over)** | 1.56 / 4.23 and 2.00 / 3.74 | `check-bus-routes` |
| Clock trunk branches on M6 and M7 | at most 5% off | **four nets off: the clk_fast_gated trunk 68.6%, west branches 10.3% to 33.6%** | six branches 5.8% to 100% off | `check-trunk-routes` |

## Status

Closed:
- the specification, the interface specification, the integration
  notes, the crossing report and the review records;
- the reference model and its cases, both testbenches, and the reset
  assertion path check, lock, design, bench, coverage and mutants at
  both levels in CI;
- the four design faults of release 1.0, each mended at its cause with a
  test that fails before the mend;
- in rc4, every check of sign-off at both levels except the die-area
  goals, every own check of the partition, and at the top the reset
  assertion paths, scan shift, layout figures, flat timing and flat
  transitions;
- release 1.0 (d7b4214): SIGNOFF PASS at both levels and every own check
  of that time passing in run whole-10, on the RTL with the four faults.

Open:
- the die-area goals of both levels (section "Targets and results"),
  pending with the reason that the limit misstates the utilization
  requirement for the mended RTL;
- own checks of the top in rc4: check-clock-top (clk_fast / clk_smp
  crossing skew 100.6 ps at SS), check-trunk-routes and check-bus-routes
  (`signoff/pending`); the antenna nets missed three attempts (record
  t33);
- calibration of the estimate before routing: the global-route estimate
  uses the kit's layer values, which read slews 1.24 times lower than
  extraction in the median on whole-10 (record whole-10, section 6); a
  per-layer fit was tried outside the flow and is not in it;
- the partition's timing views carry the kit's input transition limit
  but no output capacitance limit.

Known weaknesses:
- The register stages that take the assertion of `rst_n` behind the
  asynchronously asserted reset synchronizers are single flops. A flop
  that samples the assertion inside its setup window resolves within the
  clock cycle that follows, and only the timing slack of that cycle
  covers it. The interface specification states the edge at which each
  output falls, with one edge more when `rst_n` falls within a setup
  window.
- The top's timing views are nominal (the model writer drops the on-chip
  derate from setup and hold arcs) and give each output one delay, the
  latest, which is used for hold too, so output hold and on-chip
  variation must be timed with the SDC, netlist and SPEF
  (doc/integration.rst, section 10).
- The kit ships no layout for fakeram_256x64, so the SRAMs are empty
  cells in the top's GDS, and its one Liberty serves every corner, so
  power and IR drop with the SRAMs are estimates.
- Surviving mutants are argued equivalent by hand (verification
  document, section 5). The mutant runs are not repeated exactly from run
  to run: sign-off's proof of partition mutant 93 does not always end
  within its time, so that mutant is marked equivalent in some runs and
  survives in others.
- The top's clock trees are trimmed on placement estimates only; a trim
  on the global routes stopped with EST-0104 in a test.
- The clock trunk wires and the antenna input nets are left to the
  router, and nothing in the flow bounds their length (records t31 and
  t33 give the causes that were read).
- The eco_pins stage moves a top pin by one track when the last ECO
  pass's router report pairs it with a supply net. In rc4 it moved
  `s_axil_araddr[5]` 0.048 um east; the pin placement itself does not
  keep that clearance from the supply straps' ends.
- The ECO passes' incremental router can stop on a pin without an access
  point (DRT-1231) on an instance that the pass did not touch; the pass
  then takes the wires of that instance's nets out and routes again
  (doc/flow.rst).

## Hand-off views and releases

Release 1.0 is commit d7b4214. Run whole-10 (record runs/whole-10.rst) is
one uninterrupted `make signoff` of it from a clean checkout with
`build/` linked to an empty folder: both levels are signed off and every
own check of that time passes. It holds the four design faults that this
checkout mends, so a chip team should take the views of this checkout's
state once its open items are settled.

The releases and the later whole runs are listed in the following
table, with the verdicts that their records give.

| Release | Commit | Run | Verdict at ulbf_beam | Verdict at ulbf_top |
|---|---|---|---|---|
| 1.0 | d7b4214 | whole-10 (runs/whole-10.rst) | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 29 passed |
| not released | acca0d4 | rc2 (runs/rc2.rst) | SIGNOFF PASS, 27 passed | SIGNOFF FAIL, slack (hold -13.4 ps at FF) |
| not released | acfa7bd | rc4 (runs/rc4.rst) | SIGNOFF OPEN, 26 passed; open: goals (die area) | SIGNOFF OPEN, 27 passed; open: goals (die area), levels |

A release is named by its commit, since the repository holds no tags. It
is rebuilt from that commit in a clean clone with `build/` linked to an
empty folder, as run whole-10 was:

    git clone REPOSITORY ulbf-1.0
    cd ulbf-1.0
    git checkout d7b4214
    mkdir -p EMPTY_FOLDER
    ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_RUN=name

`make signoff` runs OpenROAD on 8 threads (`THREADS`), as in whole-10,
which took 2 h 53 min. A checkout of a later commit builds that commit's
state, not the release's.

The views are built, for each level from its final database, by `make
beam-views` (partition, in `build/ulbf_beam/views`) and `make top-gds
top-views` (top, in `build/ulbf_top/views`), and `make signoff` builds
both with the rest: GDS, LEF, Liberty at SS, TT and FF (one session a
corner), the final netlist, SPEF at each corner, and the SDC of the
functional and shift modes. The partition's LEF and Liberty are the
abstract that the top is built on. doc/integration.rst says how to use
them, and doc/crossings.rst gives every clock-domain crossing at both
levels, from run rc4.

## Use

The tools the project needs are the machine's: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with numpy and pytest.
ASAP7 is used as installed under `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, the reset assertion path check, sign-off's function checks at both levels, the partition through placement with its checks, early sign-off at both levels |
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
