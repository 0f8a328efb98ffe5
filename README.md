# Lifetime fitter

The lifetime fitter is a hardened partition of a fluorescence-lifetime imaging
chip in IHP SG13G2. It takes one 256-bin photon histogram per pixel on an
AXI4-Stream input, fits two exponentials convolved with the instrument
response plus an offset by Levenberg-Marquardt (exactly 12 trials per pixel),
and returns the five parameters on an AXI4-Stream output exactly 18,500 cycles
after the pixel's last beat. It is built from LANES hardened lanes (each with
a generator, an accumulator and six SRAMs) and a top level holding the FP32
solver, the sequencer, the result output and the AXI4-Lite control. LANES is 2.

The lane is signed off (SIGNOFF PASS). The top passes every check of the
sign-off command but the mutant bar, so its verdict is SIGNOFF OPEN with one
pending item: 25 of 30 drawn mutants are caught against a bar of 26. The
metal-only respin, the hand-off views and the release are not started. The
figures below come from the lane's run at commit ce3cfbe and the top's at
commit 5bb28b5 (runs/signoff_full.rst) unless a row says otherwise.

![top layout: two lanes stacked north to south, the east column on the right](runs/pictures/fitter_routed.png)

## Targets

The table below compares the specification's targets with the figures
measured. Each figure names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 155 MHz (6.451 ns), 190 ps setup uncertainty, 5% OCV | setup slack lane +0.027 ns, top +0.222 ns; flat across both levels +0.026 ns | runs/signoff_full.rst |
| Hold, fast corner | 50 ps uncertainty | lane +0.098 ns, top +0.100 ns; flat +0.097 ns | runs/signoff_full.rst |
| Lanes | 2 to 5, nearest 118,000 cells | 2 (118,259 cells over both levels) | runs/signoff_full.rst |
| Throughput | one pixel per 8,400/LANES cycles | 3,910 cycles per pixel at two lanes (7,820 per lane) | bench, workload run |
| Latency | 18,500 cycles | 18,500 cycles, every pixel | bench, workload run |
| SRAMs | 24 at four lanes | 12 at two lanes (six per lane) | design |
| Die | 2:1, under 7 mm2 | 3,039.36 x 1,519.56 um (4.618 mm2), aspect 2.0002 | runs/rtl_freeze.rst |
| Utilization at start | 62% per level | lane 61.9%; top 53.2% beside the lanes, set by the 2:1 die | runs/rtl_freeze.rst |
| Routing | Metal1 to Metal5, no violation | 0 router and 0 sign-off DRC markers at both levels | runs/signoff_full.rst |
| Static IR drop | 3% per rail, 1.5% per level | lane 0.09%, top 0.32%, both worst drops added under 0.42% on each rail | runs/signoff_full.rst |
| Power | (none) | lane 54.0 mW, top 148.1 mW with both lanes | runs/signoff_full.rst |
| Scan | 4 chains a lane, 4 core and 1 AXI4-Lite chain at the top | 820 to 821 flops a lane chain, 1,878 to 1,879 a core chain, 84 in the AXI4-Lite chain; all 13 shift in simulation | runs/signoff_full.rst |
| Spare cells | 2% of cell area, a group per 150 um square | lane 2.65%, top 3.56%, a group in each of the 70 tiles of each level | runs/signoff_full.rst |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | runs/signoff_full.rst |
| Mutants | 26 of 30 and 14 of 20 caught | lane 26 of 30 and 17 of 20, top 25 of 30 and 19 of 20 | runs/mutants.rst, signoff/pending |
| Metal-only respin | two changes, XOR below Metal1 empty | not started | open |

The specification asks for 24 SRAMs, which is six per lane at four lanes. At
the chosen two lanes the block holds 12; see runs/first_synthesis.rst for the
counts that set LANES.

## Status

The RTL is frozen at commit 5a954d9 (runs/rtl_freeze.rst, with the outline
that 62% utilization gives).

Closed: the specification, interface and review table (doc/), the bit-exact
reference model and its cases, the RTL of every unit, the testbench (twelve
runs), the solver unit bench, the four-state reset check, constraints for
both modes at both levels, scan chains and spare cells stitched and seeded
by placement, both levels routed to GDS, the lane's full sign-off (PASS),
the top's full sign-off but for the mutant bar, equivalence of both levels'
routed netlists with the RTL, flat timing across the hierarchy in both modes
at both corners, and the scan shift simulation.

Open, each in signoff/pending with its figure:

- The top's mutant bar: 25 of 30, one short after four rounds of tests. The
  five survivors cannot change an output in functional use
  (runs/mutants.rst).
- The metal-only respin (both change scripts) and the hand-off views.

Limits of what was run:

- The top's DRC ran the kit's main rules only. Its extra rules took about
  75 minutes a deck on this die; three of six passed on the layout of commit
  5a954d9 before that run was stopped, and the lane passes them all. The
  sign-off command leaves them out of a release of this size as well.
- Neither level checked metal density, which belongs to the chip.
- A stricter copy of the kit's antenna deck, which counts no diode reached
  only through a higher metal, found no marker on the top's GDS of commit
  5a954d9 nor on that of commit 5bb28b5 (about 35 minutes each). It is not
  part of make signoff and was not seen to fail on a bad input.
- The IR sum adds the lane's worst drop to the top's drop at the lane's
  supply pins; the top's worst drop anywhere is given beside it.
- The scan shift simulation is two-state, from a random start, and checks
  connection and length of each chain, not shift timing. Shift timing is
  judged by the sign-off command in the shift mode.

## Use

The test command, which CI runs, is

    make test

It checks the sign-off configurations, runs the model's self-test and the
case check, the solver unit bench, the four-state reset check, the sign-off
bench, coverage and mutants of both levels, builds both levels to GDS, and
runs the early sign-off, the floorplan and routing checks, the spare-cell
and scan-enable checks, the scan shift simulation, the equivalence proofs,
flat timing and the layout figures. It takes about 35 minutes on four
threads. `make signoff` builds both levels, runs the sign-off command on the
lane and then on the top, and runs the project's own measurements
(scripts/README.rst).

Required tools: the `signoff` command (the project's sign-off), Verilator,
Yosys, Python 3, OpenROAD-flow-scripts with the IHP SG13G2 kit, KLayout, and
the team's synthesis, layout, simulation and equivalence tools, which
tools/README.rst lists with their versions.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, solver unit bench, simulation models |
| model/ | reference model, case generator, solver program generator |
| tests/cases/ | generated inputs and expected results |
| constraints/ | SDC by level and mode |
| flow/ | layout flow configuration and scripts of both levels |
| tools/ | everything that names a particular tool |
| signoff/ | sign-off configuration, the specification's limits, open items |
| scripts/ | the project's own checks |
| runs/ | run table, run records, layout pictures |
