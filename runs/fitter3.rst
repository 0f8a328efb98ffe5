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

4 Top fitter3
=============

4.1 Floorplan
-------------

The three lanes stand north to south with the 30.24 um channels between
them, the 60 um ingest column on the west and the east column of 997.44 um.
The two-lane top's scripts lay it out with the lane's master name from one
setting (LANE_MASTER), and two scripts of the derivative's own add what the
third lane needs: the solver with its dispatch in a region at mid-height
against the lanes (60% of the east column's width, sized at 60% density
over its cells), and rst_n at the west end of the south edge's east column
(flow/fitter3/). Control and BIST access stay in the north-east corner
under their pins, and the result output is left to the placer, which puts
it against the east edge by its pins.

make check-lane-master PART=fitter3 runs the stock flow's floorplan with the
lane master named no_such_lane, and sources each of the other lane scripts
with that name on the database that the flow hands to its step. Every one
stops with its message:

::

    Error: macro_place.tcl, 6 macros: no instance of the lane master no_such_lane
    source_check: macros.tcl stopped: macros: no instance of the lane master no_such_lane
    source_check: regions.tcl stopped: regions: no instance of the lane master no_such_lane
    source_check: pdn.tcl stopped: pdn: no instance of the lane master no_such_lane
    source_check: lane_straps.tcl stopped: lane_straps: no instance of the lane master no_such_lane
    source_check: reset_trunk.tcl stopped: reset_trunk: no rst_n pin on an instance of the lane master no_such_lane
    source_check: lane_antennas.tcl stopped: lane_antennas: no instance of the lane master no_such_lane

The top's flow reads the lane's timing views of each corner from the lane's
own sign-off parasitics from its first placement (flow/fitter3/config.mk),
and stops by name when one is missing. The build makes them first, through
the lane's sign-off extraction.

4.2 Layouts Tried
-----------------

The table gives the runs of the top in order, each with the flow's final
figures at nominal RC and, where it was run, sign-off's setup slack at the
slow corner (``signoff run signoff/fitter3.toml --only slack``). The slack of
rst_n into the northern lane comes from make watch-fitter3 on the routed
database at nominal RC.

===  ===============================================  ==========  ==========  =========
Run  Change                                           Flow setup  rst_n into  Sign-off
                                                                  lane 0      setup
===  ===============================================  ==========  ==========  =========
1    solver cores in a region, dispatch left free     placed -7.2 --          --
2    the solver's dispatch joins the region           -0.015      +0.013      --
3    rst_n at the west end of its edge                -0.183      -0.199      --
4    lanes' clock pins delayed to the top's           +0.018      +0.010      -0.235
     registers
5    the same, lanes 0.25 ns later                    +0.118      +0.177      -0.102
6    the same, lanes 0.45 ns later                    +0.103      +0.297      +0.005
7    lanes' scan input buffers beside their pins      -0.096      +0.321      --
8    rst_n's trunk of buffers apart from the top's    +0.083      +0.171      -0.008
     reset tree
9    the trunk as inverter pairs evenly spaced        +0.313      +0.501      +0.158
10   lanes 0.5 ns later; 20% capacitance margin;      +0.197      --          +0.079
     result outputs' hold with 0.2 ns in hand
11   run 10, the routed repair holding the ports of   +0.20       --          +0.079
     clk to flat margins (section 4.4)
===  ===============================================  ==========  ==========  =========

In run 1 the dispatch logic of the two cores, left outside the cores'
region, was spread over the east column, and core 1's paths through it
placed at -7.2 ns. Runs 2 to 6 show what the plan warned of: rst_n enters
every lane unregistered with 40% of the period spent outside the block, and
the northern lane's pin lies about 1.7 mm above the port. The top's clock
tree also reached the top's own registers up to 0.4 ns after the lanes'
latest sinks, and sign-off's slow corner, with the largest wire resistance
and the derates over the top's longer tree, read this path about 0.25 ns
worse than the flow did. In run 7 the repairs took rst_n into the southern
lane through 17 inverters of the top's own reset tree (-0.046 ns there), so
the lanes' reset was taken out of the repairs' hands in runs 8 and 9.

