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
