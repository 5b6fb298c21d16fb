.. ===========================================================================
.. verification.rst -- reference model and test case formats
.. ===========================================================================

==============================================
Harmotome-ULBF verification: cases and formats
==============================================

1 Reference model and cases
===========================

The reference model (model/ulbf_model.py) is bit-exact at slot level. It
computes every beam sample, marker and register value that the ports show,
and it generates the test vectors of both benches. The vectors are written
by tests/gen_cases.py into one folder for each case:

.. code-block:: sh

   python3 tests/gen_cases.py --out tests/cases --weight-stages 1

The cases depend on ``WEIGHT_STAGES``, so they are generated again whenever
it changes. Each generated file begins with a comment line that names the
generator and the value of ``WEIGHT_STAGES``. ``$readmemh`` skips such
``//`` lines. Every hex line holds one word, most significant digit first,
with no address field.

tests/test_model.py (pytest) checks the model against the rules of the
specification one by one, and shows the AGC settling and the gain loop
delay. The AGC counts as settled when every beam sample from slot 178 of
the uplink symbol on is within 1 dB of the target power (2^24) for a
constant-envelope plane wave. After a 20 dB step in either direction from
a correct preset the model settles in 37 to 42 slots, against the 180
allowed.

Where the specification leaves a detail open, the model makes the
following choices. The cases avoid every situation in which another
choice would change a port value.

- The slot index of the active window rests at 255 after reset, so no
  slot is active before the first ``smp_first``. The partition cases give
  no reset of one domain alone where it matters which domain holds it.
- The 8-cycle guard spacing is counted from the previous captured
  ``ctl_guard``, loaded or not. An overrun strobe takes no pending bank
  swap.
- Writing 0 to ``CONTROL.SWAP`` leaves a pending swap pending.
- Two loads never complete between two interpolator steps of one
  partition.
- A partition steps for every slot at the top. This matches the gated
  partition as long as no ramp, request or load is pending when ``run``
  falls, which holds in every top-level case.

2 Top-level cases
=================

2.1 Files
---------

A top-level case folder, tests/cases/CASE/, holds the following files.

===========  ======  ============================================================
File         Width   Content of one line
===========  ======  ============================================================
host.hex     48      one AXI4-Lite write, ``{addr[15:0], data[31:0]}``
stim.hex     392     one clk_smp slot at the top's input ports
expect.hex   132     the beam stream for the stim line of the same number
regs.hex     48      one register read after the last slot, ``{addr, data}``
===========  ======  ============================================================

The writes of host.hex are made in order after the reset sequence has
ended and before the first slot. The line ``ffffffffffff`` ends the list,
in host.hex and in regs.hex alike. Each write must be answered OKAY.

2.2 Stimulus
------------

Line i of stim.hex is the slot that the top's input register captures at
clk_smp edge i, counted from the first slot. Its fields are given in the
following table.

==========  ====================
Bits        Port
==========  ====================
[383:0]     ant_tdata
[384]       ant_tvalid
[385]       ctl_uplink
[386]       ctl_guard
[387]       ctl_symbol
[388]       ctl_frame
[390:389]   zero
[391]       end marker
==========  ====================

After the last slot one more line follows with only the end marker set.
It is not a slot. Every case ends with at least 32 idle slots, so all four
partitions are idle and their gains are final when the registers are read.
After the end marker the bench keeps driving idle slots (all zero).

2.3 Expected beam stream
------------------------

Line i of expect.hex is what the next block captures from the beam stream
8 clk_smp cycles after the top's input register captured slot i. Its fields
are given in the following table.

==========  ====================
Bits        Port
==========  ====================
[127:0]     beam_tdata
[128]       beam_tvalid
[129]       beam_tuser
[131:130]   zero
==========  ====================

Every line is compared in full, whether valid or not, because beam_tdata is
zero in a slot that is not valid.

2.4 Expected registers
----------------------

regs.hex lists reads made after the last slot, once the beam stream has
shown the last expected line. Each read must be answered OKAY with exactly
the data given. The values assume a sysref that keeps its period, so
``STATUS.SYSREF_ERR`` reads 0.

3 Partition cases
=================

3.1 Files
---------

A partition case folder, tests/cases/beam_CASE/, holds the two files given
in the following table. tb/ulbf_beam_tb.sv reads them for the run
``+case=beam_CASE``.

