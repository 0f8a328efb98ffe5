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
