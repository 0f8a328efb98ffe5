==========================================
CI Times
==========================================

1 Design
========

Up to release 1.2, make test ran its steps one after another, and the CI run
of release 1.2 took 109 minutes on the 15-core machine. make test now runs
the same steps side by side (ci.mk). Each step is one make call on a target
of the Makefile, declared with its part, the cores it takes and the steps it
waits for. The script .ci/step holds a pool of 15 cores. Of the steps whose
steps before them have passed, the first in the order of ci.mk starts when
its cores are free, and the steps after it wait, so that the sum of the
steps' cores never exceeds 15. A wide step on the longest path is then never
passed over by narrow ones. A step's make runs one target at a time, and its
tools are held to the step's cores by the variables in the table below.

=====================  ==================================================
Variable               Used by
=====================  ==================================================
FLOW_THREADS           synthesis, the stock flow (NUM_CORES), the respin's
                       change scripts, the early runs, the scan benches'
                       builds
PARASITICS_THREADS     the sign-off extraction of each level
EQUIV_THREADS          the equivalence proofs and their references
BENCH_THREADS          the bench, coverage and mutant runs of the two-lane
                       part
DERIVATIVE_THREADS     the same runs of the derivative and its cross runs
=====================  ==================================================

The respin's bench and cross runs give the sign-off command no core count,
so each runs on three cores of its own (taskset). Flat timing keeps its two
threads, the lane views one.

The layout of a level is split where the next step reads only finished
files. The lane goes to GDS (lane-finish, with the top's synthesis before
it), then its views and second GDS merge (flow-lane) and its sign-off
extraction with its timing views (lane-timing-views) run side by side, and
the top follows. The checks of a part start once its top is routed, so no
check starts a layout and no two steps write the same file. The cell models
of the scan benches are made by a step of their own before the three
benches. A checksum under
build/sums can now be taken by both parts at once, so each make call writes
its own copy before it renames it.

The first step to fail stops the steps that are running, and make starts no
other. make test then prints the record and the whole log of the failed step,
and fails. The record, build/ci/times.txt, gives each step's cores, start and
end from the start of make test, duration, processor seconds and result, and
each step's output is in build/ci/logs/STEP.log. The last line counts the
steps, as ``test: 66 passed, 0 failed, 0 skipped``.

2 Steps
=======

The 66 steps fall into the groups below. The memory figures are the largest
sum over a step's processes, sampled every 2 s in the two-lane part's run of
section 3.

===========================  =====  ================================  ======
Group                        Cores  Waits for                         Memory
===========================  =====  ================================  ======
lock, model and unit checks  1-2    nothing                           0.2 GB
synthesis of a level         1      the part's sources                0.3 GB
lane-finish                  4, 3   both synthesized netlists         0.8 GB
flow-lane                    1      lane-finish                       0.6 GB
lane-timing-views            6, 3   lane-finish                       2.5 GB
flow-top                     4, 3   flow-lane, and at the derivative  0.8 GB
                                    its lane-timing-views
flat-timing                  6, 3   flow-top, lane-timing-views       2.4 GB
scan cell models             1      the part's sources                0.1 GB
scan benches                 1      flow-top, the cell models         1.8 GB
equivalence proofs           2      flow-top                          0.7 GB
early runs                   2      check-floorplan                   1.0 GB
other layout checks          1      flow-top                          0.2 GB
respin                       2      flow-top                          0.8 GB
spare gate counts            1      respin                            0.2 GB
mutants, one level a step    4      the part's sources                1.1 GB
benches, coverage            4      the part's sources                0.9 GB
cross runs                   3      the part's sources                0.8 GB
===========================  =====  ================================  ======

Where two core counts are given, the derivative's step takes the first,
because its steps form the longest path. Six cores let the extraction's six
timing runs go at once. The derivative's levels are about half as large
again as the two-lane part's, so no mix of steps on 15 cores comes near the
48 GB.

3 Times
=======

The table gives release 1.2's times from its CI log and build folder, one
step after another, in minutes.

==============================================  ========  ==========
Steps                                           Two-lane  Derivative
==============================================  ========  ==========
sources, lock, model, unit and reset checks     0:16      0:18
bench                                           1:15      1:21
respin sources and bench                        1:27      --
cross runs                                      1:04      1:07
coverage                                        1:17      2:08
mutants, top and lane                           14:52     19:04
both levels to GDS with extraction, early runs  14:06     19:11
routing, spare and scan tree checks             0:16      0:11
scan benches                                    5:03      7:26
equivalence proofs                              1:43      2:11
flat timing with the top's extraction           3:06      6:45
layout figures, lane master check               0:13      0:29
respin, spare gate counts, renaming self-test   4:24      --
total                                           49:02     60:11
==============================================  ========  ==========

Every step of the two-lane part but the top's mutant run was run with the
final scripts from a clean build in a clone, on a pool of 4 cores and with
the machine shared with other runs. All 36 passed in 37 minutes. Some lines
of that record are shown below.

::

    step                           cores    start      end seconds     cpu  result
    lane-finish                        3     0:48     4:41     233     430  passed
    lane-timing-views                  3     4:44     9:20     276     610  passed
    flow-top                           3     9:22    13:04     222     377  passed
    flat-timing                        3    15:36    20:33     297     677  passed
    scan-sim-top                       1    18:03    23:02     299     298  passed
    early-lane                         2    24:11    26:29     138     187  passed
    mutants-fitter_lane                4    27:02    31:47     285    1070  passed
    coverage                           4    35:36    37:14      98     306  passed

