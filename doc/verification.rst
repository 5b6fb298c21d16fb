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

   python3 tests/gen_cases.py --out tests/cases --weight-stages 2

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
stim.hex     560     the partition's inputs for one clk_smp cycle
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
==========  =============================================

As in the top-level stimulus, a last line with only the end marker set ends
the case. test_mode and scan_en are held at 0. A bus word whose wt_valid is
0 carries random wt_word, wt_data and wt_preset values, which the partition
must ignore.

With ``+fast_reset_lag=N`` (N from 1 to 3) the bench drives rst_fast_n N
clk_fast periods after the rest of each line. The clk_fast domain then
leaves reset N edges later in the slot than the other domains, and the
partition must find its selection phase again from the clk_smp toggle.
The expected outputs are the same, because the masks around a clk_fast
reset cover the slots that the later release can disturb.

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
asserted. The status outputs are compared only where the model holds them
constant for 8 slots on either side, because the specification does not
fix the clk_half edge at which they change.

3.4 Model of clock gating
-------------------------

A partition clk_smp edge at which ``run`` is low and every reset is high is
gated off. The partition then sees only the lines whose edge passed, one after
another, and the model processes exactly those lines. The output register
is loaded at the fifth passing edge after the line's own, so the outputs
hold through the gated lines.

4 Cases
=======

The top-level cases are listed in the following table. Every case writes
bank 1 of the codebook and the schedule entries that it fetches, and
requests a bank swap, so the first guard strobe makes bank 1 active.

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

The directed runs of the top bench (``+test=NAME``) form their own traffic
and check it against the bench's own model of the specification. Most of
them repeat a frame of 64 slots, with the guard strobe in slot 0 and 32
uplink slots from slot 24, which also carries ctl_symbol. ctl_frame comes
with every fourth ctl_symbol only, so the symbol index runs from 0 to 3
and the guards fetch schedule entries 1 to 4 in turn. These entries hold
different gain presets, so a design reset in mid-frame usually finds a
symbol index other than 0, and the first fetch after the reset shows
whether the index was cleared.

The conflict run also makes four host writes to a schedule entry that no
guard fetches, each accepted one clk_half cycle before the sequencer's
schedule read, which holds the write back for one cycle. The two halves
are written with all-zero and all-one data in both orders, and WDATA_LOW
and the entry are read back after each pair.

The partition cases are listed in the following table. Each is a run of
tb/ulbf_beam_tb.sv, and each starts with all three resets asserted for
10 slots. The slot counts hold for ``WEIGHT_STAGES`` = 2, and beam_stages
grows by 40 slots for each further stage.

================  =====  ==========================================================================
Case              Slots  Content
================  =====  ==========================================================================
beam_ramps        960    16-slot and 256-slot ramps, run low for 60 slots with random inputs and
                         a new guard length
beam_stages       780    buffer fill without requests, overflow, draining in order, bus words 5
                         to 7, held words 0 to 3, a load taken at the step of a pop, the due count
                         at 7, overflow cleared by a clk_half reset with run low
beam_agc          2100   settling after 20 dB steps up and down, the hold after slot 178, quiet
                         guard noise, the gain clamps at 4095 and 0
beam_resets       1900   each reset alone in traffic, all three together, a load in the first
                         clk_half cycle after a reset, a clk_half reset from each word of a load,
                         run low inside an uplink window
beam_workload     1500   three uplink symbols of two OFDM-like users, for latency and throughput
================  =====  ==========================================================================

beam_resets is run three times: as generated, and with
``+fast_reset_lag=1`` and ``+fast_reset_lag=3``.

The partition bench prints ``FIGURE partition_latency_smp_cycles`` (5)
and ``FIGURE uplink_throughput_pct`` (100 in beam_workload).
