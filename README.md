# Lifetime fitter

The lifetime fitter is a hardened partition of a fluorescence-lifetime imaging
chip in IHP SG13G2. It takes one 256-bin photon histogram per pixel on an
AXI4-Stream input, fits two exponentials convolved with the instrument
response plus an offset by Levenberg-Marquardt (exactly 12 trials per pixel),
and returns the five parameters on an AXI4-Stream output exactly 18,500 cycles
after the pixel's last beat. It is built from LANES hardened lanes (each with
a generator, an accumulator and six SRAMs) and a top level holding the FP32
solver, the sequencer, the result output and the AXI4-Lite control. LANES is 2.

The block comes in two revisions. The base is the routed layout of the
frozen RTL. The respin is made from the routed base by two metal-only
changes with base spare cells (the specification, section 10): the
Neyman weight floor rises from one count to two, and bit 62 of the second
result beat carries the clamp flag.

The histogram port was repaired after release 1.2: hist_tready is held
from the edge at which bist_en is first sampled high, a pixel whose first
beat is taken at that edge loads to its end before BIST mode, and rst_n
masks hist_tready directly (the interface, sections 3.2, 6 and 7.1). Both
levels of both revisions and of the derivative were laid out again from
that RTL and run through sign-off (runs/ingest_repair.rst). A clean `make signoff` of
commit 2e4d851 (runs/signoff_full.rst, section 8) gave SIGNOFF PASS for the
four configurations of the two-lane part and passed every project check of
both revisions. The derivative's top now ends with a setup ECO on its
routed database, timed on sign-off's own extraction of it
(runs/ingest_repair.rst, section 6). The derivative was then laid out
again so that every path from rst_n meets flat timing across both levels:
its lane's reset paths are laid out with the top's wire to them in hand,
its lane ends with a setup ECO of its own, and flat timing runs in
sign-off's timer (runs/reset_paths.rst). Both derivative levels are
SIGNOFF OPEN on their listed power goals alone, with setup and hold met,
and every project check passes, flat timing among them
(runs/signoff_full.rst, section 8.7, commit 658b397). The derivative is
therefore not signed off (see below and Status). No release has been made
of this state.

Release 1.2 is commit 4d0ec43. It covers both parts: the two-lane block
in both revisions and the three-lane derivative fitter3 (below). A `make
signoff` from a clean checkout of that commit, with the locked limits
beside it and build/ empty, built both parts and gave SIGNOFF PASS for all
six configurations (fitter_lane, fitter, fitter_lane_respin, fitter_respin,
fitter3_lane and fitter3, the lock judged in each), and passed every project
check of both parts, in 274 minutes (runs/signoff_full.rst, section 7).
`make release` in the same build then applied the release bars to all
six configurations (99 minutes): the three lanes pass (SIGNOFF PASS), and
the three tops fail the release mutant bar alone, 25 of 30 by the
design.json bench at both two-lane tops and 24 of 30 at the derivative's
top, against a bar of 26. The tops are therefore not signed off for
release; the miss is listed in signoff/pending and below.

Release 1.2 changes no RTL and no layout of the two-lane part. Against
release 1.1, commit 70ae44b, it changes the following:

- The three-lane derivative fitter3, with its lane fitter3_lane: its
  sources from the frozen ones with change 2 at LANES = 3, bench, coverage
  and mutants, both levels to GDS and signed off, and every project check
  of the two-lane part, flat timing across both levels among them (below).
- The workload's throughput figure is taken over whole periods in steady
  state (runs/throughput.rst). All four two-lane configurations were signed
  off again with `--record` and read 4,200 cycles a pixel at two lanes, the
  schedule's rate, where the old window read 3,910.
- The bench gained longer backpressure and release runs and a case that
  reaches the second solver core's rare cancellation (runs/mutants.rst,
  sections 12 to 14).
- The post-route hook reads a level's own SDC for the routed repair
  (tools/README.rst); only the derivative's top sets one.
- `make signoff` runs both parts, `make release` all six configurations,
  and `make test` the derivative too.

