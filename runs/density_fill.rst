Metal density and fill
======================

The kit's density rules (``run_drc.py --density_only``, the deck
``density.drc``) were run on both levels' GDS of release 1.0, as they were delivered,
without fill. The deck reads the die outline from layer 189/0, which the
flow's GDS does not draw, so it measured each level over its extent:
5,747,264 um2 for the top and 942,661 um2 for the channel. The runs took
1,040 s (top) and 104 s (channel) on four cores.

.. list-table:: Global density without fill, release 1.0
   :header-rows: 1

   * - layer
     - rule, limits
     - top
     - channel alone
   * - Activ
     - AFil.g and AFil.g1, 35 to 55%
     - 31.64%
     - 34.43%
   * - GatPoly
     - GFil.g, at least 15%
     - 24.96%
     - 22.14%
   * - Metal1
     - M1.j and M1.k, 35 to 60%
     - 23.19%
     - 28.90%
   * - Metal2
     - M2.j and M2.k, 35 to 60%
     - 11.28%
     - 16.11%
   * - Metal3
     - M3.j and M3.k, 35 to 60%
     - 15.60%
     - 22.16%
   * - Metal4
     - M4.j and M4.k, 35 to 60%
     - 10.96%
     - 14.85%
   * - Metal5
     - M5.j and M5.k, 35 to 60%
     - 12.86%
     - 19.27%
   * - TopMetal1
     - TM1.c and TM1.d, 25 to 70%
     - 5.83%
     - 5.69%
   * - TopMetal2
     - TM2.c and TM2.d, 25 to 70%
     - 13.15%
     - 0.00%

The windowed rules (AFil.g2 and g3, 25 to 65%, MnFil.h and k, 25 to 75%) are
judged on 800 by 800 um windows stepped by 400 um. At the top, 18 Metal1
windows (worst 20.75%), 30 Metal2 (7.24%), 28 Metal3 (10.57%), 30 Metal4
(4.62%) and 30 Metal5 (6.21%) fell below 25%. The channel is 381.78 um tall,
less than one window, and the deck reported no window for it.

Fill at the top
---------------

The top is filled once, in its own top cell, over the partitions as well.
The top draws TopMetal2 straps and TopMetal1 over the channels
(493,824 um2 and 11,040 um2), which a fill run on the channel alone could not
see, and the rules are judged on the top's die. A channel filled in its own
cell would also need its sign-off again.

``flow/scripts/fill.py`` runs the kit's macros ``sg13g2_filler_ActGatP``,
``sg13g2_filler_Metal`` and ``sg13g2_filler_TopMetal`` in place, from the kit.
They fill only inside a seal ring, so the script draws a temporary ring on
EdgeSeal (39/0), with its hole 3 um inside the outline, and Activ and
GatPoly nofill shapes (1/23 and 5/23) over every instance, because no device
layer may lie over a cell. Both are removed before the GDS is written. The
script stops if the input already holds shapes on those layers, and fails if
the output has another top cell, a temporary shape left or a fill cell placed
outside the top cell. Each of these failed once on a bad input.

On the release 1.0 GDS the macros placed 14 fill cells in ``jpe_top``
(5,927 Activ and GatPoly squares, 17,039 on Metal1, 127,432 on Metal2,
74,322 on Metal3, 159,771 on Metal4, 125,323 on Metal5, 30,218 on TopMetal1
and 20,060 on TopMetal2). Without the fill, ``strmcmp`` found the output equal
to the input. Metal and top metal took 408 s and 2.3 GB. The front-end macro
took 1,370 s and 15.5 GB: it sizes and merges the front-end layers of the
whole die flat, on one thread, before it clips to its region, which is 4% of
the die.

.. list-table:: Global density with the kit's fill, release 1.0
   :header-rows: 1

   * - layer
     - without fill
     - with fill
   * - Activ
     - 31.64%
     - 32.83%
   * - GatPoly
     - 24.96%
     - 25.68%
   * - Metal1
     - 23.19%
     - 25.19%
   * - Metal2
     - 11.28%
     - 24.15%
   * - Metal3
     - 15.60%
     - 24.30%
   * - Metal4
     - 10.96%
     - 29.27%
   * - Metal5
     - 12.86%
     - 26.74%
   * - TopMetal1
     - 5.83%
     - 32.12%
   * - TopMetal2
     - 13.15%
     - 30.61%

