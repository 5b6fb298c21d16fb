.. ===========================================================================
.. design_review.rst -- findings of the plan reviews and their fixes
.. ===========================================================================

==============================
Design review of the plan
==============================

1 Scope
=======

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan followed
and added the cases of section 3. The specification, which changed the
plan in places, was then reviewed the same way against the requirements
alone, with the results in section 4. Every finding below gives the failing
case, its severity, the fix in the specification and the bench run or
script that covers it. No requirement was eased.

Bench runs are named by their plusargs in design.json.

2 First review
==============

The first review's findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The divider started a fixed number of clk_fast edges after rst_n
       was released, so releases one clk_fast period apart gave four
       different clk_smp phases against the upstream sample grid.
     - high
     - Phase counter aligned to the first sysref after rst_n by holding
       its count; later sysref pulses compared, mismatch sets a sticky
       flag (specification, section 5.3).
     - Bench runs ``test=divider`` (20 random release offsets, one
       latency, one phase) and ``test=sysref`` (misplaced sysref sets
       STATUS.SYSREF_ERR).
   * - 2
     - The partition clocks were gated off while the partition was in
       reset, so synchronous resets never acted and out_valid stayed
       unknown.
     - high
     - Partition ICGs are enabled by run or by any of the partition's
       resets; reset lengths cover the gates and the deepest pipeline
       (specification, sections 5.4 and 6).
     - Four-state reset simulation; bench runs ``test=reset_design``
       and ``test=reset_both``.
   * - 3
     - rst_n stopped the divided clocks, so their registers kept stale
       state and AXI4-Lite handshakes completed unclocked.
     - high
     - The phase counter runs through rst_n and is cleared only at
       power-on; divided domains are held in reset for 8 clk_smp edges
       after alignment; readies and valids are gated by the synchronized
       resets (specification, section 6; interface, section 3).
     - Bench runs ``test=reset_design``, ``test=reset_host`` and
       ``test=reset_both``, each with an access in the first cycle after
       the reset.
   * - 4
     - With the load started by a strobe on the first guard sample, the
       ramp began 5 to 7 samples into the uplink symbol.
     - high
     - ctl_guard leads the guard window by 8 clk_smp cycles and the top
       forms a sample-aligned smp_guard marker; the load timeline ends at
       slot a+5 (specification, sections 2.2 and 7.1).
     - Cases ``ramp16`` and ``ramp256_agc`` of the combined model-case
       bench run (first step on the first guard slot, exact target on the
       first uplink slot).
   * - 5
     - The AGC loop ran on guard-window samples and lost its preset.
     - medium
     - The integrator is loaded with the preset at the ramp start and
       updated only by active uplink slots (specification, section 4.2).
     - Case ``ramp256_agc`` of the combined model-case bench run.
   * - 6
     - No sample-aligned symbol or uplink marker reached the partition,
       so out_first and beam_tuser had no source.
     - medium
     - smp_first, smp_guard and smp_uplink travel with the samples
       (specification, section 2.2).
     - Every model-driven bench run compares beam_tvalid and beam_tuser
       on every slot.
   * - 7
     - Weight switches that follow one another closely had no stated
       outcome, a restarted ramp ended short of its target and
       cfg_guard_log2 above 8 gave a zero step.
     - medium
     - Due ramps queue, the last step loads the target exactly, a load
       into a full stage buffer is dropped and flagged, cfg_guard_log2 is
       clamped to 4 to 8 (specification, sections 3.3 and 3.4).
     - Case ``backtoback`` of the combined model-case bench run; partition
       bench.
   * - 8
     - Clock insertion and skew budgets did not close: the divided
       branch was 174 to 231 ps longer than clk_fast at SS.
     - high
     - Three identical ICGs behind one test mux form all three clocks;
       one common arrival at the partition clock pins (specification,
       section 5.1).
     - The project's clock script on the routed layout (not yet run).
   * - 9
     - A plain 2-bit counter put clk_smp's edge on clk_half's falling
       edge, so the half-to-smp return had half the timed period.
     - medium
     - Gate enables decoded so every clk_smp edge is a clk_half edge
       (specification, section 5.2).
     - Bench run ``test=divider`` checks the edges seen at the ports.
   * - 10
     - The IR-drop split did not close at the top with one source point
       a bump.
     - medium
     - Split 2.5% top, 0.5% partition; bumps modelled as 16 um pads
       with several source points; every SRAM at 3 mW.
     - signoff's ir check at both levels (not yet run).

3 Second review
===============

The cases of the second review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - The schedule's symbol index had no origin and its 256-entry wrap
       did not fit the slot pattern; at a guard the index still named an
       earlier symbol.
     - high
     - Port ctl_frame sets the index to 0 with its ctl_symbol; a guard
       fetch reads entry index+1, the uplink symbol after the window
       (specification, section 7.1).
     - Case ``schedule`` (frame start, wrap past 255, strobes in one
       cycle) of the combined model-case bench run; the directed runs
       frame every fourth symbol, so a reset finds a non-zero index.
   * - 12
     - The AGC kept changing the gain inside the FFT window, about
       -27 dB of error on a noise-like symbol.
     - high
     - The integrator runs only for slots 0 to 175 of each uplink
       symbol; the gain is constant from slot 178 to the end of the
       symbol (specification, section 4.2).
     - Case ``agc_hold`` of the combined model-case bench run, and the
       model's tests.
   * - 13
     - Guard noise still moved the gain through the detector and the
       loop filter once the hold ended.
     - medium
     - The filter state is cleared on every inactive slot, so the first
       uplink slot's own error is the first to reach the integrator
       (specification, section 4.2).
     - Case ``guard_noise`` (noise 40 dB below target through a
       256-slot window) in the same bench run; partition bench
       ``case=beam_agc``.
   * - 14
     - The top's IR-drop check had no load for the four partitions.
     - medium
     - Each partition is counted at the power of its own workload run,
       which sign-off takes as a hardened block's macro power.
     - signoff's ir check at the top (not yet run).
   * - 15
     - With a continuous antenna stream out_valid never fell, so the
       partition clocks never stopped and guard slots left as beam
       samples.
     - medium
     - out_valid is the delayed smp_valid AND smp_uplink; beam_tvalid is
       high for uplink slots only (specification, section 2.2).
     - Case ``downlink_valid`` (ant_tvalid high through downlink) in the
       same bench run, and ``case=workload``.
   * - 16
     - rst_n alone dropped an accepted AXI4-Lite access and hung the
       host.
     - medium
     - Accepted accesses are recorded until s_axil_aresetn; an offered
       response is held through rst_n and an unperformed access is
       answered SLVERR (interface, section 3).
     - Bench run ``test=reset_design`` (a read response held offered
       through rst_n, accepted accesses answered exactly once).

