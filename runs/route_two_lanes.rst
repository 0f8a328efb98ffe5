==========================================
Both Levels Routed at Two Lanes
==========================================

1 Run
=====

Both levels were taken from synthesis to GDS at LANES = 2 from the RTL of
commit 1bf8505, with the flow of commit 49e674f (``make -f flow/flow.mk
flow-lane flow-top``, four threads, 196 s and 147 s). Sign-off's slack, clocks
and electrical checks were then run on each level
(``signoff run ... --only slack,clocks,electrical``). No other sign-off check
has been run on a routed level yet.

2 Counts and Outlines
=====================

Synthesis gave 120,184 cells and 13,690 flip-flops over the two lanes and the
top. The lane holds 44,730 cells (generator 8,437, accumulator 34,639, lane
control 1,654) and the top 30,724 of its own (solver 10,808, sequencer
12,701, result output 3,381, control 2,612, ingest 596, BIST access 458). At
62% the lane outline is 2,085.12 x 706.86 um and the die 2,978.88 x
1,489.32 um (4.437 mm2).

3 Lane
======

The lane's stages are listed below.

==================  =========  ====  ======  ========  ===
Stage               Setup WNS  TNS   Hold    Overflow  DRC
==================  =========  ====  ======  ========  ===
placed              +0.033     0     -0.245  -         -
clock tree          +0.419     0     +0.086  -         -
global route        +0.463     0     +0.069  0         -
final (extracted)   +0.245     0     +0.068  -         0
sign-off            +0.038     -     +0.098  -         -
==================  =========  ====  ======  ========  ===

Sign-off read the lane 0.22 ns worse than the flow, so both levels now repair
with a 0.25 ns setup margin, and a last repair runs on the extracted route.
The A_BIST_EN path has 0.116 ns left against its 2.0 ns bound.

4 Top
=====

The top's stages are listed below. The figure in brackets is the worst
register-to-register slack.

==================  ================  ======  ======  ========  ===
Stage               Setup WNS         TNS     Hold    Overflow  DRC
==================  ================  ======  ======  ========  ===
placed, repaired    +0.297            0       +0.090  -         -
clock tree          -0.512 (+0.313)   -0.741  +0.110  -         -
global route        -0.128 (+0.365)   -0.128  +0.080  0         -
final               +0.073 (+0.354)   0       +0.094  -         0
sign-off            -0.095            -       +0.089  -         -
==================  ================  ======  ======  ========  ===

Every negative figure after the clock tree is one path: rst_n from its south
pin into the lanes' rst_n pins, with no register between. A register stage
in the top was tried and dropped, because the lanes' own assertions then
fire in the first cycle of a random start, before the registered reset has
acted. The path stays open for a layout fix (a buffered reset trunk to the
lanes' east edges, or the pin placed nearer them).

Three placement problems were found in the pictures and the paths and fixed.
The placer spread east-column cells into the ingest column and left 2 mm nets,
which an ingest region and a placement density of 0.72 cured. The region kept
the histogram port buffers out of the column, so they are moved in after
global placement. The clock crossing to the west column had a 2.3 ns slew, so
the channel between the lanes now holds rows open to buffers only, widened
from 15.12 um to 30.24 um after it overflowed.

5 Not Checked
=============

Scan chains are not stitched. No antenna cells stand at the lane boundary and
the stricter antenna deck was not run. Grid, IR drop, DRC, LVS, power and the
function checks on netlists have not run on either level. The flow's own IR
estimate is 0.59% and 0.62% on the lane and 0.53% and 0.51% on the top.
