==========================================
Lifetime Fitter Integration Notes
==========================================

1 Block
=======

The fitter is delivered as a hard macro named fitter, with LANES = 2. Its
views are a GDS, a LEF abstract, a Liberty view per corner, the final netlist,
the extracted parasitics and the constraints of both modes. The histogram
front end must abut the block's west edge, where the hist_* pins are, and the
frame assembler is reached from the east edge, where the res_* pins are. The
AXI4-Lite and BIST pins are on the north edge, and clocks, resets and scan on
the south edge.

2 Power
=======

The block's supply pins are its TopMetal1 straps. The chip's top level owns
TopMetal2 and joins the straps from there. The block uses half of the
specification's 3% static IR drop per rail, so the chip's own grid must keep
its share of the drop to 1.5% at the block's pins.

3 Clocks and Resets
===================

clk runs at 155 MHz. axil_clk must be clk divided by two with rising edges
aligned with clk, since the two clocks are timed as one synchronous pair. In
shift mode both clock ports take the test clock. rst_n is held low for at
least 8 clk cycles and axil_rst_n for at least 4 axil_clk cycles, each
synchronous to its clock. Either reset can be applied alone, and an access
can follow in the first cycle after each.

4 Bring-up Sequence
===================

Software brings the fitter up in this order.

1. Release both resets. STATUS reads 0x00000004 (RELOAD set).
2. Write the seeds, clamps and damping registers if the reset values do not
   suit the instrument.
3. Write the 256 response words to 0x400 to 0x7FC in ascending order.
   STATUS.RELOAD clears after the last one.
4. Start the histogram stream. Results follow 18,500 cycles after each
   pixel's last beat.

Configuration and response writes are refused while the fitter is busy, so
software must let the stream drain (STATUS.BUSY low) before it changes them.

5 Test
======

The block has 4 x LANES + 5 scan chains (13 at two lanes). Chains 0 to
4 x LANES - 1 run through the lanes, the next four through the top's core
logic and the last one through the AXI4-Lite domain. scan_en and test_mode
are held at 0 in functional operation. BIST mode is requested with bist_en
while the fitter is idle, and the response must be loaded again after it.
