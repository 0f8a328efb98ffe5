==========================================
Reset Paths of the Three-Lane Derivative
==========================================

1 Miss
======

After the ingest repair, flat timing of the derivative's two levels failed
in func mode at the slow corner on two paths from rst_n (run AF's layouts,
built again from commit f916996 with the row fitter3_flat_timing taken out
of signoff/pending):

::

    flat_timing: FAIL negative slack in func at slow: setup -0.081 ns (2 endpoints), hold 0.276 ns (0 endpoints)

    hist_tready (output)                                         6.582    6.664   -0.081 (VIOLATED)
    g_lane[0].u_lane/u_response/u_macro/A_BIST_MEN               7.826    7.895   -0.070 (VIOLATED)

The first path is the mask of hist_tready by rst_n, from port to port.
The second enters lane 0 at its rst_n pin 0.71 ns after the top's port and
reaches the response SRAM's BIST enable through the lane's reset buffers
and two sg13g2_inv_2 cells, 1.38 ns inside the lane. Both SRAM wrappers of
the lane mask their enables with rst_n without a register, so the same
kind of path reaches every SRAM of every lane.

2 Timer of Flat Timing
======================

Flat timing ran in the router's session on both levels as hierarchy. Its
full report of the first path showed launch and capture on the same
reference register's clock pin, at that pin's late and early latency, with
nothing credited back:

::

    3.229 ^ u_solver/g_core[1].u_core/u_regfile/g_entry[0].value[16]$_DFF_P_/CLK
    2.580    5.809 ^ input external delay
    ...
    9.372 ^ u_solver/g_core[1].u_core/u_regfile/g_entry[0].value[16]$_DFF_P_/CLK
    0.000    9.372   clock reconvergence pessimism
    -0.081   slack (VIOLATED)

The clock path to that pin is common to launch and capture, so its derates
(0.308 ns here) must not count against the path. Sign-off's timer
(OpenSTA in OpenROAD) reads the same path at +0.226 ns. It does not
stitch a lane's SPEF to the top's across the pins, which is why an earlier
copy of flat timing in it left drivers partly annotated (871 here), so
scripts/flat_merge.py now joins both levels into one flat netlist and one
SPEF per corner, and flat timing runs there (scripts/README.rst, section
2). The table compares both on the same layouts.

=====================================  ===============  ===============
Func mode, slow corner                 Router's timer   Sign-off's timer
=====================================  ===============  ===============
rst_n to hist_tready                   -0.081 ns        +0.226 ns
rst_n into lane 0, response SRAM       -0.070 ns        -0.070 ns
product_q[41] of core 0                +0.102 ns        +0.102 ns
Worst hold                             +0.276 ns        +0.295 ns
Drivers without parasitics             4,474 (spares)   4,474 (spares)
=====================================  ===============  ===============

The new check failed on that layout at -0.070 ns on the path into lane 0
alone. Given the top's SPEF in place of the joined one, it failed on
164,726 drivers without parasitics.

3 Lane
======

The path into the lane is the lane's to close. The lane's flow builds its
reset paths against rst_n at 50% of the period, 10% more than sign-off's
40% to allow for the top's wire, but the top takes 0.71 ns to lane 0, and
sign-off's extraction read the lane's part 0.25 ns slower than the flow's
(-0.093 against +0.153 ns at 50%). The lane's layout now reads rst_n at
50% plus 0.40 ns (constraints/fitter3_lane_flow_margins.sdc).

=====  ======================================================  ===================================
Run    Change                                                  Result on sign-off's extraction
=====  ======================================================  ===================================
N      margin in synthesis and layout                          rst_n paths met; 45,189 cells and a
                                                               die of 1,524,560 um2, over the
                                                               specification's 1,523,000 um2;
                                                               setup -0.032 ns in u_sums
O      margin in layout alone                                  rst_n to the response SRAM +0.553
                                                               ns at 50%, +1.101 ns at 40%; setup
                                                               -0.166 ns in u_sums
P      run O with a setup ECO on sign-off's extraction         setup +0.018 ns (sign-off, run AG)
U      run P's ECO with the scan outputs timed against 40%     scan_out[2] +0.434 ns faster
       plus 1.05 ns
=====  ======================================================  ===================================

In run O a repair buffer, rebuffer4331 (sg13g2_buf_1), drove 0.21 pF into
u_sums in 1.29 ns; the flow's extraction had read the path at +0.094 ns.
The derivative's lane now ends with the setup ECO that its top already
had (flow/timing_eco.mk), as the variant eco:

::

    timing_eco: before: worst setup -0.198 ns, worst hold 0.084 ns
    upsize: rebuffer11386 sg13g2_inv_1 -> sg13g2_inv_2, misses 1.073 -> 0.825 ns, scan_out[2] at 0.236 ns
    upsize: rebuffer4331 sg13g2_buf_1 -> sg13g2_buf_2, misses 0.825 -> 0.113 ns, u_accumulator/u_sums/residual_sum[36]$_DFF_P_/D at 0.062 ns
    upsize: 12 cells resized, worst 0.051 ns, hold 0.084 ns

