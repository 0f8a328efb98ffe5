==========================================
Runs
==========================================

1 Run Table
===========

The table lists the layout runs that decided something. Setup figures are at
the slow corner with OCV and uncertainty, hold figures at the fast corner, in
ns. Areas include the SRAMs. The records named in the last column give the
paths and the reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - 1
     - fitter_lane
     - placed (LANES = 3 outline)
     - +0.065
     - 0
     - not judged
     - not run
     - not run
     - not recorded
     - first_synthesis.rst
   * - 1
     - fitter
     - placed (LANES = 3)
     - -1.956
     - -12.85
     - not judged
     - not run
     - not run
     - not recorded
     - first_synthesis.rst
   * - 2
     - fitter
     - placed (LANES = 2)
     - -0.000
     - -0.000
     - not judged
     - not run
     - not run
     - not recorded
     - first_synthesis.rst
   * - 3
     - fitter_lane
     - routed, GDS
     - +0.245 (sign-off +0.038)
     - 0
     - +0.068 (sign-off +0.098)
     - 0
     - 0
     - 957,199 (66%)
     - route_two_lanes.rst
   * - 3
     - fitter
     - routed, GDS
     - +0.073 (sign-off -0.095)
     - 0
     - +0.094 (sign-off +0.089)
     - 0
     - 0
     - not recorded
     - route_two_lanes.rst
   * - 4
     - fitter_lane
     - routed, GDS, full sign-off
     - +0.265 (sign-off +0.027)
     - 0
     - +0.101 (sign-off +0.098)
     - 0
     - 0
     - 684,201
     - signoff_full.rst
   * - 4
     - fitter
     - routed, GDS, full sign-off
     - +0.364 (sign-off +0.222)
     - 0
     - +0.095 (sign-off +0.100)
     - 0
     - 0
     - 779,880
     - signoff_full.rst
   * - 5
     - fitter
     - routed, GDS, no boundary diodes
     - +0.368
     - 0
     - +0.098
     - 0
     - 0
     - not recorded
     - antenna.rst
   * - 6
     - fitter_lane
     - respin trial on run 4
     - +0.027 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0
     - unchanged
     - respin.rst
   * - 6
     - fitter
     - respin trial on run 4
     - +0.216 (sign-off)
     - 0
     - +0.100 (sign-off)
     - 0
     - 0
     - unchanged
     - respin.rst
   * - 7
     - fitter_lane
     - clean make signoff, full sign-off
     - +0.265 (sign-off +0.027)
     - 0
     - +0.101 (sign-off +0.098)
     - 0
     - 0
     - 684,201
     - signoff_full.rst
   * - 7
     - fitter
     - clean make signoff, full sign-off
     - +0.368 (sign-off +0.271)
     - 0
     - +0.098 (sign-off +0.103)
     - 0
     - 0
     - 776,685
     - signoff_full.rst
   * - 7
     - fitter_lane
     - respin of run 7, full sign-off
     - sign-off +0.028
     - 0
     - sign-off +0.098
     - 0
     - 0
     - 684,201
     - respin.rst
   * - 7
     - fitter
     - respin of run 7, full sign-off (13cec77)
     - sign-off +0.228
     - 0
     - sign-off +0.103
     - 0
     - 0
     - 776,685
     - respin.rst
   * - 8
     - fitter_lane
     - clean make signoff (ac1c14c), full sign-off
     - +0.265 (sign-off +0.027)
     - 0
     - +0.101 (sign-off +0.098)
     - 0
     - 0
     - 684,201
     - signoff_full.rst
   * - 8
     - fitter
     - clean make signoff (ac1c14c), full sign-off
     - +0.368 (sign-off +0.271)
     - 0
     - +0.098 (sign-off +0.103)
     - 0
     - 0
     - 776,685
     - signoff_full.rst
   * - 8
     - fitter_lane
     - respin of run 8, full sign-off
     - sign-off +0.028
     - 0
     - sign-off +0.098
     - 0
     - 0
     - 684,201
     - respin.rst
   * - 8
     - fitter
     - respin of run 8, full sign-off
     - sign-off +0.228
     - 0
     - sign-off +0.103
     - 0
     - 0
     - 776,685
     - respin.rst
   * - 9
     - fitter_lane
     - clean make signoff (70ae44b), full sign-off
     - +0.265 (sign-off +0.027)
     - 0
     - +0.101 (sign-off +0.098)
     - 0
     - 0
     - 684,201
     - signoff_full.rst
   * - 9
     - fitter
     - clean make signoff (70ae44b), full sign-off with the lane's views at each corner's parasitics
     - +0.368 (sign-off +0.232)
     - 0
     - +0.098 (sign-off +0.103)
     - 0
     - 0
     - 776,685
     - signoff_full.rst, lane_views.rst
   * - 9
     - fitter_lane
     - respin of run 9, full sign-off
     - sign-off +0.028
     - 0
     - sign-off +0.098
     - 0
     - 0
     - 684,201
     - signoff_full.rst
   * - 9
     - fitter
     - respin of run 9, full sign-off
     - sign-off +0.228
     - 0
     - sign-off +0.103
     - 0
     - 0
     - 776,685
     - signoff_full.rst
   * - 10
     - fitter and fitter3
     - routed (run A of the record), mask input in the reset tree
     - -0.02 and -0.42 (rst_n to hist_tready, flow's finish)
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
     - ingest_repair.rst
   * - 11
     - fitter
     - routed (run B), chain of inverters 300 um apart
     - -0.40 (rst_n to hist_tready)
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
     - ingest_repair.rst
   * - 12
     - fitter and fitter3
     - routed (run C), chain 600 um apart on Metal4 and Metal5
     - -0.23 and -0.53 (rst_n to hist_tready)
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
     - ingest_repair.rst
   * - 13
     - fitter and fitter3
     - routed (run D), chain 1 mm apart, NAND and inverter at the pin, pins moved
     - +0.19 and +0.03 (rst_n to hist_tready)
     - 0
     - not recorded
     - 0
     - 0
     - not recorded
     - ingest_repair.rst
   * - 14
     - fitter3
     - detailed route stopped (run E), 0.25 ns more hold margin between the clocks
     - not reached
     - not reached
     - not reached
     - 244 tracks
     - 188 after 8 min
     - not recorded
     - ingest_repair.rst
   * - 15
     - fitter and fitter3
     - routed (run F), 0.15 ns more hold margin between the clocks; the layouts signed off
     - +0.24 and +0.04 (flow's finish)
     - 0
     - see signoff_full.rst, section 8
     - 0
     - 0
     - see signoff_full.rst, section 8
     - ingest_repair.rst
   * - 16
     - fitter3
     - routed (run L), the mask chain's wires at twice the width and spacing
     - -0.154 (hist_tready, ECO's estimate on sign-off parasitics)
     - not recorded
     - +0.032 (ECO's estimate)
     - 0
     - 0
     - not recorded
     - ingest_repair.rst
   * - 17
     - fitter3
     - detailed route stopped (run M), the mask chain's wires at three times the width
     - not reached
     - not reached
     - not reached
     - not recorded
     - antennas on one net into lane 0
     - not recorded
     - ingest_repair.rst
   * - 18
     - fitter3
     - routed, then setup ECO on sign-off parasitics (variant eco), signed off as run AF
     - +0.102 (sign-off)
     - 0
     - +0.039 (sign-off)
     - 0
     - 0
     - not recorded
     - ingest_repair.rst, section 6
   * - 19
     - fitter3_lane
     - routed (run N), reset margin in synthesis and layout
     - -0.032 (sign-off)
     - not recorded
     - +0.082 (sign-off)
     - 0
     - 0
     - die 1,524,560 (over the limit)
     - reset_paths.rst
   * - 20
     - fitter3_lane
     - routed (run O), reset margin in layout alone
     - -0.166 (ECO's timer on sign-off parasitics)
     - not recorded
     - +0.084 (same)
     - 0
     - 0
     - die 1,522,871
     - reset_paths.rst
   * - 21
     - fitter3_lane
     - routed, then setup ECO (run P), signed off as run AG
     - +0.018 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0
     - die 1,522,871
     - reset_paths.rst
   * - 22
     - fitter3_lane
     - routed, then setup ECO with the scan output margin (run U), signed off as run AH
     - +0.018 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0
     - die 1,522,871
     - reset_paths.rst
   * - 23
     - fitter3
     - routed (run Q) over run N's lane
     - -0.048 after the ECO (ECO's timer)
     - not recorded
     - -0.008 (ECO's timer)
     - 0
     - 0
     - not recorded
     - reset_paths.rst
   * - 24
     - fitter3
     - detailed route stopped (run R), lane hold margin in every stage
     - not reached
     - not reached
     - not reached
     - 0
     - antenna on the net into lane 1's scan_in[1]
     - not recorded
     - reset_paths.rst
   * - 25
     - fitter3
     - routed (runs S and T), lane hold margin in the routed repair
     - -0.109 flat (rst_n into u_ingest)
     - not recorded
     - +0.083 (ECO's timer)
     - 0
     - 0
     - not recorded
     - reset_paths.rst
   * - 26
     - fitter3
     - routed, then setup ECO with the flat input margin (run V), signed off as run AI
     - +0.107 (sign-off), +0.018 flat
     - 0
     - +0.082 (sign-off and flat)
     - 0
     - 0
     - die 6,945,786
     - reset_paths.rst
