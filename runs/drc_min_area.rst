Minimum-area markers beside the partitions
==========================================

The top's sign-off run on the layout of 6b4ef6d passed
drc with no violation counted, but one report of the kit's extra rules held
eight minimum-area markers::

  Rule M2.d: 1 error(s)
  Rule M3.d: 4 error(s)
  Rule M4.d: 3 error(s)

The run noted ``black boxes, not checked inside: jpe_channel (passed in
the channel's report.json)``. Every marker lies 0.9 to 3.4 um inside a
partition's west edge (x = 160 um), and each is a bar 0.2 um wide.

.. list-table::
   :header-rows: 1

   * - rule
     - instance
     - place in the partition
     - net
     - piece alone
     - with its via pads
   * - M2.d
     - ``u_ch1``
     - (0.86, 129.63) to (1.06, 130.20) um
     - ``ring_in[9]``
     - 0.1140 um2
     - 0.1459 um2
   * - M3.d
     - ``u_ch0`` to ``u_ch3``
     - (2.79, 14.18) to (3.36, 14.38) um
     - ``net6335``
     - 0.1140 um2
     - 0.1459 um2
   * - M4.d
     - ``u_ch3``
     - (0.86, 80.91) to (1.06, 81.48) um
     - ``ld_rdata[27]``
     - 0.1140 um2
     - 0.1459 um2
   * - M4.d
     - ``u_ch0``
     - (1.34, 80.07) to (1.54, 80.64) um
     - ``ld_rdata[26]``
     - 0.1140 um2
     - 0.1459 um2
   * - M4.d
     - ``u_ch0``
     - (0.86, 73.40) to (1.06, 74.08) um
     - ``ld_rdata[18]``
     - 0.1350 um2
     - 0.1469 um2

Cause
-----

The pieces belong to the channel. They are the detailed router's min-area
patches on the via stacks behind the west pins, for example::

  - ring_in[9] ( PIN ring_in[9] ) ( input6354 A ) + USE SIGNAL
    + ROUTED Metal3 ( 480 130200 0 ) ( 960 * )
    NEW Metal1 ( 960 130200 ) Via1_XY
    NEW Metal2 ( 960 130200 ) Via2_YX
    NEW Metal2 ( 960 130200 ) RECT ( -100 -570 100 0 ) ;

A patch of 0.2 x 0.57 um meets the 0.144 um2 limit only together with the
pads of the vias that it covers. The pin shapes, the top's wires (which stop
on the pins at x = 160.08 um) and the merge of the two GDS files play no
part. The channel cell in the top's GDS equals the channel's own GDS on
every layer.

The stream writes each DEF net name onto the wires and patches as GDS
property 1, because the platform's ``.lyt`` asks for it, while the via
cells carry none. For a trusted black box the sign-off keeps only the metal
that lies within about 3 um of the top's own shapes and drops the cuts, and
it merges that metal by property. A patch and the pads that complete it are
therefore separate pieces there. Where the 3 um reach ends between them, the
patch is kept alone and the deck flags it. The check counts no marker that
lies inside a black box and touches none of the top's metal, so none of the
eight was counted. This explains why only some of the four identical
partitions show the M2.d and M4.d markers. The top's wires run past them at
different places.

The markers are not real. In the full layout, with the vias, each piece
measures 0.1459 or 0.1469 um2. The kit's full deck (extra rules included, flat) was run on a clip of
x = 140 to 185 um and y = 245 to 1,845 um of both layouts. Markers on the clip's border were left out.

.. list-table::
   :header-rows: 1

   * - layout clipped
     - M2.d, M3.d, M4.d inside the window
     - other rules inside the window
   * - the layout that the sign-off checked
     - 1, 4, 3
     - 0
   * - the top's GDS, flattened with the channels
     - 0, 0, 0
     - 0

The channel's own sign-off, which checks its whole GDS with the extra rules,
also reported 0 markers for M2.d, M3.d and M4.d.

Fix
---

The stream leaves the net names out
(``options.lefdef_config.net_property_name = None`` in
``flow/scripts/stream.py``). Nothing in the flow or in the sign-off reads
them. Note that ``produce_net_names = False``, the name from the ``.lyt``,
is accepted without an error and does nothing, so the result was checked in
the written GDS.

Both levels of 6b4ef6d were streamed again from the unchanged ``final.def`` files.
Every layer is the same as before at both levels. Shapes with properties
fell from 169,198 to 52 in the channel and from 229,231 to 53 in the top,
and those left are the kit's cell boundaries. The channel then passed the
sign-off's drc and lvs on its new GDS, which makes it a trusted black box
again, and the top was checked with the sign-off's drc at 4 cores.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - shapes with properties, channel and top GDS
     - 169,198 and 229,231
     - 52 and 53
   * - GDS size, channel and top
     - 24.3 and 40.5 MB
     - 20.8 and 35.8 MB
   * - channel drc and lvs (sign-off)
     - pass, pass
     - pass, pass (1,150 s and 403 s)
   * - top drc markers in the extra rules' reports (M2.d, M3.d, M4.d)
     - 1, 4, 3
     - 0, 0, 0
   * - top drc markers in all reports
     - 8
     - 0
   * - top drc violations counted
     - 0
     - 0
   * - top drc time
     - 1,216 s
     - 1,320 s
   * - clipped window of the checked layout, markers inside
     - 8
     - 0

The pieces are whole in the new checked layout (0.1459 and 0.1469 um2).

Not checked
-----------

* On the re-streamed layout of 6b4ef6d only drc and lvs of the channel and
  drc of the top were run, with configurations that differ from the
  project's only in the GDS paths. The clean build streams without the net
  names from the start, and its whole sign-off runs are in the runs record
  "One clean run".
* The patches keep 1.3% above the area limit in the full layout. The router
  sizes them so, and we did not change it.
