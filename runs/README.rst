Runs
====

One row per deciding run, newest last. Timing is at the slow corner (setup)
and the worse of both corners (hold), from the flow's own reports unless the
row names a sign-off run. Overflow is the global route's total, DRC the
router's and the kit deck's markers, and area the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - TAPS 4, RTL 4db0513
     - channel
     - placement
     - -0.501 ns
     - -1.008 ns
     - not run
     - not run
     - not run
     - 0.55 mm2 (synthesis)
     - placement_taps4
   * - TAPS 4, RTL f6a6d91
     - channel, top
     - placement
     - +0.183, +0.760 ns
     - 0, 0
     - not run
     - 0 (trial route, channel)
     - not run
     - not recorded
     - placement_taps4
   * - TAPS 3, no setup repair
     - channel
     - placement
     - -1.531 ns
     - -22.075 ns
     - not run
     - not run
     - not run
     - 0.51 mm2 (synthesis)
     - placement_taps3
   * - TAPS 3, transport adder, 9feac46
     - channel, top
     - placement
     - +0.952, +0.176 ns
     - 0, 0
     - not run
     - not run
     - not run
     - 0.25 mm2 (channel, floorplan)
     - placement_taps3
   * - C1 to C3, channel routed
     - channel
     - GDS, whole sign-off
     - -0.006 ns (sign-off)
     - -0.006 ns
     - +0.022 ns
     - 0
     - 0
     - 0.326 mm2
     - channel_route
   * - T2, top with a 60 um west strip
     - top
     - global route, failed
     - not routed
     - not routed
     - -1.862 ns (after the tree)
     - 45,922
     - not run
     - not recorded
     - top_route
   * - E1, channel ECO on extracted wires
     - channel
     - GDS, whole sign-off
     - +0.208 ns (sign-off)
     - 0
     - +0.039 ns
     - 0
     - 0
     - not recorded
     - channel_eco
   * - T4d, top with a 160 um west strip
     - top
     - GDS, whole sign-off
     - -0.0915 ns (sign-off)
     - -0.0915 ns
     - +0.038 ns
     - 0
     - 49 M1.b, 146 NW.b (kit deck)
     - not recorded
     - top_route
   * - E2 and T4e, top ECO, rows 2.4 um from the partitions
     - top
     - GDS, whole sign-off with --record
     - +0.113 ns (flow, before the rebuild)
     - 0
     - +0.037 ns
     - 0
     - see the README
     - not recorded
     - top_route
   * - channel C5 with ECO, --record
     - channel
     - SIGNOFF PASS
     - +0.375 ns (sign-off)
     - 0
     - +0.053 ns
     - 0
     - 0
     - 0.326 mm2
     - channel_eco
