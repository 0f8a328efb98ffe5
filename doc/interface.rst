==========================================
Lifetime Fitter Interface
==========================================

1 Overview
==========

The fitter receives photon histograms on an AXI4-Stream slave, fits each one
and returns the fitted parameters on an AXI4-Stream master. An AXI4-Lite slave
loads the instrument response, the seeds and the fit limits, and reads status
and counters. A BIST port reaches every SRAM, and scan ports serve
manufacturing test. Everything that verification needs to know at the ports
and registers is given here. The arithmetic of the fit is given in the
Lifetime Fitter Specification, section 4.

All ports belong to clk except the AXI4-Lite ports, which belong to axil_clk.
Widths that depend on the LANES parameter are given for LANES = 4.

2 Ports
=======

The top-level ports are listed below.

=================  =====  =========  ==========  ============================================
Port               Dir    Width      Clock       Function
=================  =====  =========  ==========  ============================================
clk                in     1          (clock)     core clock, 155 MHz
axil_clk           in     1          (clock)     AXI4-Lite clock, clk divided by two, rising
                                                 edges aligned with clk
rst_n              in     1          clk         core reset, active low, synchronous
axil_rst_n         in     1          axil_clk    AXI4-Lite reset, active low, synchronous
hist_tdata         in     32         clk         two histogram bins
hist_tvalid        in     1          clk         beat valid
hist_tlast         in     1          clk         last beat of a pixel
hist_tready        out    1          clk         beat accepted
res_tdata          out    64         clk         result beat
res_tvalid         out    1          clk         result beat valid
res_tlast          out    1          clk         second beat of a result
res_tready         in     1          clk         assembler ready
s_axil_*           both   AXI4-Lite  axil_clk    12-bit address, 32-bit data
bist_en            in     1          clk         BIST mode request
bist_sel           in     5          clk         SRAM select
bist_addr          in     8          clk         SRAM word address
bist_wdata         in     64         clk         write data
bist_men           in     1          clk         access request
bist_wen           in     1          clk         write
bist_ren           in     1          clk         read
bist_rdata         out    64         clk         read data
scan_en            in     1          clk         scan shift enable
test_mode          in     1          clk         test mode (clock gates open)
scan_in            in     4*LANES+5  clk         scan chain inputs
scan_out           out    4*LANES+5  clk         scan chain outputs
=================  =====  =========  ==========  ============================================

In functional operation scan_en and test_mode are held at 0. Chains 0 to
4*LANES-1 run through the lanes (four per lane, lane 0 first), the next four
are the top's core chains, and the last chain holds the registers of the
AXI4-Lite domain. In shift mode both clock ports carry the test clock.

3 Histogram Input
=================

3.1 Beats and Pixels
--------------------

A pixel is a 256-bin histogram of 16-bit counts sent in 128 beats. Beat k of a
pixel carries bin 2k in hist_tdata[15:0] and bin 2k+1 in hist_tdata[31:16]. The
beat with hist_tlast high ends the pixel. A beat is transferred in a cycle in
which hist_tvalid and hist_tready are both high, and the fitter accepts at most
one beat every two cycles.

A pixel ends at the beat with hist_tlast or at its 128th beat, whichever comes
first. That beat is the pixel's last beat, and its transfer cycle is the
pixel's time stamp. The two framing errors are handled as follows.

* hist_tlast before the 128th beat: the missing bins are zero, and the pixel
  is fitted with its framing flag set.
* no hist_tlast on the 128th beat: the pixel ends there and is fitted with its
  framing flag set. The following beats are accepted and dropped up to and
  including the next beat with hist_tlast.

Every pixel that is ended in either way counts in FRAMING.

3.2 Flow Control
----------------

hist_tready is held low in each of these cases.

* rst_n is asserted.
* bist_en is high (from the clk edge at which it is first sampled high), or
  BIST mode is still active. A pixel whose first beat is taken at that edge
  still loads to its end (section 6).
* STATUS.RELOAD is set (the response must be loaded first).
* A result is overdue, in the cycles given in section 4.3.
* The missing bins of a short pixel are being written as zeros (up to 254
  cycles).
* The beat is a pixel's first beat, and no lane has both a free histogram slot
  and a phase that can start a fit within 1,400 cycles, or fewer than three
  cycles have passed since the previous pixel's last beat.
* The beat is a pixel's last beat and the pixel cannot yet be given a fit
  start within 1,400 cycles, or fewer than 256 cycles have passed since the
  previous pixel's last beat.

Besides these cases, hist_tready is low only in the first cycle in which a
beat is offered and in the cycle after each transfer.

