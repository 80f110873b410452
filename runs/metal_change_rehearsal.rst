Metal change rehearsal
======================

Not released. A rehearsal of a metal-only change on the channel, run on
the routed channel of the clean build of e2d1c6c (runs record "Release 1.3
clean run"), in that build's checkout, then at fe1ea73 (the change stage,
its configuration and the rehearsal's files as at the head of this record;
the commits after e2d1c6c change no file of the base's flow).
Commands, ``THREADS=4``:

::

   make rehearsal-rtl
   make metal-eco ECO=rehearsal ECO_LEVEL=jpe_channel
   signoff run signoff/jpe_channel_rehearsal.toml --only frozen,layout,decks,timing,equiv,rtl --out build/eco/rehearsal/signoff
   make check-flat-timing CHECKS=build/eco/rehearsal/checks FLAT_DIR_jpe_channel=build/eco/rehearsal/jpe_channel FLAT_NETLIST_jpe_channel=build/eco/rehearsal/jpe_channel/jpe_channel.v

These are the steps of ``make rehearsal``; they were run one by one, with
``-o`` on the base's ``final.odb`` and ``final.def`` so that make would not
touch the base while the same build's top was still running.

The change
----------

``tests/eco/rehearsal/change.tcl``: metal revision 1 (bit 0 of the revision
field moves from ``rev0_lo`` to ``rev0_hi`` of the ring stop's
``u_metal_rev``), and the ``nand2`` of cluster ``spare_10`` drives that
cluster's first flop's ``D`` in place of the tie. The scratch RTL variant
(``tests/eco/rehearsal/rtl.patch``) makes the same revision change in
``jpe_metal_rev``; the spare gate and flop have no RTL counterpart. The
bench was not run: the locked bench expects revision 0.

Changed nets (``runs/rehearsal/changed_nets.txt``, from the stage):

::

   net u_ring_node.id_value\[4\]
     before: _30063_/B, u_ring_node.u_metal_rev.rev0_lo/L_LO
     after:  _30063_/B, u_ring_node.u_metal_rev.rev0_hi/L_HI
   net rehearsal_spare_10_d
     before:
     after:  spare_10_ff0/D, spare_10_nand0/Y
   net spare_10_low0
     (spare_10_ff0/D leaves the tie's net; its other eight pins stay)

Wire added and removed (``runs/rehearsal/wire_change.txt``, from
``scripts/wire_change.py`` on the base's and the changed DEF):

.. list-table::
   :header-rows: 1

   * - layer
     - added
     - removed
   * - Metal2
     - 2.94 um
     - 6.12 um
   * - Metal3
     - 32.10 um
     - 3.84 um
   * - Via1
     - 3
     - 2
   * - Via2
     - 6
     - 1

Three nets' wiring differs from the base, the three that the script
changed; no other net was rerouted. No antenna violation on the changed
nets or anywhere in the level (the stage's ``check_antennas``).

Run time: the change stage 237 s (its detailed route most of it), the
final database and extraction 20 s, the GDS 4 s, the views of three
corners and the wire accounting included, 301 s for ``make metal-eco``;
the sign-off subset 637 s (its DRC 634 s); flat timing about 3 minutes.

Sign-off
--------

``SIGNOFF PARTIAL jpe_channel_rehearsal (not signed off): 20 passed``, the
checks not asked for left out (``runs/rehearsal/signoff.txt`` holds the same
lines from the repeat on the release build, below). Each check
run passed: frozen (ports, placement, clock tree, base layers, pins, pin
order and outline, each "0 changes"), equiv and rtl against the scratch
RTL and its synthesis, placement, macros, grid, routing, antenna, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained and exceptions.

``[frozen]`` figures: cells_added 1, cells_removed 1, cells_resized 0,
cells_moved 0, nets_rerouted 3. The placement and base layer items find no
change, so no cell was added or removed in the layout. The added and
removed cell are read here as the netlist's view of the revision pair, whose tie-high
gains its first connection and whose tie-low loses its only one; the
command does not name them, and this reading was not checked further.

Timing of the changed channel (sign-off ``slack``): setup +0.069 ns
(slow), hold +0.224 ns (slow) and +0.062 ns (fast), as on the base. Flat
timing with the changed channel under the base's top: setup +0.069 ns (func and mbist,
slow), +2.657 ns (fast), +6.706 ns (shift, slow); hold +0.132 ns (slow) and
+0.015 ns (fast), every mode passes.

On the later clean builds
-------------------------

The rehearsal was run again, each time in one command in the build's own
checkout after the channel's layout and while the top's fill ran::

   make rehearsal THREADS=4

on the clean build of bae8b33 (runs table row K12) and on the release
build of aa86060 (runs record "Release 1.3"). The channel of both is the
channel above: their ``final.def`` files are the same file byte for byte as
that of e2d1c6c's build (``cmp``), and their sign-off figures are the same.
Both repeat the results above: the same three nets changed, no other net
rerouted, the same wire per layer and via counts; 20 of 20 sign-off checks
pass, ``frozen`` finds 0 changes in each kept item, and its figures are
cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0,
nets_rerouted 3; setup +0.069 ns, hold +0.062 ns. Flat timing, with the
changed channel under each build's own top, passes in every mode:

.. list-table::
   :header-rows: 1

   * - flat timing
     - build of bae8b33
     - release build (aa86060)
   * - setup, func and mbist, slow / fast
     - +0.069 / +2.649 ns
     - +0.069 / +2.559 ns
   * - setup, shift, slow / fast
     - +7.384 / +15.062 ns
     - +7.467 / +15.059 ns
   * - hold, every mode, slow / fast
     - +0.224 / +0.036 ns
     - +0.223 / +0.050 ns
   * - ``make rehearsal`` (change stage, ``make metal-eco``, sign-off DRC)
     - 1,054 s (220, 292, 603 s)
     - 1,299 s (299, 390, 727 s), beside the top's fill and the channel's release run

``runs/rehearsal/*.txt`` are the excerpts of the run on the release build.

First rehearsals
----------------

On the trial base (runs record "Release 1.3 spare cells"), the first run of
the stage stopped on ODB-0370: a ``dont_touch`` cell takes no new
connection, so the stage now lifts the flag for each edit and sets it
again. The second left the new net ``rehearsal_spare_10_d`` without wires,
since incremental global routing had started after the script created it;
it now starts before the script, and the stage fails on a changed net
without wires. The first sign-off of the trial rehearsal failed
``frozen`` on Metal1 to Metal3 and Via1 to Via2, because the configuration
named those layers, and ``[frozen]`` holds the named layers unchanged; the
configuration now names none. It also failed ``clocks`` on the base
itself, which the flow then fixed (runs record "Release 1.3 spare cells").
