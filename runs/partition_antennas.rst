Partition input antennas
========================

Sign-off's ``antenna`` check runs the kit's antenna deck, which counts a
net's diffusion as protection even where only a higher metal joins it. We
also ran a stricter reading of the same deck on the top's merged GDS: the
kit's ``antenna.drc`` with the diode presence set to none and each layer's
ratio set to zero only where diffusion over 0.16 um2 is joined at that
layer, made with::

  D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
  klayout -b -r strict.drc -rd input=build/jpe_top/final.gds -rd topcell=jpe_top -rd report=antenna.lyrdb

The reading is not part of ``make`` or of sign-off; each run below took 12 to
14 minutes on one core. Its only rule that fired is Ant.b, the cumulative
metal area over the gate area, limit 200. A gate is counted once below,
although the report lists each of its two gate polygons for each layer from
the failing one up.

Release 1.1 as first built
--------------------------

On the top of the clean build of 2d2e3ae, 16 gates read over 200, 10 of them
over 220, the worst at 258.6. All 16 are the first gate inside a channel
behind a partition input: the hold delay cells on ``ld_addr``, ``ld_wdata``,
``start`` and ``deskew`` near the channels' west edge, 22 to 55 um inside it.
These nets are the loader's shared buses, routed at the top over long
Metal3 runs, and their drivers join them only on a higher metal.

Cause, for ``ld_addr[1]`` of ``u_ch0``: OpenROAD's checker at the top read a
cumulative ratio of 139.5 on Metal3, while the deck read 249 for the whole
net. The difference is the metal of the net inside the channel (Metal3
7.46 um2, Metal2 1.59 um2 against a gate area of 0.109 um2, a ratio of 83 by
itself), which the top did not see: the channel's LEF carried gate areas but
no partial metal areas. With ``ANTENNAPARTIALMETALAREA`` entries added to
that pin in an OpenROAD session (5 um2 on Metal2 and Metal3), the checker
still read 139.49, so this OpenROAD does not use them. With the pin's gate
area halved in the same session it read 278.97, so the gate area is what it
uses.

Fix
---

* ``flow/scripts/views.tcl`` writes, for every signal pin of both levels,
  the metal area of its net inside the level by layer: wire segments with
  their end extensions, via enclosures, the pin shapes, and each router
  patch as the layer's minimum area (its offsets are not readable from
  Tcl). On the channel, the inputs' own ratios run up to 649 (``scan_in[3]``,
  117 um2 of metal inside), 380 (``deskew[14]``) and 300 (``pat_in[14]``).
* ``flow/scripts/partition_antennas.tcl``: while the top repairs antennas,
  each partition input's gate area is set to 0.8 (g - A / 200), g its LEF gate
  area and A its partial metal area summed over all layers, so that the
  checker fails the net where the top's metal and the partition's together
  exceed the limit, with a margin of 25% on these pins. The true gate areas
  are put back before the database is written. The route and ECO stages of
  the top call it.
* ``scripts/check_views.tcl`` fails a signal pin without a partial metal
  figure; the channel's bad case removes the figures of ``pat_in[2]`` and
  fails.

Trial builds
------------

Each trial rebuilt the top from its floorplan at ``THREADS=8`` on the
channel of the clean build of a1e0944 with the new LEF.

.. list-table::
   :header-rows: 1

   * - build
     - gates over 200
     - over 220
     - worst
     - diodes at the top
   * - release 1.1 as first built (2d2e3ae), no partial metal
     - 16
     - 10
     - 258.6 (``u_ch1`` ``ld_addr[1]``)
     - 40
   * - trial 1: partition metal taken in, no margin
     - 5
     - 2
     - 256.7 (top gate ``_3305_``), 241.6 (``u_ch3`` ``ld_wdata[13]``)
     - 50
   * - trial 2: with the factor 0.8 (committed as 084765c)
     - 1
     - 0
     - 215.7 (top gate ``_3305_``)
     - 46

In trial 1 the checker read ``u_ch3`` ``ld_wdata[13]`` at 198.4 on Metal3,
just under its limit, where the deck read 241.6; the repair's
``-ratio_margin 30`` added no diode once the check passed on the routed
wires, even with a repair round forced (tried, not kept). Hence the factor.

The gate left at 215.7 is ``_3305_`` (``sg13g2_a221oi_1``) in the top's west
strip, on a net of the top's own. The deck's limit is 200. The sign-off
tool's notes (``signoff help closing``, ihp-sg13g2) let a ratio up to 220
stand in this stricter reading, and the kit's deck as sign-off runs it passes
this layout. It is left as it is and listed as open.

The clean run of 084765c
------------------------

The clean run of release 1.1 (runs record "Release 1.1 clean run") built the
same top as trial 2: its DEF is identical, with 46 diodes. The stricter
reading of its ``final.gds`` took 816 s and found the one gate of trial 2,
``_3305_`` at (40.06, 1395.52), Ant.b on Metal4 and above: Metal3 113.6,
Metal4 100.9, cumulative 215.7. Sign-off ``antenna`` passed at both levels.
