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

![Routed top of run rc6: four partitions (blue) around the spine of 11 SRAMs (grey, schedule SRAM dark), the top logic, and the empty keep-out bands along the SRAM pin edges](runs/ulbf_top_final.png)

The figures below come from run rc6 (record runs/rc6.rst), a `make
signoff` of commit 1383427 in a clean clone on 8 threads. Its build
folder started with a copy of run rc5's: the partition (built in run rc4)
and the top up to its detailed routing matched their content stamps and
did not run again, and the top was built from the new clock ECO stage on.
Run rc7 (record runs/rc7.rst), the same commit built by one uninterrupted
`make signoff` with `build/` linked to an empty folder (3 h 16 min,
beside rc6), gave the same layouts byte for byte, the same sign-off
verdicts and figures (but for the bench's run times and the partition's
share of control mutants killed, 100% against 95%), and the same results
of every own check.
Release 1.0 (commit d7b4214, run whole-10) is the last release, and it
holds the first four design faults below.

The RTL of this checkout mends four faults of release 1.0 and one that
the first mend of the `rst_n` assertion brought in (commit 232c3b8 to
531213b, run rc4):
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
  register of its own clock, and the host port's accepts no longer see the
  assertion of `s_axil_aresetn` inside a cycle (check-reset-paths lists
  no path);
- at power-up the divider clear (12 clk_fast cycles of both resets) could stop the divided clocks after 3 or
  4 clk_fast cycles of reset, before their first edge, when its delay
  line powered up with its low bits at 1, so the beam stream showed the
  collector's power-up registers through the reset; the clear now waits
  until the clk_half and clk_smp gating registers hold the reset, and
  then 12 clk_fast cycles more (specification, section 5.2).

Each has a test that fails on the RTL before its mend: the partition
cases beam_load_overlap and beam_fast_release, the SYSREF_ERR sweep of
the top's `test=sysref`, the netlist check `check-reset-paths` (56 paths
on release 1.0's RTL), and the RTL check `check-power-up` (48 power-up
states; 36 miss on the RTL before the divider-clear mend, bad input
tests/cases/checks/power_up_early_clear.patch). No ECO script or patch
applies to this layout: both levels are rebuilt by make, the clock ECO
and the other ECO passes included. The eco_pins stage of the flow moved
no pin in rc6 (it moved one in rc4).

**The design is not signed off.** Sign-off gives SIGNOFF PASS at
ulbf_beam (27 passed) and at ulbf_top (29 passed) in rc6, but two of the
project's own checks of the top fail and stand in `signoff/pending`:
check-trunk-routes (five of 24 clock trunk nets run 9.2% to 65.5% of
their length off M6 and M7, against 5%) and check-bus-routes (antenna
input nets 1.44 times their distance in the median and up to 2.87,
against 1.2 and 2.0; beam nets up to 2.33).
Every other own check passes at both levels, among them check-clock-top,
which failed in rc5: the skew at SS is now at most 79.2 ps within a clock
(clk_smp) and 58.8 and 62.2 ps between the crossing registers of clk_fast
and clk_half or clk_smp, against 100 ps, and 59.4, 39.6 and 47.5 ps at FF.
The flow's new clock ECO stage placed the top's register trees against
the partition registers on the routed extraction (doc/flow.rst, section
1.3). The die-area goals (8,641 and 48,529 um2) read 8,640.7 and 48,528
um2.

## Targets and results

The targets are the specification's. The rc6 column is this checkout's
state; the whole-10 column is release 1.0, for comparison.

