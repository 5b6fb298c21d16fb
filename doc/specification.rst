.. ===========================================================================
.. specification.rst -- Harmotome-ULBF block specification
.. ===========================================================================

==================================================
Harmotome-ULBF uplink beamformer: specification
==================================================

1 Design
========

Harmotome-ULBF is the uplink time-domain beamformer of a 16-receiver radio
unit. It sits between the receive decimators and the uplink FFT and
compression stage. It takes 16 antenna streams of 12-bit I/Q at 307.2 Msps
and forms 4 beams of 16-bit I/Q, each with its own fast AGC. It is built in
ASAP7 as two levels, listed in the following table.

=================  ==========  =====================================  ==============  ==========
Level              Module      Placed                                 Planned cells   Routing
=================  ==========  =====================================  ==============  ==========
Beam partition     ulbf_beam   4 times (u_beam0 to u_beam3)           25,000 each     M1 to M5
Top                ulbf_top    once                                   14,000 own      M1 to M7
=================  ==========  =====================================  ==============  ==========

The partition forms one beam. The top holds the input register and
broadcast, the clock divider, the reset sequence, the 11 SRAMs, the
AXI4-Lite port, the schedule sequencer and the output collector.

The sizing parameter is ``WEIGHT_STAGES``, the number of staged weight
vectors in each partition. It is accepted from 1 to 4 and is set after the
first synthesis to bring the partition nearest 25,000 cells (section 11).

Ports, registers and every case in which requests meet on one resource are
given in the interface specification.

The RTL (``rtl/``) is frozen as of commit e889cd3. A later change to it
needs a reason from a sign-off or flow report, a review finding or a
failing test, which its commit names. Since then the RTL has changed for
findings of the specification review (design review record, section 4) and
for the timing of the AXI4-Lite outputs in the top's sign-off.

2 Data flow and latency
=======================

2.1 Sample grid
---------------

Every clk_smp cycle carries one sample slot. A slot holds the 16 antenna
samples of ``ant_tdata`` and the markers formed from the strobes. Slots are
processed in order at a fixed latency, whether valid or not. A partition
only processes slots while its clocks run (section 5.4).

Antenna n occupies ``ant_tdata[24n+23:24n]``, with I in the low 12 bits and
Q in the high 12 bits, both two's complement. Beam b occupies
``beam_tdata[32b+31:32b]``, with I in the low 16 bits and Q in the high 16
bits.

2.2 Markers
-----------

The top forms four markers for each slot and registers them with the
samples. The markers are listed in the following table.

============  =========================================================================
Marker        Set for the slot
============  =========================================================================
smp_valid     ``ant_tvalid`` of the slot
smp_first     ``ctl_symbol`` of the slot (first sample of a symbol)
smp_uplink    ``ctl_uplink`` of the slot
smp_guard     ``ctl_guard`` of the slot 8 clk_smp cycles earlier (first guard sample)
============  =========================================================================

``ctl_guard`` is a one-cycle strobe given 8 clk_smp cycles ahead of the
first guard-window slot, so the slot that carries ``smp_guard`` is the
first slot of the guard window.

A beam sample leaves as valid only for an uplink slot. ``out_valid`` is the
delayed ``smp_valid AND smp_uplink``, and ``out_first`` is the delayed
``smp_first AND smp_valid AND smp_uplink``. ``out_data`` is zero in a slot
whose ``out_valid`` is low. The same holds for ``beam_tvalid``,
``beam_tuser`` and ``beam_tdata`` at the top. The weight ramp and the AGC
still advance on guard-window and other non-uplink slots as described in
sections 3 and 4.

2.3 Latency
-----------

Latency is counted in clk_smp cycles from the edge that captures an antenna
sample in the top's input register to the edge at which the next block
captures the beam sample. The stages are given in the following table.

================================================  ========  ===============
Stage                                             Clock     clk_smp cycles
================================================  ========  ===============
Top input register to partition sample register   clk_smp   1
Multiply-accumulate array, to the beam sum        clk_fast  3
AGC stages and partition output register          clk_half  2
Top output collector                              clk_smp   1
Capture by the next block                         clk_smp   1
Total                                                       8
================================================  ========  ===============

The latency is 8 clk_smp cycles in every run, against a limit of 10. In
terms of partition ports, a slot captured from ``smp_*`` at partition
clk_smp edge n is presented on ``out_*`` after partition edge n+5.

