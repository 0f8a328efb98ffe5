==========================================
Full Sign-off of Both Revisions
==========================================

1 Clean Run
===========

``make signoff`` was run once from a clean checkout of commit eeafb48, with
build/ empty, at four flow threads and eight sign-off threads. It built both
levels from the RTL to GDS, signed off the lane and then the top, made the
respin of both levels from the routed base, signed it off, and ran the
project's own checks. It took 149 minutes. The verdicts are listed below.

====  ==================  ==============  ====================================
Run   Configuration       Time            Verdict
====  ==================  ==============  ====================================
F     fitter_lane         46 min          SIGNOFF PASS, 29 passed
G     fitter              21 min          SIGNOFF PASS, 30 passed
H     fitter_lane_respin  45 min          SIGNOFF PASS, 30 passed
I     fitter_respin       19 min          SIGNOFF FAIL, equiv and rtl failed
J     fitter_respin       22 min          SIGNOFF PASS, 31 passed (13cec77)
====  ==================  ==============  ====================================

The verdict lines of runs F to H read as follows.

::

    SIGNOFF PASS fitter_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fitter: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS fitter_lane_respin: 30 passed; not applicable: rebuilt, levels, faults, record

Run I failed on register pairing, as shown below.

::

    FAIL  equiv        4 of 6 items passed
            fail outputs: 1 of 172 outputs differ from the synthesised netlist: res_tdata[62]
            fail registers: 1 of 7388 registers' next states differ from the synthesised
            netlist: u_result.res_tdata[62]
            note: 1 registers of the final netlist have no partner: spare_19_6_flop_2

The change script had made the spare flip-flop the output register of bit
62 and left the base register res_tdata[62] on its old next value. Sign-off
pairs registers by name, so it compared the base register with the RTL's
bit 62 and found the spare flip-flop without a partner. The project's own
proof (eqcheck, with registers free) had passed on the same netlist. The
script was changed at commit 13cec77 so that the base register takes the
spare flip-flop's next value and stays its twin. No other file changed.

The top's respin was then made again in the same build from the same base,
and signed off by ``signoff run signoff/fitter_respin.toml --record`` at
commit 13cec77 (run J), followed by the respin's gate count, XOR, proofs and
views of the top. Its verdict line reads as follows.

::

    SIGNOFF PASS fitter_respin: 31 passed; not applicable: rebuilt, faults, record

In that step the project's proof of the routed respin top against the
patched RTL (make equiv-respin) gave no answer (eqcheck exit 2, "no relation
between the registers was found"), which fails it. The proof takes
registers as free and pairs the RTL's bit 62 with the base register by
name, so it finds no partner for the spare flop that drives the port. A
trial in eqcheck's settled mode, which allows a copied register, passed once
and gave no answer on a second reference, so it was not kept. The item is
open in signoff/pending. Sign-off's own equiv and rtl checks of run J pass,
and the version of the script before commit 13cec77 was proved equal by the
same proof (582 compare points).

2 Figures
=========

The main figures of the four passing runs are listed below. Slack is the
worst over both modes and all three corners.

======================  ===============  ============  ===============  =============
Figure                  Lane, F          Top, G        Lane respin, H   Top respin, J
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
on the layouts of runs F and G with their sign-off parasitics, and on the
respin of run H and J.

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
                    with one AND made an OR is rejected
eco-gates           lane 4 gates a copy, 8 in all (at most 29), no flop; top
                    3 gates (at most 19) and 1 spare flop, clocked and in its
                    chain
xor                 every layer below Metal1 equal between base and respin,
                    lane (9 layers, 29 s) and top (9 layers, 54 s)
equiv-respin        the lane's synthesized and routed respin netlists and the
                    top's synthesized netlist equal to the patched RTL; the
                    routed respin top gives no answer since commit 13cec77
                    (open, section 1)
views               both revisions' views built and read back (check-views)
==================  =============================================================

Flat timing, the clock report and the IR sum were run on the base only.
The respin changes no cell, clock or supply, and its slack at the changed
pins is given in runs/respin.rst.

4 Release Runs
==============

``make release`` applied the release bars to the four configurations in the
same build at commit 13cec77, with runs/signoff.csv as written by runs F to
J, so that the record check compares the figures rather than writing them.
A release leaves out the kit's extra DRC rules over 10,000 cells and counts
only the design.json bench. The verdicts are listed below.

===================  ==============================================================
Configuration        Release verdict
===================  ==============================================================
fitter_lane          SIGNOFF PASS, 30 passed, record judged
fitter               SIGNOFF FAIL, 30 passed, mutants failed: 25 of 30 (at least
                     85%, so 26)
fitter_lane_respin   SIGNOFF PASS, 31 passed, record judged
fitter_respin        SIGNOFF FAIL, 31 passed, mutants failed: 25 of 30
===================  ==============================================================

The top of each revision failed only the mutant bar, with 25 of 30 caught
by the design.json bench alone against 26, so neither revision is signed
off for release. Every other check of all four runs passed, the record
check among them.

5 Earlier Runs
==============

Before the clean run, the levels were signed off one by one on the layouts
of commits ce3cfbe (lane, SIGNOFF PASS) and 5bb28b5 (top, SIGNOFF OPEN on
the mutant bar at 25 of 30). Those layouts carried 640 antenna diodes at
the lane boundary, which the lane's abstract with antenna data has since
replaced (runs/antenna.rst). A stricter copy of the kit's antenna deck,
made at run time from the kit's deck, found no marker on the top's GDS of
commits 5a954d9 and 5bb28b5, and on the layout without the boundary
diodes. It was a one-off cross-check, was never seen to fail on a bad
input, and is not a check of the project.
