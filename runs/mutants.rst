==========================================
Mutant Checks of Both Levels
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

6 Third Round
=============

The third round adds the lane's own check, which draws 30 mutants over
fitter_lane and 20 more in its control logic. They are placed in lane 0 of
the top (dut.g_lane[0].u_lane) and judged by the same twelve runs. The
figures below come from ``signoff run signoff/fitter_lane.toml --only
mutants -j 4`` and ``signoff run signoff/fitter.toml --only mutants -j 4``,
each once before and once after the changes of this round, on the same
draws.

===========  ==============  ========  ========  ========
Level        Draw            Before    After     Bar
===========  ==============  ========  ========  ========
fitter_lane  all modules     24 of 30  26 of 30  26 of 30
fitter_lane  control logic   16 of 20  17 of 20  14 of 20
fitter       all modules     25 of 30  25 of 30  26 of 30
fitter       control logic   19 of 20  19 of 20  14 of 20
===========  ==============  ========  ========  ========

The changes are these. The bist run ends with a response in which every bit
takes both values, loaded over AXI4-Lite and read back through the BIST port
from the response SRAM of every lane. It then writes a third pattern to every
SRAM, leaves BIST mode for three slots and reads every SRAM again in a second
session, which must find the pattern unchanged because nothing writes an
SRAM while the fitter is idle. The clamp case grew to three groups of four
pixels (see the Lifetime Fitter Test Cases, section 2), and the clamp run
compares CLAMPED with the model's flags after every release. The extreme run
adds two pixels whose DAMP_FLOOR drives the pivots to the top of the FP32
range and to infinity. The twelve runs take 12 to 14 s together.

The top's bar is still not met. Its five survivors are those of the second
round, and section 5 gives the reason that no input reaches each of them.
Mutant 29 of this draw is the second round's mutant 29 (bit 2 of the
exponent in the reciprocal's test for an infinite pivot). The large_floor
pixel now gives infinite pivots, but with the mutant an infinite pivot falls
through to the underflow test, which returns the same zero. The control
draw's survivor 106 loads cmd_acc_slot of lane 1 one cycle early, and the
value is the same, because the histogram slot of a phase changes only at its
commit at offset 600.

7 Survivors of the Lane
=======================

The ten survivors of the lane's first check are listed below, with the run
that now catches each one or the reason that no run can.

===  =============================================  ===============================================
No.  Mutant                                         Run or reason
===  =============================================  ===============================================
4    decay_filter.sv:28, bit 9 of u_filter_1's      None. The mutant is not the inversion it names,
     decay register inverted                        see section 8. As the netlist applies it, bit 9
                                                    alternates on every clock of the pass, and the
                                                    product that reaches the recursion is always
                                                    taken in a cycle that holds the true value.
9    sum_pair.sv:23, bit 47 of sum_second           None. Every reader of sum_second, its own sum
     inverted in the pair of N44 and N34            through sum_first included, sees the bit
                                                    inverted, which adds 2^47 modulo 2^48 at each
                                                    load. Each of the two sums takes exactly 256
                                                    loads in every pass, because every pixel has 256
                                                    bins, so both words end with 256 times 2^47,
                                                    which is zero modulo 2^48.
16   lane_control.sv:160, bit 15 of the response    bist. The response with every bit toggling is
     write data stuck at 0                          read back from lane 0's response SRAM with bit
                                                    15 clear in half of its words.
19   lane_control.sv:225, phase 1's D2 bit 8 set    None. Phase 1's D2 is taken by the generator at
     whenever phase 0's D2 is written               offset 170 of phase 1's generator slot. Phase 0's
                                                    words arrive from offset 514 of that slot (its
                                                    accumulator slot) to offset 160 of the next, and
                                                    phase 1's own words after them, from offset 514
                                                    of the next slot (answers) or 600 (seeds). Every
                                                    generator pass of phase 1 therefore reads a D2
                                                    written after the last phase 0 write.
22   lane_control.sv:309, bist_read_1 without       None. bist_read_1 follows bist_men_q, which
     reset                                          reset clears from the first reset cycle, so the
                                                    register is low from the second reset cycle.
                                                    bist_read_2 and bist_rdata are held in reset
                                                    throughout, and rst_n is at least 8 cycles long,
                                                    so no trace is left at release. A read cut by
                                                    reset therefore gives the same outputs.
