==========================================
Full Sign-off of Both Levels
==========================================

1 Runs
======

Each level was built to GDS by ``make flow-lane flow-top`` at four threads
and judged by ``signoff run`` with every check, the lane first and then the
top, as listed below. The layouts carry the scan chains, the spare groups,
the lane-boundary antenna diodes and the matched axil_clk tree.

====  ===========  ==========  ================  =========================
Run   Level        Commit      Verdict           Time
====  ===========  ==========  ================  =========================
A     fitter_lane  2086527     FAIL              44 min, before scan
B     fitter       5a954d9     stopped in DRC    110 min, before scan
C     fitter_lane  ce3cfbe     SIGNOFF PASS      42 min
D     fitter       f5f88e2     SIGNOFF OPEN      21 min
E     fitter       5bb28b5     SIGNOFF OPEN      21 min
====  ===========  ==========  ================  =========================

Runs A and B found what the later runs mend. The lane's structure check
failed on par_data[31:22], which nothing read, and on its scan outputs,
which were tied low. The top's crossing search listed 4,262 crossings
between axil_clk and clk, and its LVS could not take the lane as clean
while the lane's own run was older than its GDS. Run B was stopped after
three of the kit's six extra DRC decks had passed with no marker, each
after about 75 minutes.

2 Lane
======

Run C passed all 28 checks. Its main figures are listed below.

=========================  =============================
Figure                     Value
=========================  =============================
setup slack, slow corner   +0.027 ns
hold slack, fast corner    +0.098 ns
clock latency, skew        1.536 ns, 0.143 ns
clock slew at the pins     62.6 ps
power, workload run        54.0 mW (10.5 mW in SRAMs)
static IR drop             1.12 mV, 0.093% of 1.2 V
DRC markers                0 (main and extra rules)
cells placed               53,300
mutants caught             26 of 30, control 17 of 20
line and branch coverage   100% (one excluded point)
=========================  =============================

The RTL check proved 9,899 of 10,476 compare points, and the remaining 577,
in the accumulator's multipliers, rested on 20,000 random cycles. DRC read
no density rule, and the SRAMs are black boxes to DRC and LVS.

3 Top
=====

Runs D and E passed every check but mutants, whose bar the pending list
holds open at 25 of 30 (runs/mutants.rst). Run E, the last, has the lanes'
reset pins on a trunk of their own, which flat timing called for, and its
verdict line reads as follows.

::

    SIGNOFF OPEN fitter (not signed off): 29 passed; open: mutants;
    not applicable: frozen, rebuilt, faults, record

DRC ran the kit's main rules only (decks.extra_rules is false, as at a
release of this size), and took the lanes as clean from run C, on the same
GDS. LVS compared the lanes as black boxes for the same reason. The main
figures of run E are listed below.

=========================  =============================
Figure                     Value
=========================  =============================
setup slack, slow corner   +0.222 ns (lanes by their views)
hold slack, fast corner    +0.100 ns
clock latency, skew        2.017 ns, 0.210 ns
clock slew at the pins     98.7 ps
power, workload run        148.1 mW (108.0 mW in the lanes)
static IR drop             3.87 mV, 0.32% of 1.2 V
DRC markers                0 (main rules)
cells over both levels     118,259
=========================  =============================

4 Project Checks
================

make signoff then ran the project's own checks on the layouts of run E,
with sign-off's parasitics of runs C and E, as listed below.

==================  =============================================================
Check               Result
==================  =============================================================
flat-timing         setup +0.026 ns and hold +0.278 ns at slow, setup +1.329 ns
                    and hold +0.097 ns at fast in func; shift +6.834 ns and
                    +0.278 ns at slow, +7.388 ns and +0.097 ns at fast. The lanes'
                    inputs have +0.282 and +0.353 ns setup.
clock-report        clk at the top's flops 1.944 to 2.154 ns, at the lanes' flops
                    1.869 to 2.021 ns, 0.285 ns over both levels (slow);
                    axil_clk 0.080 ns ahead of clk at the top's flops
ir-sum              VDD 1.12 mV in the lane and 0.08 mV in the top at the lane's
                    pins, 0.10% in all; VSS 0.09%. The top's worst drop anywhere
                    is 3.20 mV on VDD and 3.87 mV on VSS, so even lane and top
                    worst added stay under 0.42% of each rail against 3%
layout-figures      lane start 61.9%, die 3,039.36 x 1,519.56 um, aspect 2.0002,
                    every pin on its edge
check-route         0 router DRC markers, no overflow or antenna violation,
                    flow slack positive at both levels
check-spares        lane 2.65%, top 3.56%, a group in each of the 70 tiles of
                    each level; a DEF with a group removed fails
check-scan-tree     scan_en buffered to fanout 8 at both levels; the lane's first
                    placement, with one net to 3,142 pins, fails
scan-sim            all 13 chains of the top and the lane's four shift exactly
                    their length; a chain cut in a netlist copy fails
equiv               lane 1,071 and top 582 compare points equal (17 s and 9 s);
                    a netlist with one AND made an OR is rejected
==================  =============================================================

A stricter copy of the kit's antenna deck, which counts no diode that only
a higher metal reaches, was made at run time from the kit's deck and run on
the top's GDS twice: at commit 5a954d9 (35 minutes) and on the layout of run
E (33 minutes). Neither run found a marker. The deck is not part of make
signoff, and it was not seen to fail on a bad input.

The clock report shows the lanes' SRAMs clocked about 0.95 ns before the
flip-flops, which gives their read paths useful skew. No report called for
more.
