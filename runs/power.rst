==========================================
Power Recovery of the Three-Lane Derivative
==========================================

1 Power at Release 1.2
======================

The derivative's workload power at release 1.2 (commit 4d0ec43) is 55.09 mW
for the lane fitter3_lane and 217.23 mW for the whole block, of which
165.27 mW are the three lanes' own figures and 51.96 mW the top's own cells.
The figures come from the sign-off command's power check of the clean
release 1.2 build: the final netlist with its typical-corner parasitics, on
the whole `+test=workload` run in the functional mode (122,534 cycles,
790.6 us at 6.451 ns). The specification's goals are 49.5 mW for the lane and
195.5 mW for the block, 90% of release 1.2 at each level.

The tables below were made by scripts/power_breakdown.py from that run's
power/instances.tsv, activity/activity.tcl, layout/final.def, the typical
SPEF and report.json of each level. Clock means the clock tree's buffers and
inverters at the level's own top and the clock gate cells inside the units.
Sequential includes each flip-flop's clock pin energy, which it takes in
every cycle that its clock toggles, whatever its data does.

The command's group figures are these:

=====================  ==========  ===========
Group (mW)             Lane        Top
=====================  ==========  ===========
clock                  7.40        14.85
sequential             20.05       34.29
combinational          17.20       2.81
macro                  10.44       165.27
internal               36.92       41.25
switching              18.17       10.70
leakage                0.010       0.015
total                  55.09       217.23
=====================  ==========  ===========

2 Breakdown
===========

2.1 Lane by unit
----------------

The lane's units are listed below in order of power. The curve buffers and
the histogram slots include their wrappers' read registers.

=================  =====  =====  =====  =====  =====  =====  =======
Unit (mW)          Total  Seq    Flops  Comb   Clock  Macro  Share %
=================  =====  =====  =====  =====  =====  =====  =======
accumulator        27.00  12.54  2000   14.43  0.03   0.00   49.0
curve buffers      8.89   0.93   134    0.05   0.00   7.91   16.1
clock tree         7.35   0.00   0      0.00   7.35   0.00   13.4
lane control       3.14   3.13   508    0.01   0.00   0.00   5.7
generator          2.86   1.93   423    0.92   0.01   0.00   5.2
histogram slots    2.19   0.42   57     0.05   0.00   1.72   4.0
buffers outside   1.72   0.00   0      1.72   0.00   0.00   3.1
spare cells        0.97   0.97   144    0.00   0.00   0.00   1.8
response SRAM      0.96   0.13   19     0.02   0.00   0.81   1.8
=================  =====  =====  =====  =====  =====  =====  =======

2.2 Top by unit
---------------

The top's own cells are listed below, without the lanes' 165.27 mW.

=================  =====  ====  =====  ====  =====  =======
Unit (mW)          Total  Seq   Flops  Comb  Clock  Share %
=================  =====  ====  =====  ====  =====  =======
clock tree         14.47  0.00  0      0.00  14.47  6.7
pixel state        8.34   8.32  1494   0.02  0.00   3.8
sequencer          5.84   5.73  989    0.11  0.00   2.7
result output      4.87   4.82  847    0.04  0.00   2.2
solver core 0      3.63   2.58  1219   1.03  0.03   1.7
control            3.53   3.53  576    0.00  0.00   1.6
solver core 1      3.52   2.43  1219   1.06  0.03   1.6
spare cells        2.07   2.07  312    0.00  0.00   1.0
release queue      1.62   1.56  260    0.06  0.00   0.7
BIST access        1.15   1.15  174    0.00  0.00   0.5
ingest             1.02   1.00  161    0.02  0.00   0.5
solver (shared)    0.85   0.58  91     0.27  0.00   0.4
sums store         0.53   0.51  3840   0.00  0.01   0.2
buffers outside    0.50   0.00  0      0.50  0.00   0.2
=================  =====  ====  =====  ====  =====  =======

Internal power is 96% of every unit whose flip-flops are clocked in every
cycle. Their data hardly moves in the workload, so their power is the clock
pin energy of their flip-flops, about 5.6 uW each, plus their share of the
clock tree.

