==========================================
Full Sign-off of Both Revisions
==========================================

1 Clean Run
===========

``make signoff`` was run once from a clean checkout of commit 70ae44b (release
1.1), with build/ empty and the locked limits beside the checkout as at CI,
at four flow threads and eight sign-off threads. It built both levels from
the RTL to GDS, signed off the lane, wrote the lane's timing views from its
sign-off parasitics of each corner and signed off the top, made the respin
of both levels from the routed base and signed it off in the same way, and
ran the project's checks of both revisions. It took 84 minutes and exited 0.
The verdicts are listed below, with the time of each run.

====  ==================  ==============  ====================================
Run   Configuration       Time            Verdict
====  ==================  ==============  ====================================
O     fitter_lane         20 min          SIGNOFF PASS, 29 passed
P     fitter              9 min           SIGNOFF PASS, 30 passed
Q     fitter_lane_respin  20 min          SIGNOFF PASS, 30 passed
R     fitter_respin       10 min          SIGNOFF PASS, 31 passed
====  ==================  ==============  ====================================

The verdict lines read as follows.

::

    SIGNOFF PASS fitter_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fitter: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS fitter_lane_respin: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS fitter_respin: 31 passed; not applicable: rebuilt, faults, record

The lock check was judged and passed in all four runs ("0 of 2 locked files
are missing or changed"). Of the figures that ``--record`` wrote to
runs/signoff.csv, only the top's setup slack changed (+0.270868 to +0.232248
ns), because the top is now timed with the lane's views at each corner's
parasitics (runs/lane_views.rst). Every other figure equals that of release
1.0, since the layouts of both levels and both revisions are the same.

2 Figures
=========

The main figures of runs O to R are listed below. Slack is the worst over
both modes and all three corners.

======================  ===============  ============  ===============  =============
Figure                  Lane, O          Top, P        Lane respin, Q   Top respin, R
======================  ===============  ============  ===============  =============
setup slack (ns)        +0.027           +0.232        +0.028           +0.228
hold slack (ns)         +0.098           +0.103        +0.098           +0.103
power, workload (mW)    53.98            148.07        54.02            148.14
static IR drop          0.093%           0.27%         0.093%           0.27%
DRC markers             0 (main, extra)  0 (main)      0 (main, extra)  0 (main)
placed cells            53,300           39,553        53,300           39,553
clock latency (ns)      1.536            2.027         1.536            2.027
clock skew (ns)         0.143            0.195         0.143            0.195
mutants caught          26/30, 17/20     27/30, 19/20  26/30, 17/20     27/30, 19/20
line, branch coverage   100%, 100%       100%, 100%    100%, 100%       100%, 100%
cells added, moved      (base)           (base)        0, 0             0, 0
cells resized, removed  (base)           (base)        0, 0             0, 0
nets rerouted           (base)           (base)        10               16
======================  ===============  ============  ===============  =============

The top's mutant figure counts the bound checks of tb/fitter_tb_checks.sv,
which run as a bench of their own ([[extra_bench]]). The design.json bench
alone catches 25 of 30, which is what a release counts (section 4). The
top's DRC ran the kit's main rules (decks.extra_rules is false, as at any
release over 10,000 cells), and took the lanes as clean from their own run.
The RTL checks rest on a proof but for the solver's and the lane's
multipliers: 42 (base) and 68 (respin) of about 22,700 compare points at the
top, and 577 (base) and 579 (respin) of 10,476 in the lane, rest on 20,000
random cycles. Neither level checked metal density.

3 Project Checks
================

The project's checks of the same ``make signoff`` gave the results below, on
the layouts of runs O to R with the sign-off command's parasitics of each
corner. Flat timing, the clock report, the IR sum and the views ran for both
revisions.

==================  =============================================================
Check               Result
==================  =============================================================
flat-timing         base, func: setup +0.026 ns and hold +0.282 ns at slow,
                    setup +1.332 ns and hold +0.099 ns at fast; shift: +6.845
                    and +0.282 ns at slow, +7.391 and +0.099 ns at fast. The
                    lanes' inputs have +0.276 and +0.359 ns setup at slow and
                    +0.275 and +0.363 ns hold at fast. The respin gives the
                    same figures but for func setup at slow, +0.027 ns.