The two-lane layouts are unchanged: the refactored flow rebuilt both levels
with byte-identical routed DEFs and netlists. Release 1.1 (commit 70ae44b)
and release 1.0 (commit ac1c14c) stay buildable from their commits; their
records are in runs/signoff_full.rst, sections 1 to 5.

![top layout: two lanes stacked north to south, the east column on the right](runs/pictures/fitter_routed.png)

## Three-lane derivative

fitter3 is the same function at three lanes, one pixel per 2,800 cycles,
with 18 SRAMs and its own outline. Its lane macro is fitter3_lane. Its
sources are made from the frozen sources with change 2 (the clamp flag in
bit 62) at LANES = 3 by `make fitter3-src`, and it keeps the base's weight
floor of one count. Every make target of the flow and of the project's
checks takes PART=fitter3 and then works under build/fitter3/. The
derivative has no respin. It is part of release 1.2, and was laid out again
with the ingest repair.

![three-lane top: three lanes stacked north to south, the east column with the solver at mid-height](runs/pictures/fitter3_routed.png)

The table below gives the derivative's targets with the figures of the
sign-off and project checks of its layout with the reset paths closed
(runs/signoff_full.rst, section 8.7: runs AH and AI of commit 658b397).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner | at least 0 at both levels and flat | lane +0.018 ns; top +0.107 ns; flat +0.018 ns (a path inside the lanes); from rst_n +0.204 ns to hist_tready, +0.363 ns into the lanes and +0.297 ns into the top's registers | sign-off of each level; flat-timing |
| Hold, fast corner | at least 0 at both levels and flat | lane +0.086 ns, top +0.082 ns; flat +0.082 ns | as above |
| Throughput | at most 2,800 cycles a pixel | 2,800.00 over 5 whole periods, the same with the window moved by one result and by one period | bench, workload run |
| Latency | exactly 18,500 cycles | 18,500 cycles, every pixel | bench, workload run |
| Memories | 18 SRAMs | 18 (six a lane) | design |
| Outline | 2:1, under 7 mm2, 62% at the start | die 3,727.20 x 1,863.54 um (6.946 mm2), lane 2,599.20 x 585.90 um (1.523 mm2, limit 1.53); lane 61.9% at the start | runs/fitter3.rst; layout-figures |
| Cells | at most 52,000 a lane, 92,000 own at the top | 44,944 a lane, 47,844 at the top | sign-off size check |
| Routing and DRC | 0 markers | 0 router violations and 0 DRC markers at both levels (the top with the kit's main rules), the ECO's routing included | check-route; sign-off of each level |
| Static IR | 1.5% a level, 3% a rail summed | 0.09% on VDD and on VSS summed at the lanes' pins; the top's worst anywhere 0.17% and 0.19% | ir-sum |
| Power | lane 49.5 mW, block 195.5 mW | lane 54.49 mW, block 215.56 mW (listed) | sign-off power check |
| Coverage | 90% of lines and branches | top 99.9% and 99.9%, lane 100% and 100% | sign-off of each level |
| Mutants | 26 of 30 and 14 of 20 | top 24 of 30 by the design file's bench alone and 19 of 20 control mutants; lane 26 of 30 and 17 of 20 | sign-off of each level; runs/mutants.rst |
| Scan | 17 chains | all 17 shift in simulation | scan-sim |
| Clock skew | (none; the integration notes allow 0.15 ns) | crossing paths meet setup and hold with axil_clk 0.15 ns early or late at both corners | clock-skew |
| Equivalence | routed and synthesized netlists equal to the RTL | lane 1,071 compare points; top 817 against the RTL, routed top after the ECO 33,430 against the synthesized top | equiv |
| Hand-off views | GDS, LEF with antenna data, Liberty at three corners, netlists, SPEF per corner, SDC by mode, pin order | built and read back; doc/fitter3_pin_order.csv | views, check-views, pin-order |

Neither level is signed off. The lane's run ends SIGNOFF OPEN on its power
goal alone, and the top's on its power goal and the lane's verdict. The
power goals are listed in signoff/pending (see Status).

Both levels of the derivative end with a setup ECO on their routed
databases, timed on sign-off's own extraction (flow/timing_eco.mk). The
lane's resizes 12 cells: weak repair buffers in its accumulator and on its
scan outputs, which the top carries to the south edge with the lanes'
clock lag against them. The top's keeps the margin that flat timing needs
on its inputs, because across both levels the port budgets count from the
lanes' registers too. rst_n enters every lane unregistered and masks every
SRAM enable there, so the lane lays out its reset paths against rst_n at
50% of the period plus 0.40 ns (constraints/fitter3_lane_flow_margins.sdc).
The pin order file changed with this layout.

### Power recovery (in progress)

The specification now asks 10% less workload power of the derivative: at
most 49.5 mW for the lane and 195.5 mW for the block, from release 1.2's
55.09 mW and 217.23 mW. The analysis, every run and the flow's own power
estimate (make power-report) are in runs/power.rst. The changes are
patches under derivative/power/held/ with their rows in the design review,
section 3, and all of them are held, so the derivative is release 1.2's
design with the ingest repair, laid out again with its reset paths
closed, and release 1.3 has not been made.

- The lane's patches (clock gates on the lane control's registers, the SRAM
  read registers and the generator's data, and one SRAM read per bin in
  the accumulator) gave 47.04 mW in the sign-off command's power check of
  their routed lane (runs/power.rst, section 4). The lane passed every
  check of its own sign-off run, with the DRC and LVS decks run apart
  because its GDS was being written again at that moment.
