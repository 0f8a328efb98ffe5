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
       of both levels (runs/respin.rst, section 3)
