==========================================
Metal-only Respin
==========================================

1 Trial on the Routed Base
==========================

Both change scripts were run on the routed base databases of commit d9cacba
(lane layout of ce3cfbe, top layout of 5bb28b5) before the base was closed,
to show that the base holds the spares, the nets and the slack that the two
changes need. Each script finds the registers and nets of its change by
query from the named registers of the base, takes the nearest free spares,
rewires them, and reroutes only the nets whose pins changed. The stock
flow's final report then wrote the netlist, DEF, parasitics and GDS of the
respin variant.

The gates that each change takes are listed below, as counted from the
respun netlist against the base by scripts/count_eco_gates.py.

=========  ===============================  ================  ===============
Change     Spares used                      Count             Bound
=========  ===============================  ================  ===============
1 (lane)   2 NAND2, 2 INV in each lane      4 x 2 lanes = 8   under 30
2 (top)    1 NAND2, 2 MUX2, 1 scan flop     3 gates, 1 flop   under 20, 1 flop
=========  ===============================  ================  ===============

Change 1 replaces the base's bit-0 gate (low | count[0]) by count[0] & !low
on a NAND2 and an inverter, and feeds bit 1 from count[1] | low on an
inverter and a NAND2. The NAND4 output !low of the base's floor test is
used as it stands, so the 15-input test of the upper bits is not rebuilt.
The four spares came from tile 4_3 of the lane, 5.5 to 72.5 um from the
centre of the cells on their nets.

Change 2 makes a spare flip-flop the output register of res_tdata[62]. It
takes the base register's next value in the first beat, the clamp flag of
the released entry in the second, and holds otherwise. The flag is the NAND2
of the two A21OI inputs that the CLAMPED counter already decodes, and the
select uses the base's !first_load and !first_done nets. The base register
stays in place and in its scan chain. The flop came from tile 19_6, 141.4 um
from the first buffer of the port's chain, and the gates 59.5 to 124.7 um
from the centre of their nets.

A first version chained both muxes behind the base's next value and took the
hold net as its select. Its sign-off run failed the fanout limit (the hold
net's inverter drove 9 loads, at most 8) and left only 0.016 ns on the spare
flop's input, because the next value comes late from res_tready. The
version above selects on the load enable and passes the late value through
one mux only. The script now also stops on any rewired net over the fanout
limit.

2 Trial Results
===============

Each trial layout was run through the sign-off command's frozen, routing,
slack and electrical checks, and the changed pins were timed with the
sign-off's parasitics by flow/respin/eco_paths.tcl, in the slow and fast
corners. The base figures are from the same script on the base's sign-off
parasitics.

==============================  ======  ======  ======  ======  ======
Pin                             Corner  Base            Respin
------------------------------  ------  --------------  --------------
\                                       setup   hold    setup   hold
==============================  ======  ======  ======  ======  ======
lane floored[0] D               slow    2.590   1.257   2.123   1.502
lane floored[0] D               fast    4.885   0.404   4.727   0.489
lane floored[1] D               slow    3.634   1.343   1.969   1.527
lane floored[1] D               fast    5.303   0.437   4.679   0.505
top res_tdata[62] register D    slow    1.045   0.736   0.216   0.914
top res_tdata[62] register D    fast    2.253   0.265   1.986   0.301
top res_tdata[62] port          slow    2.000   0.669   1.747   1.028
top res_tdata[62] port          fast    2.635   0.212   2.520   0.323
==============================  ======  ======  ======  ======  ======

Slacks are in ns. The output register's input in the respin is the spare flop's. Its slow
setup of 0.216 ns is the top's new worst path, against 0.222 ns in the base.
Sign-off figures of the trial runs are listed below.

==========================  ===================  ===================
Check                       fitter_lane respin   fitter respin
==========================  ===================  ===================
frozen (placement, clock    pass, 0 cells        pass, 0 cells
tree, base layers, pins,    added, moved,        added, moved,
pin order, outline)         resized or removed   resized or removed
routing                     pass                 pass
slack (all modes, corners)  +0.028 / +0.098      +0.216 / +0.100
electrical                  pass                 pass
nets rerouted               10                   16
==========================  ===================  ===================

The router left no violation on either level, and the XOR of every layer
below Metal1 between the base and respin GDS (scripts/xor_below_metal1.py)
was empty at both levels. The respun netlists of both levels, and the
synthesized patched RTL, were proved equal to the patched RTL (make
equiv-respin: lane 1,071 and top 582 compare points).

No change to the base was needed for either change. The full sign-off of
both revisions on the closed base is recorded in section 3.

3 Respin of the Closed Base
===========================

After the base was closed (the lane's abstract with antenna data, the top
without boundary diodes), the clean ``make signoff`` of commit eeafb48 made
the respin of both levels with the same scripts. Each took the same spares
as in the trial, and the lane's layout was equal to the trial's base. The
lane's respin passed its full sign-off (run H of runs/signoff_full.rst), and
so did every respin check of the project: the gate counts (8 and 3 gates,
one flop), the XOR below Metal1 (empty at both levels) and the proofs of the
respun netlists against the patched RTL.

The top's respin failed sign-off's equiv and rtl checks (run I). They pair
registers by name, and the base register res_tdata[62], still on its old
next value, then differed from the RTL's bit 62, while the spare flop had
no partner. The project's own proof had passed on the same netlist, because
it takes registers as free. The script now also moves the base register's
D pin onto the spare flop's next value, so that the base register is the
spare flop's twin and pairs with the RTL (commit 13cec77). This rewires a
second base cell and uses no further spare. Run J then passed, as listed in
runs/signoff_full.rst, section 6. The project's own proof of the routed
respin top, which takes registers as free, then gave no answer on the twin
registers (the checker exited 2). The checker takes a register's name as the first
guess of its partner, and the twin carries the RTL's name of bit 62 but
drives no port. A copy of the netlist with only that instance renamed was
proved equal (582 compare points, 28.4 s), and ``make equiv-respin`` now
proves such a copy, written and checked by a script of its own (see
tools/README.rst).

The clean ``make signoff`` of commit ac1c14c then made the respin of both
levels once more from its own routed base, with the same spares and the
same figures, and signed off both (runs M and N of runs/signoff_full.rst,
section 5). All four proofs of the respin, the gate counts and the XOR
passed in the same run. The figures below are those of runs M and N, and
equal those of runs H and J.

==========================  ================  ================
Figure                      Lane respin (M)   Top respin (N)
==========================  ================  ================
spare gates, spare flops    4 a lane (8), 0   3, 1
base cells rewired          2                 2
nets rerouted               10                16
cells added, moved,         0                 0
resized, removed
setup, hold slack (ns)      +0.028, +0.098    +0.228, +0.103
XOR below Metal1            empty             empty
==========================  ================  ================
