Release 1.3: the channel's buffer chain
=======================================

The channel's worst setup path in release 1.3 runs from
``u_reorder.carry_b_queue[1]`` into ``u_reorder.entry[8][4]`` at +0.069 ns
(slow corner, func and mbist), against +1.053 ns in release 1.2. Sign-off of
the release 1.3 build reports it as::

  0.068648 ns (at least 0), u_reorder.carry_b_queue[1]$_DFF_PN0_/Q to u_reorder.entry[8][4]$_DFFE_PP_/D

Builds compared (read only, no build was made for this record):

* release 1.3, the release build of aa86060 (runs record "Release 1.3");
* release 1.2, a build of 47c326d, whose RTL and flow are those of d7a598e.
  Every stage stamp of its channel, from ``1_synth`` to ``final``, equals
  the digest that ``scripts/stamp.sh`` gives for that commit's files, and
  its flow report matches the release 1.2 record (20,961 cells, setup
  +1.053 ns, hold +0.188 and +0.042 ns).

Figures marked "timed" come from OpenROAD sessions on these databases, with
the slow Liberty, ``constraints/jpe_channel/flow.sdc`` and the stage's own
parasitics (placement estimate, or the build's SPEF). The other figures are
quoted from each build's stage logs and reports.

Net and loads
-------------

Once the floorplan stage has removed the synthesis buffers, ``carry_b_queue[1]/Q``
drives 98 loads in both releases (``6_pdn.odb``, timed). This is the net of
about 90 loads. The chain is not on this net. It is on the net of one of its
loads, the ``sg13g2_nand2_1`` that gates it with ``play_delay[2]``
(``_17783_`` in release 1.2, ``_17874_`` in release 1.3). That net drives
375 loads in release 1.2 and 382 in release 1.3. Its fanout cone ends on the
same 258 register pins in both. These are 224 ``u_reorder.entry[*][*]``,
14 ``u_reorder.occupied[*]``, 10 ``u_prefetch.word[*]``,
4 ``u_prefetch.reserved[*]``, 3 ``u_prefetch.tag_count``, the queue clock
gate and the two bank enables.

The loads spread equally in both releases. What differs is the tree built
on them:

.. list-table:: nand2 net (timed on each build's databases)
   :header-rows: 1

   * - figure
     - release 1.2 (47c326d)
     - release 1.3 (aa86060)
   * - loads, and register pins in the cone
     - 375, 258
     - 382, 258
   * - load box after global placement
     - 659.8 x 192.8 um, HPWL 852.6 um
     - 656.6 x 201.4 um, HPWL 858.0 um
   * - load box, final
     - 664.6 x 196.6 um, HPWL 861.1 um
     - 665.0 x 204.1 um, HPWL 869.2 um
   * - nand2 x position, after global placement and final
     - 689.6 um, 625.9 um
     - 920.3 um, 893.3 um
   * - loads west and east of the nand2, final
     - 90 and 285
     - 257 and 125
   * - nand2 to load (Manhattan), mean and most, final
     - 258.0 um, 590.3 um
     - 240.6 um, 449.8 um
   * - tree buffers after global placement
     - 60 ``buf_1``
     - 59 ``buf_1``
   * - most buffers between the nand2 and one load
     - 7
     - 12
   * - loads behind 9 to 12 buffers
     - 0
     - 118

Where the chain was built
-------------------------

The tree was built by the timing-driven global placement, not by the design
repair in ``detail_place.tcl``. With ``-timing_driven``, the placer runs
``repair_design`` partway through and keeps its buffers. The release 1.3
``7_global_place.log`` shows this::

  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
  [INFO GPL-0101]    Iter: 258, overflow: 0.629, keep resizer changes at: 1, HPWL: 864961451
  [INFO RSZ-0035] Found 359 fanout violations.
  [INFO RSZ-0038] Inserted 1694 buffers in 463 nets.

Release 1.2 made the same repair at the same point (357 fanout violations,
1691 buffers in 460 nets). The placements then ran on to iteration 1354
(release 1.3) and 1351 (release 1.2). The worst path reported by that same release 1.3 log is the finished chain,
before ``spares.tcl`` has placed any cell (the first three and last two of
the twelve buffers shown)::

     8    0.066    0.429    0.469    1.023 ^ _17874_/Y (sg13g2_nand2_1)
     8    0.113    0.714    0.743    1.766 ^ place5687/X (sg13g2_buf_1)
     8    0.132    0.836    0.870    2.636 ^ place5686/X (sg13g2_buf_1)
     8    0.035    0.233    0.467    3.103 ^ place5685/X (sg13g2_buf_1)
     8    0.031    0.205    0.309    6.171 ^ place5677/X (sg13g2_buf_1)
     8    0.033    0.215    0.313    6.484 ^ place5676/X (sg13g2_buf_1)
                                     0.879   slack (MET)

The tree's buffers and their parent links are the same in
``7_global_place.odb``, ``9_place.odb`` and ``final.odb``, in both releases.
The two design repairs of ``9_place`` (RSZ-0038, 369 buffers in 44 nets,
then 80 in 77, in release 1.3) and every later repair left this tree as it
was. The only change is ``place5686``, which the ECO sized up to
``buf_2``. All twelve were ``buf_1`` up to ``11_route.odb``. The earlier release 1.3 build of bae8b33
has the same twelve lines and +0.88 ns in its global placement log.

Why the buffers are in series
-----------------------------

The split follows the fanout limit alone. The slow Liberty sets
``default_max_fanout : 8``, and the SDC sets no other fanout limit. Every
buffer of the chain drives 6 to 8 pins, and each but the last has the next
buffer among them. Capacitance and slew were not the limits. The chain's
stages carry 0.027 to 0.152 pF against the 0.3 pF ``max_capacitance`` of
``buf_1``, with 0.18 to 0.96 ns of slew against 2.5074 ns (release 1.3
``final.log``). A fanout-only repair takes eight loads at a time, working
back from the loads toward the driver, so a long branch with many loads
turns into a string of the smallest buffer. All 59 buffers of the tree are
``sg13g2_buf_1``.

The repair placed the chain while the cells were still moving (overflow
0.629). The finished chain leaves the nand2 eastward to x 1018 um, then runs
back west to about x 580 um. From the nand2 to the endpoint's gate ``_32452_``,
its hops add up to 842 um at the end of global placement and 954 um in
``9_place.odb``, against 328 um in a straight line (timed). Its twelve stages
take 5.779 ns of the 8.695 ns period in release 1.3 ``final.log``.

The spare clusters did not take the buffers' space. When the tree was built,
no spare cell existed, and the loads' HPWL is within 1% of release 1.2. The
difference between the releases was already present before the spares were
placed, because the netlist entering placement differs. Synthesis of
aa86060 gives 18,970 cells against 18,839 for 47c326d (``synth_stat.txt``),
although the reorder RTL did not change, and ``entry[8][4]/D`` is driven by
a ``mux2_1`` in release 1.2 and an ``a22oi_1`` in release 1.3
(``1_synth.v``). In release 1.2 the path from ``carry_b_queue[1]`` to
``entry[8][4]`` leaves the nand2 net through the inverter ``_27911_``, a
direct load, passes no buffer of its tree and has +2.101 ns (timed, final).

Why later repairs left it
-------------------------

None of the 59 buffers is ``dont_touch``. Each setup repair judged the path
against its margin on its own parasitics and stopped:

* ``9_place``, margin 0.05 ns, placement estimate: ``No setup violations
  found`` with the chain at +0.49 ns (stage log).
* ``10_cts``, margin 0.05 ns: ``No setup violations found``, ``setup slow
  worst slack 0.224 ns`` (stage log).
* ``11_route``, margin 0.2 ns, global-route parasitics: ``No setup violations
  found``. On the extraction of that same database, read by the ECO, the
  path is at -0.322 ns and the worst endpoint at -0.361 ns. Between the
  ``10_cts`` estimate and that extraction, the chain's own stages grew from
  5.717 to 6.200 ns with unchanged cells (timed).
* ``12_eco``, margin 0.05 ns, extracted wires. Its repair sized two cells up
  and judged its target met::

    [INFO RSZ-0094] Found 61 endpoints with setup violations.
        final |       0 |       2 |        0 |      0 |     0 |    +0.0% |    0.204 |        0.0 |        0.0 |      0 | u_reorder.entry\[8\]\[4\]$_DFFE_PP_/D
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT

  The two were ``place5686`` (``buf_1`` to ``buf_2``) and ``_17880_``.
  ``eco.tcl`` estimates every net it changes on the placement estimate.
  After the reroute, extraction gave +0.069 ns instead of the estimated
  +0.204 ns.
* ``12_eco2``, margin 0.05 ns, on that extraction: ``No setup violations
  found``, because +0.069 ns is above the margin.

.. list-table:: Worst clk_core setup slack by stage, slow corner
   :header-rows: 1

   * - stage and parasitics
     - release 1.2 (47c326d)
     - release 1.3 (aa86060)
   * - ``7_global_place``, estimate, ideal clock (log)
     - +1.21 ns, ``u_edge_guard.reference[6]``
     - +0.88 ns, ``u_reorder.entry[8][4]``
   * - ``9_place``, estimate (log)
     - +0.97 ns, ``u_bank0.q[25]``
     - +0.49 ns, ``u_reorder.entry[8][4]``
   * - ``10_cts``, estimate, propagated clock (log)
     - +1.079 ns
     - +0.224 ns
   * - ``11_route`` on its extraction, start of the ECO
     - +1.086 ns (timed)
     - -0.361 ns (``12_eco.log``)
   * - final, extracted (``reports/final.txt``)
     - +1.053 ns
     - +0.069 ns
   * - worst path through the nand2 output, final (timed)
     - +1.572 ns
     - +0.069 ns

Changes for the next base release
---------------------------------

No base change is made for it in release 1.4, whose base is that of release 1.3. Two flow changes for the next base release address the cause:

* Run the placer's timing-driven repair virtually
  (``global_placement ... -keep_resize_below_overflow 0`` in
  ``flow/scripts/global_place.tcl``). The placer then still weights critical
  nets but throws its buffers away. The repair in ``detail_place.tcl`` then
  builds the fanout trees on the legal placement, after the spares are in
  place. At present a tree built at overflow 0.629 is final, because no
  later step rebuilds a tree that meets the limits. The placer added 1,799
  buffers in release 1.3 (1,694 and 105), and their work then falls to
  ``repair_design``, so a trial must check the cell count and legalization
  displacement.
* Set the setup margin of the placement stage's ``repair_timing`` from the
  measured loss between placement estimate and extraction. That loss was
  0.48 ns on this chain and 0.546 ns on the whole path (+0.224 ns at
  ``10_cts``, -0.322 ns on the routed extraction). With a margin near
  0.6 ns, the repair would reach the chain while cells can still move and
  its buffer removal, rebuffering and gate cloning moves are cheap. The
  0.05 ns margin lets a path that loses half a nanosecond after routing pass
  untouched. ``repair_design -buffer_gain``, which the installed OpenROAD
  offers, is a further option to try on such nets.

Cloning ``carry_b_queue[1]`` and ``play_delay[2]`` per half of the entry
array in the RTL would halve the nand2 net. That is an RTL change, and it is
not proposed for the base.

Not checked
-----------

* Cell positions at iteration 258, when the tree was built, are in no
  database. Why the release 1.3 tree came out 12 deep and the release 1.2
  tree 7 deep, for the same load count and spread, is therefore not shown
  directly. The synthesis difference is the observed change upstream.
* Neither proposed change was tried. No build was made.
* ``place5683`` moved 62 um in y between ``7_global_place.odb`` and
  ``9_place.odb`` (nearest spare cell 86 um away). What moved it, the spares
  or legalization, was not isolated.
* The slack on global-route parasitics in ``11_route`` was not timed. The
  log prints only TNS and WNS of 0.000. The reading of at least +0.2 ns
  rests on ``No setup violations found`` at a 0.2 ns margin.
* The gap between the ECO's estimate (+0.204 ns) and the extraction
  (+0.069 ns) is put down to the placement estimate of the changed nets, as
  ``eco.tcl`` describes. It was not reproduced.
* Per-net wire length against a repair limit was not checked. The flow sets
  no ``-max_wire_length``, and the placer's log counts long wires over all
  nets only (60, then 32).
* Timing was taken at the slow corner with ``flow.sdc`` only. The sign-off
  figure is from the release build's channel sign-off report.