- The top with three such lanes routed, but its sign-off timing missed:
  the lane view's minimum period is 6.638 ns against the 6.451 ns period,
  and rst_n into the third lane misses hold by 0.018 ns at the fast corner.
- The top's own patches (104 clock gates) failed global routing at the
  ends of the channels between the lanes in ten runs (runs/power.rst,
  section 5).

## Targets

The table below compares the specification's targets with the figures
measured for the two-lane part. Each figure comes from the clean `make
signoff` of commit 2e4d851 (runs/signoff_full.rst, section 8, runs Y to
AB), unless its row says otherwise; where the two revisions differ, both
are given.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 155 MHz (6.451 ns), 190 ps setup uncertainty, 5% OCV | setup slack: base lane +0.027 ns, top +0.212 ns; respin lane +0.028 ns, top +0.212 ns; flat across both levels +0.027 ns (base), +0.028 ns (respin), timed in sign-off's timer (runs/reset_paths.rst, section 5) | runs/signoff_full.rst |
| Hold, fast corner | 50 ps uncertainty | base lane +0.098 ns, top +0.089 ns; respin lane +0.098 ns, top +0.089 ns; flat +0.089 ns (base), +0.089 ns (respin), as above | runs/signoff_full.rst |
| Lanes | 2 to 5, nearest 118,000 cells | 2 (118,259 logic cells over both levels) | runs/signoff_full.rst |
| Throughput | one pixel per 8,400/LANES cycles | 4,200 cycles per pixel at two lanes (8,400 per lane), over whole periods in steady state | all four configurations signed off again with `--record` at commit 8f316d5 (runs/throughput.rst) |
| Latency | 18,500 cycles | 18,500 cycles, every pixel | bench, workload run |
| SRAMs | 24 at four lanes | 12 at two lanes (six per lane) | design |
| Die | 2:1, under 7 mm2; outline at 62% start | 3,039.36 x 1,519.56 um (4.618 mm2, limit 4.62 mm2), lane 2,105.76 x 721.98 um (1.520 mm2, limit 1.521 mm2) | runs/rtl_freeze.rst |
| Utilization at start | 62% per level | lane 61.9%; the whole block 58.6% over the top's core; the top's own cells 53.2% beside the lanes, because the channels and the 60 um ingest column, fixed in width, take 196,710 um2 of that area (specification, section 8.3) | layout-figures |
| Routing | Metal1 to Metal5, no violation | 0 router and 0 sign-off DRC markers at both levels of both revisions | runs/signoff_full.rst |
| Static IR drop | 3% per rail, 1.5% per level | lane 0.09%, top 0.01% at the lanes' pins; lane and top drops added 0.10% on VDD and 0.09% on VSS at the lanes' pins; the top's worst anywhere 0.32% (VDD) | ir-sum |
| Power | (none) | base lane 54.0 mW, top 147.0 mW with both lanes; respin lane 54.0 mW, top 147.1 mW | runs/signoff_full.rst |
| Scan | 4 chains a lane, 4 core and 1 AXI4-Lite chain at the top | 820 to 821 flops a lane chain, 1,878 to 1,879 a core chain, 84 in the AXI4-Lite chain; all 13 shift in simulation | runs/signoff_full.rst |
| Spare cells | 2% of cell area, a group per 150 um square | lane 2.65%, top 3.55%, a group in each of the 70 tiles of each level | check-spares |
| Coverage | 90% of lines and branches | 100% and 100% at both levels of both revisions | runs/signoff_full.rst |
| Clock skew | (none; the integration notes allow 0.15 ns) | paths between clk and axil_clk meet setup and hold with axil_clk 0.15 ns early or late at both corners; margins at zero skew 0.32 ns late and 0.28 ns early at fast (both revisions) | clock-skew |
| Mutants | 26 of 30 and 14 of 20 caught | lane 26 of 30 and 17 of 20; top 27 of 30 and 19 of 20 with the bound checks, 25 of 30 by the design.json bench alone, which is what a release counts (mutant 28 of those five survivors is of a kind that the sign-off sets aside, but its analysis does not finish) | runs/mutants.rst |
| Change 1 (respin) | under 30 gates over every accumulator | 4 spare gates a lane, 8 in all | eco-gates-lane |
| Change 2 (respin) | one spare flop, under 20 gates | 1 spare flop and 9 spare gates | eco-gates-top |
| Respin frozen layers | XOR below Metal1 empty; no base cell added, moved, resized or removed | XOR empty at both levels; 0 cells added, moved, resized or removed (frozen check) | xor-lane, xor-top, runs/respin.rst |