2.3 Clock gating
----------------

The share of flip-flops behind a clock gate is traced through the routed
clock nets from each gate's output to the flip-flops' clock pins. A gate's
open fraction is its output's toggle rate over that of clk in the workload.

=================  =====  =====  ========  =====  ======
Unit               Flops  Gated  Gated %   Gates  Open %
=================  =====  =====  ========  =====  ======
lane accumulator   2000   1959   98        4      61.3
lane control       508    0      0         0      -
lane generator     423    390    92        2      57.5
lane curve buf.    134    0      0         0      -
lane hist. slots   57     0      0         0      -
lane response      19     0      0         0      -
lane spare cells   144    0      0         0      -
top sums store     3840   3840   100       6      1.2
top pixel state    1494   0      0         0      -
top solver core 0  1219   1219   100       20     23.2
top solver core 1  1219   1219   100       20     21.8
top sequencer      989    0      0         0      -
top result output  847    0      0         0      -
top control        576    0      0         0      -
top spare cells    312    0      0         0      -
top release queue  260    0      0         0      -
top BIST access    174    0      0         0      -
top ingest         161    0      0         0      -
top solver shared  91     0      0         0      -
=================  =====  =====  ========  =====  ======

The accumulator's gates are open from 35% (the even and odd sums) to 74%
(the pipeline) of the cycles. The sums store's gates open for 1.2% of the
cycles, which makes 3,840 flip-flops cost 0.53 mW. Outside the accumulator,
the generator, the solver cores and the sums store, nothing is gated: 1,000
lane flip-flops and 4,900 top flip-flops take the clock in every cycle.

2.4 SRAMs
---------

Each wrapper drives A_REN as the inverse of A_WEN, so every cycle with A_MEN
high is an access, and the enable's duty is the access fraction. An SRAM
takes energy only in such cycles (256x64: 49.6 pJ a read, 63.4 pJ a write).

=========================  =======  ========  ====
SRAM                       Size     Enable %  mW
=========================  =======  ========  ====
curve buffer 0             256x64   52.6      3.95
curve buffer 1             256x64   52.6      3.95
histogram slot 0           256x16   26.1      0.61
histogram slot 1           256x16   26.1      0.61
histogram slot 2           256x16   20.9      0.50
response                   256x16   35.3      0.81
=========================  =======  ========  ====

The enables are therefore high on access cycles only. The waste is in the
accesses themselves: the accumulator reads every curve word and every
histogram count twice in each bin, once for the model or the weight and once
more for the columns or the residual, three and five cycles apart. About a
third of each curve buffer's cycles are such reads, and half of them repeat
a read of three cycles before.

2.5 Clock trees
---------------

The clock tree figures count the buffers and inverters that the tree builder
placed at each level, the wire capacitance of the clock nets in the typical
SPEF, and the power of the tree cells.

=====  =======  ================================================  ==========  ======  =======
Level  Cells    Kinds                                             Nets, pF    mW      Share %
=====  =======  ================================================  ==========  ======  =======
lane   615      inv_4 262, buf_4 96, inv_8 89, buf_8 57, others   622, 12.5   7.35    13.4
top    1,834    buf_4 1,276, buf_8 373, buf_2 92, buf_16 72       1,909, 37.3 14.47   27.8
=====  =======  ================================================  ==========  ======  =======

The top's share is of its own 51.96 mW. The leaves drive at most eight
flip-flops each, the kit's fanout limit, so the tree's size follows from the
number of clocked pins. A leaf below a closed gate takes no power, so the
trees shrink in power with every register group that gains a gate.

3 Waste and Planned Fixes
=========================

The waste is ranked below by its estimated saving. Each estimate counts
5.6 uW for a flip-flop clocked in every cycle, 0.1 uW for one behind a
closed gate, 0.9 uW of tree for each flip-flop whose leaf stops, and the
SRAM energies above.

====  =====================================================  =====  ========
Rank  Waste and fix                                          Level  Est. mW
====  =====================================================  =====  ========
1     Pixel state, sequencer, result output, control,        top    22
      release queue, BIST access, ingest and the solver's
      shared registers hold for most cycles but take the
      clock in each. Gate each register group on its own
      load condition.
