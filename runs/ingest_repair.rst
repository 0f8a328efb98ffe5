==========================================
Ingest Repair at bist_en and rst_n
==========================================

1 Faults and Repair
===================

Two faults of the histogram port were found in the signed-off base, the
respin and the three-lane derivative alike.

* bist_en reached the ingest's hold through bist_request, one register
  later. A first beat offered at the edge at which bist_en was first
  sampled high was taken one edge later, and a first beat taken at that
  edge started a pixel that the hold then stopped. Either way the pixel
  kept BUSY high and BIST mode was never entered.
* hist_tready left its register unmasked, so a beat was handed over at the
  edge at which rst_n was first low, and the ingest, reset at the same
  edge, dropped it.

The ingest now holds the port on bist_en itself as well as on bist_request,
and a pixel whose first beat is taken at the edge at which bist_en is first
sampled high loads to its end, after which the fitter goes idle and BIST
mode is entered. rst_n masks hist_tready directly (commit a2d1075).

The testbench gained three directed tests (commit 69e3530): bist_en first
sampled high with an offered first beat and with a first beat taken at that
edge (run bist), and rst_n first low in the cycle in which hist_tready rises
for a beat (run resets). On the RTL before the repair they failed with the
lines below, and every other check passed. All twelve runs pass with the
repair.

::

    BENCH FAIL cycle 57762: BIST mode not entered after bist_en with an offered first beat: STATUS 00000001 after 256 cycles
    BENCH FAIL cycle 57835: beat 0 taken at edge 57491, 1 after bist_en was first sampled high with it, 1 taken with bist_en high
    BENCH FAIL cycle 95960: BIST mode not entered after the pixel of a taken first beat: STATUS 00000001 after 18755 cycles
    BENCH FAIL cycle 68402: hist_tready 1 at edge 68402, the first with rst_n low: beat 40 handed over to the reset

2 Timing of the Mask
====================

The mask makes a path from the rst_n port to the hist_tready port. The
specification's port budgets (40% of the period for rst_n, 2.6 ns for
hist_tready) leave 20% of the period for it, less the setup uncertainty and
the derates on the clock arrival that the budgets count from: 0.85 to
0.91 ns. The two pins stand at the south edge and at the west edge, 3.0 to
3.9 mm apart by the only way the top's cells can take, up the east column
and along a channel between the lanes, since the lanes block Metal1 to
Metal5.

The table gives the slack of that path at the flow's finish (slow corner,
the flow's parasitics) in the runs that decided the layout. Runs A to D were
made on the RTL of commit a2d1075 and the flow scripts of their time.

=====  ==================================================  ===========  ===========
Run    Layout of the path                                  fitter       fitter3
=====  ==================================================  ===========  ===========
A      mask input in the top's reset tree, as repaired     -0.02        -0.42
B      chain of inverters 300 um apart from the port,      -0.40        not routed
       any layer, the synthesized AND gate and the port's               (antennas)
       buffers as they stood
C      inverters 600 um apart on Metal4 and Metal5, the    -0.23        -0.53
       AND gate moved beside the west pin
D      inverters 1 mm apart on Metal4 and Metal5, a NAND   +0.19        +0.03
       gate and an inverter at the pin in place of the
       AND gate and the port's buffers, hist_tready
       facing the southern channel, rst_n at the east
       column's west end
=====  ==================================================  ===========  ===========

In run A the repair left the mask's input behind the reset tree's
inverters, up to eight of them in the derivative. In runs B and C each
inverter cost 0.06 to 0.09 ns, more than the wire it drove, and the AND gate
and the port's buffer behind it took 0.3 ns. Run D is the layout kept:
flow/common/ready_mask.tcl builds the chain after global placement, the
router keeps its nets to Metal4 and Metal5 (tools/hooks/net_layers.tcl),
and flow/fitter/pins.tcl places the two pins.

3 Skew Between the Clocks
=========================