A pixel's first beats can therefore be accepted while its last beat waits. The
sustained rate is one pixel per 8,400/LANES cycles (2,100 cycles at four
lanes) when the assembler keeps res_tready high.

4 Result Output
===============

4.1 Result Format
-----------------

Each result is two beats of 64 bits. The first beat has res_tlast low and the
second has res_tlast high. The fields are given in the table below. The
parameter formats are those of the specification, section 4.1.

======  =======  ==================  ====================================================
Beat    Bits     Field               Meaning
======  =======  ==================  ====================================================
0       21:0     A1                  amplitude of component 1, unsigned, 1/16 count
0       37:22    D1                  decay factor of component 1, unsigned, 2^-16
0       59:38    A2                  amplitude of component 2, unsigned, 1/16 count
0       63:60    ACCEPTED            accepted trials, 1 to 12
1       15:0     D2                  decay factor of component 2, unsigned, 2^-16
1       35:16    B                   offset, unsigned, 1/16 count
1       55:36    CHI2                Neyman chi-square, unsigned, 1/16, saturated at
                                     2^20-1
1       59:56    RETRIES             rejected trials, 0 to 11; ACCEPTED + RETRIES = 12
1       60       LATE                the result left after its release cycle
1       61       FRAMING             the pixel had a framing error
1       62       CLAMP (respin)      the final D1 or D2 equals D_MIN or D_MAX, reserved
                                     and read as 0 in the base
1       63       (reserved)          reads as 0
======  =======  ==================  ====================================================

The parameters are those of the last accepted trial. CHI2 is that trial's
chi-square in FP32, multiplied by 16 and truncated to an integer.

The metal-only respin differs from the base in two ways that are seen here.
Bit 62 of the second beat carries the clamp flag that CLAMPED counts, so it is
set exactly for the results that CLAMPED counts. The Neyman weight floor is two
counts in the respin and one in the base, so a bin of 0 or 1 counts is weighted
as 2 counts (the Lifetime Fitter Specification, sections 4.3 and 10), and the
parameters and CHI2 of a pixel with such bins differ between the two.

4.2 Release Timing
------------------

Results leave in the order in which their pixels' last beats were accepted.
The first beat of a result is transferred exactly 18,500 cycles after the
pixel's time stamp, provided res_tready is high in that cycle and the port
holds no earlier result. res_tvalid is low before that cycle. The second beat
follows in the next cycle in which res_tready is high. Two results are at
least 256 cycles apart.

4.3 Late Results
----------------

A result whose first beat has not left by the end of its release cycle is
overdue. It is sent as soon as the port is free, stays on the port with
res_tvalid high and leaves at the first cycle in which res_tready is high,
with LATE set, and LATE counts it. hist_tready is held low from the third
cycle after an overdue result's release cycle until its first beat has left. A
fit never stops, so a fit that finishes while the release entry of its phase
is still occupied keeps its result in the sequencer, and its phase takes no
new pixel until the entry is free. No result is lost or reordered.

5 AXI4-Lite Registers
=====================

5.1 Access Rules
----------------

The slave handles one access at a time. An access is taken only after the
answer to the previous one has been taken. A write is taken when both
s_axil_awvalid and s_axil_wvalid are high, and s_axil_awready and
s_axil_wready rise together. A read is taken when s_axil_arvalid is high. If a
read and a write arrive in the same cycle with no access outstanding, the write
is done first. Each access is answered within 16 axil_clk cycles. Addresses are
byte addresses of 32-bit words, and s_axil_awaddr[1:0] and s_axil_araddr[1:0]
are ignored.

A write is refused with SLVERR, and changes nothing, in each of these cases.

* The address is unmapped or read-only.
* s_axil_wstrb is not 4'b1111.
* The register is a configuration register or the response window, and the
  fitter is busy or BIST mode is requested or active.

A read of an unmapped address returns 0 with SLVERR. Every other read returns
OKAY, at any time. A refused write counts in REFUSED.

The fitter is busy from the first accepted beat of a pixel until that pixel's
result has left, that is while any pixel is loading, waiting, in fit, held or
awaiting release. Beats dropped after a long pixel's end belong to no pixel
and do not make the fitter busy. A write arrives at the clk edge at which it
is taken. BUSY rises two cycles after a pixel's first beat and falls within
two cycles after the second beat of the last result, so the order of a write
and either beat that arrive within two cycles of each other is free.

5.2 Register Map
----------------

The registers are listed below. Fields not shown read as 0. Configuration
registers keep their value over axil_rst_n and return to their reset value on
rst_n. Counters are 32 bits, wrap around, and are cleared by rst_n. A read
returns the value that a register holds just after the edge at which the read
is taken, and a counter counts each event at the next clk edge (a refused
write at the edge after it is taken).

