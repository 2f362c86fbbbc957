Flow runs
=========

Every run below uses the RTL of commit ``c21f42a`` and the flow of commit ``4564a1a`` with
the timing-closure stages added on top (``flow/resize.tcl`` to ``flow/views.tcl``). Timing
is at slow in ``func`` (``bist`` gives the same figures) unless a corner is named. Setup and
hold before routing use placement or global-route estimates, after routing the flow's own
extraction. Area is the placed cell and macro area over the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - router markers
     - area
     - record
   * - placement, no repair
     - stitch
     - -1.95
     - -59.7
     - -0.57
     - 
     - 
     - 52.8 %
     - flow_1_placement_timing
   * - placement repair
     - resize
     - +0.31
     - 0
     - -0.57
     - 
     - 
     - 53 %
     - flow_1_placement_timing
   * - first tree
     - route
     - -1.28 (global route)
     - -102 (global route)
     - -2.69 (global route)
     - 0
     - 0
     - 55 %
     - flow_2_clock_tree, flow_4_routing
   * - buffers every 250 um
     - global route
     - -1.06 (global route)
     - -77.8 (global route)
     - -1.22 (global route)
     - 0
     - 
     - 55 %
     - flow_2_clock_tree
   * - obstruction-aware tree
     - route
     - -1.46 (global route), -2.12 (extracted)
     - -127 (global route), -187 (extracted)
     - -0.84 (global route), -0.70 (extracted)
     - 0
     - 0
     - 55 %
     - flow_2_clock_tree, flow_4_routing
   * - first ECO
     - views
     - -7.39 (sign-off)
     - 
     - -2.74 (sign-off)
     - 0
     - 0 (sign-off checker: 7,499 Metal2 minimum-area)
     - 
     - flow_5_eco_and_finish
