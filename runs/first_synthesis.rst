==========================================
First Synthesis and the Choice of LANES
==========================================

1 Run
=====

Both levels were synthesized at the slow corner from the RTL of every unit at
full size, with hierarchy kept so that cells count by unit (``make units``).
The top was synthesized at LANES = 4 with the lane as a black box. The RTL was
taken while the top's control and sequencer were still being finished, so
their figures moved by a few percent afterwards.

2 Counts by Unit
================

The counts below are before scan insertion, in cells, flip-flops and square
micrometres, against the plan's cell estimates.

=============  ========  ======  =========  ======
Unit           Cells     Flops   Area um2   Plan
=============  ========  ======  =========  ======
generator      8,731     354     97,170     9,000
accumulator    35,216    2,009   421,867    16,000
lane control   1,670     718     44,651     1,000
lane total     45,617    3,081   563,688    26,000
ingest         848       191     14,799     500
solver         21,892    2,559   307,000    10,000
sequencer      22,034    8,253   528,052    10,000
result output  6,664     1,445   118,042    1,500
control        2,608     576     46,540     1,200
BIST access    568       177     12,255     700
top own        54,849    13,201  1,028,224  24,000
=============  ========  ======  =========  ======

The lane's six SRAMs add 298,869 um2. The accumulator is 2.2 times its
estimate because its twelve multipliers are up to 24 x 32 bits wide to keep
the sums exact. The solver is two complete FP32 cores, since one core cannot
serve a request every 140 cycles with a 241-cycle solve.

3 Outlines
==========

The outlines below follow from the measured areas with scan flip-flops at 62%
utilization, the lane first and the die from the lanes outward.

=====  ===========  =====================  ======================  ==========
LANES  Total cells  Lane outline (um)      Die (um)                Die area
=====  ===========  =====================  ======================  ==========
4      237,000      3,037 x 491            4,112.6 x 2,056.3       8.457 mm2
3      185,000      2,576.16 x 578.34      3,621.60 x 1,810.62     6.557 mm2
2      133,000      2,027.52 x 733.32      3,054.24 x 1,527.12     4.664 mm2
=====  ===========  =====================  ======================  ==========

4 Decision
==========

LANES is the value nearest 118,000 cells among those whose die at 62% stays
under 7 mm2. Four lanes break the area limit, and two lanes (133,000 cells)
are nearer the target than three (185,000), so LANES = 2. The block then
fits one pixel per 4,200 cycles and holds 12 of the 24 SRAMs that the
specification counts at four lanes.