28   lane_control.sv:200, gen_enabled stuck at 1    bist. The generator runs in every slot, also
     in gen_start                                   while the fitter is idle, and overwrites lane
                                                    0's curve buffers between the two BIST sessions.
95   sram_256x16.sv:39, quiet_after of histogram    None. BIST mode is entered only while the fitter
     slot 0 never set                               is idle, so the functional port is never used
                                                    around a mode change. On entry the first BIST
                                                    access reaches the wrapper two cycles after its
                                                    second quiet cycle. On exit the top blocks
                                                    accesses from the cycle in which bist_en falls,
                                                    so the last one reaches the wrapper three cycles
                                                    before its first quiet cycle.
96   sram_256x16.sv:53, histogram slot 0's          None, as for 95.
     functional enable not masked after the switch
99   sram_256x64.sv:53, curve buffer 0's            None, as for 95. The generator writes a curve
     functional enable not masked before the        buffer only in a generator slot of a pixel in
     switch                                         fit, and the fitter is then busy.
103  lane_control.sv:184, gen_enabled stuck at 1    bist, as for 28.
===  =============================================  ===============================================

8 The Decay Register Survivor
=============================

Inverting bit 9 of u_filter_1's decay register by hand, in a scratch copy of
decay_filter.sv that applies it only to lane 0's first filter and inverts
the bit where the multiply stage reads it, makes the workload run fail at
pixel 0, and the same change in every filter fails there too. The sign-off
mutant 4 passes all twelve runs. The command in mutants/runs/4.log.cmd
repeats only the last of them (release), and the workload and numeric runs
of the mutated bench pass as well when started by hand with
+signoff_mutant=4. The mutant sits in the same place as the hand change.

The two are different changes. The mutant tool reads the RTL into Yosys
without turning the load enable of "if (start) decay <= d" into an enabled
flip-flop, so the register is a plain flip-flop whose hold path is a
multiplexer fed from its own output. The mutant inverts the flip-flop's
output for every reader, and the hold multiplexer is one of them. In the
mutated netlist the register's next value is start ? d : {decay[15:10],
decay[9] ^ on, decay[8:0]}, where on is the mutant's select. In every
clock of the gated datapath clock without start the flip-flop therefore
loads its own inverted bit. Bit 9 alternates between the true and the
inverted value, and it is true in every second cycle after start. The
multiply stage loads its product in both cycles of a bin, and the recursion
takes the second load, which is made in a cycle with the true value. A
scratch copy of decay_filter.sv that models this (the inverted bit fed back
while start is low) passes the workload, numeric, clamp, extreme and stalls
runs.

This is a fault of the mutant tool. It names the mutant as a register bit
inverted, but for a register with a load enable it inverts the bit also on
the register's own hold path, so the mutant is a bit that toggles on every
clock while the enable is low. It should invert only the readers outside the
enable multiplexer, or treat the flip-flop and its enable as one register.
No test can catch this mutant as it is built, because the toggling never
reaches a product that the recursion uses.

9 Fourth Round
==============

The fourth round looked again for inputs that reach the top's five
survivors. The figures below come from ``signoff run signoff/fitter.toml
--only mutants -j 4``, once before and once after the high_pivot case was
added to the extreme run, on the same draw.

==============  ========  ========  ========
Draw            Before    After     Bar
==============  ========  ========  ========
all modules     25 of 30  25 of 30  26 of 30
control logic   19 of 20  19 of 20  14 of 20
==============  ========  ========  ========

The bar of the draw over all modules is still not met. The table below gives
the result of the search for each survivor.

