==========================================
Lifetime Fitter Specification
==========================================

1 Design
========

The lifetime fitter is a hardened partition of a fluorescence-lifetime imaging
chip in IHP SG13G2. It receives one 256-bin photon histogram per pixel and
returns the five parameters of a two-exponential decay convolved with the
instrument response, plus an offset. The fit is Levenberg-Marquardt in
decay-factor form, with exactly 12 trials per pixel, and a result leaves
exactly 18,500 core cycles after its pixel's last input beat.

The block is built from LANES identical lanes (4 as planned, 2 to 5 allowed)
and one shared solver. Each lane holds two pixels in fit at a time, so the
block fits one pixel per 8,400/LANES cycles. At 155 MHz and four lanes this is
one pixel per 2,100 cycles, or a 256 x 256 frame per second. The histogram
front end abuts the block on the west, and the frame assembler sits east,
across the die. The ports, registers and result format are given in the
Lifetime Fitter Interface.

2 Units
=======

The block holds the units below. The generator, the accumulator and the lane
control form fitter_lane, which is hardened once and placed LANES times. The
other units form the top level, fitter.

===============  ===========  ================================================================
Unit             Level        Function
===============  ===========  ================================================================
generator        fitter_lane  recursive filtering of the response into four curves per bin,
                              two cycles per bin
accumulator      fitter_lane  model, residual, Neyman weight, chi-square and the 20
                              normal-equation sums, two cycles per bin, twelve multipliers
lane control     fitter_lane  slot commands, histogram and response write paths, trial
                              parameter registers, curve buffer choice, BIST access to the
                              lane's six SRAMs
ingest           fitter       AXI4-Stream slave, lane and slot choice, framing, time stamp
solver           fitter       FP32 cores (one at two lanes, two from three lanes on), each
                              solving one damped 5 x 5 system at a time
sequencer        fitter       slot grid of every lane, trial decisions, damping, counts, the
                              sums store and the state of every pixel in fit
result output    fitter       release entries, release timing, two-beat AXI4-Stream master
control          fitter       AXI4-Lite slave, registers, response write path
BIST access      fitter       registered BIST port, decode to the lanes, read-back mux
===============  ===========  ================================================================

3 Fit Schedule
==============

3.1 Slots and Phases
--------------------

Each lane works in slots of 700 cycles. In every slot the generator computes
one pixel's curves into one curve buffer while the accumulator reads the other
curve buffer for the other pixel. The two pixels of a lane are its phases 0
and 1, and they swap units every slot. In lane slot k the phase (k mod 2)
generates and the other phase accumulates. Phase p always writes and reads
curve buffer p.

A trial of one pixel is a generator slot followed by an accumulator slot, and a
fit is 24 slots (16,800 cycles). The accumulator starts at slot offset 0 and
the generator at offset 170. The accumulator's sums leave the lane from offset
at most 545. The chi-square goes first, then the 20 sums, one word a cycle.
The solver returns five parameter words, one a cycle, which must reach the
lane by offset 160 of the next slot, in which the same phase generates. The
solver must send its first answer word within 300 cycles of the first sum
word's arrival at the top.

The slot grid of lane l is offset by floor(700 l / LANES) cycles from that of
lane 0 (0, 233 and 466 at three lanes, 0, 175, 350 and 525 at four). The
solver therefore receives one request every 700/LANES cycles or more (350 at
two lanes, 175 at four, 140 at five). A core is busy for 243 cycles after a
request. One core therefore serves two lanes, and from three lanes on the
solver holds two cores, each of which must finish within twice the request
spacing (280 cycles at five lanes), so that a core is always free.

3.2 Fit Start and Release
-------------------------

A pixel loads into a free histogram slot of a lane. Its last beat is accepted
only when one phase of that lane will be free at the start of one of its own
generator slots within 1,400 cycles. The fit starts at that slot with the
seeds as the first trial's parameters. The result is ready about 16,700
cycles after the start, waits in its phase's release entry and leaves exactly
18,500 cycles after the last beat. The wait in the entry is therefore between
about 400 and 1,800 cycles. Each entry holds the result fields, the release
cycle and the flag that a final decay factor lies on a clamp bound.

