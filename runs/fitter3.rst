==========================================
Three-Lane Derivative fitter3
==========================================

1 Trial Synthesis
=================

Both levels of the derivative were synthesized at the slow corner from its
own sources (make fitter3-src, then make units PART=fitter3) at commit
5464b34, the lane as fitter3_lane and the top as fitter3 with the three lanes
as black boxes. The flip-flops count before scan. The column with scan gives
the area once every flip-flop is a scan flip-flop and every reset pin that
the RTL ties has a tie cell of its own, which is what the outline sizes.

==============  =======  ======  =========  =========  ======================
Unit            Cells    Flops   Area um2   With scan  Plan
==============  =======  ======  =========  =========  ======================
generator       8,554    423     98,389     107,860
accumulator     34,728   2,000   417,974    462,238
lane control    1,662    718     44,582     60,229
lane total      44,944   3,141   560,945    630,327    44,900 cells
ingest          727      161     12,652     16,157
solver          21,573   2,529   302,532    358,074    two cores
sequencer       17,434   6,323   408,869    546,582
result output   5,027    1,107   89,899     114,002
BIST access     476      174     11,371     15,160
control         2,563    576     46,241     58,782
top glue        194      0       1,268      1,268
top own         47,994   10,870  872,831    1,110,024  46,000 to 47,000 cells,
                                                       1.10 to 1.12 mm2
==============  =======  ======  =========  =========  ======================

The lane is the two-lane part's lane cell for cell (44,944 against 44,950 in
the synthesis log, which counts four buffers more). The top's own cells are
about 1,000 over the plan's count, and its area with scan, 1.110 mm2, lies
inside the plan's range. The lane's six SRAMs add 298,869 um2, 18 SRAMs over
the three lanes. Both levels stay well under the specification's cell
ceilings of 52,000 (lane) and 92,000 (top's own cells).

2 Outlines
==========

The outline script (flow/outline.py) sizes the lane from its own area with
scan and SRAMs at 62%, and the die from the lanes outward, with the 30.24 um
channels between lanes, the 60 um ingest column and the 20 um die margin
unchanged.

===========  ====================  =========  ==========
Level        Outline (um)          Area mm2   Limit mm2
===========  ====================  =========  ==========
fitter3_lane 2,599.20 x 585.90     1.523      1.53
fitter3      3,727.20 x 1,863.54   6.946      under 7
===========  ====================  =========  ==========

The die is 2:1 and 0.054 mm2 (0.8%) under 7 mm2, so the tie cells of the
tied reset pins stay one per pin, utilization stays at 62% and the
derivative goes on to layout. The east column comes out 997.44 um wide.

3 Lane fitter3_lane
===================

The lane was laid out at its derived outline with the two-lane lane's
settings and scripts (flow/fitter3_lane/config.mk includes them): the same
unit order from west to east, the histogram write pins on the west edge and
the rest on the east edge, the six SRAMs on the north and south edges with
their pins inward and at least 120 um from the east edge, the same grid,
four scan chains and spare groups of 150 um.

At the first placement the timing at the slow corner, with scan flip-flops,
clock gates, OCV and uncertainty, read -0.246 ns (3.8% of the period), all
on multiplier paths inside the accumulator, which the repairs after the
clock tree closed. The paths named for this lane all had slack at placement
(make watch-fitter3_lane STAGE=3_place PART=fitter3), so no register was
added and no port latency moved.

===============  ========  ==========================================
Path             Slack ns  Worst path
===============  ========  ==========================================
response write   +1.284    rst_n to u_response A_MEN
SRAM read        +0.185    u_hist_0 A_DOUT[3] to its output register
BIST read-back   +1.343    rst_n to u_control bist_rdata[6]
histogram input  +2.310    hist_wr_addr[6] to its input register
histogram write  +0.991    rst_n to u_hist_2 A_MEN
===============  ========  ==========================================

Global routing ended without overflow. The first full sign-off failed one
check only: antenna, on a net into u_curve_1's A_BIST_ADDR[3] at a ratio of
243 (limit 200), which the router's own check had passed. The lane's
post-route step now repairs antennas once more with a 30% margin
(ANTENNA_RATIO_MARGIN), which added 155 metal jumpers on 132 nets and one
diode, and the flow's final slack stayed +0.154 ns. The lane's sign-off of
the resulting layout (24 minutes at 6 threads, with --record) reads:

::

    PASS  antenna      1 of 1 items passed, 121 s
    PASS  slack        30 of 30 items passed, 182 s
    PASS  mutants      2 of 2 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 1428 s
    figures: ... die_area_um2=1.5229e+06 core_area_um2=1.4988e+06 cell_area_um2=6.9985e+05
             power_mw=55.09 setup_slack_ns=0.12013 hold_slack_ns=0.083934
    SIGNOFF PASS fitter3_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lane's timing views of each corner are then written from the lane's own
sign-off parasitics of that corner (make lane-timing-views PART=fitter3), and
the top's flow reads them from its first placement.