| Target | Limit | rc6 | whole-10 (release 1.0) | Source |
|---|---|---|---|---|
| Latency, antenna port to beam capture | at most 10 clk_smp, constant | 8 in every run, on RTL and on both levels' final netlists | 8, the same | sign-off bench and gatesim |
| Uplink throughput | 100% | 100% | 100% | sign-off bench, `case=workload` |
| Divider phase and latency over 20 release offsets | one value each | one value each, on RTL and on the final netlists | the same | sign-off bench and gatesim, `test=divider` |
| Setup at SS, partition, both modes | no violation | +6.4 ps | +14.8 ps | sign-off, extracted |
| Hold at SS and FF, partition, both modes | no violation | +9.0 ps (FF) | +9.3 ps | sign-off, extracted |
| Setup at SS, top, both modes | no violation | +40.9 ps | +67.7 ps | sign-off, extracted |
| Hold at SS and FF, top, both modes | no violation | +16.6 ps (FF, shift mode), +20.6 ps (FF, functional), +32.6 ps (TT), +44.6 ps (SS) | +18.3 ps (FF) | sign-off, extracted |
| Flat timing across the hierarchy | every crossing timed and met | every ordered pair of the three clocks met at SS and FF; worst setup +6.4 ps (clk_fast to clk_fast, SS), worst hold +16.5 ps (clk_fast to clk_fast, FF) | every pair met at SS and FF | `check-flat` |
| Partition crossings with the top's clock budget (35 ps) | no violation | met at SS and FF, worst setup +6.4 ps (clk_fast to clk_fast, SS), worst hold +9.0 ps (clk_half to clk_smp, FF) | met, worst hold +12.5 ps | `check-flat-beam` |
| Routing, LVS, DRC, top | none; clean; no class beyond a stock block's | none, clean, none | none, clean, none | sign-off |
| Static IR drop | 2.5% top, 0.5% partition | 2.28% top, 0.25% partition | 1.87%, 0.30% | sign-off |
| Slew and capacitance, top | 0.32 ns, Liberty limits | none over, every partition input judged | none over, partition inputs not judged | sign-off |
| Transitions read flat across both levels | 0.32 ns | none over at SS, TT or FF; worst 294.0 ps (FF) | 81 pins over at SS | `check-flat-slew` |
| Insertion and skew, partition | 250 ps; 50 ps share, 100 ps at crossings | 172.6 to 192.2 ps at SS; skew 19.7 ps, 19.3 ps at crossings | 170.3 to 190.3 ps; 17.7 and 18.6 ps | `check-clock-beam` |
| Insertion across the hierarchy | 595 / 714 ps | 493.1 ps (clk_fast), 510.5 ps (divided) at SS | 454.9 / 511.0 ps | `check-clock-top` |
| Skew within a clock, across the hierarchy | 100 ps | 44.8 ps (clk_fast), 68.8 ps (clk_half), 79.2 ps (clk_smp) at SS; 34.1, 50.6 and 59.4 ps at FF | 52.0, 83.2, 83.7 ps at SS | `check-clock-top` |
| Skew at crossings, across the hierarchy | 100 ps | 58.8 ps (clk_fast / clk_half) and 62.2 ps (clk_fast / clk_smp) at SS, 39.6 and 47.5 ps at FF | 92.8 and 70.0 ps at SS | `check-clock-top` |
| Scan shift through every chain | no wrong bit | partition 111,449 bits, top with its 20 chains 519,548 bits, none wrong | partition 105,124 bits, top 490,629 bits, none wrong | `check-scan-beam`, `check-scan-top` |
| Four-state reset simulation | no unknown control output | none unknown | none unknown | `check-reset-x` |
| Reset from chosen power-up states | outputs and SRAM writes low, clear after 12 cycles | all 48 trials pass | not checked | `check-power-up` |
| Reset assertion paths | none | none (12 synchronizer flops) | not checked (56 paths on its RTL) | `check-reset-paths` |
| Gated partition clocks | none in downlink, each on a clk_fast edge | as required (2,701 clk_fast edges) | the same | `check-gating` |
| Partition size | about 25,000 cells | 35,110 synthesized (WEIGHT_STAGES 1), 40,794 placed | 34,688, 39,984 | sign-off |
| Top size, own cells | about 14,000 cells | 7,361 synthesized, 14,386 placed | 7,372, 13,745 | sign-off |
| Partition starting utilization | 62% | 61.93% | 61.94% | `check-layout-beam` |
| Top plain channels | at most 10 um | 0.384 um at most | 0.384 um | `check-layout-top` |
| SLVT share | at most 32% | 0.38% (partition, 156 of 40,794), 0.36% of all cells (645 of 177,562) | 0.23%, 0.22% | `check-layout-*` |
| Die area | 8,641 um2 partition, 48,529 um2 top (outline of the mended RTL) | 8,640.7 and 48,528.3 um2 | 8,429 and 47,508 um2 | sign-off goals |
| Power, workload run | | 20.19 mW a partition, 137.6 mW the top with partitions and macros | 19.84 and 136.1 mW | sign-off |
| Coverage, lines and branches | 90% | passed at both levels | passed | sign-off |
| Mutants | every survivor tested or argued | passed at both levels; survivors partition 4 and 93, top 13, argued | passed | sign-off; survivors in doc/verification.rst, section 5 |
| Antenna and beam bus routes | median at most 1.2, none over 2.0 | **antenna 1.44 / 2.87 (39 over 2.0), beam 1.03 / 2.33 (5 over)** | 1.56 / 4.23 and 2.00 / 3.74 | `check-bus-routes` |
| Clock trunk branches on M6 and M7 | at most 5% off | **five nets off, 9.2% to 65.5%** | six branches 5.8% to 100% off | `check-trunk-routes` |