The latency is fixed because the assembler places results by count.
Pipelining cannot recover throughput here, because each recursion in the
generator closes in its two cycles per bin and the latency is fixed.

4 Arithmetic
============

All fixed-point operations below are exact integer operations. A right shift
(>>) of a signed value is an arithmetic shift (rounding towards minus
infinity). Products are never rounded except where a shift is written. Sums
over the 256 bins are exact.

4.1 Formats
-----------

The formats of the fit are listed below. Un.f is an unsigned number of n bits
with f fraction bits, and the stated value is the integer times 2^-f.

===========================  =========  ======================================
Quantity                     Format     Note
===========================  =========  ======================================
histogram bin h              U16.0      counts
response bin r               U16.16     sum over the bins at most 1 for a
                                        useful fit
decay factors D1, D2         U16.16     clamped to [D_MIN, D_MAX]
complement E = 2^16 - D      U17.16
amplitudes A1, A2            U22.4      counts, clamped to [0, A_MAX]
offset B                     U20.4      counts, clamped to [0, B_MAX]
curve state y, w             U24.24     inside the generator
curves Y1, W1, Y2, W2        U16.16     stored in the curve buffers
weight g                     U24.24     per count
===========================  =========  ======================================

4.2 Generator
-------------

For each component (D = D1 for component 1, D = D2 for component 2) the
generator runs two recursions over the bins n = 0 to 255, starting from
y = w = 0::

    y[n] = min( ((D * y[n-1]) >> 16) + (r[n] << 8), 2^24 - 1 )
    w[n] = w[n-1] + ((E * (y[n-1] - w[n-1])) >> 16)
    Y[n] = y[n] >> 8
    W[n] = w[n] >> 8

y is the response filtered by the decay, and w equals (1 - D) times the
derivative of y by D, so that it stays within the range of y. Curve buffer
word n holds {W2, Y2, W1, Y1}, with Y1 in bits 15:0.

4.3 Accumulator
---------------

For each bin n the accumulator reads h = h[n] and the curve word, and forms
the Jacobian columns J1 = Y1, J2 = W1, J3 = Y2, J4 = W2 and J5 = 1::

    m  = ((A1 * Y1) >> 16) + ((A2 * Y2) >> 16) + B
    r  = sat24((h << 4) - m)                 -- clamp to [-2^23, 2^23 - 1]

The Neyman weight g is about 2^24 / max(h, 1). The floor is applied to the
count first, as a test of its upper bits, and the reciprocal is a table
followed by one Newton step::

    h' = 1 if h = 0, else h                  -- count floor
    k  = index of the leading one of h'      -- 0 to 15
    q  = h' << (15 - k)                      -- q[15] = 1
    i  = q[14:7]
    T  = floor((2^24 - 1) / (256 + i))       -- 256-entry table, 16 bits
    e  = (2^32 - q * T) >> 16
    g  = (T * e) >> (7 + k)

The weighted terms and the sums follow::

    wr    = (g * r) >> 16                    -- signed, 2^-12
    v[j]  = (g * J[j]) >> 16                 -- j = 1..4, 2^-24

    CHI2  = sum r * wr                       -- 2^-16
    N[jk] = sum v[j] * J[k]                  -- 1 <= j <= k <= 4, 2^-40
    N[j5] = sum v[j]                         -- j = 1..4, 2^-24
    N[55] = sum g                            -- 2^-24
    G[j]  = sum J[j] * wr                    -- j = 1..4, 2^-28
    G[5]  = sum wr                           -- 2^-12

These are 24 multiplications per bin, done by twelve multipliers over the two
cycles of each bin. The 21 results leave the lane as 64-bit two's complement
words in this order: CHI2, N11, N12, N13, N14, N15, N22, N23, N24, N25, N33,
N34, N35, N44, N45, N55, G1, G2, G3, G4, G5. The last column after each sum
above is the unit of its least significant bit (u below).

4.4 FP32 Operations
-------------------

The solver and the sequencer use IEEE 754 binary32 values with these rules.

* Every operation computes the exact result and rounds it once to a 24-bit
  significand, to nearest with ties to even.