The specification asks for 24 SRAMs, which is six per lane at four lanes. At
the chosen two lanes the block holds 12; see runs/first_synthesis.rst for the
counts that set LANES.

## Status

Closed, each with its run in runs/: the specification, interface,
integration notes and review table (doc/); the reference model and its
cases; the RTL, frozen at 5a954d9 and changed after at the histogram port
only (a2d1075); the testbench with its bound checks;
constraints for both modes; scan chains and spare cells; both levels routed
to GDS, the lane's abstract with antenna data on every pin; full sign-off of
both levels of both revisions; flat timing, the clock report, the IR sum,
the layout figures, the scan shift simulation, the four-state reset check,
the skew check between clk and axil_clk and the equivalence proofs of both
revisions (the routed respin top through
a copy with its twin register of bit 62 renamed, tools/README.rst); both
respin changes as patches and as change scripts, their gate counts and the
empty XOR below Metal1; the hand-off views of both revisions (built, not
committed) and the pin order files; the three-lane derivative at release
1.2, both levels signed off with every project check, flat timing across
both levels among them; the clean sign-off and release runs of release 1.2;
the derivative's top setup ECO on sign-off parasitics; the
histogram port's repair at bist_en and rst_n with its three directed tests,
and the two-lane part laid out and signed off again from it, both
revisions, with every project check (commit 2e4d851); the derivative's
paths from rst_n, into every lane and to its ports, closed across both
levels in a new layout of both derivative levels with a setup ECO at each,
and flat timing measured in sign-off's timer on a netlist and SPEF joined
from both levels (runs/reset_paths.rst, commit 658b397).

Open, each listed in signoff/pending or below with its figure:

- Release mutant bar at the tops: a release counts only the design file's
  bench, which catches 25 of 30 at both two-lane tops and 24 of 30 at the
  derivative's top (bar 26). One survivor of the two-lane tops, mutant 28
  (test_mode stuck at 0 in lane 1's clock gate test enable), is of the kind
  that the sign-off's own rule sets aside, since the configuration holds
  test_mode at 0, but the command's analysis of it stops at a CPU limit, so
  the release counts it (a 'tool:' row in signoff/pending, runs/mutants.rst,
  sections 11 to 14). The bound check at every clock gate cell
  (clock_gate_check in tb/fitter_tb_checks.sv) catches it and stands in.
  Of the other survivors, the bound checks catch mutant 1, and mutants 4,
  13 and 29 were argued unreachable over five rounds of tests. The tops
  therefore do not pass `--release`, and the design is not signed off for
  release. The release runs of both tops were tried again with the
  same command after its notes on closing were corrected, and the
  two-lane top's three times after the ingest repair, with the same result
  (runs/signoff_full.rst, sections 7.3, 8.4, 8.6 and 8.8).

- Workload power of the derivative (two rows in signoff/pending): 54.49 mW
  a lane and 215.56 mW for the block against 49.5 mW and 195.5 mW (runs AH
  and AI), so
  the derivative's sign-off runs end OPEN on that goal alone. The held lane
  patches reached 47.04 mW before the ingest repair, but the top did not
  close timing with them, and the top's own gating did not route
  (runs/power.rst). The patches were not tried on the repaired sources.

Limits of what was run:

- The top's DRC ran the kit's main rules only (as at any release over
  10,000 cells); the lanes pass the extra rules too. Neither level checked
  metal density, which belongs to the chip.
- The two-lane top's layout was optimized against the lane's views at
  nominal RC, the flow's estimate (the derivative's top reads the lane's
  sign-off views from its first placement); sign-off, flat timing and the hand-off views use the
  sign-off parasitics of each corner, which read the lane's boundary arcs
  up to 0.33 ns slower at slow (runs/lane_views.rst).
- The scan shift simulation is two-state and checks the connection and
  length of each chain, not shift timing, which sign-off judges in the
  shift mode.
- The respin top's proof reads a copy of the routed netlist in which the
  twin register of bit 62 is renamed (tools/README.rst); the copy is checked
  to differ in that one name only.
- The lane's respin uses no spare flop, so the spare gate count's
  self-test moves the pins of a free spare flop there; only the top's cases
  move the flop that the respin uses.
- The reading of mutant 28 rests on the sign-off run's reports and logs
  (runs/mutants.rst, section 11), since the command's own analysis is not
  reviewed here.
- The three-lane top's RTL reads past the end of arrays of 3, 6 and 12
  entries, where the RTL gives x, so its equivalence proof lets such an x
  take any value; it covers every power-up state, but an x that the RTL
  would give in operation is caught only by the four-state reset run. That
  these reads stay in range or masked after reset is read from the source,
  not proved. The routed top is proved against the synthesized top, which
  is proved against the RTL (tools/README.rst).
- The derivative's setup ECO times each routed level in the router's
  session on sign-off's SPEF. The router's timer gives no clock
  reconvergence credit where launch
  and capture count from a port budget's reference register, so it reads
  paths to output ports about 0.15 to 0.3 ns worse than sign-off's timer
  (runs/reset_paths.rst, section 2). The stage sets such a path aside when
  no resize gains on it, and sign-off and flat timing judge the result.
- Flat timing reads one netlist and one SPEF joined from both levels by
  scripts/flat_merge.py. The join keeps every wire of a net through a lane
  pin, and a join that loses parasitics fails the check, but the join
  itself is not compared with an extraction of a flat layout, which the
  project does not build.
- The derivative top's routed repair keeps port margins that were set from
  flat timing of the same layout before routing (runs/fitter3.rst, section
  4.4). A layout that changes before routing needs them judged again by
  flat timing, which make test and make signoff run.
- The specification's 24 SRAMs assume four lanes; at the chosen two lanes
  the block holds 12 (see above).
- The directed tests of the ingest repair are one case each at LANES = 2:
  the rst_n test drops the reset on a beat in the middle of a pixel, not on
  a pixel's first or last beat, and the BIST tests follow earlier BIST
  sessions in the same run rather than a reset. The bench drives its
  inputs 0.5 ns after the clock edge, so the mask of hist_tready by rst_n
  is judged at the edges only.
- The skew between clk and axil_clk that the integration notes allow
  (0.15 ns) is timed on the paths between the two clocks inside the block;
  the chip's own paths to and from the block's ports are the chip's.
- The simulator prints an assertion failure and still ends a run with
  BENCH PASS; the sign-off bench runs in Verilator, where an assertion
  stops the run.

## Use

The test command, which CI runs, is

    make test

