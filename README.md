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
are complete and pass; both levels have been synthesized and placed; clock
trees, routing and the full sign-off are still open.

![lane layout](runs/pictures/fitter_lane_placed.png)

## Targets

The table below compares the specification's targets with the figures
measured so far. Each figure names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock (slow, 1.08 V, 125 C) | 155 MHz, 190 ps setup uncertainty, 5% OCV | placed WNS: see runs/ | runs/runs.rst |
| Lanes | 2 to 5, nearest 118,000 cells | 2 (133,000 cells at first synthesis) | runs/first_synthesis.rst |
| Throughput | one pixel per 8,400/LANES cycles | 3,910 cycles per pixel at two lanes (7,820 per lane) | bench, workload run |
| Latency | 18,500 cycles | 18,500 cycles, every pixel | bench, workload run |
| SRAMs | 24 | 12 at LANES = 2 (six per lane) | design |
| Die | 2:1, under 7 mm2 | 4.66 mm2 estimated at 62% | runs/first_synthesis.rst |
| Utilization at start | 62% per level | see runs/ | runs/runs.rst |
| Static IR drop | 3% per rail (1.5% per level) | not measured | open |
| Spare cells | 2% of cell area, a group per 150 um square | not placed | open |
| Metal-only respin | two changes, XOR below Metal1 empty | not started | open |

The specification asks for 24 SRAMs, which is six per lane at four lanes. At
the chosen two lanes the block holds 12; see runs/first_synthesis.rst for the
counts that set LANES.

## Status

Closed: the specification, interface and review table (doc/), the bit-exact
reference model and its cases, the RTL of every unit, the testbench (ten runs,
passing in Verilator and the four-state simulator), the solver unit bench,
constraints for both modes at both levels, synthesis and placement of both
levels.

Open: clock trees, routing, scan stitching, spare cells, IR drop, GDS, the
full sign-off at both levels, coverage, the metal-only respin and the
hand-off views. signoff/pending lists every open sign-off item with its
figure.

## Use

The test command, which CI runs, is

    make test

It checks the locked limits, runs the model's self-test and the case check,
the solver unit bench, the sign-off bench of both levels, and the flow of both
levels to placement with the early sign-off and the floorplan check.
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
