.. ===========================================================================
.. interface.rst -- ports, registers and access rules
.. ===========================================================================

=============================================
Harmotome-ULBF interface specification
=============================================

1 Top ports
===========

The top's ports are listed by interface in the following table. All inputs
are captured by a register at the port. All outputs leave from a register.
The beam stream outputs then pass one AND gate with the clk_smp domain's
registered reset level, and the AXI4-Lite valid and ready outputs one AND
gate with the levels of the port's own reset synchronizers (section 3.2).

================  ======  ======  =========  ================================================================
Port              Dir     Width   Clock      Meaning
================  ======  ======  =========  ================================================================
ant_tvalid        in      1       clk_smp    slot holds antenna samples
ant_tdata         in      384     clk_smp    antenna n at [24n+23:24n], Q above I, 12-bit two's complement
beam_tvalid       out     1       clk_smp    slot holds uplink beam samples
beam_tuser        out     1       clk_smp    first sample of a symbol
beam_tdata        out     128     clk_smp    beam b at [32b+31:32b], Q above I, 16-bit; zero when not valid
ctl_symbol        in      1       clk_smp    first slot of each symbol
ctl_frame         in      1       clk_smp    with ctl_symbol: the symbol is entry 0 of the schedule
ctl_guard         in      1       clk_smp    strobe 8 cycles ahead of the first guard-window slot
ctl_uplink        in      1       clk_smp    level, high with the uplink slots
s_axil_aresetn    in      1       async      AXI4-Lite port reset, active low
s_axil_aw*        in/out  -       clk_half   write address channel (awvalid, awready, awaddr[15:0], awprot[2:0])
s_axil_w*         in/out  -       clk_half   write data channel (wvalid, wready, wdata[31:0], wstrb[3:0])
s_axil_b*         in/out  -       clk_half   write response channel (bvalid, bready, bresp[1:0])
s_axil_ar*        in/out  -       clk_half   read address channel (arvalid, arready, araddr[15:0], arprot[2:0])
s_axil_r*         in/out  -       clk_half   read data channel (rvalid, rready, rdata[31:0], rresp[1:0])
clk_fast          in      1                  1,228.8 MHz root clock
sysref            in      1       clk_fast   phase reference, rising edge sampled by clk_fast
scan_clk          in      1                  scan shift clock
rst_n             in      1       async      design reset, active low
test_mode         in      1       static     1 in shift mode
scan_en           in      1       scan_clk   scan enable
scan_in           in      20      scan_clk   chain inputs (16 through the partitions, 4 of the top)
scan_out          out     20      scan_clk   chain outputs
================  ======  ======  =========  ================================================================

``awprot``, ``arprot`` and ``wstrb`` are accepted and ignored: every write
writes all 32 bits.

Ports on a divided clock are timed against that clock at the boundary. The
input and output budgets are the specification's: antenna inputs 1,300 ps,
strobes 1,140 ps, beam outputs 1,630 ps, AXI4-Lite 730 ps in and out.

2 Partition ports
=================

The partition's ports all lie on one long edge. They are listed in the
following table.