=======  ===========  ====  ===========  =====================================================
Offset   Name         Type  Reset        Content
=======  ===========  ====  ===========  =====================================================
0x000    ID           RO    0x4C460001   block identifier and version
0x004    LANES        RO    LANES        number of lanes
0x008    STATUS       RO    0x00000004   [0] BUSY, [1] BIST (BIST mode active), [2] RELOAD
                                         (the response must be loaded), [3] OVERDUE (a
                                         result is overdue)
0x010    PIXELS       RO    0            pixels whose last beat was accepted
0x014    RESULTS      RO    0            results whose first beat was sent
0x018    LATE         RO    0            results sent late
0x01C    FRAMING      RO    0            pixels with a framing error
0x020    CLAMPED      RO    0            results sent whose final D1 or D2 equals D_MIN or
                                         D_MAX
0x024    REFUSED      RO    0            writes answered with SLVERR
0x040    SEED_A1      RW    0x003E80     [21:0] first-trial A1
0x044    SEED_D1      RW    0xE7A2       [15:0] first-trial D1
0x048    SEED_A2      RW    0x003E80     [21:0] first-trial A2
0x04C    SEED_D2      RW    0xF9AE       [15:0] first-trial D2
0x050    SEED_B       RW    0x00000      [19:0] first-trial B
0x054    A_MAX        RW    0x3FFFFF     [21:0] upper clamp of A1 and A2 (the lower is 0)
0x058    B_MAX        RW    0xFFFFF      [19:0] upper clamp of B (the lower is 0)
0x05C    D_MIN        RW    0x1000       [15:0] lower clamp of D1 and D2
0x060    D_MAX        RW    0xFF00       [15:0] upper clamp of D1 and D2
0x064    DAMPING      RW    0x331E6276   [6:0] L_INIT, [14:8] L_MIN, [22:16] L_MAX (all
                                         signed), [27:24] L_UP, [31:28] L_DOWN (unsigned)
0x068    DAMP_FLOOR   RW    0x35800000   FP32 floor of the damped diagonal
0x400    RESPONSE     WO    (none)       window of 256 words, bin n at 0x400 + 4n, [15:0]
                                         response value, upper bits ignored
=======  ===========  ====  ===========  =====================================================

The reset value of DAMPING gives L_INIT = -10, L_MIN = -30, L_MAX = 30,
L_UP = 3 and L_DOWN = 3 (damping factor 2^-10, raised eightfold on a rejected
trial and lowered eightfold on an accepted one, between 2^-30 and 2^30). Reads
of the response window return 0 with OKAY. The clamps must satisfy
D_MIN <= D_MAX and L_MIN <= L_INIT <= L_MAX, and software must keep them so.

5.3 Response Load
-----------------

A response write goes to the response SRAM of every lane. STATUS.RELOAD is set
by rst_n and when BIST mode ends. It clears when words 0 to 255 of the window
have been written in ascending order with no other response write between
them. A refused write does not break a load. A write to word 0 always starts a
new load. The end of BIST mode and rst_n break a load in progress.

6 BIST Port
===========

BIST mode gives the BIST port access to every SRAM. It is entered while
bist_en is high and the fitter is idle. hist_tready is low from the clk edge
at which bist_en is first sampled high, so no beat is taken at a later edge
while bist_en stays high. The exception is a pixel whose first beat is taken
at that same edge. It loads to its end, its later beats being taken as usual,
and BIST mode is entered once the fitter is idle. STATUS.BIST rises once the
SRAMs have been switched to their BIST port. An access is a cycle with
bist_men high and exactly one of bist_wen and bist_ren high. Accesses are
ignored while bist_en or STATUS.BIST is low.

bist_sel selects SRAM (bist_sel mod 6) of lane (bist_sel / 6). In each lane, 0
to 2 are the histogram slots, 3 is the response and 4 and 5 are the curve
buffers. The 256x16 SRAMs take bist_wdata[15:0] and return their word in
bist_rdata[15:0] with the upper bits zero. A select beyond the last lane
writes nothing and reads 0. Read data appears on bist_rdata six cycles after
the read's request cycle and holds until the next read's data appears, in and
out of BIST mode.

bist_en must not rise while a pixel whose first beat was taken at an earlier
edge is loading. If it does, hist_tready stays low, the loading pixel cannot
end and BIST mode is not entered while bist_en stays high. Once bist_en falls,
the pixel's remaining beats are taken. Pixels already in fit complete normally
while bist_en is high.

