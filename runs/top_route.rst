Top floorplan and routing
=========================

The top was first routed on the plan's floorplan, with a 60 um west strip,
and its global route failed after 591 s::

  Total          1174057        220314           18.77%            19 / 22 / 45922
  [ERROR GRT-0116] Global routing finished with congestion.

About 27,000 of the overflow lay over the partitions, where the top has no
routing capacity, and 1,883 in the west strip. In the placed top the loader,
deskew and sequencer registers sat in the west strip, but the MBIST flops
were spread from x = 9 to 2,611 um. Counting net bounding boxes across one
height of the west strip gave up to 291 nets against about 150 vertical
tracks after the router's derating, so the rest were routed over the
partitions. The tree builder had also put 34 buffers over the partitions,
which legalization moved up to 768 um, and a single buffer in front of the
whole register tree. Balanced at the slow corner, the top then captured the
channels' outputs 1.2 ns late at the fast corner, and hold repair stopped at
its buffer limit (``[ERROR RSZ-0060] Max buffer count reached.``).

Changes, in the top's own stages:

* The west strip is 160 um. About 430 north-south nets at 70% of the 4.6
  vertical tracks a micron of Metal2, Metal4 and TopMetal1 need 134 um; 140 um
  still left one Metal4 gcell over, so 160 um. The die is 2,749.0 x 2,090.3 um
  (1.315:1), with north and south strips of 251.6 um.
* Placement regions keep each unit beside the pins it serves: each channel's
  pattern and deskew registers beside that channel, loader and sequencer in
  the west strip, the ring master in the north-west corner, the output
  formatter in the east strip and the MBIST controller in the south-east
  corner. Flops are found by name and each gate joins the region of the flops
  it drives (3,151 of 3,180 cells).
* A buffered clock trunk runs in the strips only, each strip has its own
  tree, and the partition clock pins have their own branch in the west strip,
  delayed until the mean of the slow and fast skews against each corner's
  partition view is under 0.08 ns.
* After the timing repair the top is globally routed again from the start,
  because the incremental route sat in the maze router for 18 minutes; wires
  over 800 um are split, and antenna repair keeps a ratio margin of 30.

.. list-table::
   :header-rows: 1

   * - figure
     - 60 um west strip
     - 160 um west strip
   * - global route overflow
     - 45,922
     - 0
   * - global route time
     - 591 s, failed
     - 23 s
   * - hold buffers at the tree
     - 1,320
     - 454
   * - hold after the tree, slow and fast
     - -1.338 and -1.862 ns
     - +0.200 and +0.038 ns (final)
   * - clock skew, slow and fast
     - not recorded
     - 0.120 and 0.035 ns
   * - setup at the slow corner, sign-off
     - not routed
     - -0.0915 ns on one endpoint
   * - detailed route violations, antennas
     - not routed
     - 0, 0
   * - top cells
     - 5,937 after the tree
     - 6,326 routed

The sign-off run on this build (``build/signoff_run/jpe_top``) failed slack
on one endpoint, ``u_ring_master.u_node.bus_addr[4]`` to
``u_loader.ld_req[0]``, whose launching flop sits behind the ring stop's
gated request clock, 0.41 ns after the mean. The electrical, clocks,
antenna, macros, crossings, equivalence, gate simulation, bench, IR drop and
LVS checks passed. The flow's SDC, which the sign-off modes do not read,
still shows about -2.1 ns on ``scan_en`` and ``test_mode`` into the
partitions, because it leaves both pins free so that their trees are built.

ECO and the rows at the partitions' sides
-----------------------------------------

An ECO stage on the top's extracted wires (``flow/jpe_top/eco.tcl``) resized
one gate of the register bus decode (``sg13g2_nor3_1`` to ``sg13g2_nor3_2``)
and rerouted four nets::

  [INFO RSZ-0094] Found 2 endpoints with setup violations.
  [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
  Nets to route again: 4

The whole run on that build passed slack 60 of 60 (worst setup +0.113 ns at
the slow corner, hold +0.043 ns), but the kit's deck found 49 M1.b and 146
NW.b markers along the partitions' west and east edges (x = 160 and
2,628.7 um), where the strips' rows, rails and cells abutted the partitions.
The rows now stop 2.4 um short of the partitions' sides, and the top was
rebuilt from its grid on (global route again without overflow, detailed
route 940 s at 8 threads). The final run on that build is
``build/signoff_run/jpe_top_final``; its result is in the README.
