==========================================
Lifetime Fitter Integration Notes
==========================================

1 Block
=======

The fitter is delivered as a hard macro named fitter, with LANES = 2. Its
outline is 3,039.36 x 1,519.56 um, and it is placed in R0. The histogram front
end must abut the block's west edge, where the hist_* pins are, and the frame
assembler is reached from the east edge, where the res_* pins are. The
AXI4-Lite and BIST pins are on the north edge, and clocks, resets and scan on
the south edge. Signals use Metal2 to Metal5 and the supply uses TopMetal1
inside the block. TopMetal2 over the block belongs to the chip.

2 Pins
======

Every signal pin is a shape of 0.2 by 0.72 um on the die edge, with its long
side across the edge. Pins on the north and south edges are on Metal2, and
those on the west and east edges on Metal3. The pin order file
(doc/fitter_pin_order.csv) gives each signal pin with its edge, its order
along the edge, its layer and the position of its centre in um from the die's
south-west corner. It is generated from the routed DEF by
scripts/pin_order.py, and make check-pin-order fails when it no longer matches
the routed layout. Orders count from south to north on the west and east
edges and from west to east on the north and south edges, starting at 0. The
tables below summarize each edge, with the span of each port along its edge.

2.1 West Edge
-------------

The histogram stream takes 35 pins on the west edge, listed below (span in
y). hist_tready sits below the others, facing the channel between the lanes,
where its mask from rst_n arrives.

===========  ====  =======  =====================
Port         Bits  Order    Span (um)
===========  ====  =======  =====================
hist_tready  1     0        774.90
hist_tdata   32    1-32     1,225.98 - 1,281.42
hist_tlast   1     33       1,409.94
hist_tvalid  1     34       1,450.26
===========  ====  =======  =====================

2.2 East Edge
-------------

The result stream takes 67 pins on the east edge, listed below (span in y).
The three control pins sit among the upper data bits.

===========  ====  =======  =====================
Port         Bits  Order    Span (um)
===========  ====  =======  =====================
res_tdata    64    0-66     700.14 - 1,190.70
res_tlast    1     42       1,000.86
res_tready   1     44       1,003.38
res_tvalid   1     45       1,010.10
===========  ====  =======  =====================

2.3 North Edge
--------------

The BIST port and the AXI4-Lite port take 251 pins on the north edge, listed
below (span in x). The BIST pins come first from the west, and the bits of
its buses are interleaved. The AXI4-Lite pins follow east of them.

==============  ====  =======  =====================
Port            Bits  Order    Span (um)
==============  ====  =======  =====================
bist_addr       8     0-102    2,217.12 - 2,315.04
bist_wdata      64    7-143    2,223.84 - 2,354.40
bist_rdata      64    14-111   2,230.56 - 2,323.68
bist_sel        5     70-98    2,284.32 - 2,311.20
bist_ren        1     74       2,288.16
bist_men        1     76       2,290.08
bist_en         1     77       2,291.04
bist_wen        1     144      2,355.36
s_axil_wdata    32    145-200  2,481.12 - 2,558.88
s_axil_awaddr   12    153-248  2,488.80 - 3,033.12
s_axil_araddr   12    154-250  2,489.76 - 3,036.96
s_axil_wstrb    4     186-190  2,521.44 - 2,525.28
s_axil_wvalid   1     201      2,580.96
s_axil_awvalid  1     202      2,581.92
s_axil_arvalid  1     203      2,583.84
s_axil_awready  1     204      2,590.56
s_axil_wready   1     205      2,591.52
s_axil_arready  1     206      2,594.40
s_axil_rready   1     207      2,612.64
s_axil_rvalid   1     208      2,615.52
s_axil_bvalid   1     209      2,616.48
s_axil_bready   1     210      2,617.44
s_axil_bresp    2     211-212  2,628.00 - 2,629.92
s_axil_rresp    2     213-214  2,633.76 - 2,635.68
s_axil_rdata    32    215-246  2,647.20 - 2,886.24
==============  ====  =======  =====================

2.4 South Edge
--------------

Clocks, resets and test take 32 pins on the south edge, listed below (span
in x).

==========  ====  =======  =====================
Port        Bits  Order    Span (um)
==========  ====  =======  =====================
scan_in     13    0-31     2,216.16 - 3,026.40
scan_out    13    8-22     2,223.84 - 2,305.44
rst_n       1     16       2,231.52
test_mode   1     17       2,232.48
scan_en     1     23       2,580.96
clk         1     24       2,589.60
axil_rst_n  1     25       2,609.76
axil_clk    1     26       2,629.92
==========  ====  =======  =====================

3 Power
=======

The block's supply pins VDD and VSS are its TopMetal1 straps and ring. The
straps run north to south over the whole core, from y = 7.68 um to
y = 1,511.88 um, and alternate between the two nets, as listed below. Over
the lanes the strap is the lane's own supply pin with the top's strap drawn
on it, and the abstract carries both as pin shapes.

