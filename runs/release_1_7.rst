Release 1.7
===========

Release 1.7 lays release 1.6's RTL (base 3) out again, with the function
and ``ID`` unchanged (version 0x03, metal revision 0). Release 1.6's one
release build had missed three of the project's own checks and given up
margin that release 1.5 had (runs record "Release 1.6"):

* cells as placed 92,177, 47 over the bar of 11% over the estimate (92,130);
* seven repeaters in series on 16 of the top's 100 worst setup paths
  (limit 4), a chain of ``buf_8`` on the net from the ring stop's
  ``bus_addr[5]`` to the MBIST controller's read decode;
* the channel's spare reach, 156.2 um (limit 150 um);
* setup +0.404 ns in the channel (project target +0.50) and +0.103 ns at the
  top and flat (target +0.25); hold +0.043 ns in the channel and +0.015 ns
  at the top and flat (target +0.050).

Causes
------

Each was read on release 1.6's release build.

* **Cells.** The channel's 1,584 fanout-tree buffers sat on 379 nets. The
  tree put every load behind a buffer, so a net of 9 to 15 loads took two
  buffers where its own driver, with one buffer, stays within the fanout
  limit of eight. Opening the smallest groups onto the driver while it
  stays within the limit would have saved 347 buffers a channel and 48 at
  the top (counted on the 9_place logs' tree list).
* **Spare reach.** The cover takes the bins that hold cells after global
  placement. The port buffers come later and go beside their pins, and in
  the channel's corners five port and hold buffers came to 151 to 156 um
  from the nearest cluster: their bins were never points of the cover.
* **Top series.** The top's route-stage design repair splits a net wherever
  a segment passes 800 um or the capacitance with its 50% margin, and it
  works on the pieces that placement repair had left. The net from the ring
  stop to the MBIST decode, some 3.7 mm round the west strip, so came out as
  seven ``buf_8`` 230 to 800 um apart.
* **Setup.** The channel's worst path ended in a ``nand3_1`` driving 144 fF
  over 514 um (slew 1.95 ns), the top's in an ``a21oi_1`` driving 128 fF
  (1.65 ns). The ECO repaired setup only to +0.05 ns (channel) and +0.1 ns
  (top). Its ``repair_timing`` also estimates each net that it looks at
  from the placement again, and that estimate reads such a net far lighter
  than extraction: a trial ECO with a margin of 0.55 ns on release 1.6's
  routed channel found one endpoint under the margin and left the
  ``nand3_1``.
* **Hold.** The ECO repaired hold to +0.03 ns, and the top's worst hold
  path came out at +0.015 ns on the extracted wires of the final route.

Changes
-------

All in the flow scripts; the RTL, constraints and floorplan are those of
release 1.6.

* ``flow/scripts/fanout_trees.tcl``: the net's driver takes the tree's
  smallest groups directly while its pins stay at most eight.
* ``flow/scripts/spares.tcl``: the bin at each of the level's pins is
  covered too, and the lattice start is tried at offsets in eighths of its
  pitch. On release 1.6's globally placed channel the pins' bins with the
  quarter offsets needed 37 clusters; with the eighths the cover needs 32.
  ``scripts/check_targets.tcl`` holds the channel to 32 (plan, section
  Spare cells and metal changes).
* ``flow/scripts/long_chains.tcl``, in the top's route stage after its
  design repair: a chain of four or more buffers, each driving only the
  next, is laid again as the fewest ``buf_8`` that keep every segment
  within 900 um (about 0.19 pF at release 1.6's 0.21 pF per mm of extracted
  wire, against the 0.3 pF limit), spaced evenly along the chain's own path.
* ``flow/scripts/setup_extracted.tcl``, in both ECO passes of both levels:
  each path under the margin is read on the extracted wires, and its output
  with the largest slew over 0.45 ns on more than 30 fF is mended, a buffer
  or inverter by one size up, any other gate by a buffer beside it that
  drives its net.
* ``flow/scripts/series_limit.tcl``, in both ECO passes: on the 150 worst
  setup paths a run of more than four repeaters loses the buffer nearest
  the buffer that drives it, if within 50 um, and that driver takes the
  larger size one step up.
* ECO margins: setup 0.55 ns in the channel and 0.30 ns at the top, hold
  0.07 ns at both levels (and in the top's own hold pass on extracted
  wires).

Trials
------

Scratch worktrees, ``THREADS`` 6 or 7, each with a copy of release 1.6's
release build.

* ECO margins alone on release 1.6's routed channel (setup 0.55, hold 0.07):
  the flow's final report read setup +0.678 ns and hold +0.074 ns, 21,658
  cells. On the routed top (setup 0.30, hold 0.07): sign-off's timing group
  gave setup +0.312 ns and hold +0.055 ns, 5,633 cells.
* ``setup_extracted.tcl`` run on release 1.6's final databases in a scratch
  session: the channel's ``nand3_1`` got a ``buf_4`` (+0.404 to +0.639 ns),
  and four ``a21oi_1`` of the loader's read decode got one each at the top
  (+0.103 to +0.321 ns).
* ``long_chains.tcl`` run on release 1.6's routed top in a scratch session:
  19 of 34 chains laid again, the seven to the MBIST decode as four. Its
  first version passed instance objects to ``remove_buffers``, which takes
  names and, finding none, took all 1,781 buffers of the scratch copy. The
  script now passes names and stops unless every name is found, and
  ``series_limit.tcl`` does the same.
* Channel from placement with the fanout trees, the spares and the ECO
  changes: 21,277 cells, sign-off timing setup +0.706 ns and hold
  +0.069 ns, repeater series 2, the farthest cell 142.1 um from its cluster.
* Top from placement on release 1.6's channel views, before
  ``series_limit.tcl`` existed: sign-off timing setup +0.376 ns and hold
  +0.057 ns, 5,644 cells, and ``make check-repeaters`` failed on one path
  of five, the MBIST controller's mode net through two tree buffers, a
  ``max_length`` buffer 3.8 um from the first, a ``load_slew`` and a wire
  buffer. Its first version took 150 paths from each path group, which
  brought in recovery and scan paths with series up to 16 and took a buffer
  530 um from its driver; it now pools the groups, keeps the 150 worst and
  takes only a buffer within 50 um. On that routed top it took the
  ``max_length`` buffer and left a longest series of 4.

Release build
-------------

One clone at 5986e11 ran ``make signoff THREADS=8`` from an empty build
folder in 6,730 s. The channel's routed layout is byte-identical to the
trial's (``final.def``).

* The channel's ``signoff run --record`` gave **SIGNOFF PASS**, 29 checks
  with the lock compared, and its release run, started once the record run
  had ended, **SIGNOFF PASS**, 30 checks.
* The top's record run gave **SIGNOFF PASS**, 30 checks, and its release
  run **SIGNOFF PASS**, 31 checks.
* ``make signoff`` ended without error: every one of the project's own
  checks passed::

    PASS  cells as placed 90531 without fill and tap cells (312461 with them), about 83000 (within 11%)
    PASS  cells as placed 90531 against the planned 92000 (within 2%): channel 21277, top 5423
    PASS  channel worst distance to a spare cluster centre 142.1 um, from u_bank0.u_macro_172 to spare_19, at most 150 um (0 cells beyond)
    PASS  jpe_channel repeater series on the 100 worst setup paths: longest 2, at most 4, longer on 0 paths
    PASS  jpe_top repeater series on the 100 worst setup paths: longest 3, at most 4, longer on 0 paths

  Scan shift through all 23 chains, the four-state reset run on RTL,
  synthesis and layout, the views at every corner (0 failed) and flat
  timing in every mode passed too. The stricter antenna reading found 4
  gates over 200 and none over 220 (worst 218.9, in the channel: 75.5 um of
  Metal2 and 135.5 um of Metal3 on one gate). The hand-off was written.
* In the layout steps: the channel's fanout trees have 1,240 buffers on
  379 nets (release 1.6: 1,584) and the top's 426 on 57 (474); the channel
  has 32 spare clusters, every bin within 132.2 um of a centre; the top's
  route stage laid 20 of 37 chains again; ``setup_extracted.tcl`` found
  nothing to mend under its margin at either level, and ``series_limit.tcl``
  nothing to take (longest run 3 in the channel's ECO, 4 at the top's).
* The flow's own final report of the top reads the layout constraints,
  which hold neither ``test_mode`` nor ``scan_en``, and shows setup at
  -0.130 ns (TNS -13.8 ns) on paths from ``rst_core_n`` through the reset
  synchronizers' test-mode bypass into the registers' reset pins, under
  the bound of one core period on the raw resets. Release 1.6's build read
  +0.22 ns on the same kind of path. The flow's ECO holds ``test_mode``
  and ``scan_en`` low and does not repair it. No sign-off mode times the
  path at 8.695 ns: func and mbist hold ``test_mode`` low, and shift, where
  the bypass is used, runs the core clock at 40 ns (shift setup +8.617 ns).

.. list-table:: Release build against release 1.6 (sign-off, func mode)
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.6
   * - channel setup, slow
     - +0.706 ns, ``u_reorder.consume_group[5][1]`` into
       ``u_reorder.entry[11][14]``
     - +0.404 ns
   * - channel hold, fast
     - +0.069 ns, ``pattern_input[0]`` into ``u_regs.base_b_written[5]``
     - +0.043 ns
   * - top setup, slow
     - +0.415 ns, ``u_ring_master.u_node.bus_addr[7]`` into
       ``u_sequencer.bus_rdata[1]``
     - +0.103 ns
   * - top hold, fast
     - +0.076 ns, ``bus_wdata[26]`` into ``u_sequencer.decide_count[26]``
     - +0.015 ns
   * - flat, func and mbist
     - setup +0.415 / +3.088 ns, hold +0.210 / +0.069 ns
     - +0.103 / +3.119, +0.201 / +0.015 ns
   * - flat, shift
     - +8.617 / +15.349 ns
     - +8.136 / +15.093 ns
   * - power, channel (clock) and top (own tree)
     - 21.64 mW (8.50 mW), 97.96 mW (6.94 mW)
     - 21.87 mW (8.67 mW), 98.80 mW (6.80 mW)
   * - cells
     - 90,531 (4 x 21,277 + 5,423)
     - 92,177 (4 x 21,644 + 5,601)
   * - repeaters in series, channel and top
     - 2, 3
     - 3, 7
   * - channel spare reach, clusters
     - 142.1 um, 32
     - 156.2 um, 35
   * - IR drop, channel and top
     - 0.121%, 0.171%
     - 0.115%, 0.137%
   * - top Metal2 density
     - 35.90%
     - 35.70%
   * - stricter antenna reading, worst
     - 218.9
     - 206.9

The top's worst setup path still passes a ``nor4_2``, an ``inv_1`` and an
``a22oi_1`` that each drive over 100 fF with slews of 0.8 to 1.35 ns, at
+0.415 ns: above the ECO's margin of +0.30 ns, so it was left.

Bench, coverage and mutants
---------------------------

The RTL and the bench are those of release 1.6, and they pass at both
levels on RTL and in ``gatesim`` on the new netlists. Coverage is 100% of
lines and branches in the channel and 99.79% and 99.76% at the top. The
drawn mutants give 28 of 30 and 19 of 20 in control at each level, with
the survivors of release 1.6 (runs record "Release 1.6").

Metal change rehearsal
----------------------

``make rehearsal`` ran on the release build after ``make signoff``
(1,056 s in all): the change stage took 242 s, changed 3 nets (the
revision bit 0 net, the spare gate into the spare flop of ``spare_10``, and
its tie net) and rerouted no other (Metal2 +11.82 / -12.30 um, Metal3
+57.96 / -30.18 um). The sign-off subset passed 20 of 20 checks, ``frozen``
with 0 changes in ports, placement, clock tree, base layers, pins, pin order
and outline, and flat timing with the changed channel under the base's top
passed in every mode (``runs/rehearsal/``).
