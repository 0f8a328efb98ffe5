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