==============================  ===================================
Quantity                        Value
==============================  ===================================
strap width                     2.20 um
strap pitch of each net         75.60 um
VSS strap centres               x = 37.12 + 75.60 n um, n = 0 to 39
                                (40 straps, the last at 2,985.52)
VDD strap centres               x = 74.92 + 75.60 n um, n = 0 to 38
                                (39 straps, the last at 2,947.72)
ring, TopMetal1 sides           5.0 um wide, VDD at x = 5.16 and
                                3,029.20 um, VSS at x = 12.16 and
                                3,022.20 um (left edges)
ring, Metal5 sides              5.0 um wide, along the north and
                                south core edges
==============================  ===================================

The chip's TopMetal2 grid runs east to west over the block and joins the
straps by TopVia2 wherever a TopMetal2 stripe crosses a strap of its own net,
so each VDD stripe lands on 39 straps and each VSS stripe on 40, besides the
two ring sides of its net. The grid's pitch is the chip's choice. The
block's static IR drop is held to the specification's 1.5% a level on each
rail, 3% in all, because the drops of the lane and the top add. At the
latest sign-off the worst drop of both levels added at the lanes' supply
pins is 0.10% on VDD and 0.09% on VSS, and the worst anywhere in the top is
0.32% on VDD and 0.20% on VSS (Full Sign-off of Both Revisions, section
8.2).

4 Clocks and Resets
===================

The clocks are listed below. axil_clk must be clk divided by two with rising
edges aligned with clk, since the two clocks are timed as one synchronous
pair. In shift mode both clock ports take the same test clock.

The rising edges of axil_clk may arrive at the block's pins up to 0.15 ns
before or after those of clk. The paths between the two clocks lie inside
the block, and the hand-off timing views carry arcs from ports only, so
chip-level timing with those views does not see them. They were timed with
that skew, of either sign, on the signed-off layouts of every configuration
at the slow and the fast corner (Full Sign-off of Both Revisions, section 8).

=========  ==========  =================  ==================================
Clock      Mode        Period             Relation
=========  ==========  =================  ==================================
clk        func        6.451 ns           core clock, 155 MHz
axil_clk   func        12.902 ns          clk divided by two, rising edges
                                          within 0.15 ns of those of clk
clk        shift       40 ns              test clock, 25 MHz
axil_clk   shift       40 ns              the same test clock
=========  ==========  =================  ==================================

The resets are listed below. Each is active low and synchronous to its
clock. Either reset can be applied alone, and an access can follow in the
first cycle after each.

===========  ========  ======================  ==============================
Reset        Clock     Minimum length          Clears
===========  ========  ======================  ==============================
rst_n        clk       8 clk cycles            the core domain, the lanes and
                                               BIST mode
axil_rst_n   axil_clk  4 axil_clk cycles       the AXI4-Lite interface only
===========  ========  ======================  ==============================

rst_n cuts a result whose second beat has not left. Its first beat may then
have left without res_tlast, and the frame assembler must drop such a beat.

5 Test
======

5.1 Scan Chains
---------------

The block has 4 x LANES + 5 scan chains, 13 at two lanes. scan_en and
test_mode are held at 0 in functional operation and at 1 in shift mode.
Chains 0 to 4 x LANES - 1 run through the lanes, four a lane with lane 0
first, the next four through the top's core logic and the last one through
the AXI4-Lite domain. Their lengths in the routed layout are listed below.

=======  ========  ======  =======================
Chain    Clock     Flops   Registers
=======  ========  ======  =======================
0, 4     clk       821     lane 0 and lane 1
1, 5     clk       820     lane 0 and lane 1
2, 6     clk       820     lane 0 and lane 1
3, 7     clk       820     lane 0 and lane 1
8, 9     clk       1,878   top core logic
10, 11   clk       1,879   top core logic
12       axil_clk  84      AXI4-Lite domain
=======  ========  ======  =======================

The longest chain needs 1,879 shift cycles, 75.2 us at 25 MHz. The lengths
are taken from the scan chain lists that the layout writes with each level.

5.2 BIST
--------

BIST mode gives the BIST port access to every SRAM. It is requested with
bist_en while the fitter is idle, and STATUS.BIST rises once the SRAMs have
been switched to the port. An access is a cycle with bist_men high and
exactly one of bist_wen and bist_ren high. bist_sel selects SRAM
(bist_sel mod 6) of lane (bist_sel / 6), 0 to 2 being the histogram slots,
3 the response and 4 and 5 the curve buffers. Read data appears on
bist_rdata six cycles after the request. BIST mode ends when bist_en falls,
and the response must then be loaded again before the fitter takes pixels.

6 Bring-up Sequence
===================