The scan outputs leave the lane unregistered to the top's south ports,
which keep 40% of the period outside, and the lanes' clock lags the top's
registers by 0.58 ns. Over run P's lane the top's flow finished at
-0.10 ns on scan_out[2] (check-route failed), which sign-off's timer read
at +0.045 ns. Inside the lane the path ran through rebuffer11386
(sg13g2_inv_1, 0.714 ns into 0.129 pF) and rebuffer11385 (sg13g2_inv_2,
1.036 ns into 0.294 pF). Run U's ECO times the scan outputs against 40%
plus the lag and the top's 0.47 ns of wire from the northern lane
(constraints/fitter3_lane_eco_margins.sdc).

4 Top
=====

The top was laid out again on each new lane's views.

=====  ======================================================  ===================================
Run    Change                                                  Result
=====  ======================================================  ===================================
Q      as before, over run N's lane                            hold -0.008 ns into lane 2's
                                                               histogram pins on sign-off's
                                                               extraction, +0.10 ns at the flow's
                                                               finish; solver setup -0.048 ns
                                                               after the ECO's 40 moves
R      0.15 ns more hold at the lanes' clock pins, every       detailed routing stopped: an
       stage                                                   antenna on the net into lane 1's
                                                               scan_in[1] pin not repaired
S      the same margin in the routed repair alone              hold +0.083 ns
T      run S over run P's lane; lane clock match up to 10      flat -0.109 ns on rst_n into
       buffers                                                 u_ingest/slot_used[6]; flow's
                                                               finish -0.10 ns on scan_out[2]
T2     run T with the top's ECO against 0.45 ns more input     flat +0.018 ns; check-route still
       setup (constraints/fitter3_eco_margins.sdc)             fails on scan_out[2]
V      run T2 over run U's lane                                flow's finish +0.052 ns setup,
                                                               +0.084 ns hold; flat +0.018 ns
=====  ======================================================  ===================================

In run T lane 0 had stopped at 8 buffers 0.004 ns short of the lanes'
0.58 ns lag, so the lane clock match now takes up to 10. The top's ECO
found only output ports under its target (scan_out[2] at -0.136 ns by its
timer, +0.045 ns by sign-off's), which its timer under-credits as in
section 2, so a miss at an output port alone no longer fails the stage.

Flat timing of run T failed at -0.109 ns on rst_n into the ingest's slot
flags, which sign-off's timer read at +0.294 ns on the top alone: across
both levels the port budgets count from the mean over the lanes' registers
too, 0.40 ns later. The path's tail was weak (rebuffer20191, sg13g2_buf_1,
0.396 ns). The top's ECO now keeps 0.45 ns more for input setup. In run V
it resized 14 cells, and the rst_n paths into the top's registers read
+0.297 ns or better flat.

5 Result
========

The layouts of runs U and V were signed off at commit 658b397
(runs/signoff_full.rst, section 8.7), and flat timing passes with the row
fitter3_flat_timing taken out of signoff/pending:

::

    flat_timing: PASS func slow: setup 0.018 ns (0 endpoints), hold 0.240 ns (0 endpoints)
    flat_timing: PASS func fast: setup 0.618 ns (0 endpoints), hold 0.082 ns (0 endpoints)
    flat_timing: PASS shift slow: setup 6.792 ns (0 endpoints), hold 0.240 ns (0 endpoints)
    flat_timing: PASS shift fast: setup 7.347 ns (0 endpoints), hold 0.082 ns (0 endpoints)

The table compares the layouts before and after, both timed by the new
check at slow in func mode (hold at fast).

=======================================  ==============  ==============
Path or figure                           Run AF          Runs U and V
=======================================  ==============  ==============
rst_n to hist_tready                     +0.226 ns       +0.204 ns
rst_n into a lane                        -0.070 ns       +0.363 ns
rst_n into the top's registers           +0.245 ns       +0.297 ns
Worst setup, flat                        -0.070 ns       +0.018 ns (inside
                                                         the lanes)
Worst hold, flat                         +0.025 ns       +0.082 ns
Lane sign-off, setup and hold            +0.120, +0.084  +0.018, +0.086
Top sign-off, setup and hold             +0.102, +0.039  +0.107, +0.082
Lane and block power                     55.09, 217.10   54.49, 215.56
                                         mW              mW
=======================================  ==============  ==============

The two-lane part's flat timing, with the new check on its layouts rebuilt
in this record, passes at every session: func setup +0.027 ns (base) and
+0.028 ns (respin) at slow, hold +0.089 ns at fast.

6 Not Done
==========

* The two-lane part was not laid out again; its flat timing was run with
  the new check on its layouts rebuilt from the commits of this record
  (base and respin, all four sessions of each passed).
* The join of flat_merge.py was checked by its annotation (no driver left
  without parasitics but those that drive nothing) and by the agreement of
  both timers on the other paths of run AF's layout, not against an
  extraction of a flat layout.
* The release bars were not applied to the new layouts.
* The derivative's power patches under derivative/power/held/ stay held.