================  ======  ======  =========  ================================================================
Port              Dir     Width   Clock      Meaning
================  ======  ======  =========  ================================================================
clk_fast          in      1                  1,228.8 MHz clock from the top
clk_half          in      1                  614.4 MHz clock from the top
clk_smp           in      1                  307.2 MHz clock from the top
rst_fast_n        in      1       clk_fast   synchronous reset, active low
rst_half_n        in      1       clk_half   synchronous reset, active low
rst_smp_n         in      1       clk_smp    synchronous reset, active low
run               in      1       clk_smp    partition clocks on
smp_valid         in      1       clk_smp    marker (specification, section 2.2)
smp_first         in      1       clk_smp    marker
smp_guard         in      1       clk_smp    marker
smp_uplink        in      1       clk_smp    marker
smp_data          in      384     clk_smp    antenna samples, as ant_tdata
wt_valid          in      1       clk_half   weight bus word valid
wt_word           in      3       clk_half   word index 0 to 4
wt_data           in      64      clk_half   vector bits [64w+63:64w]
wt_preset         in      8       clk_half   gain preset, taken with word 4
cfg_guard_log2    in      4       clk_half   guard length, clamped to 4 to 8; static while run is high
cfg_agc_target    in      8       clk_half   detector target L; static while run is high
cfg_agc_shift     in      3       clk_half   integrator shift k; static while run is high
stat_agc_gain     out     16      clk_half   {4'b0, G}
stat_overflow     out     1       clk_half   sticky: a load was dropped
out_valid         out     1       clk_smp    beam sample valid
out_first         out     1       clk_smp    first sample of a symbol
out_data          out     32      clk_smp    beam sample, Q above I; zero when not valid
test_mode         in      1       static     clock gate test enable
scan_en           in      1       scan_clk   scan enable
scan_in           in      4       scan_clk   chain inputs
scan_out          out     4       scan_clk   chain outputs
================  ======  ======  =========  ================================================================

If ``cfg_agc_target`` or ``cfg_agc_shift`` changes while ``run`` is low with
an active slot's AGC update in flight, the setting that update uses is
free.

3 AXI4-Lite port
================

3.1 Access pipeline
-------------------

The port takes one write and one read at a time, each through the steps
below. Edges are clk_half rising edges, and a handshake takes place at an
edge at which both valid and ready are high. Every response is OKAY (0),
SLVERR (2) or DECERR (3), as the register and memory map states.

1. Ready. At an edge at which the request's valids are high, the port is
   out of reset (section 3.2), no access of the same kind is pending and no
   response of the same kind is offered, the port raises its readies for the
   following cycle. For a write, ``awvalid`` and ``wvalid`` must both be
   high, and ``awready`` and ``wready`` rise together. For a read,
   ``arvalid`` raises ``arready``. A ready stays high for one cycle only.
2. Accept. The handshake edge A accepts the access and captures its address
   and data. The address and data of a write are accepted at the same edge.
3. Perform. The access starts at the first edge from A+1 on at which the
   design is out of reset, the access, if its address is a schedule
   address, does not meet the sequencer's read of the schedule SRAM
   (section 5), and, for a read, no write is pending. A
   write takes effect at that edge, which is its performing edge P. A read
   of a register, or a read that is answered with an error, takes its data
   at that edge, which is its P. A read of an SRAM word reads the macro at
   that edge and takes the data at the next edge, which is its P. If the
   design enters reset between the two, the read is not performed.
4. Answer. ``bvalid``, or ``rvalid``, is high from the cycle after P, with
   ``bresp``, or ``rresp`` and ``rdata``. It stays high up to and including
   the first edge at which ``bready``, or ``rready``, is high.

The earliest timings are given in the following table, for a request whose
valids are first seen at edge n and a host that holds ``bready`` and
``rready`` high.

==================================  ========  ==============  =========
Step                                Write     Register read   SRAM read
==================================  ========  ==============  =========
Readies high (cycle after edge)     n         n               n
Accept (A)                          n+1       n+1             n+1
Perform (P)                         n+2       n+2             n+3
Response handshake                  n+3       n+3             n+4
Next accept of the same kind        n+5       n+5             n+6
==================================  ========  ==============  =========

A write and a read accepted at the same edge are performed in that order,
so the read starts at A+2 at the earliest.

3.2 Reset of the port
---------------------

``rst_n`` and ``s_axil_aresetn`` are asserted asynchronously. The port has
its own two-stage synchronizer of each on clk_half, next to its pins, and
only these gate its outputs. The readies are high only when the synchronized
level of ``s_axil_aresetn`` is high, and the synchronized level of ``rst_n``
and the design's clk_half domain were both out of reset at the previous
edge. The readies therefore fall at once with ``s_axil_aresetn``, and with
``rst_n`` at edge F, the first clk_half edge after ``rst_n`` falls (or the
second, when it falls within the setup window of the first). The host and
the accept logic see the same ready, so a handshake at F is an accepted
access. The performing logic takes ``rst_n`` at F as well, or one edge apart
from it when ``rst_n`` falls within a setup window, and every access still
has one of the outcomes below. The valids are high only when the
synchronized level of ``s_axil_aresetn`` is high. A response offered before
``rst_n`` stays offered until its handshake, which the host may complete
while ``rst_n`` is low.

The design's clk_half domain reset is the one that the release sequence
drives (specification, section 6). It is asserted within three clk_fast
cycles of ``rst_n`` and released at an edge E, the 8th clk_smp edge after
alignment, which always comes after the port's own synchronizer of
``rst_n`` has released. The outcome of each reset is given in the following
table.

===================================  ===============================================  ===============================================
Item                                 ``rst_n`` alone                                  ``s_axil_aresetn`` alone
===================================  ===============================================  ===============================================
Readies                              low from F, high again from the cycle after      low at once, high again from the cycle after
                                     E+1 at the earliest                              k+2 at the earliest
``bvalid``, ``rvalid``               kept until the response handshake                low at once, cleared at the next edge
``bresp``, ``rresp``, ``rdata``      kept                                             cleared to 0 at the next edge
Accepted access not yet performed    not performed, answered SLVERR (``rdata`` 0)     dropped and never answered, except that a
                                     from the cycle after E+1, except that an         write whose P is the first edge after the
                                     access whose P is F is still performed there     assertion is still performed there
CONTROL, AGC_CONFIG, WDATA_LOW       reset values (section 4)                         kept
STATUS, SYMBOL, AGC_GAIN             0 in every field                                 kept
Schedule and codebook SRAMs          kept                                             kept
===================================  ===============================================  ===============================================

Here k is the first edge that sees ``s_axil_aresetn`` high again. A
synchronizer releases at the second edge at which its reset is seen high
(k+1), or one edge later when the release falls close to an edge. A first
access after ``s_axil_aresetn`` alone is therefore accepted at k+3 at the
earliest, and one after ``rst_n`` at E+2. An aborted access holds the
readies of its kind low until its response handshake.

With both resets asserted the union of both columns applies, so an accepted
access is not answered, and only a write whose P is the first edge after
the assertion is still performed. Once both are low, the divider is
cleared and clk_half stops 12 clk_fast cycles after the top's clk_half and
clk_smp gating registers hold the reset, at most 17 cycles after both
resets fall (specification, section 5.2). The port's registers are cleared
at the clk_half edges that pass before the divider stops.

4 Register and memory map
=========================

Addresses are byte addresses. Registers are 32 bits wide at 4-byte aligned
addresses. The map is given in the following table.

================================  ===============  =======  =================================================================================================================
Address                           Name             Type     Content
================================  ===============  =======  =================================================================================================================
0x0000                            ID               RO       0x554C4246
0x0004                            CONTROL          RW       [0] SWAP request (reads 0), [7:4] GUARD_LOG2
0x0008                            STATUS           RO, W1C  [0] ACTIVE_BANK, [1] SWAP_PENDING, [2] SYSREF_ERR (W1C), [3] GUARD_OVERRUN (W1C), [11:8] OVERFLOW of beams 3 to 0
0x000C                            AGC_CONFIG       RW       [7:0] TARGET, [10:8] SHIFT
0x0010                            SYMBOL           RO       [7:0] symbol index
0x0020 + 4*b                      AGC_GAIN(b)      RO       [15:0] stat_agc_gain of beam b (b = 0 to 3)
0x0040                            WDATA_LOW        RW       low half of the next 64-bit SRAM write
0x1000 + 8*e                      SCHEDULE(e)      RW       entry e (0 to 255): low half at +0, high half at +4
0x8000 + 0x4000*c + 0x40*v + 8*w  CODEBOOK(c,v,w)  RW       bank c, vector v, word w (0 to 4): low half at +0, high half at +4
================================  ===============  =======  =================================================================================================================

Reset values: CONTROL.GUARD_LOG2 = 4, AGC_CONFIG.TARGET = 192,
AGC_CONFIG.SHIFT = 4, WDATA_LOW = 0, ACTIVE_BANK = 0, all flags 0. Unlisted register
addresses and addresses that are not 4-byte aligned read 0 and answer
DECERR, with no effect. Writes to RO fields are ignored, and reserved bits
read 0.

Writing 1 to CONTROL.SWAP requests a bank swap. The bit reads 0, so a
read-modify-write of GUARD_LOG2 requests no swap, and a pending request
shows in STATUS.SWAP_PENDING until the swap takes effect.

An SRAM word is 64 bits and is written as two 32-bit writes. A write to the
low half (+0) stores the data in WDATA_LOW. A write to the high half (+4)
writes {data, WDATA_LOW} to the SRAM. A read of either half reads the SRAM
and returns that half. Codebook word addresses with w from 5 to 7 answer
DECERR. Decoding comes first, so these and unaligned addresses answer
DECERR in either bank.

5 Requests that meet
====================

The cases in which requests meet on one address or resource are listed in
the following table with their outcome.

====================================================  ==================================================================================
Case                                                  Outcome
====================================================  ==================================================================================
Host write to the active codebook bank                The high-half write is not performed and is answered SLVERR. A low-half write
                                                      only fills WDATA_LOW and is answered OKAY. The bank that is active in the cycle
                                                      that ends at the write's P decides.
Host read of the active codebook bank                 Answered SLVERR with data 0. The bank that is active in the cycle that ends at
                                                      the read's first edge decides.
Host access to the active codebook bank at an         Answered DECERR, since decoding comes first.
address that answers DECERR (section 4)
Bank swap request against a guard strobe              The swap takes effect at the first ctl_guard captured after the CONTROL write,
                                                      and that strobe's load reads the new active bank. The new bank is active from
                                                      the clk_half edge after the capture (h = 1, with the capture at h = 0). A write whose P is the clk_half
                                                      edge that captures the strobe counts as before it.
Host access to the schedule SRAM while the            The sequencer has priority. The host access waits until the SRAM is free, so
sequencer reads it                                    a host write to the entry being fetched lands after the fetch.
AXI write and read to one address, accepted at one    The write is performed first and the read starts one edge later, so it returns
edge                                                  the written data.
Load into a full stage buffer                         Dropped; the partition's sticky overflow flag is set (STATUS.OVERFLOW).
Back-to-back guard strobes                            Each strobe 8 or more clk_smp cycles after the previous one loads a vector;
                                                      the ramps run in order, each starting after the previous ends. A strobe
                                                      closer than 8 cycles loads nothing and sets STATUS.GUARD_OVERRUN, but its
                                                      ramp request still counts.
Strobes in one cycle                                  ctl_symbol (with ctl_frame) updates the index first; a ctl_guard of the same
                                                      cycle fetches entry (new index + 1). ctl_uplink and the markers act alone.
Host write of CONTROL or AGC_CONFIG while a           The register is written; the partitions see the new value when run is next
partition runs                                        low.
W1C write to STATUS whose P is the edge at which      The hardware set wins and the flag stays set.
the hardware sets that flag
====================================================  ==================================================================================

6 Sysref timing
===============

``sysref`` is sampled by a register on the root clk_fast, after the test
clock mux and ahead of the clock gates. Like the other inputs, its budget
counts from the mean clock arrival at the top's clk_fast registers:
``sysref`` may change from 0 ps to 350 ps after that arrival, and it must be
high for at least one clk_fast cycle. The sampling register's own clock
arrives about 55 ps before the mean at SS, and sign-off times the path at
that register with its own arrival. Its period must be a multiple of 4
clk_fast cycles. The first rising edge after ``rst_n`` is released sets the
divider phase (specification, section 5.3).
