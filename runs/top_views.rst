Top views and their check
=========================

The top's own hand-off views were built from the routed top
(``build/jpe_top/final.odb`` with ``jpe_top_<corner>.spef``), with the channels
timed by ``jpe_channel_<corner>.lib``. Each corner ran in an openroad session
of its own with ``flow/jpe_top/abstract.tcl``, and the LEF came from the slow
session. The sessions took 12.2 s (slow), 7.9 s (typical) and 8.4 s (fast).

.. list-table::
   :header-rows: 1

   * - view
     - size
   * - ``jpe_top.lef``
     - 105,319 bytes, 333 pins, obstructions on Metal1 to TopMetal2
   * - ``jpe_top_slow.lib``
     - 288,299 bytes
   * - ``jpe_top_typ.lib``
     - 288,294 bytes
   * - ``jpe_top_fast.lib``
     - 288,291 bytes

``scripts/check_views.tcl`` then held each view to the top itself. The
Liberty is read back and every setup and hold value and every clock-to-output
arc is compared with the layout's own timing in the session that wrote it,
with each output loaded at the table point nearest the SDC load of 20 fF
(23.4 fF for the edge outputs). The limit is 10 ps plus 2% of the arc. The
LEF is compared with the database's pins, with the pin shapes under the GDS
labels and with the drawn extent of each routing layer. The GDS has its pins
on datatype 2 and their labels on datatype 25 of each metal, as the kit's
layer map gives them.

Results
-------

.. list-table::
   :header-rows: 1

   * - corner
     - items
     - setup and hold, worst difference
     - ``edge_out`` clock-to-output
     - other outputs
     - failed
   * - slow
     - 900
     - 0.01 ps
     - 1.1 to 53.6 ps early
     - 6.1 to 401.4 ps early
     - 38 arcs on 20 ports
   * - typical
     - 900
     - 0.01 ps
     - 0.7 to 31.0 ps early
     - 3.5 to 230.7 ps early
     - 35 arcs on 18 ports
   * - fast
     - 900
     - 0.01 ps
     - 0.5 to 17.7 ps early
     - 2.2 to 130.7 ps early
     - 28 arcs on 15 ports
   * - layout
     - 671
     -
     -
     -
     - none

The layout session reports::

    LEF pins against the database: 333 pins
    LEF signal pins against the GDS: 331 pins; supply shapes: 1269 in the LEF, 1269 in the GDS
    Metal1         obstruction 100.0% of the outline, 100.0% of the drawn extent  PASS

and the same line for Metal2 to TopMetal2.

A view written after a report
-----------------------------

The first slow view was written after a ``report_checks`` in the same
session. Its clock-to-output arcs came out late, and the check failed 151 of
422 output arcs, 120 of them on ``edge_out``::

    edge_out[0]    slow  clk_core rise to rise @0.02340   3.45971   3.37963  +0.08008  0.07759  FAIL

With the model written before any report, the same arc reads 3.36769 ns
(-11.9 ps) and no edge output fails.

.. list-table::
   :header-rows: 1

   * - slow view
     - ``edge_out`` arcs failed
     - ``edge_out`` difference
   * - written after ``report_checks``
     - 120 of 352
     - +33 to +91 ps
   * - written first
     - 0 of 352
     - -1 to -54 ps

Outputs driven from far away
----------------------------

The remaining failures are outputs whose port buffer stands far from its pin.
``write_timing_model`` builds an output table from the buffer's own delay at
the table load and drops the buffer's delay into its wire to the pin, so such
an arc comes out early. The worst is ``scan_out[8]``, whose ``sg13g2_buf_1``
sits 622 um (Manhattan) from its pin and sees 115 fF with the 23.4 fF load::

    scan_out[8]    slow  clk_core rise to rise @0.02340   4.72400   5.12541  -0.40141  0.11251  FAIL

The failing ports are ``scan_out`` bits 2, 3, 6, 8 to 14, 16 and 18 to 21,
``ring_out`` bits 3 and 7 to 9 and ``mbist_fail``, with their buffers 71 to
684 um from the pins. The edge outputs keep theirs within 104 um. The views
were optimistic on these ports by the amounts above.

The channel's own views show the same effect when checked with the same
script: 31 ports fail at the slow corner (``ld_rdata``, ``ring_out`` and
``scan_out`` bits), up to 448 ps early on ``ld_rdata[21]``, and 26 and 23 at
the typical and fast corners. The top's sign-off times the channels by these
views. The channel LEF passes against its database and GDS.

Fix
---

Detailed placement now moves every output port's buffer back beside its pin
after ``improve_placement``, at both levels (``flow/scripts/detail_place.tcl``),
and the long wire is driven from inside. On the channel the buffers stood a
mean 88.4 um and at most 397.9 um from their pins, and 12.3 um and 38.6 um
after. On the rebuilt layout (the clean build of 3943318) the check passes at
every corner::

  jpe_top views, layout: 671 items, 0 failed
  jpe_top views, slow: 900 items, 0 failed
  jpe_top views, typ: 900 items, 0 failed
  jpe_top views, fast: 900 items, 0 failed

.. list-table:: View minus the top's own timing, rebuilt layout
   :header-rows: 1

   * - corner
     - setup and hold
     - ``edge_out`` clock-to-output
     - other outputs
   * - slow
     - 0.00 ps
     - -1.6 to -0.6 ps
     - -5.6 to -1.8 ps
   * - typical
     - 0.00 ps
     - -1.1 to -0.4 ps
     - -3.4 to -1.0 ps
   * - fast
     - 0.00 ps
     - -0.8 to -0.4 ps
     - -2.1 to -0.7 ps

Bad case
--------

``tests/cases/jpe_top_view_faults.tcl`` scales the clock-to-output of
``edge_out[100]`` by 1.3 and moves the LEF pin of ``pat_in[40]`` up by
10 nm. ``make check-views-bad`` passed, so the check failed as it must::

    pat_in[40]     -     Metal3 pin shape   ...  FAIL LEF, not in the database: Metal3 0.000 1159.530 0.800 1159.730
    edge_out[100]  slow  clk_core rise to rise @0.02340   4.39132   3.38835  +1.00297  0.07777  FAIL

Notes and open points
---------------------

* A ``set_load`` made after timing on the extracted wires did not reach the
  reduced wire models. On ``scan_out[8]`` a change to 300 fF gave 5.918 ns in
  the same session and 6.353 ns in a fresh one. The check sets its loads
  before the first timing, and both orders agreed in fresh sessions.
* The views hold only the latest clock-to-output of each output, so hold at
  the chip's level is judged against that arc. This was not checked.
* Supply pins are written as plain inputs, without ``pg_pin`` groups, in both
  levels' views.
* Not compared: the clock-tree path arcs, the output transition tables, pin
  capacitances and the tables away from the point nearest 20 fF.
* The first figures above come from views written by running the scripts
  with the rule's environment on the build of 02864dd; the rebuilt layout's
  views come from ``make jpe_top-abstract`` in ``make signoff``.
* The channel's own views were checked once with the same script on the
  build of 02864dd, not on the rebuilt layout.
