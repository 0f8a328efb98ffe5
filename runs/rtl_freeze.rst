==========================================
RTL Freeze and Outline
==========================================

1 Freeze
========

The RTL is frozen at commit 5a954d9. The last changes before it are listed
below with the report that called for each.

====================================  =========================================
Change                                Reason
====================================  =========================================
par_data from the scheduler to the    The lane's structure check in its full
lanes narrowed from 32 to 22 bits     sign-off run at commit 2086527 found
                                      par_data[31:22] unread
====================================  =========================================

Two other causes were mended without an RTL change. The reset path into the
lanes, which missed by 0.095 ns at the top, was closed in the lane's flow
constraints, and the clock crossings between axil_clk and clk were declared
related in the top's sign-off configuration, as the specification's clock
section defines them.

At the freeze the bench reaches 100% of lines and branches at both levels,
checks CLAMPED after every release against the reference model's clamp flag
(review finding R2), and catches 26 of 30 mutants at the lane and 25 of 30
at the top (runs/mutants.rst).

2 Outline
=========

flow/outline.py derives the outlines from the synthesized netlists of commit
5a954d9 at 62% utilization. Flip-flops count as their scan twins with the tie
cell of their reset pin. The layout-figures target measured the floorplans
of the flow run at that commit as follows.

============  ====================  ====================  ===========
Level         Outline (um)          Core (um)             Start
============  ====================  ====================  ===========
fitter_lane   2,105.76 x 721.98     2,098.08 x 714.42     61.9%
fitter        3,039.36 x 1,519.56   2,999.04 x 1,474.20   53.2%
============  ====================  ====================  ===========

The die is 4.618 mm2 with an aspect of 2.0002. The top's start figure counts
its own cells over the core beside the lanes. It lies under 62% because the
2:1 die, not the top's logic, sets the width of the east column.

Before the tie cells were counted, the lane outline was 2,085.12 x 706.86 um
and its floorplan measured 63.5%, because the floorplan gives each of the
lane's 3,153 tied reset pins a tie cell of its own (22,876 um2).