===========  ======  ============================================================
File         Width   Content of one line
===========  ======  ============================================================
stim.hex     564     the partition's inputs for one clk_smp cycle
expect.hex   64      the partition's outputs after that cycle's clk_smp edge
===========  ======  ============================================================

3.2 Stimulus
------------

Line i of stim.hex holds the inputs for the partition's clk_smp edge i.
The bench drives them a quarter of a clk_fast period after edge i-1, so ``run`` and the resets of
line i enable or reset the clk_fast edges 4i-3 to 4i, the clk_half edges
4i-2 and 4i, and the clk_smp edge i. Each line carries two weight bus
words: word A is captured at clk_half edge 4i-2 and word B at edge 4i. The
fields are given in the following table.

==========  =============================================
Bits        Port
==========  =============================================
[383:0]     smp_data
[384]       smp_valid
[385]       smp_first
[386]       smp_guard
[387]       smp_uplink
[388]       run
[389]       rst_fast_n
[390]       rst_half_n
[391]       rst_smp_n
[392]       wt_valid, word A
[395:393]   wt_word, word A
[459:396]   wt_data, word A
[467:460]   wt_preset, word A
[468]       wt_valid, word B
[471:469]   wt_word, word B
[535:472]   wt_data, word B
[543:536]   wt_preset, word B
[547:544]   cfg_guard_log2
[555:548]   cfg_agc_target
[558:556]   cfg_agc_shift
[559]       end marker
[561:560]   delay of rst_fast_n, in clk_fast periods
==========  =============================================

As in the top-level stimulus, a last line with only the end marker set ends
the case. Bits [563:560] are written only by cases that delay rst_fast_n,
so the lines of the other cases have 140 digits. test_mode and scan_en are
held at 0. A bus word whose wt_valid is 0 carries random wt_word, wt_data
and wt_preset values, which the partition must ignore.

A line drives rst_fast_n the number of clk_fast periods given in bits
[561:560] after the rest of the line, so that its level is seen from
clk_fast edge 4i-3 plus that delay. With ``+fast_reset_lag=N`` (N from 1 to
3) the bench adds N periods to every line. The clk_fast domain then leaves
reset N edges later in the slot than the other domains, and the partition
must find its selection phase again from the clk_smp toggle. The expected
outputs are the same, because the masks around a clk_fast reset cover the
slots that the later release can disturb. A run whose two delays add up
to more than 3 periods fails.

Next to a gated line (section 3.4) the generator accepts a delay of 1
only, which moves clk_fast edges alone. A release delayed into a gated
line holds the clk_fast gate open for one edge that clk_smp does not see,
and an assertion delayed out of a gated line shuts out the first clk_fast
edge of its slot. The selection phase is then one edge off until the
partition takes it again from the clk_smp toggle.

3.3 Expected outputs
--------------------

Line i of expect.hex gives the outputs as the bench samples them a quarter
of a clk_fast period after clk_smp edge i, just before it drives line i+1. The
fields are given in the following table.

==========  =============================================================
Bits        Content
==========  =============================================================
[31:0]      out_data
[32]        out_valid
[33]        out_first
[34]        compare out_data, out_valid and out_first
[35]        require out_valid low
[36]        compare stat_agc_gain and stat_overflow
[37]        stat_overflow
[47:38]     zero
[63:48]     stat_agc_gain
==========  =============================================================

Outputs are not compared in the cycles around a reset of one domain, where
the specification fixes only that out_valid is low while rst_smp_n is
asserted. beam_fast_release and beam_gated_release are the exceptions.
Every slot around their rst_fast_n resets is compared, and a slot that is
not offered (specification, section 6) must show out_valid and out_first
low and out_data zero. The status outputs are compared only where the model holds
them constant for 8 slots on either side, because the specification does
not fix the clk_half edge at which they change.

3.4 Model of clock gating
-------------------------

A partition clk_smp edge at which ``run`` is low and every reset is high is
gated off. The partition then sees only the lines whose edge passed, one after
another, and the model processes exactly those lines. The output register
is loaded at the fifth passing edge after the line's own, so the outputs
hold through the gated lines.

4 Cases
=======

4.1 Top-level cases
-------------------

