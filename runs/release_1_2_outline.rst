Release 1.2 outline
===================

Release 1.1's top was 2,749.0 x 2,090.3 um (5.746 mm2). The channel's single
row of four macros fixed its width at 2,468.6 um, and the column of four
channels was then so wide that the 1.3:1 aspect ratio added 251.6 um to each
of the north and south strips. The targets check of its clean build read the
strips as follows.

.. code-block:: text

   strip west: 160.0 x 1586.8 um, cells 53915 um2, utilization 21.2%
   strip east: 120.3 x 1586.8 um, cells 38258 um2, utilization 20.0%
   strip north: 2749.0 x 251.6 um, cells 20773 um2, utilization 3.0%
   strip south: 2749.0 x 252.0 um, cells 13786 um2, utilization 2.0%
   top: die 5746261 um2, partitions 3769910 um2, strips and channels 1976352 um2, cells 126732 um2, empty 1849619 um2

Change
------

The strips are now sized by their contents and the channel's width follows
from the top's outline equations (plan, section Floorplan). Table B moves to
the south edge in MX under table A, so that both edges' multipliers share
the field between the tables, and the banks and table A stay in the north
row. The floorplan was read against the requirements before its first
placement, and its findings are rows R35 to R41 of the design review. The
channel's width is fixed at the solution, 2,180.64 um, and the floorplan
stage stops above 942,500 um2.

.. code-block:: text

   Width 2180.64 um, solved for this netlist 2180.64 um
   Outline 2180.64 x 430.92 um, cells 253285 um2, macros 260418 um2, utilization 55.6%
   Die 2460.96 x 1905.12 um (4688424 um2, 1.292:1), partitions 2180.64 x 430.92 um, north and south strips 60.7 um

Judged at placement
-------------------

The trial build (``make`` at ``THREADS=8`` in the working build folder, from
the scripts of commit 4a59834) was read at each stage before the next.

* Channel global placement: cells spread evenly over the three fields
  (under the banks, between the tables, east of them), with none in the
  keep-outs (``make check-floorplan``). The placer's own routability
  estimate overflowed 24% of its tiles against 13% in release 1.1, but by a
  smaller total (92 against 151), and global routing then had no overflow
  on any layer.
* Channel after the tree, slow corner: setup +1.079 ns (release 1.1:
  +0.603 ns), hold +0.234 ns. The SRAM clock pins lead the mean register
  arrival by 0.96 ns at the slow corner and 0.47 to 0.51 ns at the fast.
* Top after the tree: setup +0.051 ns (release 1.1: +0.072 ns), hold
  +0.060 ns at the fast corner. The partition clock branch's root now stands
  midway between its two pair buffers (review finding R40).
* Both levels routed with no global-route overflow and no detailed-route
  violation.

.. list-table::
   :header-rows: 1

   * - figure (flow reports)
     - release 1.1 (clean build)
     - trial of release 1.2
   * - channel setup, slow, routed
     - +0.524 ns
     - +1.053 ns
   * - channel hold, fast, routed
     - +0.036 ns
     - +0.042 ns
   * - top setup, slow, routed
     - +0.281 ns
     - +0.156 ns
   * - top hold, fast, routed
     - +0.035 ns
     - +0.031 ns
   * - channel cells, routed
     - 20,949
     - 20,961
   * - top cells, routed
     - 5,259
     - 5,088
   * - top antenna diodes
     - 46
     - 61

The write-data register stays beside the ``ld_wdata`` pins under bank 0.
Its farthest data pin per macro, from the routed channels:

.. list-table::
   :header-rows: 1

   * - macro
     - release 1.1
     - release 1.2
   * - bank 0
     - 427 um
     - 433 um
   * - bank 1
     - 859 um
     - 865 um
   * - table A
     - 1,786 um
     - 1,791 um
   * - table B
     - 2,586 um
     - 1,772 um

The targets check on the trial reads the SRAM input paths at +5.922 ns
(worst at table B's ``A_DIN[37]``) and the capture paths at +0.707 ns, so
one register per macro is not called for and the RTL stays frozen.

Clean build
-----------

``make signoff`` rebuilt both levels from an empty build folder on a fresh
clone of commit 4a59834 (``THREADS=8``, 5,181 s). Every layout figure equals
the trial's. The fill stage took 2,224 s with a peak of 19.1 GB.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup
     - hold
     - IR drop, VDD and VSS
     - power
   * - channel, ``--record``
     - SIGNOFF PASS, 29 checks
     - +1.053 ns
     - +0.042 ns
     - 0.099%, 0.139%
     - 20.98 mW
   * - channel, ``--release``
     - SIGNOFF PASS, 30 checks, lock and record compared (715 s)
     - same build
     -
     -
     -
   * - top, ``--record``
     - SIGNOFF FAIL, 29 checks passed, ``drc`` failed
     - +0.156 ns
     - +0.038 ns
     - 0.162%, 0.097%
     - 93.93 mW

The top's only failure is the kit's global density of Metal2 and Metal3 on
the filled GDS. No other DRC rule fired, the 800 um windows passed, and the
die area goal (4,688,424 um2, at most 4,800,000) passed.

.. code-block:: text

   fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1230.48, 952.56) in jpe_top
   fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (1230.48, 952.56) in jpe_top