In the layout kept (run 10) the port drives two cells: a buffer for the top's
own reset loads, which the repairs buffer freely, and a trunk of six
sg13g2_inv_16 spaced evenly from the port to the northern lane's pin, whose
second, fourth and sixth inverters drive the lanes' pins. The trunk's nets
and cells are kept from the repairs. Each lane's clock pin is delayed by
five or six sg13g2_buf_8 until the lane's latest sink, by its slow view, is
0.45 ns after the mean of the top's registers at the flow's estimate; the
largest lane-to-top path, the BIST read-back, keeps its slack. The lanes'
scan input buffers stand beside their pins, since from the lanes' edge the
wire from the pin to the buffer broke the antenna rule at global routing.

At the first placement of run 10 the slow corner read -1.362 ns on the
ingest's reset, whose loads hang unbuffered from the port's buffer until
the repairs after the tree, and -0.484 ns register to register; rst_n into
the lanes read +1.024, +1.227 and +1.460 ns (lanes 0, 1 and 2). After the
tree the slow corner read +0.142 ns and at global routing +0.142 ns. Global
routing left 332 congested edges of its 1,667,255 tracks, 0.4% of the die
above 100% (the released two-lane top left 288), and detailed routing ended
with no violation.

Run 10 keeps run 9's floorplan and trunk. The lanes lag by 0.5 ns, every
repair keeps 20% of the capacitance limit in hand (CAP_MARGIN, in the routed
repair too), since sign-off read two of lane 1's BIST read-back outputs at
310 fF against the lane view's 300 fF in run 9, and the flow keeps 0.2 ns of
hold in hand on the result outputs (constraints/fitter3_flow_margins.sdc),
since flat timing of run 9 read them 0.091 ns short of hold at the fast
corner. Two further runs kept 0.2 ns in hand on every port of clk; in both
the antenna repair after routing, with margins of 10% and 15%, left one net
into a lane that it could not repair, and the router's check stopped the
flow, so run 10 stands.
A further run that also kept 0.2 ns in hand on res_tready's setup and the
BIST read-back outputs' hold, for the flat misses of run 10 (section 4.3),
built a clock tree whose axil_clk led clk by 1.958 ns, which the axil_clk
match could not close within its 20 buffers, so that run stopped too.

4.3 Sign-off and the Project's Checks
-------------------------------------

The top of run 10 was signed off in full with ``--record`` (18 minutes at 8
threads), with the lock judged and the lane's own sign-off report beside it.
The lane was signed off again with ``--record`` afterwards on the same
layout (SIGNOFF PASS, 29 checks), since its first recorded row had been
lost from the working tree.

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   19 of 19 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed
    figures: ... die_area_um2=6.9458e+06 cell_area_um2=1.174e+06 power_mw=217.23
             setup_slack_ns=0.079281 hold_slack_ns=0.008767
    SIGNOFF PASS fitter3: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks at PART=fitter3 on the same layouts:

==================  ==========================================================
Check               Result
==================  ==========================================================
check-lane-master   every lane script stops on a master name that matches
                    no instance (section 4.1)
layout-figures      lane 61.9% at the start, die 2.0001:1 and 6.946 mm2, the
                    top's own cells 51.8% beside the lanes; PASS
clock-report        clk at the slow corner: the top's registers 2.369 to
                    3.088 ns (mean 2.563), each lane's registers 0.109 ns
                    apart (mean 3.119 in lanes 0 and 1, 2.952 in lane 2),
                    their SRAMs 1.0 ns before them
views, check-views  merged GDS, abstract with antenna data, Liberty at three
                    corners, netlists, SPEF per corner and SDC by mode,
                    read back; PASS
