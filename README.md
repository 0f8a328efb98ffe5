# Lifetime fitter

The lifetime fitter is a hardened partition of a fluorescence-lifetime imaging
chip in IHP SG13G2. It takes one 256-bin photon histogram per pixel on an
AXI4-Stream input, fits two exponentials convolved with the instrument
response plus an offset by Levenberg-Marquardt (exactly 12 trials per pixel),
and returns the five parameters on an AXI4-Stream output exactly 18,500 cycles
after the pixel's last beat. It is built from LANES hardened lanes (each with
a generator, an accumulator and six SRAMs) and a top level holding the FP32
solver, the sequencer, the result output and the AXI4-Lite control. LANES is 2.

The design is **not signed off**. The RTL, its reference model and testbench
are complete and pass, and both levels route to GDS with no router DRC
violation. The full sign-off, scan stitching, spare cells and the metal-only
respin are still open. The figures below come from commit 49e674f unless
a row says otherwise.

![top layout: two lanes stacked north to south, the east column on the right](runs/pictures/fitter_routed.png)

## Targets

The table below compares the specification's targets with the figures
measured so far. Each figure names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 155 MHz (6.451 ns), 190 ps setup uncertainty, 5% OCV | lane +0.038 ns, top -0.095 ns (one path, rst_n) at sign-off's slack check | runs/route_two_lanes.rst |
| Hold, fast corner | 50 ps uncertainty | lane +0.098 ns, top +0.089 ns | runs/route_two_lanes.rst |
| Lanes | 2 to 5, nearest 118,000 cells | 2 (120,184 cells) | runs/route_two_lanes.rst |
| Throughput | one pixel per 8,400/LANES cycles | 3,910 cycles per pixel at two lanes (7,820 per lane) | bench, workload run, commit 1bf8505 |
| Latency | 18,500 cycles | 18,500 cycles, every pixel | bench, workload run, commit 1bf8505 |
| SRAMs | 24 at four lanes | 12 at two lanes (six per lane) | design |
| Die | 2:1, under 7 mm2 | 2,978.88 x 1,489.32 um (4.437 mm2) | runs/route_two_lanes.rst |
| Utilization at start | 62% per level | lane 62.0% | runs/route_two_lanes.rst |
| Routing | Metal1 to Metal5, no violation | 0 DRC, 0 overflow at both levels | runs/route_two_lanes.rst |
| Static IR drop | 3% per rail, 1.5% per level | not signed off; flow estimate 0.62% lane, 0.53% top | runs/route_two_lanes.rst |
| Spare cells | 2% of cell area, a group per 150 um square | not placed | open |
| Metal-only respin | two changes, XOR below Metal1 empty | not started | open |
| Mutants | 26 of 30 and 14 of 20 caught | top 25 of 30 and 19 of 20, lane 24 of 30 and 14 of 20 | runs/mutants.rst, signoff/pending |

The specification asks for 24 SRAMs, which is six per lane at four lanes. At
the chosen two lanes the block holds 12; see runs/first_synthesis.rst for the
counts that set LANES.

## Status

The RTL is frozen at commit 5a954d9 (runs/rtl_freeze.rst, with the outline
that 62% utilization gives).

Closed: the specification, interface and review table (doc/), the bit-exact
reference model and its cases, the RTL of every unit, the testbench (twelve
runs, passing in Verilator and the four-state simulator), the solver unit
bench, the four-state reset check, constraints for both modes at both levels,
and synthesis, placement, clock tree and routing of both levels to GDS.

Open: the rst_n path into the lanes (-0.095 ns), scan stitching and the scan
shift simulation, spare cells, the full sign-off at both levels (DRC, LVS, IR
drop, power, equivalence and netlist simulation have not run), coverage, the
mutant bars at both levels (one and two mutants short), the metal-only respin and the hand-off
views. signoff/pending lists every open item with its figure.

## Use

The test command, which CI runs, is

    make test

It checks the sign-off configurations, runs the model's self-test and the
case check, the solver unit bench, the four-state reset check, the sign-off
bench and mutants of both levels, and the flow of both levels with the early
sign-off and the floorplan check.
`make signoff` runs the full sign-off of both levels.

Required tools: the `signoff` command (the project's sign-off), Verilator,
Python 3, OpenROAD-flow-scripts with the IHP SG13G2 kit, and the team's
synthesis, layout, simulation and equivalence tools, which tools/README.rst
lists with their versions.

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