===  =============================================  ===============================================
No.  Mutant                                         Result
===  =============================================  ===============================================
29   fp32_recip.sv:69, bit 2 of the exponent        None. The high_pivot case (Lifetime Fitter Test
     inverted in the test for an infinite pivot     Cases, section 2) puts every pivot at exactly
                                                    1.5 * 2^124, whose biased exponent is 0xFB, in
                                                    solves that succeed. The extreme run with that
                                                    case passes on the sign-off's mutated testbench
                                                    with this mutant, and on a scratch copy of
                                                    fp32_recip.sv with the same change. A scratch
                                                    copy of the reference model that returns zero
                                                    for every such pivot gave the same results over
                                                    1,800 random configurations whose DAMP_FLOOR
                                                    puts 2^L F in that range for some L, with about
                                                    2,500 reciprocals changed. The mutant returns
                                                    zero where the reciprocal is about 2^-125. Every
                                                    element of the scaled system other than the
                                                    damped diagonal is below 2^60 and every
                                                    right-hand side below 2^54, so each factor and
                                                    each step is below 2^-64 either way. No step
                                                    moves a parameter that is not zero, and a step
                                                    on a zero parameter is rounded and clamped to
                                                    the same integer as a zero step, so both give
                                                    the same parameters.
4    fp32_fma.sv:98, inf_sign_m stuck at 1          None. A scratch copy of the reference model
                                                    that makes every infinite result of an
                                                    infinite operand negative was run over every
                                                    pixel of the earlier cases and 700 random
                                                    configurations (DAMP_FLOOR of plus and minus
                                                    infinity, the largest finite value, zero, the
                                                    smallest subnormal or a power of two, random
                                                    exponent limits and seeds, equal decay bounds,
                                                    and all-zero, saturated or random histograms).
                                                    About 7,900 infinities changed sign and no
                                                    result changed, for the reason given in
                                                    section 2 for mutant 8.
13   sequencer.sv:383, bit 27 of lane 0's word      None, as in section 2 for mutant 14. The lanes'
     stuck at 0 where it is merged with lane 1's    slot counters run from reset at fixed offsets,
                                                    so no input brings the two sum windows
                                                    together.
1    accumulator_control.sv:125, odd_enable of      None, as in section 2. A reset in the middle of
     lane 1 without reset                           a pass, which the resets run applies, gives at
                                                    most one extra load of the odd sums, and the
                                                    next pass clears them at its first load.
28   fitter_lane.sv:101, test_mode stuck at 0 in    None, as in section 2 for mutant 29.
     the clock gate test enable of lane 1's even
     sums
===  =============================================  ===============================================

The high_pivot case catches the same inversion in the reciprocal's test for a
NaN operand (line 67), which the draw did not pick. With that change in a
scratch copy, a pivot of 1.5 * 2^124 gives a NaN, the solve fails, and the
pixel ends with ACCEPTED = 1, an offset of 5000 counts and RETRIES = 11 where
the model gives ACCEPTED = 2, an offset of 5 counts and RETRIES = 10. The
twelve runs take 12.5 s together at the top and 12.1 s at the lane.

10 Fifth Round
==============

The fifth round added tests for the two survivors that follow from the
Lifetime Fitter Specification. Mutant 28 holds the test enable of lane 1's
even-sum clock gate at scan_en, so that gate stops the clock while test_mode
is high and scan_en low. Mutant 1 removes the reset of odd_enable in lane 1.
Both are reached only from inside the design. The sign-off's design check
allows the testbench of design.json to drive and read the ports only (its item
bench/inside fails on 22 bind statements in that testbench), so the checks
stand in tb/fitter_tb_checks.sv, which is compiled with the testbench as a
second testbench of the same top (Lifetime Fitter Testbench, section 4). The
sign-off counts such a testbench in the mutant and coverage checks when the
configuration lists it as an extra bench, but never at a release.

The testbench of design.json changed in two places, which serve both
testbenches. Every run holds test_mode high in cycles 3 to 6 of the reset from
time 0, and the resets run ends with rst_n at eight instants while every pixel
is in fit, four instants 350 cycles apart, each at both parities of the bin.
The second testbench adds a check at every clock gate cell that the gated
clock follows clk while test_mode is high, a check that the enable of every
clock gate holds one value while rst_n is low, and a check that every
control register of the table in the Lifetime Fitter Specification, section
7.2, holds its reset value in every reset cycle and in the first cycle after
it.

The figures below come from ``signoff run signoff/fitter.toml --only mutants
-j 4`` before the changes and after them, and from the same command on a
configuration that includes signoff/fitter.toml and adds the second
testbench as an extra bench with the single run ``+test=resets
+verilator+rand+reset+2 +verilator+seed+1``. The lane's figures come from
``signoff run signoff/fitter_lane.toml --only mutants -j 4`` after the
changes, and its earlier figures from section 6. All draws are unchanged.