Software brings the fitter up in this order.

1. Release both resets. STATUS reads 0x00000004 (RELOAD set).
2. Write the seeds, clamps and damping registers if the reset values do not
   suit the instrument.
3. Write the 256 response words to 0x400 to 0x7FC in ascending order.
   STATUS.RELOAD clears after the last one.
4. Start the histogram stream. Results follow 18,500 cycles after each
   pixel's last beat.

Configuration and response writes are refused while the fitter is busy, so
software must let the stream drain (STATUS.BUSY low) before it changes them.

7 Revisions
===========

The respin is a metal-only change of the base, so the layers below Metal1,
the placement and the clock tree are those of the base, and so are its ports
and their budgets. The revisions differ at the result port as listed below.

=========  ==================================================================
Revision   Second beat, bit 62
=========  ==================================================================
base       reads as 0
respin     clamp flag: set when the result's final D1 or D2 equals D_MIN or
           D_MAX
=========  ==================================================================

The respin also raises the Neyman weight floor from one count to two, which
changes results but not the interface. Firmware that reads bit 62 must
therefore know the revision. In both revisions the CLAMPED counter counts the
same results.

8 Views
=======

The views are built from the routed databases by make views, into
build/views/REVISION (REVISION = base by default), and are not kept in the
repository. A respin passes REVISION=respin, whose databases lie under
results/ihp-sg13g2/fitter/respin and fitter_lane/respin of the flow's build.
Every input path is a make variable of its own. Both revisions take the
lane's timing views that their top is signed off with, which make
lane-timing-views writes under build/views/REVISION/lane. make check-pin-order
REVISION=respin holds the respin's pins to the committed pin order. The
views are listed below.

=================================  ===========================================
View                               Content
=================================  ===========================================
fitter.gds                         the top's GDS with the lane's GDS and the
                                   kit's SRAM GDS merged in
fitter.lef                         abstract with pins, obstructions on Metal1
                                   to Metal5 and antenna data on the pins
fitter_slow.lib, fitter_typ.lib,   timing views of the functional mode, one
fitter_fast.lib                    corner a session
fitter.v, fitter_lane.v            routed netlists of the top and the lane
fitter_CORNER.spef,                parasitics of the top and the lane at
fitter_lane_CORNER.spef            each corner
fitter_func.sdc, fitter_shift.sdc  constraints of the two modes, as signed off
manifest.txt                       the source of each view and a checksum
                                   of each file
=================================  ===========================================

The timing views are written from the functional SDC without its
set_driving_cell lines, which would otherwise be counted into every arc, and
with only that corner's libraries loaded, since a view written with several
corners loaded takes the slow clock-to-output at every corner. The lanes enter
them through the lane's timing views of the same corner. Every SPEF is the
sign-off command's extraction of its corner from the routed DEF (maximum RC at
slow, nominal at typical, minimum RC at fast), and the lane's timing view of a
corner is written from the lane's SPEF of that corner, so that every view and
SPEF named after a corner holds that corner's parasitics. A missing input
stops the view's target with its name. Each view is made again when the
content of one of its inputs changes, judged by checksums kept under
build/sums, never by file dates. The mode SDCs take their port budgets from
the mean clock arrival of the layout that they are read with, through
procedures of the sign-off command (its sdc.tcl), which they source and which
must therefore be installed where they are read.

The abstract's TopMetal1 holds only supply metal, so it carries no
obstruction on that layer. Every TopMetal1 wire of VDD and VSS is a shape of
the supply pins instead. The antenna data on the signal pins is written
from the routed database by the same script as the lane's
(flow/common/pin_antennas.tcl), which also edits the lane's abstract in the
same way (flow/common/write_abstract.tcl). The four unread address bits
s_axil_awaddr[1:0] and s_axil_araddr[1:0] have no gate behind them and carry
no gate area.

make check-views checks the views as listed below, and fails when any of the
checks does. make check-views-broken runs the same checks on a broken copy of
each view and fails unless they fail.

==================  ==========================================================
View                Check
==================  ==========================================================
fitter.lef          read by the router after the technology LEF, every DEF
                    pin present, gate area on every read input and diffusion
                    area on every output
fitter_CORNER.lib   read by the timer, one cell fitter with every signal pin
                    of the DEF and the supply pins VDD and VSS
fitter.gds          one top cell fitter, no cell without a definition, no
                    placed cell without shapes, and the lane and each SRAM
                    equal in geometry to their own GDS
==================  ==========================================================

The kit's SRAM layouts contain four empty cells of their own
(RM_IHPSG13_1P_BITKIT_16x2_CORNER, _EDGE_TB, _LE_con_corner and
_LE_con_edge_lr). The GDS check names them and passes them only because they
are empty in the kit's files too. The kit's two SRAM layouts also share cell
names whose content differs, which the geometry comparison covers.