pin-order           393 pins into doc/fitter3_pin_order.csv
ir-sum              lane plus top at the lanes' pins: VDD 0.11%, VSS 0.11%
                    (3% a rail); lane 0.10% and 0.11%, top 0.24% and 0.20%
                    at its worst anywhere (1.5% a level); PASS
check-route,        PASS at both levels; 17 scan chains shift in
check-spares,       simulation; equal netlists on 817 compare points
check-scan-tree,    (synthesized top against the RTL), 33,427 (routed top
scan-sim, equiv     against synthesized top) and 1,071 (lane)
flat-timing         FAIL, setup -0.018 ns at slow (res_tready into the
                    result output), hold -0.004 ns at fast (two BIST
                    read-back outputs); the shift mode at slow passes
==================  ==========================================================

Flat timing times both levels from their sign-off extractions with the
top's constraints, whose port budgets count from the clock's mean arrival
over every register. The lanes lag the top's registers by design, so that
mean lies about 0.2 ns later across both levels than over the top's
registers alone, which is where the top's sign-off takes it. The result
outputs were given 0.2 ns of hold in hand for this in run 10, and the two
further runs that gave every port of clk the same margin failed (section
4.2). The misses of flat timing therefore stayed open in run 10; run 11
closes them (section 4.4).

4.4 Flat Port Margins at the Routed Repair (Run 11)
---------------------------------------------------

Run 11 is the layout kept. It is run 10 up to detailed routing, and its
routed timing repair alone holds the ports of clk to tighter budgets
(constraints/fitter3_routed_margins.sdc, read by the post-route hook as
ROUTED_REPAIR_SDC, tools/README.rst), once the tree and the lanes' lag are
fixed, so that nothing before routing moves. The two runs of section 4.2
that kept such margins through the whole flow changed the tree and failed.

Flat timing of run 10 took the input reference, the clock's mean arrival
over the registers of both levels, at 2.938 ns at slow, against 2.563 ns
over the top's own registers, where the top's sign-off takes it (clock
report): 0.375 ns later. Input setup and output hold of every port of clk
tighten by that much when timed flat; the other two sides ease. The margins
were set from the flat reports, one run at a time, each layout built in
full to GDS and timed flat from the sign-off extraction of both levels:

========================  ===============  ===============  ===================================
Margins in the routed     Flat setup,      Flat hold,       Worst flat setup path
repair (input setup,      slow (ns)        fast (ns)
output hold)
========================  ===============  ===============  ===================================
none (run 10)             -0.018           -0.004           res_tready into res_tlast
0.30 ns, 0.20 ns          -0.018           +0.010           res_tready into res_tlast
0.45 ns, 0.20 ns          -0.008           +0.009           rst_n into solver core 0's clock
                                                            gate
0.55 ns, 0.20 ns          +0.074           +0.009           rst_n into the ingest's
(run 11)                                                    claim_lane[1]
========================  ===============  ===============  ===================================

The first setup margin came from the clock report's means weighted by the
registers' counts, which gave 0.24 ns. With 0.45 ns the flow's extraction
read the reset's path into the clock gate at +0.015 ns or better and flat
timing at -0.008 ns: sign-off's maximum RC reads that long wire about
0.1 ns slower than the flow's nominal extraction. Run 11 keeps 0.55 ns,
0.375 + 0.1 and 0.075 in hand. At the flow's extraction its routed repair
met the margins with +0.018 ns setup and +0.058 ns hold, from -0.226 ns and
-0.044 ns before it.

Flat timing of run 11, both levels from their sign-off extraction, passes
in both modes at both corners: func setup +0.074 ns at slow and hold
+0.009 ns at fast (a path from the top into lane 0's histogram write
register); shift setup +6.443 ns and hold +0.313 ns at slow, +7.247 and
+0.009 ns at fast. The top's own sign-off of run 11 and the project's
checks are recorded with release 1.2 ("Full Sign-off of Both Revisions",
section 7).