4 Review of the specification
=============================

The review of the specification confirmed the widths of every stated
formula, the latency of 8, the loop delay of 5 clk_half cycles and the load
timeline against the 8-cycle strobe lead. Its findings are listed in the
following table. "Open" marks a fix that is not in the RTL yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - A partition reset of one domain alone (rst_half_n) left out_valid
       offering samples computed by logic in reset.
     - medium
     - The beam port is gated by all three partition resets. rst_smp_n and
       rst_half_n gate it directly. rst_fast_n gates it through a clk_half
       register, because a direct path from that input to the clk_smp
       output would exceed one clk_fast cycle within the partition's port
       budgets (specification, section 6).
     - Partition bench run ``case=beam_single_reset`` (each reset alone, in
       mid-traffic).
   * - 18
     - run had no stated outcome when a guard came in the edge at which
       run falls, or when no uplink followed a guard.
     - medium
     - The guard wins over the fall. When no uplink slot is captured after
       a guard, a time-out takes run low at edge g+512 after the last
       captured ctl_guard, and a ramp still running holds until run next
       rises (specification, section 5.4).
     - Bench runs ``test=conflict`` (guards 8 apart) and
       ``test=run_timeout``.
   * - 19
     - The last slot that a partition steps after the uplink, read from the
       load timeline, is u+7 rather than the stated u+4.
     - low
     - The finding holds. The run ``test=ramp_stop`` showed the RTL
       stepping through u+7 and once more on the held sample when run
       rises, which the load timeline needs (out_valid is registered low
       at u+7). The specification now states that timing (section 5.4);
       the RTL is unchanged.
     - Bench runs ``test=ramp_stop`` and ``test=run_timeout``.
   * - 20
     - The AXI4-Lite outcomes of a reset or a bank swap in the cycles after
       a handshake depend on a "performed" cycle that was not stated.
     - medium
     - The interface specification gives the edges at which an access is
       accepted, performed and answered, and what each reset clears
       (interface, sections 3.1, 3.2 and 5). The RTL already behaved so.
       Separately, every AXI4-Lite output now leaves from a register of the
       port and is gated only by the port's own reset synchronizers, with
       the same cycles at the pins.
     - Bench runs ``test=axil_pipeline``, ``test=reset_design`` and
       ``test=conflict``.
   * - 21
     - sysref, budgeted against the mean clk_fast arrival (about 580 ps),
       reaches a flop on the root clock (about 100 ps) with an estimated
       -55 ps of setup after the clock tree.
     - medium
     - No change to the RTL. The budget counts from the mean clk_fast
       arrival at the registers, as for every other input, and the
       interface specification (section 6) now states it that way, with
       the sampling register on the root branch. Sign-off times the path
       at that register with its own clock arrival, which is earlier than
       the mean, so the estimated miss is covered by the timing itself.
     - Sign-off of the routed top (run top-s2): +190.5 ps setup at SS and
       +28.7 ps hold at FF from sysref.
   * - 22
     - The settling claim gave no signal or tolerance and misstated the
       target level; on noise-like signals the gain moves about 1 dB
       between symbols.
     - medium
     - Test signal, tolerance and level now stated (section 4.3). No
       further change: the requirement is settling within the cyclic
       prefix, which is met. The movement between symbols is a property of
       a first-order loop on noise-like signals, and a longer loop filter
       would slow the settling.
     - Model tests and case ``ramp256_agc`` of the combined model-case
       bench run.
   * - 23
     - cfg_agc_shift values 0, 1, 6 and 7 do not settle in 180 slots.
     - low
     - The claim is limited to 2 to 5 (section 4.3).
     - Model tests at shift 4.
   * - 24
     - Reading CONTROL.SWAP as 1 while pending lets a read-modify-write
       request a second swap.
     - low
     - CONTROL.SWAP reads 0, and a pending request shows in
       STATUS.SWAP_PENDING (interface, section 4).
     - Bench run ``test=host``, extended to read CONTROL.SWAP as 0 while a
       swap is pending.
   * - 25
     - The reset release was said not to depend on when rst_n rose,
       though it moves by whole sysref periods.
     - low
     - Corrected (section 6): the release moves, its phase does not.
     - Bench run ``test=divider``.
   * - 26
     - A W1C write meeting a hardware set, ctl_frame alone and a strobe
       exactly 8 cycles after the last had no or conflicting outcomes.
     - low
     - The hardware set wins, ctl_frame alone is ignored, and a strobe 8
       or more cycles after the last loads (interface, section 5;
       specification, section 7.1).
     - Bench run ``test=conflict`` (guards exactly 8 apart).