2     Top clock tree below those groups                      top    4
3     Second reads of the curve buffers and histogram        lane   3.0
      slots. Read each word once per bin and keep the part
      that the second use takes in gated registers.
4     Lane control's port capture and parameter registers    lane   2.6
      (508 flops) clocked in every cycle. Gate them on
      their valid inputs and load conditions.
5     SRAM wrappers' read registers clocked in every cycle   lane   0.6
      (210 flops). Load them only after a read.
6     Lane clock tree below the new gates                    lane   0.6
7     Cells with slack to spare after closure, downsized     both   0.5
      by the routed repair's power recovery
====  =====================================================  =====  ========

The lane needs 5.6 mW, so fixes 3 to 6 are all planned. The block needs
21.7 mW, and every lane milliwatt counts three times there, so fix 1 alone
would meet the block's goal. Both are made, because the top's own registers
are the larger waste of the two. The spare flip-flops (0.97 mW in the lane
and 2.07 mW at the top) take the clock as well, but they must stay on the
clock net for a metal-only change, so they are left as they are.

4 Lane fitter3_lane
===================

4.1 Changes
-----------

The lane's changes are the patches derivative/power/10_lane_control.patch
and 15_accumulator_single_read.patch (the design review, section 3, rows P1
to P8). They gate the lane control's port capture and parameter registers,
the SRAM wrappers' read registers and the generator's data registers, and
make the accumulator read each histogram count and curve word once per bin.

4.2 Runs
--------