BIST mode ends when bist_en is low. STATUS.BIST then falls, STATUS.RELOAD is
set, and the fitter takes pixels again once the response has been reloaded.

7 Resets
========

7.1 Core Reset
--------------

rst_n clears the whole core domain: the lanes, ingest, sequencer, solver,
result output, configuration registers and counters, and ends BIST mode.
Pixels in fit are lost. STATUS.RELOAD is set. rst_n must be held low for at
least 8 clk cycles.

hist_tready is low in every cycle in which rst_n is low, so no beat is taken
at an edge at which rst_n is low. From the first clk edge at which rst_n is
low, res_tvalid is low until rst_n is released, and bist_rdata is 0 until the
next read's data appears. rst_n cuts a result whose second beat has not left
by that edge. Its first beat may have left without res_tlast, and the
assembler must drop such a beat.

The AXI4-Lite side sees a registered copy of rst_n. While that copy is
asserted, s_axil_awready, s_axil_wready and s_axil_arready are low, and an
access already taken is answered with SLVERR (and rdata 0) without being done.
A write answered OKAY within four clk cycles before rst_n falls may be lost
with the reset.

7.2 AXI4-Lite Reset
-------------------

axil_rst_n clears the AXI4-Lite interface only. It must be held low for at
least 4 axil_clk cycles. While it is low, s_axil_awready, s_axil_wready,
s_axil_arready, s_axil_bvalid and s_axil_rvalid are low. The core domain sees a
copy of the request, which axil_rst_n clears. An access that reached the core
domain before axil_rst_n was asserted is completed there (a write takes
effect), and its response is discarded. Configuration registers keep their
values.

7.3 After a Reset
-----------------

An AXI4-Lite access presented in the first cycle after axil_rst_n ends is
taken at the end of the second axil_clk cycle and answered normally. A
histogram beat presented in the first cycle after rst_n ends is held until
STATUS.RELOAD clears.

8 Lane Interface
================

fitter_lane is hardened once and placed LANES times. Its ports are listed
below. Every input is registered on entry and every output leaves a register,
and the top registers its side of each port too. The clock, scan and test
ports have no register on either side, and rst_n goes from the block's port
into the lane's reset loads and SRAM masks without one. Slot offsets count
from the cycle in which the lane's input register holds cmd_start.

===============  =====  =====  ====  =================================================
Port             Dir    Width  Edge  Function
===============  =====  =====  ====  =================================================
clk, rst_n       in     1      east  clock and core reset
scan_en          in     1      east  scan shift enable
test_mode        in     1      east  test mode
scan_in          in     4      east  scan chain inputs
scan_out         out    4      east  scan chain outputs
hist_wr_valid    in     1      west  histogram bin write
hist_wr_slot     in     2      west  histogram slot, 0 to 2
hist_wr_addr     in     8      west  bin number
hist_wr_data     in     16     west  bin count
cmd_start        in     1      east  slot start
cmd_gen_phase    in     1      east  phase that generates in this slot
cmd_gen_en       in     1      east  generator pass in this slot
cmd_acc_en       in     1      east  accumulator pass in this slot (other phase)
cmd_acc_slot     in     2      east  histogram slot of the accumulator pass
par_valid        in     1      east  trial parameter word
par_phase        in     1      east  phase of the parameter words
par_data         in     22     east  D1, D2, A1, A2, B, one a cycle
sum_valid        out    1      east  sum word
sum_data         out    64     east  CHI2, 15 matrix sums, 5 gradient sums
resp_wr_valid    in     1      east  response bin write
resp_wr_addr     in     8      east  bin number
resp_wr_data     in     16     east  response value
bist_en          in     1      east  BIST mode
bist_sel         in     3      east  SRAM in the lane, 0 to 5
bist_men         in     1      east  BIST access
bist_wen         in     1      east  BIST write
bist_ren         in     1      east  BIST read
bist_addr        in     8      east  BIST address
bist_wdata       in     64     east  BIST write data
bist_rdata       out    64     east  BIST read data
===============  =====  =====  ====  =================================================

The top drives cmd_start every 700 cycles, whether or not a pass runs. The
accumulator pass starts at offset 0 and sends its 21 sum words on consecutive
cycles from a fixed offset of at most 545. The generator pass starts at offset
170 with the D1 and D2 of cmd_gen_phase and writes its last bin by offset 699.
The five parameter words of a phase arrive between the end of that phase's
accumulator pass and offset 160 of the slot in which it next generates. The
parameter words are right-aligned in par_data, and the sum words are sign
extended to 64 bits.