* A rounded result below 2^-126 in magnitude becomes zero of the same sign,
  and a subnormal operand is read as zero of the same sign.
* A rounded result of 2^128 or more in magnitude becomes infinity.
* An invalid operation gives a NaN. Any NaN fails the solve that meets it, so
  its bits are not specified.

fma(a, b, c) is a * b + c with one rounding. mul(a, b) and add(a, c) round
once, like fma(a, b, -0) and fma(a, 1, c). recip(d) is 1 / d, correctly
rounded. max(a, b) is a when a >= b, otherwise b.

cvt(x, u) converts a 64-bit word x with the unit 2^-u to FP32: x is rounded to
24 significant bits and then scaled by 2^-u, which is exact for every word the
lanes produce.

4.5 Solver
----------

A solve takes the pixel's accepted sums N and G (FP32, converted with the
units of section 4.3), its accepted parameters, its damping exponent L and the
registers DAMP_FLOOR (F), A_MAX, B_MAX, D_MIN and D_MAX. The parameters are
first taken exactly into FP32: a1 = A1 2^-4, a2 = A2 2^-4, b = B 2^-4,
d1 = D1 2^-16, d2 = D2 2^-16, e1 = (2^16 - D1) 2^-16 and e2 = (2^16 - D2) 2^-16.

The columns of the amplitudes' decay factors are scaled by the amplitudes.
Each line is one rounded operation, in this order::

    M11 = N11            M12 = mul(a1, N12)          M13 = N13
    M14 = mul(a2, N14)   M15 = N15
    M22 = mul(a1, mul(a1, N22))                      M23 = mul(a1, N23)
    M24 = mul(a1, mul(a2, N24))                      M25 = mul(a1, N25)
    M33 = N33            M34 = mul(a2, N34)          M35 = N35
    M44 = mul(a2, mul(a2, N44))                      M45 = mul(a2, N45)
    M55 = N55
    R1 = G1   R2 = mul(a1, G2)   R3 = G3   R4 = mul(a2, G4)   R5 = G5

The diagonal is damped with lambda = 2^L, never below lambda times F, so that
a zero column gives a zero step::

    Mii = fma(lambda, max(Mii, F), Mii)      -- i = 1..5

The system is factored as L D L^T (Cholesky without square roots), with
Mij = Mji::

    for j = 1..5:
        t = Mjj
        for k = 1..j-1:  t = fma(-U[j][k], L[j][k], t)
        D[j] = t                             -- fails unless finite and > 0
        P[j] = recip(D[j])
        for i = j+1..5:
            t = Mij
            for k = 1..j-1:  t = fma(-U[i][k], L[j][k], t)
            U[i][j] = t
            L[i][j] = mul(t, P[j])

The substitutions follow::

    for i = 1..5:
        t = Ri
        for k = 1..i-1:  t = fma(-L[i][k], z[k], t)
        z[i] = t
    x5 = mul(z5, P5)
    for i = 4..1:
        t = mul(z[i], P[i])
        for k = i+1..5:  t = fma(-L[k][i], x[k], t)
        x[i] = t

The new parameters are::

    a1' = add(a1, x1)      d1' = fma(e1, x2, d1)
    a2' = add(a2, x3)      d2' = fma(e2, x4, d2)
    b'  = add(b, x5)

