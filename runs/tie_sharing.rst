Tie cells shared between nearby loads
=====================================

The placed count stood at 94,693 cells against the estimate of about 83,000
(the plan, section Size). About 1,470 of each channel's cells were tie cells,
because the floorplan stage runs ``repair_tie_fanout -separation 5``, which
gives every tied pin a tie cell of its own. In the channel's stitched database
the 1,471 ``sg13g2_tiehi`` cells drive 1,211 ``RESET_B`` pins of flops without
reset, the four ``A_DLY`` pins and 256 tied mask pins of the SRAMs. The top
has 207, all on ``RESET_B``. No ``sg13g2_tielo`` is left after stitching.

Limits
------

``L_HI`` and ``L_LO`` have no limits of their own in the slow library
(1.08 V, 125 C), so its defaults apply. Sign-off also holds every net to 8
loads on IHP.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - fanout
     - 8
     - ``default_max_fanout``
   * - capacitance
     - 0.3 pF
     - ``default_max_capacitance``
   * - slew
     - 2.507 ns, 0.595 ns at SRAM pins
     - ``default_max_transition``, SRAM Liberty
   * - ``RESET_B`` pin
     - 4.7 to 5.2 fF
     - flop Liberty
   * - SRAM tied pins
     - 2.3 to 3.9 fF
     - SRAM Liberty
   * - Metal2
     - 0.169 fF/um, 2.5 ohm/um
     - platform RC
   * - ``RESET_B`` gate area
     - 0.3276 um2
     - cell LEF
   * - cumulative antenna ratio
     - 200
     - technology LEF

One tie is shared among at most 6 loads, which leaves two pins of the limit of
8 for the antenna diodes that routing may add. Every load must lie within
40 um (Manhattan) of the tie's position before legalization, so a net holds
at most 6 x 40 = 240 um of wire as a star. This gives:

* capacitance 6 x 5.2 + 240 x 0.17 = 72 fF, a quarter of 0.3 pF,
* an RC of 240 x 2.5 ohm x 72 fF = 44 ps, far below either slew limit,
* an antenna ratio of 240 x 0.2 / 0.3276 = 147 even if all the wire hung on
  one gate before it reached the tie's diffusion, under 200.

The distance also keeps the added wire short. With 40 um a channel comes down
to about 320 ties. On copies of the channel's stitched database 20, 30, 50
and 60 um gave 632, 413, 281 and 269 ties at 6 loads, but 50 um would already
put the antenna bound at 183.

Sharing
-------

``flow/scripts/tie_share.tcl`` takes the single-load tie nets of each tie
type, seeds a group at the westmost free load, adds its nearest free
neighbours within reach up to 6, and drops loads beyond reach of the centroid.
The seed's tie moves to the centroid and drives the group, and the other ties
and their nets are deleted. A centroid on a macro or partition moves to its
nearest edge. ``RESET_B`` stays on a tie cell, so stitching still sees a flop
without reset, and the set of flops whose reset comes from a tie is the same
before and after (1,211 in the channel, 207 at the top).

The first trial sourced the script before the first legalization. The
wirelength improvement (``improve_placement``) then moved ties and flops
apart, and the channel's 9_place had a tie 452 um from its load and a tie net
of 168 fF. With one tie a load the same step already left a tie 342 um away.
The script is therefore sourced after ``improve_placement`` and
``optimize_mirroring``, before repair and the second legalization, and a tie
that keeps a single load also moves to it.

Results
-------

On copies of the 8_stitch databases of 02864dd the whole detailed placement
stage legalized with no failure at both levels, WNS and TNS stayed at 0, and
``report_check_types -max_slew -max_capacitance -max_fanout -violators``
listed no pin of a tie net. The worst tie net there was 46.2 fF (limit
300 fF) with a slew of 0.002 ns, and the farthest load 38.1 um from its tie.

The rebuilt layout (the clean build of 3943318, ``make signoff``) shares as
planned. From the channel's stage log::

  Tie cells before sharing: 1471 (sg13g2_tiehi 1471)
  Tie cells after sharing: 328 (sg13g2_tiehi 328), at most 6 loads and 37.5 um from a tie before legalization

.. list-table:: Cells without fill, decap and tap cells, SRAMs and partitions not counted
   :header-rows: 1

   * - layout
     - channel ties
     - channel cells
     - top ties
     - top cells
     - whole
   * - 02864dd, one tie a load, routed
     - 1,471
     - 22,088
     - 207
     - 6,341
     - 94,693
   * - 3943318, shared ties, routed
     - 328
     - 20,949
     - 44
     - 6,063
     - 89,859

The sign-off runs of the rebuilt layout judge fanout, capacitance and slew on
every tie net (runs record "One clean run").