It checks the sign-off configurations, runs the model's self-test and the
case check, the solver unit bench, the four-state reset check, the sign-off
bench of both levels and the respin's patched bench (with the base bench
seen to fail on each change alone), coverage and mutants of both levels,
builds both levels to GDS, and runs the early sign-off, the floorplan and
routing checks, the spare-cell and scan-enable checks, the scan shift
simulation, the equivalence proofs, flat timing, the skew check between
the clocks, the layout figures, both
change scripts of the respin and their spare gate counts, and the
self-tests of the gate count and of the renaming copy that the respin top's
proof reads. It then does the same for the three-lane derivative (make
fitter3-test): its sources, bench, cross runs, coverage and mutants, both
levels to GDS with the lane's setup ECO and sign-off extraction ahead of
the top and the top's setup ECO after its routing, and the
checks of both levels, flat timing across both levels among them, with the
lane master check of the top's scripts. The 68 steps run side by side on a
pool of 15 cores, each with its own thread count, and each step's times go
to build/ci/times.txt (ci.mk, .ci/step). A CI run of a fresh clone of
commit d3f14fd with an empty HOME passed in 29 minutes (runs/ci_times.rst),
where release 1.2's took 95 to 109; one of commit ad7bbc9, with the
derivative top's setup ECO, on a pool held to 7 cores passed all 68 steps
in 41 minutes, and one of commit 658b397, with the lane's setup ECO and
flat timing in sign-off's timer, passed all 68 on the same pool in 75
minutes while the machine ran sign-off beside it.

`make signoff` runs `make signoff-fitter` and `make signoff-fitter3`, one
part after the other; either can run alone. `make signoff-fitter` builds both levels, signs off the lane, writes the lane's
timing views from its sign-off parasitics of each corner and signs off the
top, makes the respin of both levels from the routed base and signs it off
in the same way, and runs the project's own measurements
(scripts/README.rst): flat timing, the clock report, the skew check
between clk and axil_clk, the IR sum and the hand-off views of both
revisions, the layout figures, the routing, spare and
scan checks, the scan shift simulation, the four-state reset check, the
equivalence proofs of both revisions, the spare gate count with its
self-test and the XOR below Metal1 of both levels. `make release` then
applies the release bars to all six sign-off configurations.
`make signoff-fitter3` builds the derivative's levels, with the setup ECO
of each among them (`make lane-eco PART=fitter3` and `make top-eco
PART=fitter3`, flow/timing_eco.mk), signs off the
lane, writes its timing views and signs off the top, and runs the same
project checks and views at PART=fitter3.

`make views` builds the hand-off views of one revision (REVISION=base or
respin) under build/views/: the merged GDS, the abstract LEF with antenna
data, Liberty at the slow, typical and fast corners, the netlists, SPEF per
corner and the SDC of each mode. Every SPEF is the sign-off command's
extraction of its corner, and the lane enters the top's Liberty through its
own views of the same corner (`make lane-timing-views`). `make check-views` reads them back. The pin
order file doc/fitter_pin_order.csv is generated from the routed DEF (`make
pin-order`), and doc/integration.rst gives the chip-level integration notes.

Required tools: the `signoff` command (the project's sign-off), Verilator,
Yosys, Python 3, OpenROAD-flow-scripts with the IHP SG13G2 kit, KLayout
with its Python module, and the team's synthesis, layout, simulation and
equivalence tools, which tools/README.rst lists with their versions.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, integration notes, pin order, design review |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and its bound checks, solver unit bench, simulation models |
| model/ | reference model, case generator, solver program generator |
| tests/cases/ | generated inputs and expected results, rules of the check self-tests |
| constraints/ | SDC by level and mode |
| flow/ | layout flow configuration and scripts of both levels, respin change scripts, view scripts |
| eco/ | the respin's two changes as patches to the frozen sources |
| derivative/ | the three-lane derivative's sources, bench, coverage, mutant and cross-run targets |
| tools/ | everything that names a particular tool |
| signoff/ | sign-off configurations of both revisions, the specification's limits, open items |
| scripts/ | the project's own checks |
| runs/ | run table, run records, layout pictures (made by make pictures, with PART=fitter3 for the derivative) |