Internally, with clk_fast edges numbered so that the partition's sample
register captures slot k at edge 4k, the pipeline runs as follows:
a second clk_smp register at 4k+4, the antenna and weight selection at
4k+5 to 4k+8 (phase p at 4k+5+p), two multiplier stages, accumulation
complete at 4k+11, beam sum at 4k+12, clk_half capture at 4k+14, gain
product at 4k+16, rounded output at 4k+18 and the output register at
4k+20.

3 Multiply-accumulate array and weight interpolator
===================================================

3.1 Beam sum
------------

The beam sum of slot k is

    x = sum over n of s_n * w_n

where s_n = sI + j sQ is the 12-bit sample of antenna n and w_n = wI + j wQ
the 10-bit weight of antenna n applied to slot k (section 3.2), with no
conjugation. The real part is sum(sI*wI - sQ*wQ) and the imaginary part
sum(sI*wQ + sQ*wI). Both are exact 27-bit two's complement values.

Four complex multipliers are used. In phase p (0 to 3) of a slot,
multiplier m takes antenna 4m+p and its weight. Products are pipelined over
two clk_fast stages, accumulated over the four phases and summed over the
four multipliers. The phase is taken from a clk_smp toggle register sampled
on clk_fast, so it is right after any reset or clock gating.

3.2 Weight vectors
------------------

A weight vector holds 16 complex weights. Weight n occupies bits
[20n+19:20n] of the 320-bit vector, with I in the low 10 bits and Q in the
high 10 bits, both two's complement.

