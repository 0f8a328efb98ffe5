==========================================
Mutant Check of the Top Level
==========================================

1 Result
========

The sign-off mutant check draws 30 mutants over every module of fitter and 20
more in its control logic. A mutant is caught when a run of the top-level
testbench fails or hangs. The draw depends only on the text of the RTL, which
did not change, so both checks below judged the same mutants. The second
check followed the addition of the runs extreme and release to the
testbench, and its figures are given below.

==============  ========  ========  ===========
Draw            Before    After     Bar
==============  ========  ========  ===========
all modules     17 of 30  21 of 30  26 of 30
control logic   19 of 20  19 of 20  14 of 20
==============  ========  ========  ===========

The bar of the draw over all modules is not met. Nine of its survivors can
change no output in functional operation at LANES = 2, for the reasons given
in section 2, so 21 of 30 is the most that this draw allows. The one survivor
of the control draw (106, in the slot commands of lane_scheduler.sv) was not
examined further, because that bar is met. The twelve runs take about 11 s
together.

2 Survivors
===========

The 13 survivors of the first check are listed below, with the run that now
catches each one or the reason that no run can.

===  =============================================  ===============================================
No.  Mutant                                         Run or reason
===  =============================================  ===============================================
0    solver.sv:120, bit 1 of held_index inverted    extreme. The fitted offset of pixels 0, 3 and 8
     in the offset decode, so B is clamped to       exceeds B_MAX = 640 and ends on it, and the
     A_MAX                                          mutant lets it go past.
1    accumulator_control.sv:125, odd_enable         None. During reset odd_enable follows
     without reset                                  active_next, which is low from the second reset
                                                    cycle. The extra loads of the odd sums in the
                                                    first reset cycle are cleared by clear_late at
                                                    the first load of every pass.
2    solver_core.sv:116, write_recip stuck at 0 in  None. A request goes to core 1 only while core
     core 1                                         0 is busy. At LANES = 2 requests arrive exactly
                                                    350 cycles apart and a solve takes 243 cycles,
                                                    so core 1 never starts and its answers are never
                                                    selected. A probe in the solver saw no start of
                                                    core 1 in any run.
6    fp32_leading_zeros.sv:34, in the adder of      None, as for 2.
     core 1
8    fp32_fma.sv:98, inf_sign_m stuck at 1 in core  None. Only the sign of an infinite result
     0                                              changes. Every infinity of a solve reaches a
                                                    pivot, a step or a new parameter, any of which
                                                    fails the solve when not finite, and a failed
                                                    solve answers with the accepted parameters
                                                    whatever the sign. The only operation that
                                                    makes an infinity finite is recip, which takes
                                                    only pivots, and these are checked.
14   sequencer.sv:383, bit 27 of lane 0's word      None. That input of the merge is used only while
     stuck at 0 where it is merged with lane 1's    lane 1's sum word is valid, and the lanes' sum
                                                    windows are 350 cycles apart, so lane 0's part
                                                    is zero there.
15   fp32_recip.sv:42, remainder_q[20] inverted in  None, as for 2.
     core 1
16   fp32_max.sv:15, subnormal test stuck at 0 in   None, as for 2.
     core 1
21   solver_regfile.sv:35, entry 11 never written   None, as for 2.
     in core 1
22   result_output.sv:129, port not freed by a      release. Each second beat is taken in the cycle
     second beat being taken                        before the next release, where the next result
                                                    must be loaded. The mutant loads it one cycle
                                                    later, after its release cycle.
25   residual_weight.sv:135, clamp test of the      extreme. Pixels 1 to 6 place the first trial's
     residual at -2^23 + 128 in lane 1              residual 48 to 124 codes above -2^23 wherever a
                                                    count can, which the mutant clamps to -2^23.
                                                    Pixels 2 and 5, fitted in lane 1, then end with
                                                    other parameters.
27   release_queue.sv:66, bit 9 of one entry's      release. Every result is refused in its release
     release cycle stuck at 1 in its due test       cycle and leaves one cycle late. The mutant
                                                    leaves LATE clear for pixels 9 and 25, and the
                                                    LATE counter reads 30 for 32.