===========  ==============  ========  ========  ==================  ========
Level        Draw            Before    After     Second testbench    Bar
===========  ==============  ========  ========  ==================  ========
fitter       all modules     25 of 30  25 of 30  27 of 30            26 of 30
fitter       control logic   19 of 20  19 of 20  19 of 20            14 of 20
fitter_lane  all modules     26 of 30  26 of 30  (not run)           26 of 30
fitter_lane  control logic   17 of 20  17 of 20  (not run)           14 of 20
===========  ==============  ========  ========  ==================  ========

The top's bar is met only with the second testbench, and the sign-off reports
that the bench of design.json alone, which is what binds at a release, still
catches 25 of 30. The twelve runs take 14.8 s together at the top and 15.7 s
at the lane, and the run of the second testbench about 1 s. The survivors of
the top's first check are listed below, with the run that now catches each
one or the reason that no run can.

===  =============================================  ===============================================
No.  Mutant                                         Run or reason
===  =============================================  ===============================================
28   fitter_lane.sv:101, test_mode stuck at 0 in    resets, second testbench, as any of its runs.
     the clock gate test enable of lane 1's even    In the reset from time 0, the cell of lane 1's
     sums                                           u_gate_even gives no gated edge in cycles 3 to
                                                    6, where the cell check requires one. The bench
                                                    of design.json cannot reach it, as in section 2
                                                    for mutant 29.
1    accumulator_control.sv:125, odd_enable of      resets, second testbench. The first reset in fit
     lane 1 without reset                           that comes in a cycle before a load of lane 1's
                                                    odd sums leaves odd_enable high in the first
                                                    reset cycle. The register check of
                                                    accumulator_control and the enable check of the
                                                    cell of u_gate_odd both fail there. The ports
                                                    show nothing, as in section 2.
4    fp32_fma.sv:98, inf_sign_m stuck at 1          None, as in section 9.
13   sequencer.sv:383, bit 27 of lane 0's word      None, as in section 9.
     stuck at 0 where it is merged with lane 1's
29   fp32_recip.sv:69, bit 2 of the exponent        None, as in section 9.
     inverted in the test for an infinite pivot
===  =============================================  ===============================================

The control draw's survivor 106 is that of section 6. The lane's survivors
are those of section 7 (4, 9, 19 and 22 of all modules, 95, 96 and 99 of the
control logic). The lane's mutants are placed in the flattened lane 0, where
the register checks, bound by module name, judge nothing.

Each new check was seen to fail on a bad input, and every run passes without
one, in Verilator and in the four-state simulator. A scratch copy of
fitter_lane.sv with the test enable driven by scan_en alone fails every run at
the clock gate cells of both lanes. A scratch copy of accumulator_control.sv
whose reset branch loads odd_enable as the functional branch does fails both
resets runs at both checks, in both lanes. A scratch copy with one control
register of every unit given the wrong reset value fails at every bound
register check. The sign-off's mutated netlist of the top, with the second
testbench, fails the resets runs with mutant 1 and every run with mutant 28,
and passes every run with no mutant. The register checks are bound into the
RTL modules by name and judge nothing in a flattened netlist, so in the
mutant check only the checks at the clock gate cells, which keep their names,
take effect.

11 Mutant 28 at a Release
=========================