clock-report        clk at the top's flops 1.956 to 2.151 ns, at the lanes'
                    flops 1.872 to 2.022 ns, 0.278 ns over both levels (slow);
                    axil_clk 0.091 ns ahead of clk at the top's flops; the
                    same in both revisions
ir-sum              VDD 1.12 mV in the lane and 0.08 mV in the top at the
                    lane's pins, 1.19 mV (0.10%) in all; VSS 0.09%. The top's
                    worst drop anywhere is 3.18 mV (0.27%). The same in both
                    revisions
layout-figures      lane start 61.9%; the top's own cells 53.2% beside the
                    lanes; die 3,039.36 x 1,519.56 um, aspect 2.0002, every
                    pin on its edge
check-route         0 router DRC markers, no overflow or antenna violation,
                    flow slack positive at both levels
check-spares        lane 2.65%, top 3.56%, a group in each of the 70 tiles of
                    each level; a DEF with a group removed fails
check-scan-tree     scan_en buffered to fanout 8 at both levels; the lane's
                    first placement fails
scan-sim            all 13 chains of the top and the lane's four shift exactly
                    their length; a chain cut in a netlist copy fails
xcheck              no control output unknown after reset (four-state run)
equiv               lane 1,071 and top 582 compare points equal; a netlist
                    with one AND made an OR is rejected (first difference at
                    sum_data[10])
eco-gates           lane 4 gates a copy, 8 in all (at most 29), no flop; top
                    3 gates (at most 19) and 1 spare flop, clocked and in its
                    chain
eco-gates-selftest  every case made by query from the respin netlists: the
                    limits reached exactly (28 and 19 gates) pass, one gate
                    more, a spare flop's scan input, scan enable or clock
                    moved, and a spare or base cell resized each fail
xor                 every layer below Metal1 equal between base and respin,
                    lane (9 layers, 19 s) and top (9 layers, 34 s)
equiv-respin        all four respin netlists equal to the patched RTL: lane
                    1,071 compare points (synthesized 19.2 s, routed 8.4 s),
                    top 582 (7.6 s, and 26.6 s on the routed copy with the
                    twin register of bit 62 renamed, tools/README.rst)
views               both revisions' views built and read back (check-views),
                    every SPEF and the lane's timing views from the sign-off
                    extraction of their corner
check-pin-order     doc/fitter_pin_order.csv matches the routed DEF
==================  =============================================================

4 Release Runs
==============

``make release`` applied the release bars to the four configurations in the
same build at commit 70ae44b, right after the clean run, with
runs/signoff.csv as written by runs O to R, so that the record check
compared the figures rather than writing them. A release leaves out the
kit's extra DRC rules over 10,000 cells and counts only the design.json
bench. It took 43 minutes and exited non-zero. The verdicts are listed
below.

===================  ========  ==============================================================
Configuration        Time      Release verdict
===================  ========  ==============================================================
fitter_lane          10 min    SIGNOFF PASS, 30 passed, lock and record judged
fitter               11 min    SIGNOFF FAIL, 30 passed, mutants failed: 25 of 30 (at least
                               85%, so 26)
fitter_lane_respin   10 min    SIGNOFF PASS, 31 passed, lock and record judged
fitter_respin        12 min    SIGNOFF FAIL, 31 passed, mutants failed: 25 of 30
===================  ========  ==============================================================

