.. ===========================================================================
.. interface.rst -- ports, registers and access rules
.. ===========================================================================

=============================================
Harmotome-ULBF interface specification
=============================================

1 Top ports
===========

The top's ports are listed by interface in the following table. All inputs
are captured by a register at the port. All outputs leave from a register,
and the valid, ready and beam stream outputs then pass one AND gate with
their domain's reset level.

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

3 AXI4-Lite port
================

The port takes one write and one read at a time. A write needs both its
address and its data: ``awready`` and ``wready`` rise together for one cycle
when both ``awvalid`` and ``wvalid`` are high and no write response is
outstanding. ``bvalid`` follows two cycles later at the earliest. A read is
taken when ``arvalid`` is high and no read response is outstanding, and
``rvalid`` follows two cycles later at the earliest. ``bresp`` and ``rresp``
are OKAY (0), SLVERR (2) or DECERR (3), as the register and memory map
state.

While either reset is asserted ``awready``, ``wready`` and ``arready`` are
low. ``s_axil_aresetn`` clears the whole port, ``bvalid`` and ``rvalid``
included. ``rst_n`` alone does not clear an accepted access: a response
already offered stays offered until its handshake, and an access accepted
but not yet performed when ``rst_n`` is asserted is answered with SLVERR
(and read data 0) once the port leaves reset.

4 Register and memory map
=========================

Addresses are byte addresses. Registers are 32 bits wide at 4-byte aligned
addresses. The map is given in the following table.

=============================  ===============  =======  =================================================================================================================
Address                        Name             Type     Content
=============================  ===============  =======  =================================================================================================================
0x0000                         ID               RO       0x554C4246
0x0004                         CONTROL          RW       [0] SWAP request (reads 1 while pending), [7:4] GUARD_LOG2
0x0008                         STATUS           RO, W1C  [0] ACTIVE_BANK, [1] SWAP_PENDING, [2] SYSREF_ERR (W1C), [3] GUARD_OVERRUN (W1C), [11:8] OVERFLOW of beams 3 to 0
0x000C                         AGC_CONFIG       RW       [7:0] TARGET, [10:8] SHIFT
0x0010                         SYMBOL           RO       [7:0] symbol index
0x0020 + 4b                    AGC_GAIN(b)      RO       [15:0] stat_agc_gain of beam b (b = 0 to 3)
0x0040                         WDATA_LOW        RW       low half of the next 64-bit SRAM write
0x1000 + 8e                    SCHEDULE(e)      RW       entry e (0 to 255): low half at +0, high half at +4
0x8000 + 0x4000c + 0x40v + 8w  CODEBOOK(c,v,w)  RW       bank c, vector v, word w (0 to 4): low half at +0, high half at +4
=============================  ===============  =======  =================================================================================================================

Reset values: CONTROL.GUARD_LOG2 = 4, AGC_CONFIG.TARGET = 192,
AGC_CONFIG.SHIFT = 4, ACTIVE_BANK = 0, all flags 0. Unlisted register
addresses and addresses that are not 4-byte aligned read 0 and answer
DECERR, with no effect. Writes to RO fields are ignored, and reserved bits
read 0.

CONTROL.SWAP reads 1 while a request is pending. Software writes bit 0 as
1 only to request a swap: a read-modify-write that copies a pending bit
after the swap has taken effect requests a second one.

An SRAM word is 64 bits and is written as two 32-bit writes. A write to the
low half (+0) stores the data in WDATA_LOW. A write to the high half (+4)
writes {data, WDATA_LOW} to the SRAM. A read of either half reads the SRAM
and returns that half. Codebook word addresses with w from 5 to 7 answer
DECERR.

5 Requests that meet
====================

The cases in which requests meet on one address or resource are listed in
the following table with their outcome.

====================================================  ==================================================================================
Case                                                  Outcome
====================================================  ==================================================================================
Host write to the active codebook bank                The high-half write is not performed and is answered SLVERR. A low-half write
                                                      only fills WDATA_LOW and is answered OKAY. The bank that is active in the cycle
                                                      of the SRAM write decides.
Host read of the active codebook bank                 Answered SLVERR with data 0.
Bank swap request against a guard strobe              The swap takes effect at the first ctl_guard captured after the CONTROL write;
                                                      that strobe's load reads the new active bank. A write completing in the same
                                                      clk_half cycle as the capture counts as before it.
Host access to the schedule SRAM while the            The sequencer has priority. The host access waits until the SRAM is free, so
sequencer reads it                                    a host write to the entry being fetched lands after the fetch.
AXI write and read to one address in one cycle        The write is performed first; the read returns the written data.
Load into a full stage buffer                         Dropped; the partition's sticky overflow flag is set (STATUS.OVERFLOW).
Back-to-back guard strobes                            Each strobe 8 or more clk_smp cycles after the previous one loads a vector;
                                                      the ramps run in order, each starting after the previous ends. A strobe
                                                      closer than 8 cycles loads nothing and sets STATUS.GUARD_OVERRUN, but its
                                                      ramp request still counts.
Strobes in one cycle                                  ctl_symbol (with ctl_frame) updates the index first; a ctl_guard of the same
                                                      cycle fetches entry (new index + 1). ctl_uplink and the markers act alone.
Host write of CONTROL or AGC_CONFIG while a           The register is written; the partitions see the new value when run is next
partition runs                                        low.
W1C write to STATUS in the cycle in which the         The hardware set wins and the flag stays set.
hardware sets that flag
====================================================  ==================================================================================

6 Sysref timing
===============

``sysref`` is sampled by the root clk_fast. Like the other inputs it is
budgeted against the mean clk_fast arrival at the top's registers: it may
change from 0 ps to 350 ps after that arrival, and it must be high for at
least one clk_fast cycle. Its period must be a multiple of 4
clk_fast cycles. The first rising edge after ``rst_n`` is released sets the
divider phase (specification, section 5.3).
