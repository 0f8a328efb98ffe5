==========================================
Lifetime Fitter Design Review
==========================================

1 Findings
==========

The plan was reviewed from the requirements alone before design work began.
Each finding below was shown with a failing case, and each fix is part of the
Lifetime Fitter Specification. The last column names the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The accepted sums of eight pixels in fit (640 bits each in FP32) and
       the release queue were not budgeted. The top grew by 0.4 to 0.6 mm2
       and the die reached 7.0 to 7.4 mm2.
     - serious
     - Sequencer budgeted at 10,000 cells and 8,600 flip-flops, result
       output at 1,500 cells. The sums store is a clock-gated rotating
       register per pixel with no wide read multiplexer. LANES is chosen
       among the values whose die stays under 7 mm2.
     - first synthesis, cells and flip-flops by unit; first floorplan, die
       area and utilization by level
   * - R2
     - A result waits up to 1,840 cycles for release while its phase starts
       the next pixel, so a per-pixel clamp flag would belong to the wrong
       pixel, and Change 2 would need eight flip-flops.
     - serious
     - Each release entry carries the final clamp flag, which the CLAMPED
       counter counts at release. Change 2 needs one spare flip-flop.
     - clamp run on the base (counter) and on the respin netlist (bit 62);
       spare cells used by the change script
   * - R3
     - res_tready low in a release cycle delays a result, and fits cannot
       pause. With res_tready low for 18,500 cycles a result is lost and
       every later pixel is misplaced.
     - serious
     - Latency is exact only while res_tready is high at release. A late
       result is flagged and counted, hist_tready is low while one is
       overdue, and a finished fit waits for its release entry.
     - backpressure run (one cycle, and 20,000 cycles)
   * - R4
     - Every generator reads its response SRAM for 511 of 700 cycles, and
       the staggered lanes cover every cycle, so a response write never
       finds a free cycle, and a pixel could mix two responses.
     - serious
     - Configuration and response writes are refused with SLVERR while the
       fitter is busy. STATUS.BUSY shows it.
     - axil run (writes while busy and while idle)
   * - R5
     - bist_en rising during a load or a pass breaks the SRAMs' rule of no
       access around an A_BIST_EN change, and fits continue on BIST data.
       A_BIST_EN has no timing check.
     - serious
     - BIST mode is entered and left only while idle, hist_tready is low in
       BIST, the wrappers hold both enables low around the change, RELOAD
       asks for a new response, and A_BIST_EN comes from a register with a
       bounded path.
     - bist run; assertion in the SRAM wrappers
   * - R6
     - With equal decay seeds, after five accepted trials the damping falls
       below 2^-24, a pivot becomes zero and non-finite decay factors reach
       the generator. A dark pixel gives a zero column, and twelve rejects
       with a large step overflow FP32.
     - serious
     - A non-positive pivot or a non-finite result rejects the trial, the
       damping exponent stays within [L_MIN, L_MAX], parameters are clamped
       before they reach the lanes.
     - numeric run (all-zero, equal seeds, saturated, largest step)
   * - R7
     - 26,000 cells and six SRAMs filled a 3,000 x 420 um lane to 68%, so
       62% held only as an average over the die.
     - serious
     - Each level is floorplanned at 62%. The lane outline comes first from
       its measured area, and the die from the lanes outward.
     - floorplan check in CI (utilization by level)
   * - R8
     - With registers on both sides of each boundary, 21 sums, a 300-cycle
       solve and the parameters' return took 326 of 320 cycles.
     - minor
     - The generator starts at offset 170, the chi-square travels first, and
       the first answer word is due within 300 cycles of the first sum word.
     - solver deadline assertion; solver unit testbench at one request every
       140 cycles
   * - R9
     - A write cleared by rst_n after the AXI4-Lite side took it never got
       bvalid, and axil_rst_n during a pending core write could give a
       spurious one.
     - minor
     - Each side sees a registered copy of the other's reset, an outstanding
       access ends in a defined response, and the minimum reset lengths
       cover the boundary registers.
     - resets run (each reset at every clk phase of a read and a write, then
       an access in the first cycle after)
   * - R10
     - A misplaced hist_tlast shifted every later pixel.
     - minor
     - A pixel ends at hist_tlast or its 128th beat. Missing bins are zero,
       extra beats are dropped to the next hist_tlast, and the pixel is
       fitted, flagged and counted.
     - framing run (hist_tlast at beat 64 and 130)
   * - R11
     - 700/3 is not a whole number, and a chain mixing clk and axil_clk
       breaks if the chip keeps dividing in shift.
     - minor
     - The stagger is floor(700 l / LANES), the AXI4-Lite domain has its own
       chain, and both clock ports carry the test clock in shift.
     - scan shift simulation through every chain
   * - R12
     - About 417 pins met 182 um of free lane edge between corner SRAMs.
     - minor
     - SRAMs stay at least 120 um from the lane's east edge, and the
       parameters travel on a 32-bit serial bus.
     - lane pin placement report; global-route congestion at the east edge