.. list-table:: Global density of the filled top (sign-off ``drc``, density.log)
   :header-rows: 1

   * - layer
     - release 1.1
     - clean build of 4a59834
     - kit's limits
   * - Activ
     - 39.11%
     - 38.49%
     - 35 to 55%
   * - GatPoly
     - 27.61%
     - 24.97%
     - at least 15%
   * - Metal1
     - 42.52%
     - 41.74%
     - 35 to 60%
   * - Metal2
     - 37.59%
     - 30.36%
     - 35 to 60%
   * - Metal3
     - 36.98%
     - 31.87%
     - 35 to 60%
   * - Metal4
     - 55.15%
     - 49.83%
     - 35 to 60%
   * - Metal5
     - 46.72%
     - 44.06%
     - 35 to 60%
   * - TopMetal1
     - 32.16%
     - 32.03%
     - 25 to 70%
   * - TopMetal2
     - 30.61%
     - 30.56%
     - 25 to 70%

Cause. We measured the filled GDS by area (a KLayout script over boxes of
the layout, not kept). Over channel 1, Metal2 is 16.5% drawn and 10.3% fill,
Metal3 21.8% and 6.7%. In the routed logic fields Metal2 reads about 20% in
all: the kit's fillers are 1 um squares at least 0.42 um from any metal, so
they need gaps of 1.84 um, and the fields' wires and via pads leave few. Over
the banks the macro's own metal gives 37% to 41% and takes no fill. The
strips read far higher (the south strip 54.7% on Metal2). Release 1.1 had the
same channels, but its strips were 34% of the die and lifted the global
figure. Now the channels are 80% of the die, so the global Metal2 and
Metal3 densities follow the channels'. For 35.5% with the strips as they
are, the channels need about 33% on both layers (computed).

Gap fill
--------

The kit's Metal fill places 2.42 um and then 1 um squares on one raster for
the whole die. In the channels' fields most gaps of the needed 1.84 um are
slots between routed wires that the raster misses. A second pass
(``flow/scripts/fill_gaps.py``) now fills the gaps again in 250 um tiles,
each free polygon on an origin of its own (KLayout ``fill_region``). Every
filler is 1 um wide, the kit's minimum, and sits centred in a footprint
0.42 um larger, so fillers keep 0.42 um from each other and from other metal
and 1 um from TRANS, as the kit's filler rules ask. We judged each version
on the filled top of the clean build of 4a59834 with the kit's density deck
(``density.drc``, 15 minutes a run).

.. list-table::
   :header-rows: 1

   * - pass
     - Metal2 added
     - Metal3 added
     - global Metal2, Metal3
   * - none (kit's fill only)
     -
     -
     - 30.36%, 31.87%
   * - 1 um squares over the partitions only
     - not counted
     - not counted
     - 33.53%, 35.05%
   * - 1 um squares over the die, two passes
     - 0.203 mm2
     - 0.225 mm2
     - 34.69%, 36.67%
   * - bars of 4.58 and 2.42 um along and across the routing direction,
       then squares, each on what the one before left (committed, d7a598e)
     - 0.245 mm2
     - 0.277 mm2
     - 35.59%, 37.77% (sign-off ``drc`` passes, runs record "Release 1.2
       clean run")

The first square pass was counted wrongly (``fill_region`` places arrays)
and is left without area figures. A version that dropped the polygons in
which no filler of a size fitted (KLayout returns them apart from the
remaining parts) added only 0.216 and 0.185 mm2. No window was outside the
limits in any run. A trial of supply rails on Metal2 over the Metal1 rails,
in a scratch copy of the channel, was dropped: it lowered the channel's
Metal2 density with the kit's fill from 26.0% to 25.2%, since the router
then left Metal2 and the fill lost the row interiors, and it cost the
channel hold (-0.15 ns in the flow's report). Adding Metal3 stripes over
every rail as well overflowed the channel's global route (33).
