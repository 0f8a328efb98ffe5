==========================================
Lane Timing Views at Each Corner
==========================================

1 Cause
=======

Up to release 1.0 the lane's timing views at the slow, typical and fast
corners were written from the router's own extraction with the platform's
single RC model, so every corner of the view carried nominal wire RC. The
top's layout, the top's sign-off of both revisions and the hand-off views all
timed the lanes through those views. The hand-off SPEFs fell back to the same
nominal extraction for every corner whenever no sign-off SPEF newer than the
database was found.

2 Fix
=====

Each level's parasitics are now the sign-off command's own extraction of each
corner (``signoff run CONFIG --only parasitics`` on the routed DEF): maximum
RC at slow, nominal at typical and minimum RC at fast. The lane's timing view
of a corner is written in a session of its own from the lane's SPEF of that
corner (make lane-timing-views, build/views/REVISION/lane). Both top sign-off
configurations, the top's hand-off timing views and the hand-off SPEFs read
these, and flat timing reads the same extractions. A missing input stops the
target with its name, and no other extraction stands in.

The top's flow keeps the lane views at nominal RC as its estimate while it
optimizes (flow/fitter/config.mk), now named fitter_lane_CORNER_nominal_rc.lib.
The routed DEFs of both levels of both revisions were compared by checksum
before and after the change and are identical, so the layouts are those of
release 1.0.

3 Boundary Arcs
===============

The table below gives some arcs of the base lane's view before (nominal RC)
and after (the corner's sign-off RC), in ns, each the first entry of its
table (smallest input slew and load), the larger of rise and fall. The
respin's lane gives the same figures within 1 ps.

=================  =================  ======  ========  ========  ========
Pin                Arc                Corner  Nominal   Corner    Change
=================  =================  ======  ========  ========  ========
sum_data[0]        clk to output      slow    1.8668    1.9809    +0.114
sum_valid          clk to output      slow    2.3617    2.5475    +0.186
bist_rdata[0]      clk to output      slow    3.2714    3.5453    +0.274
hist_wr_data[0]    setup              slow    -0.5659   -0.6655   -0.100
hist_wr_data[0]    hold               slow    0.8454    0.9559    +0.111
cmd_start          setup              slow    -0.1462   -0.1016   +0.045
sum_data[0]        clk to output      fast    0.8156    0.8671    +0.052
hist_wr_data[0]    setup              fast    -0.2881   -0.3483   -0.060
hist_wr_data[0]    hold               fast    0.4014    0.4677    +0.066
cmd_start          hold               fast    0.2459    0.2855    +0.040
scan_in[0]         hold               fast    -0.0051   0.0982    +0.103
=================  =================  ======  ========  ========  ========

Of the 942 arcs of each view, the largest change at slow is +0.327 ns on the
clock-to-output of bist_rdata[15], and at fast +0.111 ns on the hold of
scan_in[0]. The arcs grow at fast as well as at slow. Summed over all
the lane's nets, the sign-off extraction gives 8.9 MOhm of wire and via
resistance against 1.9 MOhm from the platform's model, and at fast 359 pF of
wire capacitance against 418 pF, so the lane's clock tree and its boundary
paths are slower at every corner.

4 Top Slack
===========

The top's slack was taken from ``signoff run CONFIG --only slack -j 4`` on the
routed tops with the lane's views of release 1.0 (before) and of commit
64ba13e (after), and is listed below in ns. Runs P and R of the clean
``make signoff`` of release 1.1 gave the same figures after. The boundary columns give the worst path that ends at a lane's input pin,
and the flat column the worst path into lane 0 of flat timing, which reads
both levels' netlists and sign-off SPEFs and no lane view.

=========  ======================  =======  =======  ===============  ===============  =====
Revision   Figure                  Before   After    Boundary before  Boundary after   Flat
=========  ======================  =======  =======  ===============  ===============  =====
base       setup, func, slow       +0.271   +0.232   +0.328           +0.232           +0.276
base       hold, func, fast        +0.103   +0.103   +0.338           +0.275           +0.275
respin     setup, func, slow       +0.228   +0.228   +0.328           +0.232           +0.276
respin     hold, func, fast        +0.103   +0.103   +0.338           +0.275           +0.275
=========  ======================  =======  =======  ===============  ===============  =====

With the nominal views the top read the boundary 52 ps too optimistic at
setup and 63 ps at hold against flat timing. With the corner views it reads
hold at the boundary exactly as flat timing does, and setup 44 ps on the safe
side. The base top's worst setup path is now rst_n into lane 0's rst_n pin
(+0.232 ns), and both revisions still pass. Flat timing is unchanged, since it
never read the views: setup at slow is +0.026 ns in the base and +0.027 ns in
the respin, and hold at fast +0.099 ns in both.

The top's figures moved, so both levels of both revisions were signed off
again in the clean make signoff of release 1.1 (signoff_full.rst).

5 One Corner a Session
======================

The sign-off command's notes on closing now warn that a partition's view
written with several corners loaded takes the slow corner's clock-to-output
at the fast corner, which hides hold misses at the top. Every view of this
project is written in a session with one corner's libraries loaded: the
sign-off views by flow/views/write_lib.tcl, once for each corner, and the
top flow's nominal-RC views by flow/common/write_views.tcl, once for each
corner. The clock-to-output arcs of the views of the clean release 1.2
build (runs/signoff_full.rst, section 7) show three distinct corners. The
table gives the first entry of each arc's table (smallest load), rise and
fall, in ns; the respin's lane reads the same within 1 ps.

================  ==============  ============  ============  ============
Lane              Arc             Slow          Typical       Fast
================  ==============  ============  ============  ============
fitter_lane       sum_valid       2.547 2.471   1.586 1.530   1.044 1.020
fitter_lane       bist_rdata[15]  4.025 3.742   2.441 2.239   1.549 1.452
fitter3_lane      sum_valid       3.047 2.934   1.952 1.876   1.337 1.307
fitter3_lane      bist_rdata[15]  4.120 3.867   2.533 2.348   1.637 1.550
================  ==============  ============  ============  ============

The fast views carry the fast delays, so the tops' hold at fast is judged
against them. Flat timing, which reads both levels' netlists and sign-off
SPEFs one corner a session (scripts/flat_timing.tcl), agrees: hold at fast
is +0.099 ns flat against +0.103 ns at the two-lane top, and +0.009 ns both
flat and at the derivative's top.