The top-level cases are listed in the following table. Every case writes
bank 1 of the codebook and the schedule entries that it fetches, and
requests a bank swap, so the first guard strobe makes bank 1 active.
``workload`` is played in a run of its own, which gives the activity for
power. The other seven are played one after another in the run
``case=ramp16+ramp256_agc+backtoback+schedule+agc_hold+downlink_valid+guard_noise``,
each after its own power-on.

================  =====  ==========================================================================
Case              Slots  Content
================  =====  ==========================================================================
workload          2000   three downlink symbols, a 64-slot guard window and three uplink symbols
                         of two OFDM-like users as plane waves, ant_tvalid high throughout
ramp16            1024   16-slot windows: one ahead of an uplink symbol, one marked uplink so that
                         every ramp step is seen on the beam stream
ramp256_agc       1400   a 256-slot window of silence, then a signal 20 dB above (beam 0) and
                         below (beam 1) the level that the preset suits
backtoback        1300   strobes 8 slots apart that fill and overflow the stage buffer, then one
                         5 slots after its predecessor (overrun) whose request takes a later load
schedule          2500   8-slot symbols, index wrap past 255, fetches of entries 255 and 0, strobes
                         in one cycle, a second ctl_frame, the bank swap
agc_hold          1150   a 12 dB level step after slot 178, which must not move the gain
guard_noise       900    guard-window noise 40 dB below the target, which must not move the preset
downlink_valid    1200   ant_tvalid high through downlink, beam_tvalid only on uplink slots
================  =====  ==========================================================================

4.2 Top-level directed runs
---------------------------

The directed runs of the top bench (``+test=NAME``) form their own traffic
and check it against the bench's own model of the specification. That
model steps the partitions through the 8th slot after the last uplink
slot, or through slot g+511 when no uplink slot comes from g+9 to g+511
after the last guard at g, and holds them while ``run`` is low. The
partitions step through the 7th slot (g+510) and once more on the held
sample when ``run`` rises, and the model takes that step at once, which
gives the same ramps. Most runs
repeat a frame of 64 slots, with the guard strobe in slot 0 and 32 uplink
slots from slot 24, which also carries ctl_symbol. ctl_frame comes with
every fourth ctl_symbol only, so the symbol index runs from 0 to 3 and the
guards fetch schedule entries 1 to 4 in turn. These entries hold different
gain presets, so a design reset in mid-frame usually finds a symbol index
other than 0, and the first fetch after the reset shows whether the index
was cleared. The runs are listed in the following table.

=================  ====================================================================================
Run                Content
=================  ====================================================================================
host               reset values, read-write fields, decode errors, both codebook banks, the bank swap,
                   CONTROL.SWAP read as 0 while a swap is pending and written back after it (no second
                   swap), write and read of one address at one edge, the symbol index
conflict           bank swap and schedule writes in every clk_half cycle around a guard capture,
                   strobes in one cycle, guards 8 apart and an overrun, settings written while the
                   partitions run, the stage buffer depth from the overflow flag
reset_design       rst_n at random points, in downlink, in every clk_half cycle of a guard load and of
                   an AXI4-Lite access, and with a read response offered
reset_host         s_axil_aresetn at the same points, except the offered response
reset_both         both resets together at the same points, except the offered response
divider            rst_n released at 20 random offsets against sysref: one latency, one divider phase
sysref             a sysref pulse moved by 1 to 3 clk_fast cycles sets STATUS.SYSREF_ERR, then a W1C
                   of SYSREF_ERR and of GUARD_OVERRUN performed one clk_half edge before, at and one
                   edge after the edge of the set, with STATUS read 12 clk_half cycles later
ramp_stop          a 256-slot ramp stopped by run and resumed by the next guard (section 4.3)
run_timeout        a queued 256-slot ramp stopped by the time-out of a guard without uplink
                   (section 4.3)
axil_pipeline      every AXI4-Lite output against the access pipeline in every cycle (section 4.4)
=================  ====================================================================================

The top bench starts every run from power-on, and sign-off's gate-level
simulation repeats the runs on the netlists from three random starts and
from all ones. The bench cannot give
a chosen power-up state, since a bench may not reach inside the design.
The top's reset from chosen power-up states, among them delay-line values
of the divider clear that fill it in 3 or 4 cycles, is checked by the
project check ``check-power-up`` (project checks, section 14).

