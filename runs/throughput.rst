==========================================
Throughput Figure over Whole Periods
==========================================

1 Cause
=======

Up to release 1.1 the workload run reported pixel_cycles as the mean interval
between the first beats of the first and the last result of its 40 pixels,
3,910.08 cycles at two lanes. Results leave in groups of 2 x LANES, one from
each phase, every 16,800 cycles, so a window that starts on a group and ends
part way into one reads better than the sustained rate, which the schedule
fixes at 8,400/LANES cycles. The first group is a start-up group in any case,
since every phase is idle when its pixel arrives.

2 Fix
=====

The workload run now takes the figure over whole periods in steady state.
With P = 2 x LANES, t[i] the first beat of the i-th result and m the largest
whole number of periods after result P + 1, pixel_cycles is
(t[P + 1 + mP] - t[P + 1]) / (mP). The run takes the figure again with its
window moved by one result and by one whole period, and fails if either
reads differently. The specification's section on the testbench defines the
figure in the same words. The check of pixel_cycles x lanes against 8,400
stays.

The bench runs below were made at commit 8f316d5, the two-lane part by the
sign-off command's bench check and the three-lane part by the simulator
directly on the derivative's sources.

=========  ======  =======  ==========  ==============  ==============
Part       Lanes   Before   Whole (m)   Moved 1 (m)     Moved P (m)
=========  ======  =======  ==========  ==============  ==============
fitter     2       3910.08  4200.00 (8) 4200.00 (8)     4200.00 (7)
fitter3    3       --       2800.00 (5) 2800.00 (5)     2800.00 (4)
=========  ======  =======  ==========  ==============  ==============

::

    throughput: 40 results, 8 whole periods of 4 from result 5: 4200.00 cycles a pixel
    throughput: window moved by 1 results, 8 whole periods: 4200.00 cycles a pixel
    throughput: window moved by 4 results, 7 whole periods: 4200.00 cycles a pixel
    FIGURE pixel_cycles 4200.00

The moved-window check was seen to fail once, on a copy of the bench whose
window starts on the first result and so takes in the start-up group:

::

    BENCH FAIL cycle 173754: throughput window moved by 4 results reads 4200.00 cycles a pixel against 4172.47

Both parts read the schedule's rate exactly, so the two-lane part's figure of
4,200 cycles a pixel (8,400 a lane) meets the specification's limit with
nothing to spare, as the schedule intends.

3 Two-Lane Sign-off Figures Recorded Again
==========================================

All four two-lane configurations were signed off again with ``--record`` on
the routed databases of release 1.1, whose layouts did not change, with the
bench of commit 8f316d5. In runs/signoff.csv only bench_pixel_cycles (3,910.08
to 4,200) and lane_cycles_per_pixel (7,820.16 to 8,400) moved.

==================  =====  ===========  =====
Configuration       Time   Verdict      Checks
==================  =====  ===========  =====
fitter_lane         18 min SIGNOFF PASS 29
fitter              9 min  SIGNOFF PASS 30
fitter_lane_respin  20 min SIGNOFF PASS 30
fitter_respin       10 min SIGNOFF PASS 31
==================  =====  ===========  =====