The paths between clk and axil_clk (the AXI4-Lite request and answer and the
AXI4-Lite side's copy of rst_n) had no recorded slack with the two clock
edges apart at the pins. scripts/clock_skew.tcl times them as flat timing
loads the design, with axil_clk's source latency moved both ways. The table
gives the margin at zero skew at the fast corner, where hold binds, as the
largest skew each way.

=====  =========================================  ================  ================
Run    Flow's hold margin on the crossing paths   fitter            fitter3
=====  =========================================  ================  ================
D      none beyond the 0.05 ns uncertainty        0.219 late,       not measured
                                                  0.141 early
E      0.25 ns more                               0.420 late,       global route
                                                  0.364 early       overflow
F      0.15 ns more                               0.323 late,       0.268 late,
                                                  0.282 early       0.515 early
=====  =========================================  ================  ================

In run E the derivative's repair added 928 hold buffers, and global routing
ended with 244 tracks of overflow at the eastern mouth of the upper channel
between the lanes, where the solver's register file clocks cross. Its
detailed routing still had 188 violations after eight minutes and was
stopped. Run F keeps a margin of 0.15 ns (constraints/fitter_flow.sdc), and
the integration notes allow 0.15 ns either way, which the check times at
both corners of every configuration in make signoff. At the flow's finish
run F read +0.24 ns (fitter) and +0.04 ns (fitter3) on the mask's path, and
the derivative's sign-off slack check read setup +0.102 ns and hold
+0.046 ns before the clean run.

4 Respin on the New Base
========================

Change 2's script (flow/respin/change2_clamp_flag.tcl) found its nets by the
shapes of the old base's netlist, which the new synthesis and repair did not
keep.

* A tie cell of a register's reset pin carries the register's name, so two
  cells matched count_result. Registers are now found among sequential
  cells.
* The hold term of bit 62 is now a NOR2 of first_done and first_load, with
  no NAND2 of their complements behind it. first_done is now built from
  res_tvalid, res_tlast and the res_tready buffer on three spares, and the
  clamp flag is taken from the other input of the cell that feeds
  count_clamped with the result count, its polarity read from that cell's
  function (one more inverter here).
* With the base register's Q in the spare flip-flop's hold term, the proof
  of the routed respin top found no relation between the registers and gave
  no answer (exit 2). The spare flip-flop's hold term now takes its own Q, so
  that it holds bit 62 alone and the base register stays its twin, as
  before, and the proof passes (582 compare points).

Change 2 now takes nine spare gates (four NAND2, three INV, one NOR2, one
MUX2) and one spare flip-flop, against the specification's bound of under
20 gates and one flip-flop.

5 Flat Timing of the Derivative
==============================

Flat timing across the derivative's two levels, both from their sign-off
extraction, failed on the layout of run F (a CI run of commit 2e4d851) at
the slow corner in func mode, where release 1.2's layout read +0.074 ns:

::

    g_lane[0].u_lane/u_response/u_macro/A_BIST_MEN   7.764    7.907   -0.142 (VIOLATED)
    hist_tready (output)                             6.547    6.663   -0.116 (VIOLATED)

Both paths start at rst_n. The clock report showed the top's registers at a
mean of 2.791 ns against 2.563 ns at release 1.2, and the lanes' flip-flops
at 3.22 ns against 3.12 ns, so the lanes lagged the top by 0.43 ns where the
lane clock match had aimed at 0.5 ns and release 1.2 had reached 0.56 ns.
Across both levels the port budgets count from the mean over every register,
so the inputs' reference moved later against lane 0's SRAM clock. On the
mask's path the two ports' budgets leave 0.78 ns, and the port, six
inverters over 3.3 mm and the NAND gate and inverter take 0.88 ns with
sign-off's maximum RC, against 0.74 ns at the flow's estimate.

Each attempt below is a layout from the same RTL with flat timing of both
levels; the worst func setup slack at slow is given.

=====  ==============================================  =======================
Run    Change                                          Flat timing
=====  ==============================================  =======================
G      no extra hold margin between the clocks         -0.154 (lane 0), so not
                                                       the cause
H      inverters 1.5 mm apart, lanes' lag 0.6 ns       -0.191 (rst_n into the
                                                       top's registers),
                                                       hist_tready -0.110,
                                                       hold -0.015 into lane 2
I      lanes' lag 0.58 ns, routed repair keeps 0.70    -0.081 (hist_tready),
       ns of input setup and 0.25 ns of output hold    lane 0 -0.070, a solver
                                                       register -0.018; hold
                                                       passes
J      lanes' lag 0.65 ns, 0.75 ns of input setup      -0.104, hold -0.026
K      lanes' reset trunk on Metal4 and Metal5         the lane clock match
                                                       stopped at the tree
                                                       (lane 2 still 0.378 ns
                                                       off after 8 buffers)
L      run I with the chain's wires at twice the       hist_tready -0.154 in
       width and spacing of Metal4 and Metal5          the top's estimate on
       (a non-default rule)                            sign-off parasitics,
                                                       against -0.059
M      as L at three times the width                   not routed: antennas
                                                       on one net into lane 0
                                                       remained after three
                                                       repairs
=====  ==============================================  =======================

Run I is kept (flow/fitter3/config.mk, constraints/fitter3_routed_margins.sdc)
and its miss stands in signoff/pending with its worst slack, -0.081 ns,
which flat timing then reports as listed and below which it fails. The
mask's path has no more to give along this floorplan: a chain of inverters
costs 0.16 to 0.18 ns a millimetre here, and the two pins must stay on the
south and west edges. The two-lane part's flat timing passes.

In run L the wider wires left every stage's delay within 0.01 ns of run I
but the first, whose leg was routed differently and took 0.241 ns against
0.149 ns. Each inverter's own delay into some 0.1 pF, not the wire's
resistance, sets the chain's speed, so wider wires do not help. Run M did
not route.

Flat timing runs in the router's session. Its timer and sign-off's timer read the port
budgets differently, as the same top alone (the layout of section 6, with
its sign-off parasitics) shows:

=====================  ==========================  ==========================
Timer                  Reference register's        rst_n to hist_tready
                       latency, launch / capture
=====================  ==========================  ==========================
router                 2.994 / 2.709 ns            -0.059 ns
openroad, as sign-off  2.993 / 2.993 ns            +0.226 ns
=====================  ==========================  ==========================

Both timers launch an input at the reference register's derated late
latency. The router's timer captures an output at that register's early latency, where
sign-off's timer takes the late latency again, so in the router's timer a path from
port to port pays the derates on the whole clock tree, 0.29 ns at slow.
Flat timing therefore reads rst_n to hist_tready about 0.3 ns worse than
sign-off's timer would. The path from rst_n into lane 0 ends at the SRAM's
own clock pin, which both timers take at its early latency, so its -0.070
ns stands in either. A copy of flat timing run in sta did not annotate the
sign-off SPEFs fully (1,754 drivers of the top unmatched with the SPEF's
divider left as it is, 113,925 with it set to the SPEF's), so flat timing
stays in the router's session and its miss stays listed.

6 Setup ECO of the Derivative's Top
===================================

Sign-off of the derivative's top (run AD, runs/signoff_full.rst, section
8.3) missed setup by 0.016 ns on one solver path, which the flow's finish
had read at +0.04 ns. The routed repair times the layout on the platform's
nominal extraction, and sign-off extracts with 12% more capacitance at the
slow corner. The path starts with a_q[13] of the second core's multiplier
and passes a repair buffer, rebuffer13983 (sg13g2_buf_1), that drives eight
loads, 0.042 pF, in 0.31 ns.

The derivative's top now ends with a setup ECO on its routed database
(flow/timing_eco.mk, flow/eco/timing_eco.tcl). Sign-off extracts the
routed top first. The stage then times the database on that SPEF at both
corners with the sign-off constraints, and for the worst endpoint under
0.05 ns it tries every other drive strength of each combinational cell on
the path. It keeps the move that gains at least four fifths of the best
gain at the least area while the worst hold slack stays at 0.03 ns or above
(flow/eco/upsize.tcl). The resized cells alone are legalized, their nets
routed again, and the rows filled. The stock flow's final report and GDS
then run on the result as the variant eco, which the sign-off configuration
and every later step read.

::

    upsize: 4 endpoints under 0.050 ns, worst -0.059 ns, hold 0.039 ns
    upsize: no gaining move on hist_tready at -0.059 ns, set aside
    upsize: rebuffer13983 sg13g2_buf_1 -> sg13g2_buf_2, misses 0.218 -> 0.109 ns, u_solver/g_core[1].u_core/u_fma/product_q[29]$_DFF_P_/D at 0.073 ns
    timing_eco: 1 cells resized, 2 nets routed again

The table compares the sign-off runs of the top before and after the ECO
(runs/signoff_full.rst, sections 8.3 and 8.5).

=======================================  ==============  ==============
Sign-off, func mode                      Run AD          Run AF
=======================================  ==============  ==============
product_q[29] of core 1, slow corner     -0.016 ns       +0.103 ns
Worst setup slack, slow corner           -0.016 ns       +0.102 ns
Worst hold slack, fast corner            +0.039 ns       +0.039 ns
=======================================  ==============  ==============

The stage's own reading of hist_tready, -0.059 ns, is its timer's (section
5); sign-off reads the path at +0.226 ns. The chain's inverters are kept
from resizing, and no other size of the NAND gate or the inverter at the
pin gains. A trial before the stage priced period ten times higher in the
routed repair (set_opt_config -area_per_period 10) and left the path at
-0.016 ns, since at the flow's extraction it already met.

7 Not Done
===========

* The derivative's power patches under derivative/power/held/ stay held,
  and were not tried on the repaired sources.
* The release bars were not applied to the new layouts in this record,
  apart from the two-lane top's mutant bar (runs/signoff_full.rst, sections
  8.4 and 8.6).
* Flat timing was not run with sign-off's timer across both levels (section
  5), so the 0.3 ns by which the two timers differ on rst_n to hist_tready
  is measured on the top alone.
* The path from rst_n into lane 0 ends in the lane's response unit on two
  sg13g2_inv_2 cells that take 0.21 and 0.24 ns. In a flat timing session
  of run AF's layouts, the last of them (u_response/remap12780) as
  sg13g2_inv_4 took the path from -0.070 to +0.079 ns. The lane's own flow
  constraints (rst_n at 50% of the period) read the path at -0.093 ns on
  the lane's sign-off parasitics, so a setup ECO of the lane against them
  would resize it. That needs the lane signed off again and the top laid
  out again on the new lane views, and was not done.