The conflict run also makes four host writes to a schedule entry that no
guard fetches, each accepted one clk_half cycle before the sequencer's
schedule read, which holds the write back for one cycle. The two halves
are written with all-zero and all-one data in both orders, and WDATA_LOW
and the entry are read back after each pair.

4.3 Ramps across a stop of the partition clocks
-----------------------------------------------

Both runs load three vector sets into bank 1, so that every ramp moves
every weight, and let a short uplink end before they set GUARD_LOG2 to 8.
Slot numbers below count from the first guard g of the run.

In ``ramp_stop`` guards at g and g+8 queue two 256-slot ramps, the second
starting at g+264. The uplink runs from g+24 to g+299, so the partitions
step through g+306 and once more on the held sample, and the second ramp
stops after 44 of its steps. GUARD_LOG2 is then written to 4, which must
not change the running ramp. A guard at g+400 resumes the ramp at g+401,
so it ends at g+612, and that guard's own 16-slot ramp follows at g+613. The uplink from g+424 to g+699
shows both on the beam stream.

In ``run_timeout`` guards at g, g+8 and g+260 queue three 256-slot ramps
and no uplink follows. The time-out of the guard at g+260 stops the
partitions after slot g+770 and one step on the held sample, with the
third ramp (started at g+520) 4 steps short of its end. AGC_CONFIG is
written while the partitions are stopped, which they must take. After a
guard at h the ramp ends at h+4, and the ramp that this guard requests
starts at h+5. A time-out one slot earlier or
later moves that start, which the uplink from h+24 shows.

Both runs check in the bench's model that the ramps were running where
``run`` fell, at the planned step.

4.4 AXI4-Lite access pipeline
-----------------------------

``axil_pipeline`` runs a model of the port's registers next to the design.
The model is stepped at every clk_half edge from the inputs and reset pins
seen there, following the steps of the access pipeline and the reset table
of the interface specification, and every output (readies, valids,
``bresp``, ``rresp``, ``rdata``) is compared with it in every cycle and at
once when a reset is asserted. No guard strobe comes during the run, so no
access meets the sequencer's schedule read. While both resets are low
clk_half stops, and ``bresp``, ``rresp`` and ``rdata`` are not compared
until the port's synchronizer of s_axil_aresetn has released.

The run checks the following.

- The earliest timings of a register write, a register read, an SRAM write,
  an SRAM read and a read answered DECERR, and the spacing of accepts of one
  kind with the valids and readies held high (4 clk_half cycles, 5 for SRAM
  reads).
- A write and a read accepted at one edge, the read performed at A+2
  (A+3 for an SRAM read).
- A write response held back by the host, with reads going on.
- awvalid high for four cycles ahead of wvalid, with no ready raised.
- rst_n, s_axil_aresetn and both, each asserted inside every one of 7
  clk_half cycles from the start of an SRAM write, a register read and an
  SRAM read (63 resets), with an access of the other kind offered from the
  first cycle after the reset ends. That access must be accepted at E+2
  after rst_n and at k+3 after s_axil_aresetn alone. Each reset is
  released at least 8 clk_fast edges ahead of a sysref edge, so that E is
  known. An SRAM word written in the trial is read back.

4.5 Partition cases
-------------------

The partition cases are listed in the following table. Each is a run of
tb/ulbf_beam_tb.sv, and each starts with all three resets asserted for
10 slots. The slot counts hold for ``WEIGHT_STAGES`` = 1, and beam_stages
grows by 40 slots for each further stage.

==================  =====  ==========================================================================
Case                Slots  Content
==================  =====  ==========================================================================
beam_ramps          960    16-slot and 256-slot ramps, run low for 60 slots with random inputs and
                           a new guard length
beam_stages         740    buffer fill without requests, overflow, draining in order, bus words 5
                           to 7, held words 0 to 3, a load taken at the step of a pop, the due count
                           at 7, overflow cleared by a clk_half reset with run low
beam_agc            2100   settling after 20 dB steps up and down, the hold after slot 178, quiet
                           guard noise, the gain clamps at 4095 and 0
beam_resets         1900   each reset alone in traffic, all three together, a load in the first
                           clk_half cycle after a reset, a clk_half reset from each word of a load,
                           run low inside an uplink window
