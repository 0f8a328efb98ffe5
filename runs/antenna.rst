==========================================
Antennas at the Lane Boundary
==========================================

1 Run
=====

The lane's abstract was given the gate and diffusion areas behind each of its
pins by flow/common/pin_antennas.tcl, which the lane-views rule of
flow/flow.mk now runs after the three view sessions. The top was then taken
from its netlist to GDS with that abstract (``make -f flow/flow.mk flow-top
FLOW_THREADS=4``), once with the diodes beside the lane pins (LANE_DIODES = 1,
287 s with the views) and once without them (LANE_DIODES = 0, 167 s). A third
run without the diodes read the abstract as the router's writer gives it,
without the script (154 s). A last run with the settings as they now stand,
with no LANE_DIODES given and the views written again (200 s), repeated the
figures of the run without diodes exactly. All runs used the flow of commit
d9cacba with the changes of this record, and the lane's routed database of an
earlier lane run, unchanged.

2 Lane Abstract
===============

The script sums, over the cells on each pin's net, the gate areas of their
inputs and the diffusion areas of their outputs and antenna diodes, as the
cell and SRAM views give them. The figures of the lane are listed below.

==========================================  ======
Quantity                                    Value
==========================================  ======
signal pins written                         302
inputs, gate area only                      80
inputs with a diode's diffusion as well     89
outputs, diffusion area only                133
outputs with a gate inside the lane         0
pins whose areas differ from the writer's   0
gate areas on a lower layer than the        94
writer's
diffusion areas on a higher layer than the  2
writer's
==========================================  ======

The abstract writer of the router already gives these areas. The script's
sums equal them on every pin, so they stand as a check of the writer and as
the figures for a writer that gives none. A copy of the abstract with every
antenna line removed was given the same areas. The script only moves layers
to the safe side: it puts a gate on the pin's own layer, where the writer
names the highest layer of the path inside the lane, and the diffusion on
the highest layer of the net, where the writer named Metal3 on two pins.
Each written abstract is read back in the router and compared pin by pin.

The script was seen to fail on a scratch copy of the lane's database in
which the loads of bist_addr[5] were disconnected and bist_rdata[0] had lost
its net. It exited with 1, named both pins and left the abstract as it was:

::

    pin_antennas: bist_addr[5]: net bist_addr[5] reaches no gate
    pin_antennas: bist_rdata[0]: no net
    pin_antennas: 2 faults, .../t7.lef left unchanged

On the top's routed database and an abstract written from it, the script
wrote 385 pins and stopped on the four unread AXI4-Lite address bits
(s_axil_araddr[1:0], s_axil_awaddr[1:0]) until they were named in
ANTENNA_UNLOADED.

3 Top
=====

The top's antenna figures of the three runs are listed below. Setup is the
worst slack at the slow corner and hold at the fast corner, from the flow's
final report, in ns.

=============================================  ============  ============  ============
Quantity                                       Diodes kept   Diodes        Writer's
                                                             removed       abstract,
                                                                           no diodes
=============================================  ============  ============  ============
diodes beside the lane pins                    627           0             0
global route: violating nets before repair     19            19            19
global route: diodes inserted by repair        19            19            19
detailed route: violating nets, first round    104           130           125
detailed route: further rounds                 1, 0          1, 1, 0,      86, 0
                                                             86, 0
detailed route: jumpers inserted               102           180           176
detailed route: diodes inserted                8             48            47
final check: net and pin violations            0, 0          0, 0          0, 0
antenna cells in the layout                    654           67            66
router DRC violations                          0             0             0
setup WNS                                      +0.364        +0.368        +0.368
hold WNS                                       +0.095        +0.098        +0.098
cells                                          96,072        95,873        95,874
=============================================  ============  ============  ============

The top's check reads the lane's pins from the abstract. On the layout
without boundary diodes it lists a lane pin as a gate on 338 nets,
which are the 169 inputs of each lane, for example

::

    Net: _0379_
      Pin:   g_lane\[0\].u_lane/bist_addr[5] (fitter_lane)
        Layer: Metal4

and 47 of the 67 diodes that its repair inserted stand on nets of lane pins
(ANTENNA_21 on net8051 at g_lane[1].u_lane/par_data[3], ANTENNA_22 on
_0876_ at g_lane[0].u_lane/sum_data[9]). Every run passes the routed-level
check (scripts/check_route.py). The stricter copy of the kit's antenna deck,
which counts no diode that only a higher metal reaches, found no marker on
the GDS of the run without boundary diodes (39 minutes).

The boundary diodes are therefore removed, and LANE_DIODES = 0 is the top's
setting. The diode script stays for an abstract without antenna areas. The
third run shows that the writer's own abstract would have served as well:
the script's lower gate layers cost five more violating nets in the first
round of detailed routing, which jumpers cure.

The report lines of the run without boundary diodes are given below in their
order, without the rounds of a single net. A further diode of the first
round and 20 of the last are told only in the router's own messages.

::

    [INFO GRT-0012] Found 19 antenna violations.
    [INFO GRT-0015] Inserted 19 diodes.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    [INFO GRT-0012] Found 130 antenna violations.
    [INFO GRT-0302] Inserted 130 jumpers for 130 nets.
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO GRT-0012] Found 86 antenna violations.
    [INFO GRT-0302] Inserted 50 jumpers for 86 nets.
    [INFO GRT-0015] Inserted 26 diodes.
    [INFO GRT-0012] Found 0 antenna violations.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

4 Not Checked
=============

The stricter antenna deck was not seen to fail on a bad input, and in this
record it ran only on the layout without boundary diodes. No sign-off run was
made on any of the layouts. The lane was not routed again, and the ratios
inside the lane that the abstract gives (ANTENNAMAXAREACAR and the partial
areas) are the writer's and were not checked. A cell without the value that
it needs was not tried as a bad input, because every cell and SRAM view of
the kit in use has its values.