## Status

Closed:
- the specification, the interface specification, the integration
  notes, the crossing report and the review records;
- the reference model and its cases, both testbenches, the reset
  assertion path check and the power-up check, lock, design, bench,
  coverage and mutants at both levels in CI;
- the four design faults of release 1.0 and the divider clear at
  power-up, each mended at its cause with a test that fails before the
  mend;
- in rc6, SIGNOFF PASS at both levels, every own check of the partition,
  and at the top the clock insertion and skew (check-clock-top at SS and
  FF), the reset assertion paths, power-up, scan shift, layout figures,
  flat timing and flat transitions;
- release 1.0 (d7b4214): SIGNOFF PASS at both levels and every own check
  of that time passing in run whole-10, on the RTL with the four faults.

Open:
- own checks of the top in rc6: check-trunk-routes and check-bus-routes
  (`signoff/pending`); the antenna nets missed three attempts (record
  t33); until both pass the design is not signed off and no release is
  made;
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
- The clock ECO moves the top's register trees as whole trees only, by
  balance buffers of about 25 ps at SS; the spread inside a tree (65 ps
  for the top's clk_smp registers in rc6) is left as the clock-tree
  stage's trim on placement estimates makes it. It decides at SS and
  reads FF only for its report, and it takes back the lead that the
  balance gives the top's registers over the partition's where the span
  needs it, which costs the paths from the top into the partitions setup
  and those back hold (the top's worst setup fell from +61.9 ps in rc5
  to +40.9 ps in rc6).
- The clock trunk wires and the antenna input nets are left to the
  router, and nothing in the flow bounds their length (records t31 and
  t33 give the causes that were read).
- At power-up the divider clear's delay line starts in an unknown
  state. Where both gating registers also power up holding the reset,
  the line can end its count early and stop the divided clocks after
  fewer than 12 cycles (check-power-up saw edges 1 and 2 in two of 48
  trials); the ports and SRAM enables are then already closed. No
  synchronous logic can count from a known state while both resets are
  low from power-on.
- The path from `u_reset_seq.smp_rst_n_sync_reg` to the clk_smp clock
  gate's enable is the top's worst setup path at SS in rc6 (+40.9 ps),
  its launch register being on the clk_smp tree that the clock ECO made
  later.
- The eco_pins stage moves a top pin by one track when the last ECO
  pass's router report pairs it with a supply net. In rc4 it moved
  `s_axil_araddr[5]` 0.048 um east, in rc5 and rc6 none; the pin placement itself does not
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
| not released | 9fd6b7f | rc5 (runs/rc5.rst) | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 29 passed; own checks of clock skew, trunk and bus routes fail |
| not released | 1383427 | rc6 (runs/rc6.rst) | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 29 passed; own checks of trunk and bus routes fail |
| not released | 1383427 | rc7 (runs/rc7.rst), uninterrupted from an empty folder | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 29 passed; own checks of trunk and bus routes fail |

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
levels, from run rc7.

## Use

The tools the project needs are the machine's: the `signoff` command (the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with numpy and pytest.
ASAP7 is used as installed under `$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make ci` | the test command: model tests, the reset assertion path check, the power-up check, sign-off's function checks at both levels, the partition through placement with its checks, early sign-off at both levels |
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