2 Second Review
===============

A second reading of the plan gave three more cases, listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A step clamps an amplitude at zero, so its decay factor's column and
       gradient are zero. With multiplicative damping that pivot is zero for
       every damping factor, and every later trial is rejected.
     - serious
     - The damped diagonal is Mii + lambda max(Mii, DAMP_FLOOR), so a zero
       column gives a positive pivot and a zero step.
     - numeric run (amplitude clamped at zero)
   * - S2
     - Response writes during BIST were answered OKAY while the macros
       ignored their functional port, so every later pixel used the test
       pattern.
     - serious
     - Configuration and response writes are refused while BIST is requested
       or active. RELOAD clears only after a full load that follows the
       exit, and no pixel is taken while it is set.
     - bist run (write during BIST, reload after exit)
   * - S3
     - The frozen base kept neither slack nor a preserved boundary for the
       two changes, so spare gates inserted into a tight or merged path could
       not be signed off.
     - serious
     - The count floor is a module of its own with a registered output, and
       the clamp flag sits in each release entry next to the result's output
       register. Both changes were made by their scripts on the routed base
       before it was closed, and needed no change to it.
     - respin trial on the routed base (runs/respin.rst, section 2): 8 and
       3 spare gates and one spare flop, routed clean, slow setup at the
       changed pins +1.969 ns (lane) and +0.216 ns (top); respin sign-off
       of both levels (runs/respin.rst, section 3); on the base after the
       ingest repair, change 2 takes 9 spare gates and one spare flop
       (runs/ingest_repair.rst, section 4), signed off in
       runs/signoff_full.rst, section 8

3 Power Recovery of the Derivative
==================================