Each lane layout was built by the flow from the patched sources and
measured by the sign-off command's power check alone (`signoff run
signoff/fitter3_lane.toml --only power`) on its routed database. The flow's
own estimate (section 6) of L3 is given beside it. L1 was built from commit
ff0e37e and L3 from commit 70dad0d, whose lane patches are those now held
under derivative/power/held/; L2 lay between them.

====  =====================================================  ========  ===========
Run   Change                                                 mW        Est. mW
====  =====================================================  ========  ===========
1.2   release 1.2                                            55.09     54.70
L1    all four patches, with gates on sum_data and           45.04     -
      bist_rdata
L2    as L1, sum_data ungated                                46.58     -
L3    as L2, bist_rdata ungated                              47.04     47.94
P     release 1.2 with power recovery at global routing      54.71     -
====  =====================================================  ========  ===========

L1 met the goal by the widest margin but could not be kept. Its gate on
sum_data moved the lane's sum outputs 0.64 ns later at the slow corner, so
the top's first layout filled the channels between the lanes with repair
buffers and failed global routing. Its gate on bist_rdata must open in
reset, which brought the lane's unregistered rst_n to a gate enable whose
clock arrives early, and rst_n into the lanes missed by 0.62 ns at the top's
clock tree stage. L3 keeps both registers clocked and meets the goal by
2.46 mW. Its layout passed every check of the lane's sign-off run but the
DRC and LVS decks, which found no GDS because the top's flow was writing
the lane's GDS again at that moment. A run of the decks alone then passed
both (the kit's DRC with its extra rules in 44 minutes, and LVS).

Run P repaired release 1.2's unchanged lane for power after global routing
(repair_timing -recover_power 100 with the flow's 0.25 ns setup margin).
It resized 2,024 cells down and 285 up and kept 0.35 ns of slack, but saved
only 0.38 mW, so it was not taken into the flow. The stock flow's own power
recovery step stops on the lane's two timing corners (STA-0103, no scene
named for report_power).

4.3 Breakdown of L3
-------------------

The table below compares L3's sign-off power with release 1.2 by unit, made
by scripts/power_breakdown.py in the same way as section 2.

=================  =====  =====  =======  =====================================
Unit (mW)          1.2    L3     Saving   Cause
=================  =====  =====  =======  =====================================
accumulator        27.00  26.84  0.16     96 delay registers added, gated
curve buffers      8.89   5.76   3.13     one read per bin, read registers
                                          gated
clock tree         7.35   6.46   0.89     leaves below the new gates
lane control       3.14   1.11   2.03     14 gates, 347 of 508 flops
generator          2.86   2.24   0.62     data gate open 29% of cycles
buffers outside    1.72   1.55   0.17
histogram slots    2.19   1.19   1.00     one read per bin, read registers
                                          gated
spare cells        0.97   0.97   0.00     kept on the clock
response SRAM      0.96   0.92   0.04     read register gated
total              55.09  47.04  8.05
=================  =====  =====  =======  =====================================

The curve buffers' enables fell from 52.6% to 35.1% of cycles, the
histogram slots' from 26.1% to 13.6%. The lane control's 14 gates are open
in 0.3% of cycles on average. The clock tree has 757 cells against 615, but
the leaves below closed gates take no power, so the tree's share fell by
0.89 mW.

5 Top fitter3
=============

5.1 Register gating at the top
------------------------------

The top's changes are derivative/power/held/20_sequencer.patch and
30_output_control.patch (the design review, section 3, rows P9 to P22).
They put 104 clock gates over 4,100 of the 4,900 flip-flops that section 2
found clocked in every cycle: the pixel state's trial and accepted
parameters, the sequencer's sum, word, request and result registers, the
conversion stages, the result entries, the release tickets, the
configuration words and counters, the BIST port and read-back, the
ingest's write registers and the solver's answer capture. Every bench run
passes with them, and the estimate from release 1.2's instance powers is a
saving of 27 mW of the top's own 51.96 mW.

None of their layouts passed global routing. The runs are listed below,
each from the top's placement or clock tree, with the overflow that the
global router reported at its tightest gcells.

====  ================================================  ===========  =============================
Run   Change                                            Tightest     Result
====  ================================================  ===========  =============================
T1    all four patches                                  -            axil_clk match over 20
                                                                     buffers
T2    match limit 32, lane sum_data gate as in L1       507%         overflow at the east end of
                                                                     the lower channel
T3    lane as L2                                        347%         as T2
T4    non-default rule on the upper half of the tree    348%         as T2
T5    lane as L3                                        345%         upper channel's east end
T6    both ends of each channel closed over 100 um      308%         as T5
T7    as T6 without the non-default rule                301%         as T5
T8    channels closed from the floorplan on             115%         routed, but the clock could
                                                                     not cross to the ingest
                                                                     column (6.6 ns latency,
                                                                     3.3 ns slew, -8 ns setup)
T9    channels closed after the clock tree, their       197%         249 nets into the upper
      cells fixed                                                    channel, 178 tracks
T10   as T9, channel capacity raised by region          203%         137 tracks: the region
      adjustments                                                    adjustments cut further
====  ================================================  ===========  =============================

The cause is the gated groups' spread. The registers of one gate sit next
to their readers across the east column, so the gates' fanouts span boxes
of up to 900 by 800 um (the sums store's contexts, the accepted
parameters, each lane's sum registers). The clock tree grew from 1,811 to
2,219 buffers and from 298 to 452 mm of wire, and twice as many clock and
repair buffers went into the channels between the lanes, which are entered
only through their ends. In T9 the upper channel held cells on 249 nets
against 178 tracks across its end. The tree builder's option to copy clock
gates was also tried and copied none.

Three different attempts (the tree's non-default rule, closed channel ends
and channels closed after the tree) left the overflow in place, so the top's
patches are held back. The top keeps release 1.2's RTL, and the block's
power falls through the lanes alone (section 5.2). Making the top's gated
groups local, with one gate for each cluster of registers that sit
together, is the fix that remains; it needs the gates to be placed and
cloned with their clusters, which the tree builder does not do.


6 The Flow's Estimate
=====================

`make power-report PART=fitter3 LEVEL=L STAGE=S` estimates a stage's
workload power in one session of the router (flow/power.mk and
flow/common/power_report.tcl). One RTL run of `+test=workload` with
tb/power/power_dump.sv bound into the bench dumps lane 0 and the top's own
units, and scripts/power_activity.py counts each bit's transitions and
duty over the whole run. The report sets that activity on every register
output by its RTL name, every clock gate output, every SRAM and lane pin
and every input port, and stops when under 98% of the RTL's registers are
annotated (make power-negative shows it stop). Combinational outputs take
the chance that their value differs between two cycles, from their Liberty
function and inputs. An activity run takes about 2 minutes and a report
10 to 20 s.

6.1 Calibration
---------------

`make power-calibrate` compared the estimate with release 1.2's sign-off
figures, on the placed, clock-tree and routed databases of release 1.2's
build.

=============  ===============  ===============  ===============  ========
Lane (mW)      3_place          4_cts            6_final          Sign-off
=============  ===============  ===============  ===============  ========
Sequential     14.09 (-29.8%)   13.99 (-30.2%)   13.88 (-30.8%)   20.05
Combinational  21.42 (+24.5%)   23.52 (+36.7%)   22.88 (+33.0%)   17.20
Clock          0.97 (-86.8%)    7.73 (+4.5%)     7.49 (+1.3%)     7.40
Macro          10.44 (+0.0%)    10.44 (+0.0%)    10.44 (+0.0%)    10.44
Total          46.92 (-14.8%)   55.67 (+1.1%)    54.70 (-0.7%)    55.09
=============  ===============  ===============  ===============  ========

=============  ===============  ===============  ===============  ========
Top (mW)       3_place          4_cts            6_final          Sign-off
=============  ===============  ===============  ===============  ========
Sequential     20.59 (-39.9%)   20.32 (-40.8%)   20.33 (-40.7%)   34.29
Combinational  5.24 (+86.2%)    5.34 (+89.9%)    5.38 (+91.2%)    2.81
Clock          0.48 (-96.8%)    15.80 (+6.4%)    15.07 (+1.5%)    14.85
Top's own      26.31 (-49.4%)   41.46 (-20.2%)   40.78 (-21.5%)   51.96
=============  ===============  ===============  ===============  ========

The SRAMs agree exactly, since their pins take the RTL's activity. A placed
layout has no clock tree, so clock and gating changes are judged at 4_cts.
The flip-flops read 30% to 41% low: the sign-off's figure also holds the
clock pin's internal power group without a condition on every edge, about
3.4 uW for a flip-flop clocked in every cycle, so gating is undervalued by
about half. The combinational cells read 33% to 91% high, because the
estimate takes each cell's inputs as independent, where the bits of an
arithmetic datapath are correlated.

6.2 Lane L3
-----------

The estimate of L3 reads 40.85 mW at placement, 48.51 mW after the clock
tree and 47.94 mW routed, against the sign-off's 47.04 mW. At 4_cts it fell
by 7.16 mW from release 1.2's 55.67 mW, close to the 8.05 mW that sign-off
measured on the routed layouts.

7 Top Timing with the New Lanes
===============================

With the top's RTL of release 1.2 and three L3 lanes (the lane patches
applied, the top's held), the top routed on the first run (tightest gcells
112%), and its sign-off run at the working state of commit 3e2556c passed
every check but these:

- slack: the lane view's minimum period is 6.638 ns against the 6.451 ns
  period at all three lanes' clock pins (slow corner), and rst_n into the
  third lane misses hold by 0.018 ns at the fast corner, in both modes.
- lvs: the lane's own sign-off run failed its DRC and LVS items (no GDS at
  that moment, section 4.2), so nothing showed the lane macro clean. The
  lane's decks then ran apart and passed.

The same run's power check put the top's own cells at 51.90 mW (the sum of
its power/instances.tsv), against 51.96 mW at release 1.2. It took the
lanes from their Liberty views alone, since the lane's own run had failed,
so it printed no block figure that counts the lanes. Counted as the command
counts a clean lane, the block would read 51.90 + 3 x 47.04 = 193.02 mW,
under the 195.5 mW goal; this sum was not printed by a sign-off run.

The minimum period comes from the view's session, which times the lane
with its sign-off SPEF at the slow corner and the constraints it was laid
out with. Its worst path runs from the accumulator's column register
through a weak repair inverter (0.231 pF, 0.73 ns slew) into the first
column multiplier, and misses by 0.187 ns, where the lane's own sign-off
reported +0.142 ns. Finding which of the two timings differs, and giving
that path room in the lane's layout, is the next step, with a hold cell on
rst_n at the third lane's pin by the top's routed repair.