Windows under 25% after fill: 9 on Metal1, 20 on Metal2 (worst 16.58%), 18 on
Metal3 (19.48%), 2 on Metal4 (24.90% and 24.97%) and 9 on Metal5 (19.16%).
The kit's main rules passed on the filled GDS, every fill rule included, and
a sign-off ``drc`` run with density on failed only the density rules.

Cause
-----

The SRAMs and the power grid are not the cause: inside the SRAM outlines the
metal reaches 34 to 47% after fill. The shortfall lies over the routed logic
of the channels, at 13 to 22%. In the worst windows, room at least 1 um wide
beyond the fill's 0.42 um keep-out covers 44 to 56% of the window, but it
comes in strips between routed wires. The kit's patterns (1 um squares on a
2.5 to 3 um pitch and 3.5 to 4 um squares, on a fixed grid) put 1.8 to 4.9%
of fill into it. The macros take their spacing from a dialog, and in batch
mode they keep their defaults.

Activ and Metal1 had a cause in the layout. The rows of both levels were
filled with ``sg13g2_fill`` cells, whose layout is 36.7% Activ and 23.3%
Metal1, against 50.1% and 57.1% for ``sg13g2_decap_8``. The ECO stage of both
levels now fills the rows with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` after
its route (plain ``sg13g2_fill_2`` and ``fill_1`` only in the narrow gaps).
On the channel that swap, checked on the routed layout with the kit's Activ,
GatPoly, Cont, NWell and Metal1 rules, gave no marker, and the channel's
density went from 34.43% to 37.20% Activ and from 28.90% to 37.45% Metal1
without fill. The channel with decaps then passed its sign-off.

Placing the decaps before detailed routing instead made the top's route take
36 minutes against 6, so the route stage keeps plain fill and the ECO stage,
which removes all fill before its edits anyway, places the decaps.

The global Metal2 to Metal5 rules and their windows cannot be met with the
kit's fill as it runs in batch. They stood in ``signoff/pending`` with their
figures at 2d2e3ae; the list is empty again from a1e0944.

Denser fill from the same macro
-------------------------------

The Metal macro asks for its five spacings in a dialog when KLayout runs with
a main window, and keeps its defaults (1.5 um on Metal1 and Metal2, 2.0 um on
Metal3 to Metal5) in batch mode. It was run once, outside the flow, on the first 1.1
build's unfilled top GDS (``build/jpe_top/final.gds`` of the clean build) with
``klayout -z`` under ``QT_QPA_PLATFORM=offscreen``, a ``QTimer`` answering the
dialog with the kit's minimum of 0.42 um on every layer, and the same
temporary seal ring as ``flow/scripts/fill.py``. It took 904 s and 2.9 GB. The
kit's density rules on the result (Metal fill only, no front-end or top metal
fill):

.. list-table::
   :header-rows: 1

   * - layer
     - first 1.1 build, default spacing
     - 0.42 um spacing
   * - Metal1
     - 40.94%
     - 42.52%
   * - Metal2
     - 24.10%
     - 37.59%
   * - Metal3
     - 24.06%
     - 36.96%
   * - Metal4
     - 29.30%
     - 55.16%
   * - Metal5
     - 26.89%
     - 46.74%

No Metal window fell under 25% or over the maximum. Only TM1.c and TM2.c
failed, because this run left out the top metal fill.

In the flow
-----------

``flow/scripts/fill.py`` now runs under ``klayout -z`` and answers the Metal
macro's dialog with 0.42 um on every layer, and fails unless it answered it
exactly once (6ec5d7b). Run without a main window it stops, as it must::

  [ERROR] no main window: run klayout with -z, so that the metal fill spacing can be set

``make jpe_top-fill`` on the clean build of 2d2e3ae then took 2,184 s and
22.5 GB, and the top's sign-off on that GDS (``signoff run
signoff/jpe_top.toml``, out ``build/signoff_dense/jpe_top``, with
``signoff/pending`` empty) gave SIGNOFF PASS (31 checks). Its density log:

.. list-table::
   :header-rows: 1

   * - layer
     - global density
   * - Activ
     - 39.11%
   * - GatPoly
     - 27.61%
   * - Metal1
     - 42.52%
   * - Metal2
     - 37.59%
   * - Metal3
     - 36.96%
   * - Metal4
     - 55.16%
   * - Metal5
     - 46.74%
   * - TopMetal1
     - 32.15%
   * - TopMetal2
     - 30.61%

This was a rebuild of the fill stage alone on the layout of the first 1.1
build (2d2e3ae), not a clean run. The clean runs of a1e0944 and of 084765c
(release 1.1) carry the new fill, and their top sign-off passed every density
rule (runs record "Release 1.1 clean run").