The solve fails if a pivot D[j] is not a finite value above zero, or if any of
x1 to x5 or of the new parameters is not finite. Otherwise each new parameter
is clamped (a1' and a2' to [0, A_MAX 2^-4], d1' and d2' to
[D_MIN 2^-16, D_MAX 2^-16], b' to [0, B_MAX 2^-4]) and converted back to its
integer format by rounding to nearest even (A = round(16 a'), D =
round(65536 d'), B = round(16 b')). When the solve fails, the next trial uses
the accepted parameters and is rejected whatever its chi-square.

4.6 Trial Decisions
-------------------

The first trial of a pixel uses the seed registers and L = L_INIT. After the
accumulator pass of trial t the sequencer converts its chi-square,
c = cvt(CHI2, 16), and decides.

* Trial 1 is accepted.
* A later trial is accepted when its solve did not fail and c is less than
  the accepted chi-square C.

On acceptance the trial's sums replace the accepted sums, its parameters
become the accepted parameters and C = c. For t > 1 the exponent becomes
max(L - L_DOWN, L_MIN). On rejection it becomes min(L + L_UP, L_MAX) and the
retry count rises by one. Before trials 2 to 12 a solve gives the next
parameters from the accepted sums, parameters and exponent. After trial 12
the result holds the accepted parameters, CHI2 = min(floor(16 C), 2^20 - 1),
ACCEPTED, RETRIES and the flags. The clamp flag of the release entry is set
when the accepted D1 or D2 equals D_MIN or D_MAX.

4.7 Conventions
---------------

The rules below settle details that the sections above leave open.

* The exponent is updated after each trial, and the solve for the next trial
  uses the new value. Trial 1 leaves it unchanged, and no solve follows
  trial 12, so a pixel has 11 solves.
* L + L_UP and L - L_DOWN are formed without wrap-around and then limited.
* A chi-square equal to the accepted one rejects the trial.
* A trial after a failed solve runs with the accepted parameters, and its
  sums are never used.
* Seeds are not clamped. The clamp flag compares the accepted D1 and D2 with
  D_MIN and D_MAX, also while they are still the seeds.
* The flush to zero applies to the value already rounded to 24 bits, so a
  value that rounds up to 2^-126 is kept.
* An exact zero sum is +0 unless both addends are -0.
* max returns its operands' own bits, and b where a NaN is involved. A
  subnormal DAMP_FLOOR is read as zero by the fused multiply-add.
* The answer words are D1, D2, A1, A2 and B, zero-extended.

5 Operating Rules
=================

These rules settle the cases in which traffic, configuration and test meet.
Their port-level form is in the Lifetime Fitter Interface.

* The assembler keeps res_tready high. The latency is exact only while
  res_tready is high in each result's release cycle. A result that finds it
  low leaves later, flagged and counted, and hist_tready is held low from
  the third cycle after its release cycle until its first beat has left. A
  fit that ends while its phase's release entry is occupied keeps its result
  in the sequencer, and the phase stays idle, until the entry empties. No
  result is lost or reordered.
* A pixel ends at hist_tlast or at its 128th beat, whichever comes first.
  Missing bins are zero, beats after a 128th beat without hist_tlast are
  dropped up to the next hist_tlast, and such a pixel is fitted, flagged and
  counted.
* Configuration and response writes are refused with SLVERR, and change
  nothing, while the fitter is busy and while BIST mode is requested or
  active. Reads are served at any time.
* BIST mode is entered and left only while the fitter is idle, and
  hist_tready is low in BIST mode. Each SRAM wrapper holds A_MEN and
  A_BIST_MEN low in the cycle before and the cycle after A_BIST_EN changes.
  After BIST the response must be loaded again, which STATUS.RELOAD shows,
  and no pixel is taken until it is.
* A pivot that is not positive, or a result that is not finite, makes the
  trial a rejected one. The parameters are kept and the damping is raised.
  The damping exponent stays within [L_MIN, L_MAX], and the parameters are
  clamped before they reach the lanes.

6 Memories
==========

All memories are the kit's single-port SRAMs with a BIST port, behind one
wrapper module per size. A_DLY is tied high, and A_BIST_CLK takes the lane
clock. Each lane holds six of them, listed below.

==============  ================================  =====  ========================  ========================
Memory          Macro                             Count  Written by                Read by
==============  ================================  =====  ========================  ========================
histogram slot  RM_IHPSG13_1P_256x16_c2_bm_bist   3      ingest, one bin a cycle   accumulator, every cycle
                                                                                   (each bin twice)
response        RM_IHPSG13_1P_256x16_c2_bm_bist   1      control, only while       generator, one bin every
                                                         idle                      two cycles
curve buffer    RM_IHPSG13_1P_256x64_c2_bm_bist   2      generator, one bin        accumulator, every cycle
                                                         every two cycles          (each bin twice)
==============  ================================  =====  ========================  ========================

The SRAM read path sets the clock. Its clock-to-output is 5.15 to 5.3 ns at
the slow corner against a 6.451 ns period, which leaves about 0.45 ns after
OCV, setup and uncertainty. Every read data bit is therefore registered by a
flip-flop next to the macro's pins with no logic in between. Hold into the
SRAM data pins is 1.05 ns at the slow corner and 0.41 ns at the fast corner,
so hold repair needs margin at both corners. A_BIST_EN has no timing check in
the Liberty view, so it is driven from a register in the wrapper and its path
is bounded in the constraints.

The accumulator reads each bin twice, once for the model and the weight and
once when the count and the columns enter the products. This costs SRAM read
power but saves about 600 flip-flops of delay line per lane. Reads and writes
of one SRAM never meet. A histogram slot is loaded while no
phase owns it, the response is written only while the fitter is idle, and
the curve buffer of a phase is written in the phase's generator slot and read
in its accumulator slot.

7 Clocks, Resets and Test
=========================

7.1 Clocks
----------

The block has two clocks, listed below. Nothing is asynchronous, so the
design holds no synchronizer.

==========  =================  ==============================================
Clock       Rate               Use
==========  =================  ==============================================
clk         155 MHz, 6.451 ns  every lane and every core register
axil_clk    77.5 MHz, 12.902   AXI4-Lite handshake only. It is clk divided by
            ns                 two outside the block, with aligned rising
                               edges, and is timed with clk.
==========  =================  ==============================================

Every path between the two clocks is timed as a single-cycle path at the clk
period. Requests from the AXI4-Lite side are held for a whole axil_clk cycle,
and the core holds each answer until the AXI4-Lite side has taken it, so the
transfer is correct at either phase of axil_clk.

7.2 Resets
----------

rst_n clears the core domain and axil_rst_n the AXI4-Lite domain. Both are
synchronous to their clocks. The AXI4-Lite side sees a registered copy of
rst_n, and axil_rst_n clears the request that the core side sees, so that an
access outstanding when either reset asserts ends in a defined way. Their minimum lengths (8 clk
cycles and 4 axil_clk cycles) cover the boundary registers, the lane port
registers and the SRAM wrappers' mode registers. The behaviour of every port
during each reset is given in the Lifetime Fitter Interface, section 7.

Each control register takes its reset value at the first edge of its clock at
which its reset is low and holds it until the first edge at which the reset is
high. The control registers of each unit and their reset values are listed
below. Configuration registers and counters reset to the values of the
Lifetime Fitter Interface, section 5.2, and all other registers hold data and
have no reset.

==============  ==========================================================  ==========================
Unit            Control registers                                           Reset value
==============  ==========================================================  ==========================
generator       busy, step, resp_rd_en, resp_rd_addr, read_pending,         0
                data_ready, load, state_valid, curve_wr_en, curve_wr_addr
accumulator     active, tick, hist_rd_en, hist_rd_addr, curve_rd_en,        0
                curve_rd_addr, pipe_enable, even_enable, odd_enable,
                pair_enable, clear_even, clear_late, word, sum_valid
lane control    input registers of the commands, writes and BIST access,    0
                gen_enabled, gen_phase, acc_slot, gen_start, par_word,
                bist_read_1, bist_read_2, bist_rdata, sum_valid
lane control    offset                                                      0x3FF (idle)
SRAM wrapper    quiet_before, quiet_after, bist_mode                        0
ingest          tready, pixel_open, dropping, beat, lane, slot, slot_used,  0
                the claim, high_pending, filling, hist_wr_valid
ingest          gap                                                         255
sequencer       start_ready, start_phase, the sum, solve, answer, move and  0
                result stages, decide, accept, solving, slot_release, busy
lane scheduler  slot_count                                                  699 - floor(700 l / LANES)
                                                                            in lane l
lane scheduler  gen_phase                                                   1
lane scheduler  slot commands, seed_index, seed_phase_q, par_valid,         0
                par_phase
pixel state     pending, active, done, trial, slot, framing                 0
solver          held_valid and the answer register, each core's busy,       0
                program_counter and step, the converters' valid stages
result output   now, entry_full, res_tvalid, res_tlast, the count events,   0
                overdue, and the release queue's head, tail, valid and due
control         answer, resp_wr_valid, load_next                            0
control         reload                                                      1
control         AXI4-Lite slave's ready, request and response registers,    0
                by axil_rst_n
BIST access     enable_seen, lane_bist_en, bist_active, bist_exit,          0
                wait_count, the lane access registers, bist_rdata
==============  ==========================================================  ==========================

Every clock gate enable is decoded from these registers and rst_n, so it
holds one value from the first clk edge at which rst_n is low until rst_n
rises. The solver cores' gates are open in that time, so that the cores'
registers take their reset.

7.3 Test
--------

The block has two modes, listed below.

=====  ====================================  ===========================
Mode   Clocks                                Controls
=====  ====================================  ===========================
func   clk and axil_clk at speed             scan_en = 0, test_mode = 0
shift  both clock ports carry a 25 MHz       scan_en = 1, test_mode = 1
       test clock
=====  ====================================  ===========================

Every flip-flop is a scan flip-flop. Each lane has four chains. The top has
four core chains and one chain for the AXI4-Lite domain, so no chain mixes
the two clocks. Chains are stitched by placement. Clock gates are the kit's
sg13g2_slgcp_1 behind a wrapper, with their test enable driven by scan_en or
test_mode. They gate the generator and accumulator datapaths between passes,
each solver core between requests and every entry of the sums store.

Spare cells are placed after global placement in every 150 um square of the
placeable area of both levels, and are at least 2% of the cell area. A group
holds one scan flip-flop, clocked and in a chain, and NAND2, NOR2, inverter,
MUX2, XOR2 and A21OI cells with tied inputs.

8 Levels and Floorplan
======================

8.1 Levels
----------

fitter_lane is hardened once and placed LANES times, and fitter is the top.
The static IR drop of the two levels adds, so each level is held to half of
the specification's 3% per rail. The grids are given below.

===========  =============  ==========================================================
Level        Signal layers  Power grid
===========  =============  ==========================================================
fitter_lane  Metal2-Metal5  Metal1 rails, TopMetal1 straps with stacked vias to the
                            rails, Metal5 straps over the SRAMs' Metal4 supply pins.
                            The TopMetal1 straps are the lane's supply pins.
fitter       Metal2-Metal5  Metal1 rails, TopMetal1 straps on the lanes' pitch and
                            offset, so that they overlap the lanes' supply pins
===========  =============  ==========================================================

TopMetal2 belongs to the chip's top level and is never used.

The lane's abstract gives every signal pin the gate area of all cell inputs
on its net and the diffusion area of its drivers and antenna diodes, summed
from the cell views. A gate area is given on the pin's layer and a diffusion
area on the highest layer that the net reaches inside the lane, so the top
counts the gates as early and the diffusion as late as they can be joined.
The top's antenna check and repair judge the nets across the lane boundary
from these figures, and no diodes are placed beside the lane pins.

8.2 Floorplan
-------------

The die is a 2:1 rectangle with its long edges north and south, under 7 mm2.
Each level starts at 62% utilization of cells and SRAMs over its core. The
lane outline is derived first from its measured area, and the die from the
lanes outward.

The data flow runs west to east inside each lane, so the lanes are horizontal
bands stacked north to south. The ingest stands in a west column next to the
histogram pins. The east column holds the solver at mid-height with the
sequencer and the sums store around it, the result output against the east
edge, and control and BIST access in the north-east corner under their pins.

Inside a lane the order from west to east is the response SRAM and the
generator, the two curve buffers, and the accumulator with the three histogram
slots. Every SRAM sits on the lane's north edge (R0) or south edge (MX) with
its pins facing the lane's centre, at least 120 um from the lane's east edge.
The channel between the two curve buffers holds their write and read
registers. The histogram write bus enters at the lane's west edge and is
pipelined east to the slots inside the lane. The top routes nothing over a
lane. The sums and parameters cross the lane edge on serial buses, so about
110 wires per lane converge on the solver.

The block's pins are placed by edge as listed below.

=====  ==================================================================
Edge   Ports
=====  ==================================================================
west   hist_*
east   res_*
north  s_axil_*, bist_*
south  clk, axil_clk, rst_n, axil_rst_n, scan_en, test_mode, scan_in,
       scan_out
=====  ==================================================================

8.3 Sizes
---------

The sizes below are derived from the synthesized areas at LANES = 2 at 62%
utilization. Flip-flops are counted as their scan twins, each with the tie
cell that the floorplan gives its unused reset pin. They hold from the RTL
freeze (section 11) on.

===============================  ===============================
Quantity                         Value
===============================  ===============================
lane outline                     2,105.76 x 721.98 um
west column (ingest)             60 um
east column                      803.04 um
channel between the lanes        30.24 um, rows open to buffers
                                 only, for the clock and reset
                                 trunks to the west column
die                              3,039.36 x 1,519.56 um,
                                 4.618 mm2
===============================  ===============================

The lane's six SRAMs take 298,869 um2 of its 1,498,900 um2 core. The top's
TopMetal1 straps run over the full length of each lane on the pitch and offset
of the lane's supply pins and are tied together by a ring in the die margin,
because the grid generator cuts straps that cross a macro.

At the start of layout the block holds 2,591,754 um2 of cells and SRAMs, which
is 58.6% of the top's 4,421,185 um2 core. Each lane holds 928,468 um2, or
61.9% of its own core, and the top's own cells take 734,817 um2. The parts of
the top's core are listed below, as measured on the floorplans of both levels.
The ingest figure counts the cells of the ingest region's group, and the east
figure the other cells of the top.

=============================  ============  =====  ===========================
Part of the top's core         Area (um2)    Share  Cells over the part
=============================  ============  =====  ===========================
lane outlines (2)              3,040,633     68.8%  61.9% of each lane's core
channel between the lanes      63,678        1.4%   buffers only
channels beside the lanes (2)  44,580        1.0%   not counted
ingest column, 60 um           88,452        2.0%   15.0%
east column, 803.04 um         1,183,842     26.8%  61.0%
=============================  ============  =====  ===========================

The top's own start figure of 53.2% is taken over the core less the lane
outlines, and 196,710 um2 of that remainder is the three channels and the
ingest column. The channels have fixed widths of eight and four rows and are
not sized by cell area. The ingest column has its least width of 60 um, of
which the ingest fills 15.0%. The east column is at 61.0% because the 2:1 die
sets its width at 803.04 um, a little over the 789.5 um that its cells need at
62%. Over the east column alone the top's own cells would stand at 62.1%.

9 Timing Budgets
================

The port budgets below are the specification's. Setup uncertainty is 190 ps,
hold uncertainty 50 ps, and OCV is 5% early and late on cells and nets.
Minimum delays are zero.

==================  ===========  ============  =========
Ports               Input delay  Output delay  Clock
==================  ===========  ============  =========
hist_*              2.6 ns       2.6 ns        clk
res_*               3.2 ns       3.2 ns        clk
s_axil_*            5.8 ns       5.8 ns        axil_clk
all others, and     40% of the   40% of the    their own
every port in       period       period
shift
==================  ===========  ============  =========

Every top and lane port is registered on both sides of each boundary, except
the clock, scan and test ports and the two resets. rst_n goes from the block's
port to hist_tready and into the lanes' reset loads and SRAM masks without a
register, and axil_rst_n masks the AXI4-Lite handshake outputs directly. The
lane's own port budgets give 40% of the period to the top's wires and are
checked by flat timing. The generator's recursion closes in its two cycles,
the accumulator's multipliers and the solver's fused multiply-add are
pipelined to one multiplication stage per cycle, and the sums store and the
solver sit within one cycle's wire of each other.

10 Late Changes
===============

A metal-only respin will carry two changes, each made by a script on the
routed base database with base spare cells only. The two revisions differ as
listed below, and are equal in every other respect.

==========================  ==========================  ==========================
Item                        Base                        Respin
==========================  ==========================  ==========================
count floor                 h' = 1 when h = 0           h' = 2 when h < 2
weight g of h = 0 and 1     16,776,960 (2^-24)          8,388,480 (2^-24)
second beat, bit 62         reserved, 0                 clamp flag of the result
CLAMPED                     counts flagged results      unchanged
==========================  ==========================  ==========================

Change 1 raises the Neyman weight floor from one count to two. The floor is
applied to the count before the reciprocal, as a test of its upper bits, in a
small module with a registered output, so the change is a few gates on each
accumulator's weight path. For h' = 2 the reciprocal reads the same table
entry as for h' = 1 with k = 1, so the weight is exactly half the base's. The
change is made once in the lane's database, which every lane shares.

Change 2 sets result bit 62 of the second beat when a final decay factor lies
on a clamp bound. Each release entry already carries that flag, which the
CLAMPED counter counts at release, so the change is one spare flip-flop as the
bit's output register and a few gates of beat select. Bit 62 is therefore set
exactly for the results that CLAMPED counts.

A change is counted in spare cells taken from the base, each gate once. A
lane change is made once in the lane's layout and placed LANES times, so its
count is the gates of one lane times LANES. Change 1 must use fewer than 30
gates in all and no flip-flop. Change 2 must use fewer than 20 gates and one
spare flip-flop, which stays on its clock and in its scan chain. No base
cell is added, moved, resized or removed, and the layers below Metal1 do not
change.

The respin's RTL, reference model, testbench and cases are the base's with one
patch for each change, applied to a copy so that the base still rebuilds
unchanged. Its numeric case adds a pixel whose bins of 0 and 1 counts move the
fitted parameters under the floor of two, and its testbench compares bit 62
with the clamp flag of every result. The base testbench fails on the base RTL
with either change alone, in its numeric run for change 1 and in its clamp
run for change 2.

11 Verification
===============

The reference model is written in Python from sections 4 and 5 and matches
every result bit of the RTL. It generates the testbench's inputs and expected
results. The self-checking top-level testbench is written from this
specification and the interface description by an engineer who did not write
the RTL, and runs in Verilator and in the project's four-state simulator. Its
runs are listed below.

==============  ==============================================================
Run             Checks
==============  ==============================================================
workload        sustained traffic from an upstream that never stalls, every
                result against the model, latency, order, throughput; also the
                power workload
resets          each reset alone in mid-traffic, both together, minimum
                lengths, random start state, an access in the first cycle
                after each, each cycle of a transfer between the clocks
backpressure    res_tready low for one cycle at a release and for 20,000
                cycles
axil            writes while busy and while idle, refusals, read and write
                together
bist            every SRAM through the BIST port, bist_en raised mid-load and
                mid-pass, reload after BIST, the response read back, every
                SRAM unchanged over idle slots
numeric         all-zero histogram, equal decay seeds, saturated histogram,
                largest damping step, amplitude clamped at zero
framing         hist_tlast at beat 64 and at beat 130
clamp           final decay factors on a clamp bound, clamped and unclamped
                results in turn on each phase, CLAMPED after every release
extreme         extreme seeds, an offset above B_MAX, residuals near the clamp
                bound, all-zero, saturated and random histograms, damped
                pivots near 2^124 and 2^128 and infinite
release         every result one cycle late after random pauses, second beats
                held to the next release
stalls          random input gaps and result backpressure outside releases
==============  ==============================================================

The workload run prints the figures lanes, pixel_cycles and latency_cycles
(last input beat to first result beat, the same for every pixel).
pixel_cycles is the sustained rate, taken over whole periods in steady
state. Results come in groups of P = 2 x LANES, one from each phase, and the
first group is a start-up group, since every phase is idle when its pixel
arrives. With t[i] the cycle of the first beat of the i-th result and m the
largest whole number of periods after result P + 1, pixel_cycles is
(t[P + 1 + mP] - t[P + 1]) / (mP). The run also takes the figure with its
window moved by one result and by one whole period, and fails if either
reads differently. A solver unit testbench runs requests at the
five-lane rate of one every 140 cycles and checks every answer and its
deadline. SVA assertions in the RTL check the solver deadline and the SRAM
wrappers' quiet cycles around a BIST mode change.

The RTL is frozen at commit 5a954d9, with the sizes of section 8.3. A later
change to the RTL needs a reason from a sign-off or layout report, a review
finding or a failing test.
