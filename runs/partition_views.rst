Partition views against the partition
=====================================

The view check (``scripts/check_views.tcl``), run by hand on the channel of
release 1.0 (the clean build of 3a3e0d7), failed 48 of 694 items at the slow
corner, all of them clock-to-output arcs of ``ld_rdata``, ``ring_out``,
``scan_out`` and ``playing``, up to 0.120 ns early::

  ld_rdata[13]   slow  clk_core rise to rise @0.00100   3.69012   3.80964  -0.11952  FAIL
  ring_out[2]    slow  ring_clk rise to rise @0.00100   0.94975   1.00183  -0.05208  FAIL
  scan_out[4]    slow  ring_clk rise to rise @0.00100   0.92776   0.99836  -0.07060  FAIL
  playing        slow  clk_core rise to rise @0.00100   3.18231   3.26348  -0.08117  FAIL

Cause
-----

One arc of each port group was put beside the channel's own path, in the
session that writes the views (no derates, the view's load of 1 fF on the
port). The clock insertion, the launching flop and its wire to the output
buffer are the same in both. Only the output buffer's stage differs.

.. list-table:: Output stage, slow corner, release 1.0 layout
   :header-rows: 1

   * - port
     - buffer, distance to pin
     - arrival at the buffer input
     - own buffer and wire, at its load
     - view, buffer and wire
     - view minus own
   * - ``ld_rdata[13]``
     - ``sg13g2_buf_1``, 99.2 um
     - 3.3677 ns
     - 0.4419 ns at 22.7 fF
     - 0.3224 ns
     - -0.1195 ns
   * - ``ring_out[2]``
     - ``sg13g2_buf_1``, 48.2 um
     - 0.7971 ns
     - 0.2048 ns at 12.2 fF
     - 0.1527 ns
     - -0.0521 ns
   * - ``scan_out[4]``
     - ``sg13g2_buf_1``, 62.6 um
     - 0.7821 ns
     - 0.2162 ns at 16.3 fF
     - 0.1457 ns
     - -0.0706 ns
   * - ``playing``
     - ``sg13g2_buf_1``, 64.2 um
     - 2.9081 ns
     - 0.3554 ns at 16.7 fF
     - 0.2742 ns
     - -0.0812 ns

``write_timing_model`` times the path to the port with no outside load,
then builds each output table from the port driver's own table: the delay at
the axis load less the delay at the driver's inside load (the wire from the
buffer to the pin, 21.7 fF for ``ld_rdata[13]``). The table's axis is the
whole net capacitance, and the inside load is written as the output pin's
``capacitance``. OpenSTA adds that pin capacitance to the outside load, so the
top's sign-off read ``u_ch0/ld_rdata[13]`` at 76.8 fF (55 fF of its own wire
and pins plus 21.7 fF) and got the channel's own arrival at that load. A
reader that takes the axis as the outside load alone, as the view check did,
gets the arc early by the driver's delay into its own wire: 4.6 ps/fF for a
``sg13g2_buf_1`` at the slow corner, about 1.1 ps for every micrometre
between buffer and pin. The detailed placement of release 1.0 did put every
output buffer at its pin, but legalization and the later stages moved them
back into the crowded pin region at the west edge, 40 to 100 um away
(about 30 um after placement, 40 to 100 um once the tree's legalization had
run).

Fix
---

Detailed placement (``flow/scripts/detail_place.tcl``) now makes every
output port buffer a ``sg13g2_buf_4`` (1.27 ps/fF, a quarter of the
``buf_1`` slope), places it on the free sites nearest its pin with one site
of padding, and locks it, so that every later legalization moves the other
cells. A first try also set the buffers dont_touch. ``repair_design`` at the
top then stopped with RSZ-3006, unable to buffer an output buffer's input,
so they are locked only.

After
-----

The layout was rebuilt from placement at both levels with the change (build
of 5b0c66b, ``THREADS=8``). The output buffers stand at most 15.4 um from
their pins in the channel and 9.6 um in the top, as ``9_place`` reports::

  Output buffers locked at their pins: 97, sg13g2_buf_4, at most 15.4 um away
  Output buffers locked at their pins: 211, sg13g2_buf_4, at most 9.6 um away

The view check now runs at both levels in ``make checks`` and compares both
the late and the early view. Figures are view minus the level's own timing,
the worst of each kind.

.. list-table:: Clock-to-output arcs, view minus layout
   :header-rows: 1

   * - level and corner
     - release 1.0, late arcs
     - after, late arcs
     - after, early arcs
     - setup and hold, both views
   * - channel, slow
     - -119.5 ps (156 over 10 ps)
     - -5.4 to -0.2 ps
     - -5.4 to -0.2 ps
     - 0.01 ps
   * - channel, typical
     - -67.7 ps (107 over 10 ps)
     - -2.9 to -0.1 ps
     - -2.9 to -0.1 ps
     - 0.01 ps
   * - channel, fast
     - -37.4 ps (83 over 10 ps)
     - -1.7 to -0.1 ps
     - -1.7 to -0.1 ps
     - 0.01 ps
   * - top, slow
     - -5.6 ps
     - -1.9 to -0.2 ps
     - -1.9 to -0.2 ps
     - 0.01 ps
   * - top, typical
     - -3.4 ps
     - -1.1 to -0.2 ps
     - -1.1 to -0.2 ps
     - 0.01 ps
   * - top, fast
     - -2.1 ps
     - -0.7 to -0.1 ps
     - -0.6 to -0.1 ps
     - 0.01 ps

No arc reads late, so none needs a written reason. The release 1.0 channel
figures come from the check as it was then (late arcs only), run again on
that build's views at each corner and counted against the present limit of
10 ps. The release 1.0 top figures are those of runs record "Top views and
their check".

The top's sign-off on the corrected views (``signoff run
signoff/jpe_top.toml`` on the same build) gave setup +0.215 ns and hold
+0.044 ns, and flat timing (``make check-flat-timing``) setup +0.215 ns at the
slow corner and hold +0.042 ns at the fast one. The worst setup path is the
same in both and lies wholly in the top, the register bus decode from
``u_ring_master.u_node.bus_addr[0]`` to ``u_loader.bus_rdata[1]`` (+0.341 ns
on the release 1.0 layout, whose top was placed differently).

Bad cases
---------

``make check-views-bad`` passed: each changed view failed where it was
changed::

  edge_out[101]  slow  late clk_core rise to rise @0.00100    3.05434   3.39402  -0.33968  FAIL
  edge_out[100]  slow  late clk_core rise to rise @0.00100    4.40040   3.38529  +1.01511  LATE
  pat_in[0]      -     antenna gate area                            -         -         -  FAIL not in the LEF
  ld_rdata[0]    fast  early clk_core rise to rise @0.00100   1.55854   1.52867  +0.02987  FAIL
  playing        fast  early related_ground_pin                     -         -         -  FAIL not the layout's ground pin

and the moved pin ``pat_in[40]`` failed as before.

Not checked
-----------

* The output transition tables, the input pin capacitances and the tables
  away from the point nearest the SDC load are not compared.
* The early view moves each late table by the spread between the latest and
  earliest arrival at the port, read without derates. Every output of both
  levels is driven from one register, so that spread is under 0.1 ps.
