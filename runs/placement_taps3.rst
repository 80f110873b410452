Placement at TAPS = 3
=====================

TAPS was set to 3 (9feac46) because TAPS = 4 placed at about 102,800 cells
against the plan's 83,000. Synthesis gave 18,839 cells for the channel at
TAPS = 3, against 22,088 at TAPS = 4.

The first TAPS = 3 placement missed setup by 1.53 ns in the channel, on the
pattern's way from the west pins to the edge accumulator at the east end::

  Startpoint: pattern_transport[11]$_DFF_P_
  Endpoint: u_edge_acc.time_b[13]$_DFF_PN0_
       1    0.136    1.842    1.447    5.949 v _27571_/Y (sg13g2_nand3_1)
       1    0.139    1.796    1.416    8.162 ^ _27654_/X (sg13g2_xor2_1)
                                      -0.823   slack (VIOLATED)

(The line shown is after the setup repair described below, which brought
-1.531 ns to -0.823 ns.) The transport register sat at x = 85 um near the
west pins, the edge accumulator's registers at x = 1,730 to 2,030 um, and the
cells of the four-input adder between them were split into two groups about
1 mm apart, so two of its nets each carried 0.14 pF.

Two changes followed:

* Setup repair (``repair_timing -setup``) now runs after detailed placement,
  before the clock tree.
* The transport stage now forms the nominal time base + deskew +
  (position << 4) from inputs that are all at the west, and stage 4 adds only
  the offset and saturates. The latency stays at nine stages.

.. list-table::
   :header-rows: 1

   * - RTL and flow
     - channel func WNS
     - channel TNS
     - top func WNS
     - channel cells, placed
     - top cells, placed
     - whole, placed
   * - TAPS = 3, no setup repair
     - -1.531 ns
     - -22.075 ns
     - +0.200 ns
     - 20,993
     - 4,324
     - 88,296
   * - with setup repair
     - -0.823 ns
     - -6.152 ns
     - +0.218 ns
     - not recorded
     - not recorded
     - not recorded
   * - with the transport adder (9feac46)
     - +0.952 ns
     - 0
     - +0.176 ns
     - 21,072
     - 4,210
     - 88,498

The channel outline is 2,468.64 x 381.78 um at 55.6% starting utilization,
60% as placed. The mbist mode gave the same figures as func, and shift had no
negative slack at either level. Cell counts include the four SRAMs of each
channel and about 1,470 tie cells per channel. The clock tree and hold repair
are still to come, so the placed count will grow.