The derivative's workload power at release 1.2 was 55.09 mW for the lane and
217.23 mW for the block, against the specification's goals of 49.5 mW and
195.5 mW. The analysis of runs/power.rst found the waste, and each change
below has its failing case in that analysis. The changes are the
derivative's own patches under derivative/power/, and the two-lane part is
unchanged. Every change passes the bench. Rows P1 to P8 are the lane's,
which was laid out and measured at 47.04 mW. Rows P9 to P22 are the top's,
whose layouts failed global routing at the ends of the channels between
the lanes. The top with the new lane routed but missed timing at the
lanes' clock and reset pins, so all the patches are held under
derivative/power/held/ and are not applied until the top closes (the
record of the power recovery, sections 4 and 5).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The accumulator read every histogram word and every curve word twice
       per bin, 512 reads of each SRAM in a pass. In the workload the second
       reads cost 2.68 mW in the two curve buffers and 0.76 mW in the three
       histogram slots of a lane, whose power of 55.09 mW must fall to
       49.5 mW.
     - serious
     - Each word is read once per bin, at the weight read and the model
       read. The count moves through two delay registers into count_model,
       and the columns wait in column_next. Each group has its own clock
       gate, open only in its load cycles (258 and 256 a pass, 35% of the
       workload's cycles). The lane gains 96 flip-flops, and count_model
       leaves the pipe clock. The net saving is about 3.1 mW a lane.
     - all twelve bench runs; accumulator trace compared with release 1.2
       in all twelve runs; 256 reads of each SRAM in every pass
   * - P2
     - A curve word arrives in an odd cycle and enters column three cycles
       later, after the next word has arrived. A register loaded on arrival
       holds the next bin when column loads.
     - serious
     - column_next loads in the even cycle after the word arrives. No read
       of that buffer is sent in between, so the read port still holds the
       word. The SRAM wrapper must keep rdata at the last read's data until
       the next read, also when its read register is gated.
     - workload run with column_next loaded on arrival (fails at pixel 0);
       accumulator trace comparison
   * - P3
     - Compared with release 1.2, the residual, the weight and the products
       differ in every pass after bin 255 and before the load of bin 0.
     - minor
     - These registers hold the even clock's load after bin 255, which
       carries no bin and reaches only the sum loads that clear_even
       discards. The sums, the readout and every control output are equal
       in every cycle, and the datapath is equal in every cycle that
       carries bins 0 to 255.
     - accumulator trace comparison in all twelve bench runs
   * - P4
     - The input registers of the histogram write, command, parameter,
       response write and BIST ports (155 flip-flops) were clocked every
       cycle and drew 1.0 mW, while their valids are high in under 3% of
       workload cycles and the BIST port is idle.
     - minor
     - Each group is behind a clock gate enabled by its valid at the lane
       port (bist_men for the BIST group), and every read of a group is
       qualified by the registered valid. The command group shares the
       parameter group's gate, on cmd_start or par_valid.
     - all twelve runs; a gate enabled one cycle late, or without one of
       its terms, fails the workload or bist run
   * - P5
     - The trial parameters (two phases of D1, D2, A1, A2 and B, 192
       flip-flops) each had a load multiplexer and drew 1.07 mW, while a
       word is written in 0.07% of cycles.
     - minor
     - One clock gate per word and phase, enabled by par_valid_q, the
       phase and the word count, replaces the multiplexers. B takes word
       counts 4 to 7, as the default branch did.
     - workload run; a wrong word or phase in an enable fails on the first
       result
   * - P6
     - bist_rdata (64 flip-flops) is clocked in every cycle outside BIST,
       and sum_data (64) in every cycle although the sequencer takes it
       only with sum_valid. Gates on both were tried. The gate on sum_data
       put the lane's sum outputs 0.64 ns later at the slow corner, and the
       top's first layout filled the channels between the lanes with
       repair buffers. The gate on bist_rdata must open in reset, so it
       brought the lane's unregistered rst_n to a clock gate's enable,
       whose early clock took 0.6 ns from the reset path into the lanes.
     - minor
     - Both registers keep the clock, as in release 1.2.
     - top layout runs of the power recovery (the record of the power
       recovery, section 4)
   * - P7
     - The read register of each SRAM wrapper (64 bits in a curve buffer,
       16 in a histogram slot or the response) was clocked every cycle and
       drew 1.36 mW for the six, while the macros are read in 20% to 35%
       of cycles.
     - minor
     - A registered read strobe of either port (read_done) enables the
       register's gate in the cycle after each read. The macro output
       changes only after a read, so rdata and bist_rdata still hold the
       last read data, and no logic is added between the macro and the
       register.
     - all twelve runs, the bist run for the read-back of all six SRAMs
       and the mode changes; a strobe without the BIST or the functional
       read fails
   * - P8
     - The generator's response and write data registers and the
       filters' products were loaded in both cycles of a bin, and the
       filters' decay and complement held by a multiplexer, all on the
       pass gate, which is open in 71% of cycles.
     - minor
     - The pass gate is replaced by a gate on start for decay and
       complement and a gate on data_ready or state_valid for the
       response, the products and the write data. data_ready of bin n+1
       and state_valid of bin n coincide, so the second gate is open 257
       cycles a pass (35% of cycles).
     - workload run; the gate without state_valid corrupts the last bin
       and fails, as does the parameter gate on load
   * - P9
     - Each of the six phase contexts clocked its 249 state flip-flops
       outside the sums store in every cycle, 8.3 mW of the top's 51.96 mW
       in the workload. Its trial and accepted parameters change in a few
       cycles of each 1,400-cycle trial.
     - serious
     - The trial parameters have one clock gate per answer word, opened by
       commit or by the answer word of that index. The accepted parameters
       and chi-square have one gate, opened by the phase's decision when the
       trial is accepted, and the exponent and accepted count one gate,
       opened by commit or the decision. The gates are open in 0.04 to
       0.07% of workload cycles.
     - the twelve bench runs of the derivative; a wrong enable on the trial,
       accepted and count gates fails every run
   * - P10
     - The pixel state's new gate enables would have started from the slot
       counter's compare and from the decoded decision, two to three gate
       levels ahead of the clock gate.
     - minor
     - The lane scheduler decodes the commit offset one count early into a
       register (commit_slot), and the sequencer decodes the decision per
       phase into a register (ctx_decide). Two assertions compare them with
       the decodes they replace.
     - the twelve bench runs with no assertion error; an early commit_slot
       and a wrong ctx_decide each fire their assertion in every run
   * - P11
     - The sequencer clocked 635 flip-flops in every cycle (3.50 mW). Of
       them, 585 hold a lane's sums, the merged word, chi, a solver request
       or a result between loads that come in at most 8.2% of cycles.
     - serious
     - Each lane's sum register is gated by its sum_valid, the merged word
       by any registered sum_valid, and chi with stage_word by cvt_valid.
       chi is read only in the cycle after chi_ready and stage_word only in
       the cycle after a store step, so both take every converted word. The
       request parameters, the request word and the result beats are gated
       by stage_first, stage_valid and move_valid. solve_tag and solve_exp
       are reset, so their own gate is also open during reset.
     - the twelve bench runs; a wrong enable on each of these gates fails
       every run, and a side band gate shut during reset fails both resets
       runs
   * - P12
     - The integer to FP32 conversion clocked its 219 flip-flops in every
       cycle (1.37 mW), and each lane scheduler its 22-bit parameter word
       (0.13 mW a lane), while words pass in 8.2% and 0.7% of cycles.
     - minor
     - Each conversion stage is gated by the valid bit of its input. The
       parameter word is gated by an answer word or an active seed word.
     - the twelve bench runs; a stage gate opened one cycle early and a
       parameter gate without the seed words fail every run
   * - P13
     - The six release entries of the result output (756 flip-flops) took
       the clock in every cycle, although each entry loads once per result
       of its phase, which is 7 cycles in the 122,511 of the workload run.
       They cost 4.3 mW of the top's 51.96 mW.
     - serious
     - Each entry has its own clock gate, opened by result_valid with
       result_ctx equal to the entry's phase. The entry registers have no
       other load condition. The lines of the second beat's output register
       (change 2) are left as they are, so res_tdata keeps its clock.
     - every bench run. An enable of result_valid alone fails the workload
       run with wrong results.
   * - P14
     - The twelve tickets of the release queue (phase and release cycle, 228
       flip-flops) took the clock in every cycle and load once per pixel.
     - minor
     - Each ticket has a clock gate opened by push at its own tail position.
       The valid and due flags and the pointers keep the clock.
     - release run, which gives every bit of every ticket both values. An
       enable of push alone fails the workload run.
   * - P15
     - The configuration registers (231 flip-flops) took the clock in every
       cycle for writes that come only while the fitter is idle.
     - serious
     - Each of the eleven configuration words has a clock gate, opened in
       reset and by an accepted write to its address. The write is decoded
       from registers only (request, answer, request_write, the full strobe,
       busy, bist_request and bist_active) and the word's address, without
       the address range of write_error.
     - axil run (read-back of every register, refused writes) and resets
       run (reset values after rst_n in traffic). A gate without the
       address or without reset fails them.
   * - P16
     - The six event counters (192 flip-flops) took the clock in every
       cycle and count at most once per pixel.
     - serious
     - Each counter has a clock gate opened in reset and by its own event.
     - axil run (REFUSED) and clamp run (CLAMPED, RESULTS and LATE after
       every release). One event for all counters fails the axil run.
   * - P17
     - A request cut off by rst_n falls while the reset is low, so a gate
       on the answer registers opened by the request's start alone changes
       its enable in reset, which the clock gate check reports.
     - minor
     - The answer registers' gate is opened in reset as well. answer is
       low after every reset, so each answer that the AXI4-Lite side takes
       was loaded when its request started. The response write registers
       (address and data) are gated in the same way on accepted response
       writes, and the lanes use them only with resp_wr_valid.
     - resets run, where the gate without the reset term fails the clock
       gate check. The workload run fails when the response registers never
       load. An answer gate held open for the whole request is not seen by
       any run.
   * - P18
     - The response load sequence kept RELOAD and load_next in one block,
       so one gate for both would have needed a hold multiplexer for RELOAD.
     - minor
     - load_next (9 flip-flops) has its own gate, opened in reset, by
       bist_exit and by an accepted response write. RELOAD keeps the clock.
     - workload run (STATUS after the response load). A gate without
       bist_exit is not seen by any run, because no run continues a
       response load across a BIST session.
   * - P19
     - The BIST lane port, its strobes and the lane tracking (99
       flip-flops) and the read-back register (64 flip-flops) took the
       clock in every cycle although BIST is idle in operation. The
       read-back register's enable multiplexer lay on the top's worst
       path (lane bist_rdata to u_bist/bist_rdata, 0.079 ns at the slow
       corner in release 1.2).
     - serious
     - The lane port and tracking are clocked in reset and while
       bist_active is high. bist_active stays high for at least six cycles
       after the last access and a read's tracking shifts for four, and the
       strobes are zero when the gate closes. bist_rdata is clocked in reset
       and when a read arrives, so the multiplexer leaves its data path.
     - bist run (two sessions, every SRAM, selects past the last lane). A
       read-back gate opened one cycle early, or a port gate opened only in
       reset, fails the bist run. A port gate opened by lane_bist_en, which
       stays open for only two cycles after the last access, is not seen.
   * - P20
     - The ingest's high-half registers and the three lanes' write
       registers (102 flip-flops) took the clock in every cycle and load
       only while a pixel is taken, about 3% of the workload's cycles.
     - minor
     - The high-half registers are gated by pixel_beat, and each lane's
       write registers by a write to that lane. The high half is read only
       in the cycle after a beat, and a lane reads its write registers only
       with hist_wr_valid.
     - workload, framing and stalls runs. A high-half gate that misses the
       first beat, or a write gate that misses the fill, fails them.
   * - P21
     - The solver's answer capture (62 flip-flops) and answer registers (27
       flip-flops) took the clock in every cycle for answers in about 2% of
       the cycles.
     - minor
     - The capture is gated by a core's answer_valid, and the answer
       registers by held_valid and in reset. ans_word, ans_tag and ans_fail
       now hold between answers, and the sequencer reads them only with
       ans_valid.
     - workload run (both cores), resets run (reset values of the answer
       registers). A capture gate that takes core 0 only fails the workload
       run.
   * - P22
     - A clock gate on axil_clk fails the testbench's clock gate check.
       test_mode is driven in the clk domain and can fall in the middle of
       axil_clk's low phase, so the latch ends without test_enable and the
       gated clock stops. The AXI4-Lite slave also keeps working while
       rst_n is low, so its enables change in reset.
     - minor
     - The AXI4-Lite slave (84 flip-flops, 0.28 mW on axil_clk) keeps its
       clock.
     - trial with gates on the capture and read data registers: every run
       failed the test mode check, and the resets runs failed the reset
       check of the read data gate.