The sign-off does not accept ``--only`` with ``--release`` ("a release runs
every check: drop --only"), and a whole release of the top needs the routed
layout. The release's mutant count was therefore repeated with ``signoff run
CONFIG --only mutants -j 4`` on a configuration equal to signoff/fitter.toml
without its extra bench, so that only the bench of design.json counts, as at
a release. The draw is the same. The runs are listed below.

==========================  ==========  ==========  ==================  ========
Configuration               All         Control     Mutant 28           Time
==========================  ==========  ==========  ==================  ========
signoff/fitter.toml         27 of 30    19 of 20    caught (resets,     343 s
                                                    second testbench)
without the extra bench     25 of 30    19 of 20    survivor            402 s
same, with patience = 10    25 of 30    19 of 20    survivor            364 s
==========================  ==========  ==========  ==================  ========

The second row reproduces the release's figure, with no mutant proved
equivalent or set aside in the draw over all modules. Its report reads:

::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see .../mutants/mutants.csv
    note: survivor 28 (all): rtl/fitter_lane.sv:101: g_lane[0].u_lane.test_mode stuck at 0 in 'scan_en || test_mode', in the logic of g_lane[1].u_lane.u_accumulator.u_gate_even.test_enable
    28,all,survived,,"rtl/fitter_lane.sv:101: g_lane[0].u_lane.test_mode stuck at 0 in 'scan_en || test_mode', in the logic of g_lane[1].u_lane.u_accumulator.u_gate_even.test_enable"

The mutant is placed in lane 1's ``test_enable = scan_en || test_mode``, and
lane 0's name for test_mode is the flattened alias of the top's port. In the
mutated netlist the expression becomes ``scan_en || (test_mode & ~on[28])``,
and it drives only the SCE pins of the six sg13g2_slgcp_1 cells of lane 1
(u_gate_pipe, u_gate_even, u_gate_odd and u_gate_pair of the accumulator,
u_clock_gate and u_state_gate of the generator). The cell's latch takes
GATE or SCE while CLK is low. With scan_en and test_mode held at 0, as the
[[inserted]] entry of the configuration holds them, SCE is 0 with and without
the mutant, and nothing changes. The mutant shows only while test_mode is
high and scan_en low, where lane 1's gates follow their enables instead of
passing clk. That is the case which the sign-off's description of the mutant
check sets aside.

The check ran that analysis. It proves every mutant against the RTL, and
after the twelve runs pass on a survivor it runs a second analysis of the
whole design, each under a CPU limit. For mutant 28 the proof
(``prlimit --cpu=20``, ABC's dprove) left an empty log, and the second
analysis (``prlimit --cpu=18``, PDR) reached frame 52 and stopped without a
verdict. The last line of its log (proofs/spread28.log) reads:

::

    52 : ... 33 38 30 34 28 32 31 27 46 39 34 30 63 88 95 71 59 30 673      86   576     13.56 sec

The same analysis ended with "Property proved" on mutants 102 and 103, the two
proved equivalent in the control draw. The report gives no note of the cut-off
analysis, and mutant 28 stays a survivor, as the sign-off's description says
of an analysis that does not finish on a large design. The rule therefore
covers mutant 28, and the release did not apply it because the analysis ran
out of time. With ``patience = 10`` both limits stayed at 18 and 20 s and the
result was the same, so patience, the configuration's key for time-outs,
does not lengthen them.

A mutant set aside is replaced by another draw, so even a finished analysis
would move the figure only if the replacement were caught. The whole release
runs, made later, agree with the repeated count, as given at the end of this
section. The bound check at the clock gate cells catches mutant 28 in the
resets run of the second testbench, as section 10 gives.

The release runs of release 1.1 (runs/signoff_full.rst, section 4) gave the
same lines at both tops: 25 of 30 caught, no mutant set aside, and the note
on survivor 28 above. There too the second analysis of mutant 28
(proofs/spread28.log) stopped without a verdict after about 15 s, at frame
52 at the base's top and at frame 70 at the respin's.

12 Three-Lane Derivative
========================

The derivative fitter3 has draws of its own, because its RTL text differs
from the two-lane part's. The second solver core is instantiated, and change
2 puts the clamp flag into the result output. The draws are made on the
derivative's copy of the sources (make fitter3-src), over fitter3 with three
lanes and over fitter3_lane placed in lane 0 of the top, and judged by the
same twelve runs at three lanes. The figures below come from make
fitter3-mutants, which runs ``signoff run signoff/fitter3.toml --only mutants
-j 4`` and the same command on signoff/fitter3_lane.toml. Each was run once at
commit e9a7d8b and once at commit bfc6db8, on the same draws, since the RTL
did not change between them. The column "bench alone" is the sign-off's note
on the bench of the design file without the second testbench, which is what
binds at a release.

============  ==============  ========  ========  ===========  ========
Level         Draw            Before    After     Bench alone  Bar
============  ==============  ========  ========  ===========  ========
fitter3       all modules     24 of 30  25 of 30  23 of 30     26 of 30
fitter3       control logic   18 of 20  19 of 20  19 of 20     14 of 20
fitter3_lane  all modules     26 of 30  26 of 30  26 of 30     26 of 30
fitter3_lane  control logic   17 of 20  17 of 20  17 of 20     14 of 20
============  ==============  ========  ========  ===========  ========

The top's bar over all modules is missed by one mutant, and at a release by
three. Mutants 3 and 29 are the two-lane part's mutants 1 and 28 of section
10, caught only by the second testbench's resets run. The sign-off refuses
``signoff run signoff/fitter3.toml --release --only mutants`` with "SIGNOFF
ERROR: a release runs every check: drop --only" (exit 2), so the release's
count is taken from the note, as in section 11. The lane's draw holds the
same mutants as the two-lane lane's, in the same places and with the same
verdicts, and the lane's bars are met.

The changes are these. The backpressure run sends 4 x LANES + 4 pixels, at
least 14, so that two pixels of every phase come before the 20,000-cycle
stall and fits end behind release entries that hold stalled results. The
release run goes on after its 32 pixels until each of the 4 x LANES release
queue entries has held both values of every bit of its 15-bit release cycle,
each further pixel after the pause that gives its entry the values it lacks.
At three lanes 12 further pixels complete the 12 entries, and at two lanes 13
complete the 8. A scratch copy of the bench allowed no further pixel and
failed with "12 of 12 release entries lack a value of a time bit after 0
further pixels". By the simulator's own wall times the twelve runs take 9.2 s
together at three lanes (the release run 2.1 s) and 6.3 s at two lanes. Both
levels of the two-lane part and of the respin still pass. The two-lane
backpressure run is unchanged (14 pixels), but its release run now has 13
further pixels, and the two-lane mutant checks were not run again.

13 Survivors of the Derivative
==============================

The top's survivors of the first check are listed below, with the run that
now catches each one or the reason that no run can.

===  =============================================  ===============================================
No.  Mutant                                         Run or reason
===  =============================================  ===============================================
25   release_queue.sv:66, bit 9 of entry 1's        release. Entry 1's release cycles in the first
     release cycle stuck at 1 in its due test       32 pixels all had bit 9 set. The further pixel
                                                    of entry 1 is released at a cycle with bit 9
                                                    clear, its due flag is not set when its first
                                                    beat is refused, and pixel 37 leaves with
                                                    LATE = 0, where LATE = 1 is expected.
101  sequencer.sv:278, 'move_ctx == 4'(c)' stuck    backpressure. Context 4 (lane 2, phase 0) takes
     at 1 for context 4                             the move of every other context as its own, so
                                                    a result that waits there behind its stalled
                                                    release entry is dropped when another context
                                                    moves first. The run ends with 11 results for
                                                    16 pixels.
7    fp32_leading_zeros.sv:34, in core 1's FMA, the None found. The mutant miscounts only when the
     upper half of level 2 group 17 taken as zero   leading one of the FMA's sum lies in bit 17 or
                                                    18 of its 75-bit magnitude and bits 16 and 15
                                                    are clear, a sum between 2^17 and 2^19 units of
                                                    the product's last place. The normalization then
                                                    shifts the leading one out and the result
                                                    flushes to zero. Such a cancellation of at least 28
                                                    bits is rare (section 5), and no case holds one in
                                                    a solve that core 1 serves. The single-pixel
                                                    cases of the extreme run, the singular case
                                                    among them, never reach core 1, because one
                                                    pixel requests a solve at most once in 700
                                                    cycles and core 0 is then always free. The
                                                    search for such a pixel was not made.
18   fp32_max.sv:15, subnormal test of operand_a    None. The mutant changes the floor's operand a
     stuck at 0 in core 1's DAMP_FLOOR maximum      only when it is subnormal. That operand is a
                                                    diagonal element of the solver's register file,
                                                    written from a sum word or a fused
                                                    multiply-add. Sum words are integers converted
                                                    with biased exponents from 87 to 179, and the
                                                    fused multiply-add and the reciprocal flush
                                                    every result below 2^-126 to zero, so no
                                                    register ever holds a subnormal.
2    sram_256x16.sv:53, lane 2's histogram slot 1,  None, as in section 7 for mutant 95. The
     functional enable not masked in the first      functional port is used only while the fitter is
     quiet cycle                                    busy, and BIST mode changes only while it is
                                                    idle.
9    fp32_fma.sv:98, inf_sign_m stuck at 1 in core  None, as in section 9 for mutant 4.
     0
17   sequencer.sv:383, bit 27 of the lower lanes'   None, as in section 2 for mutant 14. The lanes'
     word stuck at 0 where a lane's sum word is     sum windows come 233 or 234 cycles apart from
     merged                                         fixed slot offsets, and the sequencer's own
                                                    contract that at most one bit of sum_valid_q is
                                                    set holds in every run, so the lower lanes'
                                                    part is zero wherever the merge is used.
111  lane_scheduler.sv:101, slot_end inverted as    None, as in section 6 for mutant 106. Lane 1's
     the load condition of cmd_acc_slot             cmd_acc_slot follows the phase's histogram slot
                                                    in every cycle but the slot's last, and the lane
                                                    takes it only with cmd_start, in the cycle after
                                                    the slot's last. Its value there is that of the
                                                    slot's last but one cycle, which is the same,
                                                    because the slot of a phase changes only at its
                                                    commit at offset 600.
===  =============================================  ===============================================

The lane's survivors are those of section 7 (4, 9, 19 and 22 of all modules,
95, 96 and 99 of the control logic), with the same reasons. Each lane runs
the same slot schedule at three lanes, only offset by 233 or 234 cycles, and
an answer comes a fixed time after its request on either core.

Mutant 7 is the only survivor of the top that a better case could reach, and
it alone stands between the top and the bar of 26 with the second testbench.
At a release the top stays three short, because mutants 3 and 29 are
reached only from inside the design.

14 Coverage, Cross Runs and Solver Traffic
==========================================

The line and branch coverage of the derivative, from make fitter3-coverage
at commit bfc6db8, is given below. The one exclusion is that of the two-lane
part, and it holds at three lanes too, because bist_access gives each lane
the top's select modulo 6 whatever the lane count.

============  ==================  ==================  ========
Level         Lines               Branches            Target
============  ==================  ==================  ========
fitter3       1,410 of 1,411      748 of 749          90%
fitter3_lane  311 of 311          112 of 112          90%
============  ==================  ==================  ========

The point not reached at the top is the default arm of the sign case in
fp32_max.sv (line 38), which needs both operands negative, and no run gives
a negative diagonal element. The bench of the design
file alone gives 99.9% of both at the top.

Coverage counts the two solver cores as one module, so it cannot show that
both carry traffic. The solver traffic check of tb/fitter_tb_checks.sv counts
the starts of every core, and make fitter3-coverage runs the workload once
more in the four-state simulator with it. It reads:

::

    fitter_tb.dut.u_solver.u_traffic_check: core 0 of 2 started 227 solves
    fitter_tb.dut.u_solver.u_traffic_check: core 1 of 2 started 213 solves

These are the 440 solves of the 40 pixels. A scratch copy of the two-lane
solver with two cores, where core 1 never starts, fails the check with
"solver core 1 never started in the workload", and the two-lane part with
its one core passes it.

make fitter3-cross runs the derivative's bench on its RTL with one change
moved, each run of which must fail on a result beat. With the rtl/ part of
change 1 added (a weight floor of two counts), the numeric run fails at
pixel 0 with D1 = 62342 for 62341 and D2 = 63198 for 63187, and at pixel 4. With
the rtl/ part of change 2 taken out, the clamp run fails at pixels 0, 1 and
2 with CLAMP = 0 where the case's flag is 1. The clamp run checks bit 62 of
every second beat against the case's clamp flag (second_beat in the
derivative's fitter_tb.sv), checks that each line of expected.hex carries the
flag of clamped.hex in that bit (load_case), and compares CLAMPED with the
count of those flags after every release (follow_results, with
check_clamp_run requiring a read after each of the 12 releases).

The top's design check could not be run, because flow/fitter3/config.mk does
not exist yet. Mutant 7 was not searched for, and the two-lane mutant checks
were not repeated after the changes of section 12.