29   fitter_lane.sv:101, test_mode stuck at 0 in    None. It shows only while test_mode is high,
     the accumulator's clock gate enable            which the Lifetime Fitter Interface excludes
                                                    from functional operation. With test_mode high
                                                    every clock gate is open, and because the
                                                    accumulator, the solver registers and the sums
                                                    store use their gates as load enables, the
                                                    unmodified design then fails every result of the
                                                    stalls run as well.
===  =============================================  ===============================================

3 Limits of the New Runs
========================

The release run sends 32 pixels after random pauses of up to 8,191 cycles, and
every result leaves one cycle late. Its release cycles still leave a few pairs
of queue entry and count bit with a single value, so a stuck bit in the due
test of one entry can escape another draw. The extreme case reaches the last
128 codes above the residual clamp only in the first trial, and the fit
forgets most of that trial, so only two of its six such pixels show mutant 25.

4 Second Round
==============

The solver was then reduced to one core at LANES = 2. That changed the text of
the RTL, so the check drew new mutants. The testbench then caught 24 of the 30
drawn over all modules. The extreme run now also loads the singular case after
the extreme case, with its own configuration, and the check was repeated on
the same draw. Its figures are given below.

==============  ========  ========  ===========
Draw            Before    After     Bar
==============  ========  ========  ===========
all modules     24 of 30  25 of 30  26 of 30
control logic   19 of 20  19 of 20  14 of 20
==============  ========  ========  ===========

The bar of the draw over all modules is still not met. Five of the six
survivors can change no output in functional operation, for the reasons given
below, so 25 of 30 is the most that this draw allows. The twelve runs take
about 11 s together. The one survivor of the control draw (106, in the
slot commands of lane_scheduler.sv) was again not examined, because that
bar is met.

5 Survivors of the Second Round
===============================

The six survivors of the second round's first check are listed below, with the
run that now catches each one or the reason that no run can.

===  =============================================  ===============================================
No.  Mutant                                         Run or reason
===  =============================================  ===============================================
1    accumulator_control.sv:125, odd_enable of      None, as for mutant 1 of the first round.
     lane 1 without reset
4    fp32_fma.sv:98, inf_sign_m stuck at 1          None, as for mutant 8 of the first round, now
                                                    in the single core.
13   sequencer.sv:383, bit 27 of lane 0's word      None, as for mutant 14 of the first round.
     stuck at 0 where it is merged with lane 1's
20   fp32_leading_zeros.sv:35, group 1 of level 5   extreme, singular case. A forward substitution
     takes the wrong half in the FMA's leading      of one solve has an exact result below 2^11
     zero count                                     units of its product's last place, so its
                                                    leading one lies in that group. The mutant
                                                    counts 80 zeros, flushes the result to zero,
                                                    and the pixel ends with A1 = 554448,
                                                    A2 = 328732 and B = 1742 for 554167, 335668
                                                    and 1741.
28   fitter_lane.sv:101, test_mode stuck at 0 in    None, as for mutant 29 of the first round.
     the clock gate test enable of lane 1's even
     sums
29   fp32_recip.sv:69, bit 2 of the exponent        None. The mutant returns zero for a pivot from
     inverted in the test for an infinite pivot     2^124 to 2^125. Every undamped diagonal element
                                                    is below 2^44 (an amplitude below 2^18 squared
                                                    times a sum below 256), so at L <= 63 a pivot
                                                    reaches 2^124 only through DAMP_FLOOR, with
                                                    F >= 2^61 above every diagonal element. Every
                                                    pivot is then 2^L F, every step is below 2^-79
                                                    and rounds away in every new parameter, and the
                                                    mutant's zero step gives the same parameters. A
                                                    trial case with F = 1.5 * 2^61 at L = 63 passed
                                                    on the mutant.
===  =============================================  ===============================================

The singular pixel was found by running the reference model over
equal-component configurations and flagging every fused multiply-add whose
exact result lay below 2^11 units of its product's last place. Such
operations are rare (seven in about 25,000 pixels), and one of them
changed a result. The case holds exactly one, so a change of the model, its
generator or the configuration can lose it without any check failing.