Each partition keeps, for every weight component, an accumulator ``acc``
of 18 bits (10 integer and 8 fraction bits, two's complement). The weight
applied to a slot is ``acc >>> 8`` (floor). After reset every accumulator
is zero.

3.3 Stage buffer
----------------

The stage buffer is a FIFO of ``WEIGHT_STAGES`` entries, each a vector and
its 8-bit gain preset. A vector arrives over the weight bus as five 64-bit
words (``wt_word`` 0 to 4, word w carrying vector bits [64w+63:64w]). Words
0 to 3 are held in word registers, which are not reset, so a load cut by
a reset must be sent again in full. A valid word 4 completes the load and
takes ``wt_preset`` with it. Words 5 to 7 are ignored. At most one load
may complete between two interpolator steps, which the sequencer's
timeline guarantees.

A completed load enters the stage buffer at the next interpolator step
(section 3.4). A word 4 captured at a clk_half edge enters at the step of
the slot that the sample register took at that edge or at the clk_smp edge
before it, which right after ``run`` rises is the held slot. The bus is
taken only while ``run`` is high. If the buffer then already holds
``WEIGHT_STAGES`` entries after that step's pop, the load is dropped and
the sticky ``stat_overflow`` flag is set. It stays set until the
partition's clk_half reset.

3.4 Interpolator steps
----------------------

The interpolator makes one step for every slot, in slot order, on clk_half.
A step for slot k does the following, in this order.

1. Request. If slot k carries ``smp_guard``, the count of due ramps is
   incremented (it saturates at 7).
2. Start. If no ramp is running and the due count is not zero, the due
   count is decremented. If the stage buffer is not empty, its oldest entry
   is popped and a ramp starts at slot k. If it is empty, the request is
   consumed and nothing starts.
3. Ramp. While a ramp runs, every accumulator takes one step per slot,
   starting with slot k of its start.
4. Load. A completed load enters the stage buffer (section 3.3).

A ramp from the current accumulators to the target vector t uses the guard
length L = clamp(``cfg_guard_log2``, 4, 8), sampled at the start, and
N = 2^L slots. For each component the step is

    step = trunc(((t << 8) - acc) / N)

rounded toward zero, so a ramp never overshoots. Slot k+i (i from 0 to N-2)
uses ``acc + (i+1)*step`` and slot k+N-1 uses ``t << 8`` exactly. From slot
k+N on the accumulators hold ``t << 8``. A ramp that was due while another
ran starts at the slot after that ramp's last slot.

With the normal strobe timing the first guard-window slot uses the first
ramp step, and when the guard window is exactly N slots long the first
uplink slot uses the target exactly.

4 AGC
=====

4.1 Gain
--------

The gain is a 12-bit log-domain value G, in 1/256 octave steps, with
mantissa m = 256 + G[7:0] and exponent e = G[11:8]. The beam sum x is
multiplied and rounded to 16 bits:

    prod = x * m
    sh   = 20 - e
    y    = sat16((prod + 2^(sh-1)) >>> sh)

for the I and Q parts alike, where sat16 clamps to -32768 .. 32767. The
gain thus runs from 2^-12 (G = 0) to about 16 (G = 4095).
``stat_agc_gain`` gives {4'b0, G}.

4.2 Detector, loop filter and integrator
----------------------------------------

For every slot the detector takes the rounded output y:

    p = yI^2 + yQ^2                  (32 bits, unsigned)
    q = position of the leading one of p (0 for p = 0)
    f3 = the three bits of p below the leading one (zero padded)
    L = 8q + f3                      (0 for p = 0)
    err = cfg_agc_target - L         (signed)

A slot is active when it is valid, is an uplink slot, and its index in its
symbol is below 176. The index is 0 for the slot that carries
``smp_first`` and counts every later slot, saturating at 255. It is 255
after reset, so no slot is active before the first ``smp_first``.

The loop filter state F (13 bits, signed) and the gain G update once per
slot, in this order:

- If the slot starts a ramp (section 3.4, step 2, with an entry popped),
  G = preset << 4 and F = 0.
- Else if the slot is active, F = F + (((err << 4) - F) >>> 1) and then
  G = clamp(G + (F >>> k), 0, 4095), with the new F and k = ``cfg_agc_shift``.
- Else F = 0 and G holds.

The gain that a slot's update produces is applied to the third slot after
it: an update from slot i changes the gain of slots i+3 onward. So guard
noise cannot move the gain, the first uplink slot's own error is the first
to reach the integrator, and the gain is constant from slot 178 of each
uplink symbol until slot 2 of the next. The loop from detector input to
applied gain closes in 5 clk_half cycles, within the limit of 9.

After reset G = 0 and F = 0.

4.3 Settling
------------

With ``cfg_agc_shift`` = 4 and ``cfg_agc_target`` = 192, the loop settles
within 180 slots after a 20 dB step in either direction from a correct
preset. Settled means that every beam sample from slot 178 on is within
1 dB of the target power for a constant-envelope signal; the target is a
mean power of 2^24 (about -18 dBFS) for such a signal. The reference model
shows this (section 10). The claim holds for ``cfg_agc_shift`` from 2 to 5;
other values are accepted but the loop then swings (0 and 1) or is too slow
(6 and 7) to settle in 180 slots.

The detector regulates the mean of L, which for a noise-like (OFDM) signal
sits about 2.5 dB above the mean power of a constant-envelope signal of the
same target, so a preset is correct for a given signal type.

5 Clocks
========

5.1 Clock sources
-----------------

The clocks are listed in the following table.

==========  ===================================  =============  =============================================
Clock       Source                               Period         Used for
==========  ===================================  =============  =============================================
clk_fast    pin clk_fast                         813.802 ps     multiply-accumulate array
clk_half    ICG on clk_fast, every second edge   1,627.604 ps   interpolator, AGC, weight bus, SRAMs, AXI4-Lite
clk_smp     ICG on clk_fast, every fourth edge   3,255.208 ps   sample ports, strobes, sequencer
scan_clk    pin scan_clk                         10 ns          scan shift only
==========  ===================================  =============  =============================================

clk_fast passes one test clock mux next to its pin, which selects
scan_clk when ``test_mode`` is 1. Three identical ICG cells then form the
three clocks. The clk_fast gate is always enabled, so that its branch
matches the divided ones at every corner. The generated clocks are defined
at the gate outputs. In shift mode the test enables pass every edge.

5.2 Phase counter
-----------------

A 2-bit phase counter on the root clock (after the test mux, ahead of the
gates) drives the gate enables. clk_half passes the edges at which the
count is 1 or 3 and clk_smp those at which it is 3, so every clk_smp edge
is a clk_half edge. The counter runs freely, also through ``rst_n``. It is
cleared only while both ``rst_n`` and ``s_axil_aresetn`` are low (power-on),
when no divided register holds state that must survive, and only once the
clk_half and clk_smp registers that gate the ports and the SRAM enables
(section 6) hold the reset. Those two registers take it at an edge of
their own clock, so the divided clocks cannot stop while either is open.
The clear then waits 12 clk_fast cycles more, in which every other divided
register that gates a port or an SRAM takes the reset at an edge of its own
clock. A delay line of 12 registers on the root clock counts these cycles
from empty, so the clear comes at most 17 cycles after both resets fall.
The line restarts from empty at every clk_fast edge at which either reset
is high or either gating register does not hold the reset.

At power-on the delay line's own state is unknown. Where either gating
register powers up out of reset, the divided clocks run until both hold
the reset, and the 12 cycles are counted in full. Where both power up
holding the reset, the line can be full after fewer than 12 cycles and
stop the divided clocks early; the ports and SRAM enables are then closed
from power-up, and the other divided registers take the reset at the edges
that follow the release of a reset, before any domain is released.

5.3 Sysref alignment
--------------------

``sysref`` is a phase reference from the RU clock generator, synchronous to
clk_fast. Its rising edge is taken where the first clk_fast edge samples it
high (edge R). The first sysref after ``rst_n`` is released aligns the
counter, so that clk_smp edges fall on clk_fast edges R+8+4i. The counter
is aligned by holding its count for 0 to 3 cycles, with the gate enables
low while it holds, so a divided cycle is only ever lengthened. A sysref
edge first sampled within two clk_fast cycles after ``rst_n`` rises may be
missed, and the next one then aligns the counter with the same phase.
The sysref period must be a multiple of 4 clk_fast cycles. Each later sysref is
compared with the counter, and a mismatch sets the sticky
``STATUS.SYSREF_ERR`` flag at the clk_fast edge after the one that first
samples that sysref high.

5.4 Partition clock gates
-------------------------

Each partition gates its three clocks again with ICG cells at its clock
pins. Their enable is ``run`` or any of the partition's resets, and their
test enable is ``test_mode``. ``run`` rises at the clk_smp edge after the
top captures ``ctl_guard``, stays high through the guard window and the
uplink slots, and falls at the 9th clk_smp edge after the top captured the
last uplink slot. The partition has then registered ``out_valid`` low. A
``ctl_guard`` captured at the edge before that one raises ``run`` at that
edge, so the guard wins over the fall. One captured at that edge raises
``run`` again at the next edge, as after any fall. An uplink slot captured
at that edge does not keep ``run`` high. An uplink that no ``ctl_guard``
precedes does not raise ``run`` and gives no beam samples.

A time-out stops the trees when no uplink follows a guard. With g the
clk_smp edge that captures the last ``ctl_guard``, ``run`` falls at edge
g+512 unless the top captures an uplink slot at one of the edges g+9 to
g+511, in which case it falls after that uplink as above. The 512 cycles
cover the longest guard window (256 slots), the strobe lead (8 cycles) and
the drain (9 cycles) with margin.

A partition's interpolator and AGC step every slot from the slot after the
one that carried ``ctl_guard`` through the 7th slot after the last uplink
slot, or through slot g+510 after a time-out, and hold their state while
``run`` is low. When ``run`` rises again they take one step on the sample
that the partition's sample register still holds, before the first new
slot reaches them, so a ramp that was stopped resumes one step further on.
A ramp started by the last ``ctl_guard`` ends by slot g+263, so only a
ramp that waited behind another can still run at a time-out. A ramp that
is still running when ``run`` falls continues when ``run`` next rises.

5.5 Clock arrival at the partitions
-----------------------------------

The top brings clk_fast, clk_half and clk_smp to each partition's clock
pins within 15 ps of one another at SS and at FF. The three branches from
the gates at the south end to the pins are built alike and are not
balanced with buffers, so that this holds across corners. Past their
common point, ahead of the gates, each branch also varies by the 5%
on-chip derate, which adds up to 20 ps between two branches of at most
200 ps.

The partition is closed with that 35 ps as inter-clock uncertainty on
every crossing between its three clocks, in addition to the capture
clock's own setup uncertainty and the 10 ps of hold uncertainty. The
budgets are given in the following table, in ps.

======================  ===========  ===========  ==========
Crossing into           Setup        Hold         Top share
======================  ===========  ===========  ==========
clk_fast                24 + 35      10 + 35      35
clk_half                49 + 35      10 + 35      35
clk_smp                 98 + 35      10 + 35      35
======================  ===========  ===========  ==========

The partition's clock gates take ``run`` and the three resets at the
clock pins, about 240 ps at SS before the registers behind them. The top
therefore drives each partition's ``run`` and reset pins from four
registers of that partition's own (``u_beam<b>_drive``), which are placed
beside its pins. They take the same next state as the top's own reset and
run registers, so every copy holds the same value in every cycle.

6 Resets
========

``rst_n`` is asynchronous and resets the design. ``s_axil_aresetn`` resets
the AXI4-Lite port state alone. Both are synchronized before use. Registers
use synchronous resets, because ASAP7 scan flops have no asynchronous
reset, and only the reset synchronizers use asynchronous flops.

After ``rst_n`` rises the top waits for the first sysref, aligns the
counter, and then releases the reset of every domain, in the top and in
the partitions, at the 8th clk_smp edge after alignment, clk_fast edge
R+36 (section 5.3). The first slot that the antenna stream port takes is
the one captured at the next clk_smp edge. The release thus moves with
``rst_n`` by whole sysref periods, while the divider phase and the latency
do not move. A domain's reset is
therefore at least 8 clk_smp, 16 clk_half and 32 clk_fast edges long, which
covers the partition clock gates (2 edges) and the deepest pipeline
(5 clk_smp cycles). The phase of the release against sysref does not depend on when ``rst_n``
rose.

The minimum lengths are given in the following table.

================  ========================================  =====================================
Reset             Minimum length                            What it must clear
================  ========================================  =====================================
rst_n             8 clk_fast cycles                         its synchronizer; the rest is stretched
s_axil_aresetn    4 clk_half cycles                         its synchronizer and the port state
================  ========================================  =====================================

The top drives the partition's three resets together from its release
sequence. They are asserted within one clk_smp cycle of one another and
released at the same clk_fast edge. Each partition reset, alone or with
the others, must be held for at least 8 clk_smp, 16 clk_half or 32
clk_fast cycles of its own clock.

Every valid and ready output of a port is gated with its domain's
synchronized reset, so no port accepts or offers a transfer while the logic
behind it is in reset. A synchronizer asserts its level asynchronously, so
logic that the reset does not clear (the SRAM pins, the host port's accept,
perform and answer logic and its readies, the beam stream and the divider
clear) takes that level through one register of the same clock and sees the
assertion only at a clock edge. The AXI4-Lite port has its own synchronizers of
``rst_n`` and ``s_axil_aresetn`` beside its pins, and only these gate its
outputs. It is also the exception given in the interface specification: an
access accepted before ``rst_n`` is still answered.

The partition's beam port is gated by all three of its resets, so it also
stays closed when one of them is asserted alone. The port is open when all
of the following hold. Otherwise ``out_valid`` and ``out_first`` are low and
``out_data`` is zero.

- ``rst_smp_n`` is high.
- ``rst_half_n`` is high.
- ``rst_fast_n`` was high at the last clk_half edge that the partition's
  clock gate passed.
- ``rst_fast_n`` was high at every clk_fast edge from 4k+5 to 4k+12 of the
  slot k in the output register (section 2.3).

The first two gate the port level directly, so the port closes in the cycle
in which either is asserted, before any edge. ``rst_fast_n`` is registered
on clk_half first, because a path from that clk_fast input to the clk_smp
output does not fit in one clk_fast cycle within the partition's port
budgets. A clk_smp edge therefore sees the port closed when ``rst_fast_n``
was low at the clk_half edge one clk_half cycle before it, and open again
when ``rst_fast_n`` was high there. A beam sum formed while the array is in
reset, or across its release, carries a flag through the three clk_half
stages to the output register, so it is never offered. Outside the port,
a reset of one domain clears that domain alone, and the samples after it
are computed from the cleared state.

The partition's clock gates are enabled by ``run`` or by any reset, so the
clk_half register sees every edge while a reset is asserted. When the
resets are released with ``run`` low, the gated clocks stop at the release.
If ``rst_fast_n`` rose last, or with the others, the register then stays
low, and the port reopens at the first clk_half edge after ``run`` rises.
No sample can reach the port that early.

7 Top
=====

7.1 Sequencer
-------------

``ctl_symbol`` advances the symbol index. With ``ctl_frame`` in the same
cycle it sets the index to 0 instead. ``ctl_frame`` without ``ctl_symbol``
is ignored. The index wraps from 255 to 0 and is
0 after reset.

A ``ctl_guard`` fetches the schedule entry of the uplink symbol that
follows its guard window, which is entry (index + 1) mod 256, with the
index as updated by a ``ctl_symbol`` of the same cycle. A schedule period
therefore starts with a symbol that does not follow a guard window. For
every beam b the entry gives an 8-bit vector index (bits [16b+7:16b]) and
an 8-bit gain preset (bits [16b+15:16b+8]). The sequencer reads that vector
from the active codebook bank and sends it with its preset over beam b's
weight bus.

The load runs on a fixed timeline in clk_half edges h after the clk_smp
edge h = 0 that captures the strobe. The schedule SRAM reads at h = 2.
Macro w of the active bank reads beam b's vector at h = 4+b+w, and the
partition captures word w of beam b at h = 6+b+w. Each partition's load
therefore enters its stage buffer at the interpolator step of slot a+4
(beams 0 and 1) or a+5 (beams 2 and 3), where a is the strobe's slot.

A ``ctl_guard`` that comes fewer than 8 clk_smp cycles after the previous
one, whether that one loaded or not, starts no load and sets the sticky
``STATUS.GUARD_OVERRUN`` flag at h = 1. Its marker still travels and
requests a ramp.

A bank swap requested by the host takes effect at the next ``ctl_guard``
that starts a load, and that load already reads the new active bank. An
overrun strobe leaves the request pending. Writing 0 to ``CONTROL.SWAP``
does not withdraw a pending request.

7.2 Configuration shadow
------------------------

``cfg_guard_log2`` and ``cfg_agc_*`` are driven from shadow registers that
copy the host registers only while ``run`` is low, so they are static while
a partition runs.

8 Floorplan
===========

The top is a rectangle with a vertical spine in the middle. Two partitions
stand west of the spine (u_beam0 above u_beam2, placed R0) and two east of
it (u_beam1 above u_beam3, mirrored MY). Each partition's pin edge faces the
spine. The host port enters the spine's north end and the clock pins its
south end. The antenna bus from the west pins and the beam bus to the east
pins cross the partitions on M6, which the partitions leave free.

The spine holds the SRAMs in columns, each macro's pin edge facing a logic
channel, with the codebook banks toward the north end. The input register
and broadcast run along the west partitions' pin edges and the collector
along the east ones. The clock gates, test clock mux, sysref aligner and
reset synchronizers sit at the south end next to the clock pins. The
AXI4-Lite port's own two synchronizers are the exception and sit with the
port at the north end. Plain channels between macros are at most 10 um
wide.

The sizes are derived by the floorplan scripts from the synthesized area.
The plan's first estimate was 0.11 um2 a cell and 10% for scan, so a
partition core at 62% utilization of about 4,880 um2, or 49 x 99 um. The
synthesized partition has 5,091 um2 of cells with scan flops, so its core
at 62% is 64.098 x 128.250 um and its die 66.258 x 130.410 um (run rc4).
The top's die is two partitions wide plus the spine (53.352 um) and two
partitions high, which gives 185.868 x 261.090 um, or 48,528 um2 (run
rc4). The derivation is in the top floorplan document. The die-area goals
hold these outlines, at most 8,641 um2 for the partition and 48,529 um2
for the top. In run rc6 sign-off reads 8,640.7 and 48,528 um2 and gives
SIGNOFF PASS at both levels. The design is not signed off in rc6: two of
the project's own checks of the top, of the clock trunk routes and of
the antenna and beam bus routes, fail (integration notes, section 11).

9 Test
======

Scan is mux-D with SDFH flops. Chains invert, since SDFH has only QN. Each
partition has 4 chains and the top 4 of its own, so the top has
``scan_in[19:0]`` and ``scan_out[19:0]``. A lockup latch separates clock
domains within a chain. No chain ends on a synchronizer's first stage.

10 Reference model
==================

The bit-exact reference model (model/ulbf_model.py) follows sections 2 to
7 at slot level and generates the bench's vectors in tests/cases/.

11 Size
=======

The first synthesis of the partition gave the cell counts in the following
table (run beam-p1). ``WEIGHT_STAGES`` is set to 1, the value nearest the
planned 25,000 cells. The partition is still 39% over that estimate, since
the 16 shared 12 x 10 multipliers and their carry-save accumulators take
most of its cells, and the parameter moves the count by only about 1,000
cells a stage.

===============  ==========  ============  ========
WEIGHT_STAGES    Cells       Area (um2)    Flops
===============  ==========  ============  ========
1                34,687      4,613         4,379
2                36,026      4,850         4,709
4                38,123      5,215         5,365
===============  ==========  ============  ========

The top's own logic synthesizes to 7,361 cells (run rc5), against the planned 14,000,
and the partition to 35,110 cells (4,753 um2), since synthesis maps the
interpolator's register arrays ahead of its memory passes and the
partition holds each completed weight load in a register of its own
(run rc4).

With one staged vector, a guard strobe whose vector arrives while the
previous vector still waits for its ramp overflows the stage buffer, so
at most one weight switch can wait while a ramp runs.
