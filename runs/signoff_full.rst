==========================================
Full Sign-off of Both Revisions
==========================================

1 Clean Run
===========

``make signoff`` was run once from a clean checkout of commit ac1c14c, with
build/ empty, at four flow threads and eight sign-off threads. It built both
levels from the RTL to GDS, signed off the lane and then the top, made the
respin of both levels from the routed base, signed it off, and ran the
project's own checks, the respin checks and the views of both revisions.
It took 130 minutes and exited 0. The verdicts are listed below.

====  ==================  ==============  ====================================
Run   Configuration       Time            Verdict
====  ==================  ==============  ====================================
K     fitter_lane         37 min          SIGNOFF PASS, 28 passed
L     fitter              18 min          SIGNOFF PASS, 29 passed
M     fitter_lane_respin  34 min          SIGNOFF PASS, 30 passed
N     fitter_respin       17 min          SIGNOFF PASS, 31 passed
====  ==================  ==============  ====================================

The verdict lines read as follows.

::

    SIGNOFF PASS fitter_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fitter: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS fitter_lane_respin: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS fitter_respin: 31 passed; not applicable: rebuilt, faults, record

The lock check compares the project's copies of the specification's limits
with the locked originals, which the sign-off command looks for in a folder
beside the checkout. The clean checkout had none when runs K and L started,
so their lock check was not applicable; the folder was in place from run M
on, and runs M and N and all four release runs (section 4) passed it. The
limits files are the same in all four configurations, and ``make test``
validates both levels' configurations as well.

Every figure that ``--record`` wrote to runs/signoff.csv equals the one of
the clean run of commit eeafb48 (section 5): the layouts are the same, since
every stage runs at a fixed thread count, and the file did not change.

2 Figures
=========

The main figures of runs K to N are listed below. Slack is the
worst over both modes and all three corners.

======================  ===============  ============  ===============  =============
Figure                  Lane, K          Top, L        Lane respin, M   Top respin, N
======================  ===============  ============  ===============  =============
setup slack (ns)        +0.027           +0.271        +0.028           +0.228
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
Both RTL checks rest on a proof but for 42 (base) and 68 (respin) of about
22,700 compare points in the solver's multiplier, which rest on 20,000
random cycles. Neither level checked metal density.

3 Project Checks
================

The project's checks of the same ``make signoff`` gave the results below,
on the layouts of runs K and L with their sign-off parasitics, and on the
respin of runs M and N.

==================  =============================================================
Check               Result
==================  =============================================================
flat-timing         func: setup +0.026 ns and hold +0.282 ns at slow, setup
                    +1.332 ns and hold +0.099 ns at fast; shift: +6.845 and
                    +0.282 ns at slow, +7.391 and +0.099 ns at fast. The lanes'
                    inputs have +0.276 and +0.359 ns setup at slow.
clock-report        clk at the top's flops 1.956 to 2.151 ns, at the lanes'
                    flops 1.872 to 2.022 ns, 0.278 ns over both levels (slow);
                    axil_clk 0.091 ns ahead of clk at the top's flops
ir-sum              VDD 1.12 mV in the lane and 0.08 mV in the top at the
                    lane's pins, 0.10% in all; VSS 0.09%. The top's worst drop
                    anywhere is 3.18 mV (0.27%)
layout-figures      lane start 61.9%; the block 58.6% over the top's core, the
                    top's own cells 53.2% beside the lanes; die 3,039.36 x
                    1,519.56 um, aspect 2.0002, every pin on its edge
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
xor                 every layer below Metal1 equal between base and respin,
                    lane (9 layers, 23 s) and top (9 layers, 44 s)
equiv-respin        all four respin netlists equal to the patched RTL: lane
                    1,071 compare points (synthesized 22.4 s, routed 13.0 s),
                    top 582 (10.8 s, and 30.7 s on the routed copy with the
                    twin register of bit 62 renamed, tools/README.rst)
views               both revisions' views built and read back (check-views)
==================  =============================================================

After the run, ``make flat-timing clock-report ir-sum REVISION=respin``
(commit a991000, which adds REVISION to these targets and leaves the base's
commands as they were) read the respin layouts and sign-off parasitics of
runs M and N in the same build. Its figures are those of the base but for
the func setup slack at slow, +0.027 ns for +0.026 ns: hold +0.099 ns at
fast and +0.282 ns at slow, shift +6.845 and +7.391 ns, the same clock
arrivals (clk 1.872 to 2.151 ns over both levels at slow), and the same
drops (VDD 0.10%, VSS 0.09%). The respin's slack at the changed pins is
given in runs/respin.rst.

4 Release Runs
==============

``make release`` applied the release bars to the four configurations in the
same build at commit ac1c14c, right after the clean run, with
runs/signoff.csv as written by runs K to N, so that the record check
compared the figures rather than writing them. A release leaves out the
kit's extra DRC rules over 10,000 cells and counts only the design.json
bench. It took 67 minutes. The verdicts are listed below.

===================  ========  ==============================================================
Configuration        Time      Release verdict
===================  ========  ==============================================================
fitter_lane          18 min    SIGNOFF PASS, 30 passed, record judged
fitter               20 min    SIGNOFF FAIL, 30 passed, mutants failed: 25 of 30 (at least
                               85%, so 26)
fitter_lane_respin   14 min    SIGNOFF PASS, 31 passed, record judged
fitter_respin        16 min    SIGNOFF FAIL, 31 passed, mutants failed: 25 of 30
===================  ========  ==============================================================

::

    SIGNOFF PASS fitter_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL fitter (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS fitter_lane_respin: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL fitter_respin (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

    FAIL  mutants      1 of 2 items passed, 1177 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The top of each revision failed only the mutant bar, with 25 of 30 caught
by the design.json bench alone against 26, and the sign-off command proved
none of the five survivors equivalent. Neither revision's top is therefore
signed off for release, and ``make release`` exited non-zero. Every other
check of all four runs passed, the lock and record checks among them. The
survivors are those of runs/mutants.rst, section 9 (mutants 1, 4, 13, 28
and 29); the bound checks of tb/fitter_tb_checks.sv catch 1 and 28, and the
other three were argued unreachable from the ports.

5 Earlier Runs
==============

The clean ``make signoff`` of commit eeafb48 (149 minutes) gave SIGNOFF
PASS for fitter_lane (run F, 29 passed), fitter (G, 30) and
fitter_lane_respin (H, 30) with the same figures as runs K to M. Its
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