::

    SIGNOFF PASS fitter_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL fitter (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS fitter_lane_respin: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL fitter_respin (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

    FAIL  mutants      1 of 2 items passed, 663 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 28 (all): rtl/fitter_lane.sv:101: g_lane[0].u_lane.test_mode stuck at 0 in
            'scan_en || test_mode', in the logic of g_lane[1].u_lane.u_accumulator.u_gate_even.test_enable

The top of each revision failed only the mutant bar, with 25 of 30 caught by
the design.json bench alone against 26, none of the five survivors (1, 4,
13, 28 and 29) proved equivalent or set aside. Neither revision's top is
therefore signed off for release. Every other check of all four runs passed,
the lock and record checks among them. Mutant 28 is of the kind that the
command's rule sets aside, but its analysis stopped without a verdict at
both tops (runs/mutants.rst, section 11), and the bound check at the clock
gate cells stands in for it. The bound checks catch mutant 1 too, and the
other three were argued unreachable from the ports.

5 Release 1.0
=============

The clean ``make signoff`` of release 1.0 (commit ac1c14c, 130 minutes) gave
SIGNOFF PASS for fitter_lane (run K, 28 passed), fitter (L, 29),
fitter_lane_respin (M, 30) and fitter_respin (N, 31), with the figures of
section 2 but for the top's setup slack, +0.271 ns, read through the lane's
views at nominal RC. The lock check was not applicable in runs K and L,
because the locked originals were not beside that checkout when they
started. Flat timing, the clock report and the IR sum of the respin were
run after it, at commit a991000, with the figures of section 3. ``make
release`` in that build (67 minutes) gave SIGNOFF PASS for both lanes and
SIGNOFF FAIL for both tops on the mutant bar alone, 25 of 30 by the
design.json bench against 26, none of the five survivors proved equivalent.

6 Earlier Runs
==============

The clean ``make signoff`` of commit eeafb48 (149 minutes) gave SIGNOFF
PASS for fitter_lane (run F, 29 passed), fitter (G, 30) and
fitter_lane_respin (H, 30) with the figures of runs K to M. Its
fitter_respin run (I) failed sign-off's equiv and rtl checks, as shown
below.

::

    FAIL  equiv        4 of 6 items passed
            fail outputs: 1 of 172 outputs differ from the synthesised netlist: res_tdata[62]
            fail registers: 1 of 7388 registers' next states differ from the synthesised
            netlist: u_result.res_tdata[62]
            note: 1 registers of the final netlist have no partner: spare_19_6_flop_2

The change script had made the spare flip-flop the output register of bit
62 and left the base register res_tdata[62] on its old next value. Sign-off
pairs registers by name, so it compared the base register with the RTL's
bit 62 and found the spare flip-flop without a partner. The script was
changed at commit 13cec77 so that the base register takes the spare
flip-flop's next value and stays its twin, and the top's respin was made
again in the same build and signed off (run J, SIGNOFF PASS, 31 passed,
setup +0.228 ns, hold +0.103 ns). The project's proof of that routed respin
top then gave no answer (the checker exited 2), which commit 8c36bef resolved
(tools/README.rst).

``make release`` in that build at commit 13cec77 gave SIGNOFF PASS for both
lanes (30 and 31 passed, record judged) and SIGNOFF FAIL for both tops on
the mutant bar alone (25 of 30 by the design.json bench, at least 26).

Before the clean run, the levels were signed off one by one on the layouts
of commits ce3cfbe (lane, SIGNOFF PASS) and 5bb28b5 (top, SIGNOFF OPEN on
the mutant bar at 25 of 30). Those layouts carried 640 antenna diodes at
the lane boundary, which the lane's abstract with antenna data has since
replaced (runs/antenna.rst). A stricter copy of the kit's antenna deck,
made at run time from the kit's deck, found no marker on the top's GDS of
commits 5a954d9 and 5bb28b5, and on the layout without the boundary
diodes. It was a one-off cross-check, was never seen to fail on a bad
input, and is not a check of the project.

7 Release 1.2
=============

7.1 Clean Run
-------------

``make signoff`` was run once from a fresh clone of commit 4d0ec43 (release
1.2), with build/ empty and the locked limits beside the checkout as at CI,
at four flow threads and eight sign-off threads, beside a CI run of the same
commit. It ran ``make signoff-fitter`` and then ``make signoff-fitter3``:
both levels of the two-lane part from the RTL to GDS, its lane signed off,
the lane's timing views written from its sign-off parasitics of each corner
and the top signed off, the respin of both levels made from the routed base
and signed off the same way, and the project's checks of both revisions;
then the derivative's sources, both of its levels to GDS with the lane's
sign-off extraction ahead of the top, the lane and the top signed off, and
the project's checks of the derivative. It started at 07:14 UTC and
ended at 11:48 UTC, 274 minutes, exiting 0. The verdicts are listed below, with the time of each run
(from the first file of its folder to its report).

====  ==================  ==============  ====================================
Run   Configuration       Time            Verdict
====  ==================  ==============  ====================================
S     fitter_lane         35 min          SIGNOFF PASS, 29 passed
T     fitter              18 min          SIGNOFF PASS, 30 passed
U     fitter_lane_respin  34 min          SIGNOFF PASS, 30 passed
V     fitter_respin       22 min          SIGNOFF PASS, 31 passed
W     fitter3_lane        44 min          SIGNOFF PASS, 29 passed
X     fitter3             33 min          SIGNOFF PASS, 30 passed
====  ==================  ==============  ====================================

The verdict lines read as follows.

::

    SIGNOFF PASS fitter_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fitter: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS fitter_lane_respin: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS fitter_respin: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS fitter3_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fitter3: 30 passed; not applicable: frozen, rebuilt, faults, record

The lock check was judged and passed in every run. The figures of runs S to
V equal those of runs O to R of release 1.1 (section 2), the bench's
throughput figure aside: 4,200 cycles a pixel over whole periods at two
lanes, and 8,400 for pixel cycles times lanes, where release 1.1 read 3,910
over the old window (runs/throughput.rst). The two-lane layouts are the
same as release 1.1's.

The derivative's runs W and X read:

======================  ===============  ================
Figure                  Lane, W          Top, X
======================  ===============  ================
setup slack (ns)        +0.120           +0.079
hold slack (ns)         +0.084           +0.009
power, workload (mW)    55.09            217.23
cell area (um2)         699,852          1,175,185
pixel cycles            2,800            2,800 (8,400 x
                                         lanes / 3)
======================  ===============  ================

The top is run 11 of the derivative's record ("Three-Lane Derivative
fitter3", section 4.4).

7.2 Project Checks
------------------

``make signoff`` ran every project check of both parts, and exited 0. The
two-lane part's checks gave the figures of section 3. The derivative's:

==================  =============================================================
Check               Result
==================  =============================================================
flat-timing         func: setup +0.074 ns and hold +0.313 ns at slow, setup
                    +1.188 ns and hold +0.009 ns at fast; shift: +6.443 and
                    +0.313 ns at slow, +7.247 and +0.009 ns at fast; PASS
ir-sum              lane plus top at the lanes' pins VDD 0.11%, VSS 0.11%
                    (3% a rail); lane 0.10% and 0.11%, top 0.24% and 0.20%
                    at its worst anywhere; PASS
check-spares        lane 2.71%, a group in each of 72 tiles; top 3.47%, a
                    group in each of 104 tiles; a DEF with a group removed
                    fails
views, check-views  merged GDS, abstract with antenna data on 389 of 393
                    signal pins (4 unread inputs), Liberty at three corners,
                    netlists, SPEF per corner and SDC by mode; PASS
layout-figures      PASS
check-pin-order     393 pins, doc/fitter3_pin_order.csv matches
check-lane-master   every lane script stops on a wrong master name
==================  =============================================================

The clock report, routing and scan checks, the scan shift simulation, the
four-state reset check and the equivalence proofs of both parts passed in
the same run.

7.3 Release Runs
----------------

``make release`` ran in the same build right after the clean run, from
11:48 to 13:27 UTC (99 minutes), and exited non-zero. The lock was judged
in every run, and the record check compared the figures of runs S to X.

::

    SIGNOFF PASS fitter_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL fitter (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS fitter_lane_respin: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL fitter_respin (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults
    SIGNOFF PASS fitter3_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL fitter3 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

All three lanes pass the release bars. The three tops fail the mutant bar
alone: 25 of 30 by the design.json bench at both two-lane tops and 24 of 30
at the derivative's top, against 26, with no mutant proved equivalent or set
aside. The 'tool:' row of signoff/pending was so tried again with signoff
1.6d, with the same result as at release 1.1.

After the sign-off command's notes on closing were corrected, asking that
every 'tool:' row be tried again, the release runs of both tops whose
survivors hold that row were repeated in the same build with signoff 1.6d
(``signoff run signoff/fitter3.toml -j 8 --release`` and the same on
signoff/fitter.toml, each with its own --out), from 16:11 to 17:05 UTC.
Both end as before:

::

    SIGNOFF FAIL fitter3 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL fitter (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors are the same mutants (fitter3: 2, 3, 9, 17, 18 and 29;
fitter: 1, 4, 13, 28 and 29). The second analysis of the clock gate mutant
(29 at fitter3, 28 at fitter) again stopped at its CPU limit without a
verdict, at frame 35 in both logs (proofs/spread29.log, limit 24 s;
proofs/spread28.log, limit 18 s), so the row stays open.


8 After the Ingest Repair
=========================

8.1 Clean Run
-------------

``make signoff`` was run from a fresh clone of commit 2e4d851, with build/
empty and the locked limits beside the checkout as at CI, at four flow
threads and eight sign-off threads. Its two-lane part (``make
signoff-fitter``) ran from 11:09 to 12:31 UTC and passed: both levels from
the RTL to GDS, the respin of both levels from the routed base, four
sign-off runs and every project check of both revisions. Its derivative
part signed off the lane (run AC) and was then stopped, because flat
timing of the derivative's top had failed in a CI run of the same commit
(runs/ingest_repair.rst, section 5). The same clone was brought to commit
dbd8d93, which changes the derivative's top layout settings alone, and the
rest of ``make signoff-fitter3`` was run in it step by step (section 8.3).

====  ==================  ==============  ====================================
Run   Configuration       Time            Verdict
====  ==================  ==============  ====================================
Y     fitter_lane         20 min          SIGNOFF PASS, 29 passed
Z     fitter              11 min          SIGNOFF PASS, 30 passed
AA    fitter_lane_respin  21 min          SIGNOFF PASS, 30 passed
AB    fitter_respin       12 min          SIGNOFF PASS, 31 passed
====  ==================  ==============  ====================================

::

    SIGNOFF PASS fitter_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fitter: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS fitter_lane_respin: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS fitter_respin: 31 passed; not applicable: rebuilt, faults, record

The lanes' layouts are those of release 1.2, since the lane's RTL did not
change, and their figures are the same. The tops' figures are below.

======================  ================  ================
Figure                  fitter, Z         fitter_respin, AB
======================  ================  ================
setup slack (ns)        +0.212            +0.212
hold slack (ns)         +0.089            +0.089
power, workload (mW)    146.99            147.07
cell area (um2)         769,443           769,443
synthesized cells       30,755            30,753
mutants, design bench   25 of 30          25 of 30
coverage, lines and     100% and 100%     100% and 100%
branches
======================  ================  ================

The survivors of the design file's bench are mutants 4, 13 and 29 and two
that the bound checks catch, as at release 1.2; the control mutants reach
19 of 20.

8.2 Project Checks of the Two-Lane Part
---------------------------------------

==================  =============================================================
Check               Result
==================  =============================================================
flat-timing         base: func setup +0.026 ns and hold +0.227 ns at slow,
                    setup +0.568 ns and hold +0.042 ns at fast; respin +0.027,
                    +0.226, +0.568 and +0.041 ns; shift passes with +6.828 ns
                    and more; PASS
clock-skew          both revisions: every path between clk and axil_clk meets
                    setup and hold with axil_clk 0.15 ns early and late; at
                    zero skew the margins are 0.32 ns late and 0.28 ns early
                    at fast, 0.93 ns and 0.72 ns at slow; the run stating
                    20 ns fails; PASS
ir-sum              lane plus top at the lanes' pins: VDD 0.10%, VSS 0.09%
                    (3% a rail); lane 0.09% on each rail; the top's worst
                    anywhere 0.32% on VDD and 0.20% on VSS; PASS
check-spares        lane 2.65%, top 3.55%, a group in each of the 70 tiles of
                    each level; a DEF with a group removed fails
scan-sim            every chain shifts exactly its length: the lane's 820 and
                    821 flops, the top's core chains 1,879, the AXI4-Lite
                    chain 84; a cut chain fails
equiv               both levels' synthesized and routed netlists equal to the
                    RTL; the negative proof is rejected
eco-gates           lane 4 gates a copy, 8 in all; top 9 gates and 1 spare
                    flop; the self-test cases fail as they must
equiv-respin        all four respin netlists equal to the patched RTL, the
                    routed top through the copy with the twin register of bit
                    62 renamed
views               both revisions' views built and read back (check-views)
check-pin-order     doc/fitter_pin_order.csv matches the routed DEF
==================  =============================================================

The clock report, layout figures, routing and scan-enable checks, the
four-state reset check and the XOR below Metal1 of both levels passed in
the same run.

8.3 Derivative
--------------

=====  ==================  ==============  =================================================
Run    Configuration       Time            Verdict
=====  ==================  ==============  =================================================
AC     fitter3_lane        21 min          SIGNOFF OPEN, 28 passed, open: goals (power)
AD     fitter3             15 min          SIGNOFF FAIL, 27 passed, failed: slack; open:
                                           levels (the lane's OPEN), goals (power)
=====  ==================  ==============  =================================================

::

    SIGNOFF OPEN fitter3_lane (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL fitter3 (not signed off): 27 passed; failed: slack; open: levels, goals; not applicable: frozen, rebuilt, faults, record
            fail setup/func/slow_1p08V_125C: -0.016264 ns (at least 0), u_solver/g_core[1].u_core/u_fma/a_q[13]$_DFF_P_/Q to u_solver/g_core[1].u_core/u_fma/product_q[29]$_DFF_P_/D; 1 of 22598 endpoints miss, by 0.01626 ns in all

Run AC was made from commit 2e4d851; the lane's sources, layout and
settings are the same at dbd8d93. Both runs are open on the power goals
that signoff/pending lists since release 1.2 (lane 55.09 mW, block
217.10 mW). Run AD also misses setup on one solver path by 0.016 ns, where
the flow's finish read +0.04 ns; the path runs through weak repair buffers
(sg13g2_buf_1) and is now listed in signoff/pending for an ECO on the routed
database. A trial layout whose routed repair priced period at ten times the
stock price against area read the same -0.016 ns in sign-off's slack check,
since at the flow's nominal extraction the path meets and the repair leaves
it, so it was not kept. The lane keeps setup +0.120 ns and hold +0.084 ns; the top's hold
is +0.039 ns. The derivative is therefore not signed off.

The project checks of the derivative, run one after the other in the same
clone, all passed, flat timing with its listed miss:

==================  =============================================================
Check               Result
==================  =============================================================
flat-timing         func: setup -0.081 ns at slow (3 endpoints: hist_tready,
                    lane 0's SRAM BIST enable from rst_n, one solver register),
                    reported as listed in signoff/pending; hold +0.276 ns at
                    slow and +0.019 ns at fast; shift +6.648 and +0.019 ns
clock-skew          every path between clk and axil_clk meets setup and hold
                    with axil_clk 0.15 ns early and late; margins at zero skew
                    0.32 ns late and 0.33 ns early at fast; PASS
ir-sum              lane plus top at the lanes' pins: VDD 0.11%, VSS 0.11%;
                    the top's worst anywhere 0.16% and 0.19%; PASS
equiv               lane 1,071 compare points, top 817 against the RTL, routed
                    top 33,430 against the synthesized top; the negative proof
                    is rejected
scan-sim            all 17 chains shift exactly their length (821 and 822
                    flops a lane chain, 2,774 and 2,775 a core chain, 84 in
                    the AXI4-Lite chain)
check-pin-order     doc/fitter3_pin_order.csv matches the routed DEF
check-lane-master   every lane script stops on a wrong master name, pins.tcl
                    and ready_mask.tcl among them
==================  =============================================================

The clock report, the views and their check, the layout figures, the
routing, spare and scan-enable checks and the four-state reset check passed
as well.

8.4 Release Run of the Two-Lane Top
-----------------------------------

The 'tool:' row of signoff/pending was tried again on the new two-lane top
with ``signoff run signoff/fitter.toml -j 6 --release`` and its own --out,
in the clean clone after run AD. It ends as before, on the mutant bar
alone:

::

    SIGNOFF FAIL fitter (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors are mutants 1, 4, 13, 28 and 29, and the analysis of the clock
gate mutant 28 again stopped at its CPU limit without a verdict, at frame 65
after 15.6 s (proofs/spread28.log). The derivative's top was not run with
--release.

8.5 Derivative after the Setup ECO
----------------------------------

The derivative's top gained a setup ECO on its routed database, timed on
sign-off's own extraction of it (runs/ingest_repair.rst, section 6). ``make
signoff-fitter3`` was then run in the working clone at commit 1ec9d2c, with
the layouts of run AD rebuilt byte for byte (the top's routed DEF has the
same checksum) and the ECO's variant on top, at four flow threads and eight
sign-off threads, from 14:57 to 15:58 UTC. The lane's layout and sources
are those of run AC. The release run of section 8.6 shared the machine
with run AE.

=====  ==================  ==============  =================================================
Run    Configuration       Time            Verdict
=====  ==================  ==============  =================================================
AE     fitter3_lane        26 min          SIGNOFF OPEN, 28 passed, open: goals (power)
AF     fitter3             19 min          SIGNOFF OPEN, 28 passed, open: levels (the
                                           lane's OPEN), goals (power)
=====  ==================  ==============  =================================================

::

    SIGNOFF OPEN fitter3_lane (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN fitter3 (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record
            fail power_mw: 217.1 (at most 195.5) [open: release 1.2's block reads 217.23 mW against 195.5. ...]

Both runs are open only on the power goals that signoff/pending lists since
release 1.2 (lane 55.09 mW, block 217.10 mW), and the top also on the lane's
verdict. Setup and hold pass at both levels in both modes:

================  ===============  ===============
Slack, func mode  fitter3_lane     fitter3
================  ===============  ===============
Setup, slow       +0.120 ns        +0.102 ns
Hold, fast        +0.084 ns        +0.039 ns
================  ===============  ===============

The derivative is still not signed off, because of the power goals.

The project checks of the derivative ran in the same make call, one after
the other, and all passed, flat timing with its listed miss:

==================  =============================================================
Check               Result
==================  =============================================================
flat-timing         func: setup -0.081 ns at slow (2 endpoints: hist_tready and
                    lane 0's SRAM BIST enable, both from rst_n), reported as
                    listed in signoff/pending; hold +0.276 ns at slow and
                    +0.019 ns at fast; shift +6.648 and +0.019 ns
clock-skew          every path between clk and axil_clk meets setup and hold
                    with axil_clk 0.15 ns early and late; margins at zero skew
                    0.28 ns late at slow, 0.32 ns late and 0.33 ns early at
                    fast; PASS
ir-sum              lane plus top at the lanes' pins: VDD 0.11%, VSS 0.11%;
                    the top's worst anywhere 0.16% and 0.19%; PASS
equiv               lane 1,071 compare points, top 817 against the RTL, routed
                    top (the ECO's variant) 33,430 against the synthesized top;
                    the negative proof is rejected
scan-sim            all 17 chains shift exactly their length
check-pin-order     doc/fitter3_pin_order.csv matches the routed DEF
check-lane-master   every lane script stops on a wrong master name
==================  =============================================================

The clock report, the views and their check, the layout figures, the
routing, spare and scan-enable checks and the four-state reset check passed
as well.

8.6 Release Run of the Two-Lane Top, Again
------------------------------------------

The command's notes ask for every 'tool:' row to be tried again. The
two-lane top's release run was repeated with the same command and version
(signoff 1.6d, ``-j 6 --release``, its own --out) in the clean clone of
section 8.1, whose two-lane layouts are those of HEAD. It took 17 minutes
and ended as in section 8.4: 25 of 30 mutants caught against the bar of 26,
the survivors 1, 4, 13, 28 and 29, and the analysis of mutant 28 stopped at
its CPU limit at frame 54 after 14.1 s. The row stays.

8.7 Derivative with the Reset Paths Closed
------------------------------------------

The derivative was laid out again with its lane's reset margin, a setup
ECO at each level and the top's input margin for flat timing
(runs/reset_paths.rst). Each level was signed off in the working clone at
commit 658b397, the lane at eight threads and the top at six, with
``--record``. Run AG signed off the lane of run P in that record, before
its scan outputs were sped up, and ended as run AH.

=====  ==================  ==============  =================================================
Run    Configuration       Time            Verdict
=====  ==================  ==============  =================================================
AG     fitter3_lane        25 min          SIGNOFF OPEN, 28 passed, open: goals (power)
AH     fitter3_lane        24 min          SIGNOFF OPEN, 28 passed, open: goals (power)
AI     fitter3             27 min          SIGNOFF OPEN, 28 passed, open: levels (the
                                           lane's OPEN), goals (power)
=====  ==================  ==============  =================================================

::

    SIGNOFF OPEN fitter3_lane (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN fitter3 (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record
            fail power_mw: 215.56 (at most 195.5) [open: release 1.2's block reads 217.23 mW against 195.5. ...]

Both runs are open only on the power goals that signoff/pending lists
(lane 54.49 mW, block 215.56 mW), and the top also on the lane's verdict.
Setup and hold pass at both levels in both modes:

================  ===============  ===============
Slack, func mode  fitter3_lane     fitter3
================  ===============  ===============
Setup, slow       +0.018 ns        +0.107 ns
Hold, fast        +0.086 ns        +0.082 ns
================  ===============  ===============

The project checks of the derivative ran afterwards in the same build, one
after the other, and all passed:

==================  =============================================================
Check               Result
==================  =============================================================
flat-timing         in sign-off's timer on the joined netlist and SPEF, with no
                    pending row: func setup +0.018 ns and hold +0.240 ns at
                    slow, hold +0.082 ns at fast; shift +6.792 ns and
                    +0.082 ns; PASS in all four sessions
clock-report        written at both corners
clock-skew          every path between clk and axil_clk meets setup and hold
                    with axil_clk 0.15 ns early and late; margins at zero skew
                    0.85 ns late and 0.63 ns early at slow, 0.32 ns late and
                    0.24 ns early at fast; the broken run fails as it must
equiv               lane 1,071 compare points, synthesized and routed (the
                    ECO's variant); top 817 against the RTL, routed top (the
                    ECO's variant) 33,430 against the synthesized top; the
                    negative proof is rejected
scan-sim            all 17 chains shift exactly their length; the cut chain
                    fails as it must
check-route         both levels: no router violation, overflow or antenna,
                    the top's flow finishing at +0.052 ns setup and +0.084 ns
                    hold
check-spares,       pass, and their broken cases fail
check-scan-tree
xcheck,             pass
check-lane-master,
layout-figures
check-pin-order     doc/fitter3_pin_order.csv, regenerated from the new top,
                    matches the routed DEF
ir-sum              lane plus top at the lanes' pins: VDD 0.09%, VSS 0.09%;
                    the top's worst anywhere 0.17% and 0.19%; PASS
views,              built from the lanes' and the top's eco variants and read
check-views         back
==================  =============================================================

The derivative is still not signed off, because of the power goals.

8.8 Release Run of the Two-Lane Top, Third Try
----------------------------------------------

The 'tool:' row of the release mutant bar was tried again with the same
command and version (signoff 1.6d, ``-j 4 --release``, its own --out), on
the two-lane layouts rebuilt in the working clone of section 8.7. The
mutant bar gave the same result as in sections 8.4 and 8.6: 25 of 30
caught against 26, with survivors 1, 4, 13, 28 and 29. The row stays.

That build held no sign-off run of the two-lane lane and no lane timing
views from it, so the run also failed on levels (no run of the lane's own
had judged its GDS), on record (power 39.03 mW against the recorded
146.99 mW) and on DRC (6,144 metal1_pin_Offgrid markers) and LVS. These
items were not looked into further, and this run says nothing of them;
sections 8.1 and 8.4 hold the two-lane part's complete runs.