beam_single_reset   1300   each reset alone for its minimum of 8 slots, twice each, in valid uplink
                           traffic past slot 176 of the symbol, with a load in the first clk_half
                           cycle after each reset
beam_workload       1500   three uplink symbols of two OFDM-like users, for latency and throughput
beam_load_overlap   220    words 0 to 3 of the next vector on the clk_half edges that follow word 4
                           of a load, with word 4 between two clk_smp edges and on a clk_smp edge
beam_fast_release   440    rst_fast_n alone for 32 and for 40 to 43 clk_fast cycles in valid uplink
                           traffic past slot 176, released in each clk_fast phase of a slot
beam_gated_release  580    rst_fast_n alone while run is low, released one clk_fast cycle after a
                           slot edge, then asserted one cycle after another, each time followed by
                           a load, a guard and an 80-slot uplink window
==================  =====  ==========================================================================

beam_resets is run three times: as generated, and with
``+fast_reset_lag=1`` and ``+fast_reset_lag=3``.

In every partition case the bench also checks the beam port gate that the
specification states. It keeps its own copy of the clk_half register that
takes rst_fast_n at every edge that the partition's clock gate passes. The
port must show out_valid and out_first low and out_data zero while
rst_smp_n or rst_half_n is low or that register is low, checked a quarter
of a clk_fast period after each line is driven, just before each clk_smp
edge, and a quarter period after it.

The partition bench prints ``FIGURE partition_latency_smp_cycles`` (5)
and ``FIGURE uplink_throughput_pct`` (100 in beam_workload).

4.6 Stopped ramps and the specification
---------------------------------------

``ramp_stop`` and ``run_timeout`` first failed on the RTL. In both, the
beam stream matched slot for slot before ``run`` fell and differed from
the first uplink slot after it rose. The RTL steps the partitions through
the 7th slot after the last uplink slot (slot g+510 after a time-out) and,
when ``run`` rises, takes one more step with the sample held in the
partition's sample register, while the specification then stated the 4th
slot (g+507). This is finding 19 of the review record, whose reading of
the load timeline (u+7) the run confirmed. The specification was corrected
to the RTL's timing (section 5.4), and the bench's model steps through the
8th slot (g+511), which gives the same ramps.

5 Mutants
=========

The mutant runs of sign-off leave the survivors in the following table.
Each was applied by hand to a copy of the RTL, and the benches were run on
that copy.

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Mutant
     - Change
     - Outcome
   * - Partition 4
     - ``ulbf_interp.sv`` line 130: component 26 (weight 13, Q) takes the
       step carry of component 10.
     - Equivalent. The carry is non-zero only for a negative distance that
       N does not divide. A ramp starts only from a zero accumulator or
       from one that its last step set to ``t << 8``, so every distance is
       a multiple of 256 and N divides it. Every step carry is therefore
       zero. On the copy every run of both benches passes.
   * - Partition 93
     - ``ulbf_interp.sv`` line 174: the target registers load whenever a
       ramp could start, not only at the slot edge.
     - Equivalent. The targets are read only by the last step of a ramp.
       A ramp loads them at its own start, and no load can come while it
       runs, since a start needs the interpolator idle. An early load in
       the other half of the slot is overwritten at the start, and one
       that no start follows is overwritten by the next start. Sign-off's
       proof marks it equivalent when it ends within its time limit. On
       the copy every run of both benches passes.
   * - Top 13
     - ``ulbf_clock_gate.sv`` line 12 in u_beam0.u_clocks.u_gate_fast:
       clk_fast is inverted at the CLK pin of the ICG, so the clk_fast
       registers of partition 0 are clocked on the falling edge.
     - Equivalent in a zero-delay simulation. Every signal that enters
       this domain or the gate's enable is launched at a rising clk_fast
       edge, so a falling edge takes the value that the next rising edge would
       take, and the domain runs half a cycle early with the same states.
       Its outputs, the beam sum and its clean flag, load once a slot
       (edge 4k+12) and are captured on clk_half two clk_fast cycles later
       (specification, section 2.3), so loading them half a cycle early
       changes no captured value. On the copy every run of the top bench
       passes. The polarity of the clock is judged by the timing of
       the netlist at sign-off, and the clock gating simulation (project
       checks, section 9) sees the gated edge 0.407 ns behind the pin edge.