No step used more processor time than its cores allow, and the layout steps
used about two thirds of theirs. A schedule of all 66 steps on 15 cores was
worked out from these durations and from release 1.2's for the derivative,
raised by 15 to 100% after the two-lane part's steps. It gives about 32
minutes. The derivative's chain from its sources to flat timing takes about
28 of them, and the steps' core-seconds alone need 30, of which the four
mutant runs are nearly a third.

4 Measured Run
==============

A CI run of a fresh clone of commit d3f14fd, with an empty HOME and the
lock beside it, ran all 66 steps and passed in 29 minutes (from 02:02:00
to 02:31:06 UTC on 2026-12-25), against 109 minutes for release 1.2's last
CI run. Some lines of its record (build/ci/times.txt) are shown below.

::

    step                           cores    start      end seconds     cpu  result
    lock                               2     0:01     0:10       9      11  passed
    fitter3-src                        1     0:02     0:19      17      16  passed
    mutants-fitter                     4     0:07    10:28     621    2393  passed
    fitter3-lane-finish                4     1:37     5:21     224     464  passed
    fitter3-lane-timing-views          6     5:27     8:50     203     712  passed
    fitter3-flow-top                   4     8:52    17:11     499    1171  passed
    flow-top                           3     8:53    12:59     246     424  passed
    mutants-fitter3                    4    10:31    24:41     850    2806  passed
    flat-timing                        3    16:49    21:50     301     675  passed
    fitter3-flat-timing                6    18:28    23:27     299    1004  passed
    fitter3-scan-sim-top               1    19:10    25:55     405     404  passed
    respin-cross                       3    26:47    28:06      79     178  passed
    coverage                           4    27:23    29:05     102     315  passed

The derivative's layout chain ran as scheduled, and the four mutant runs
and the scan benches filled the cores around it. A sign-off run may start
a step of several cores while only one of its own cores is free, so it can
exceed its count for a moment. The respin's bench and cross runs give the
sign-off command no thread count in eco/eco.mk, so CI pins them to three
cores each with taskset.

5 Run After the Ingest Repair
=============================

A CI run of a fresh clone of commit dbd8d93, with an empty HOME and the
lock beside it, ran ``.ci/run`` with the pool held to 7 cores (CI_CORES=7),
beside a sign-off run on the same machine. All 68 steps passed in 40
minutes, the two clock skew steps among them. The derivative's flat timing
passed with its miss reported as listed in signoff/pending:

::

    fitter3-flat-timing                6    13:22    15:18     116     399  passed
    fitter3-clock-skew                 2    15:20    15:40      20      34  passed
    flat-timing                        3    16:56    18:26      90     217  passed
    clock-skew                         2    18:28    18:41      13      22  passed
    flat_timing: LISTED func slow: setup -0.081 ns (3 endpoints), hold 0.276 ns (0 endpoints), within the -0.081 ns that signoff/pending lists

Commits after dbd8d93 change records and documents only.

6 Run After the Derivative's Setup ECO
======================================

A CI run of a fresh clone of commit ad7bbc9, with an empty HOME and the lock
beside it, ran ``.ci/run`` with the pool held to 7 cores (CI_CORES=7). All
68 steps passed in 41 minutes. The derivative's top step now ends with the
setup ECO, which rebuilt the routed DEF that runs AE and AF signed off byte
for byte, and its flat timing reported the miss as listed:

::

    fitter3-flow-top                   4     9:09    14:34     325     748  passed
    fitter3-flat-timing                6    14:36    16:49     133     462  passed
    fitter3-equiv-top                  2    17:10    17:29      19      30  passed
    flat_timing: LISTED func slow: setup -0.081 ns (2 endpoints), hold 0.276 ns (0 endpoints), within the -0.081 ns that signoff/pending lists

Commits after ad7bbc9 change records, documents and one comment only.

7 Run After the Reset Paths Were Closed
=======================================

A CI run of a fresh clone of commit 658b397, with an empty HOME and the lock
beside it, ran ``.ci/run`` with the pool held to 7 cores (CI_CORES=7). All
68 steps passed in 75 minutes. The machine also ran two sign-off runs of
the derivative, its project checks and a release run at the same time, so
the time is not comparable with section 6. The derivative's lane step now
runs the lane's setup ECO, and the lane's timing views follow it. Both
ECOs made the same moves as in the working clone (12 cells in the lane,
14 at the top), and flat timing, now in sign-off's timer on the joined
netlist and SPEF, gave the figures of runs/reset_paths.rst, section 5:

::

    fitter3-flow-lane                  4    11:13    14:36     203     430  passed
    fitter3-flow-top                   4    18:33    28:05     572    1260  passed
    flat-timing                        3    21:24    32:22     658    1070  passed
    fitter3-flat-timing                6    32:24    47:33     909    1704  passed
    flat_timing: PASS func slow: setup 0.018 ns (0 endpoints), hold 0.240 ns (0 endpoints)
    flat_timing: PASS func fast: setup 0.618 ns (0 endpoints), hold 0.082 ns (0 endpoints)
    test: 68 passed, 0 failed, 0 skipped

The routed DEFs of both derivative levels differ from those of the working
clone in their first line alone, the router's comment that names the tool
that wrote them; the working clone's were written again from the same
databases. Commits after 658b397 change records, documents and the shared
input checks of scripts/flat_inputs.tcl, with which the derivative's flat
timing and clock checks were run again and passed.
