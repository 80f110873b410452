Release 1.3 clean run
=====================

The first clean build of the release 1.3 layout, with spare clusters and
metal revision cells: a fresh clone, an empty build folder, ``make signoff
THREADS=8``, started at f9a7752. Before its top's layout started, the
checkout was moved to e2d1c6c, which changes only
``flow/jpe_top/clock_tree.tcl`` (the top's output buffers placed, not
locked, after the tree); every input of the channel's layout is the same in
both commits, so the build is that of e2d1c6c. Later commits in that
checkout (fe1ea73 to d06cda0) change records, documents and check scripts,
no flow, constraint or RTL file. This is not yet release 1.3: its release
runs, ``make checks-bad`` in full and the hand-off on this build are listed
below as run or not run. ``make signoff`` took 5,017 s and exited 1, on the
top's sign-off.

Channel
-------

``signoff run signoff/jpe_channel.toml --record``, with the lock compared:
**SIGNOFF PASS jpe_channel**, 29 checks passed (frozen, rebuilt, levels,
faults and record not applicable; the record run wrote 17 figures to
``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (this build)
     - release 1.2
   * - setup, func and mbist, slow / typ / fast
     - +0.069 / +2.329 / +2.876 ns
     - +1.053 / +2.318 / +2.872 ns
   * - hold, func and mbist, slow / typ / fast
     - +0.224 / +0.134 / +0.062 ns
     - +0.188 / +0.093 / +0.042 ns
   * - setup, shift, slow / typ / fast
     - +8.954 / +12.422 / +14.387 ns
     - +10.113 / +13.124 / +14.824 ns
   * - hold, shift, slow / typ / fast
     - +0.224 / +0.134 / +0.062 ns
     - +0.188 / +0.093 / +0.042 ns
   * - cells as placed
     - 21,447 (33 clusters: 330 spares, 99 ties; 8 revision cells)
     - 20,961
   * - utilization at floorplan, routed
     - 55.7%, 63.5%
     - 55.6%, 62.7%
   * - power (workload, typical), clock
     - 21.29 mW, 8.35 mW
     - 20.98 mW, 8.40 mW
   * - static IR drop, worst rail
     - 0.124%
     - 0.139%
   * - SRAM functional inputs, read capture (slow, func)
     - +6.019 ns, +0.704 ns
     - +5.922 ns, +0.707 ns
   * - SRAM clock ahead of the mean register
     - 0.962 ns
     - 0.976 ns
   * - worst distance from a cell to a spare cluster
     - 144.3 um (limit 150)
     - no spares

Flow times: the channel from synthesis to its views in about 15 minutes
(route 266 s, the two ECO passes about 10 minutes).

Top
---

The top's flow report (``reports/final.txt``): 5,462 cells, setup +0.222 ns
(slow), hold +0.128 ns (slow) and +0.015 ns (fast). 23 spare clusters
(230 spares, 69 ties) and 8 revision cells; worst distance from a cell to a
cluster 237.3 um (limit 250). Fill: the kit's fill 2,020 s, peak 19.1 GB;
the gap fill 172 s, 0.2491 mm2 on Metal2 and 0.2849 mm2 on Metal3.

``signoff run signoff/jpe_top.toml --record``, with the lock compared:
**SIGNOFF FAIL jpe_top**, 29 checks passed and one failed:

::

   FAIL  clocks       21 of 24 items passed, 78 s
           fail slew/func/typ_1p20V_25C: 175.23 ps (at most 150), spare_04_ff0/CLK; 4 of 1102 pins over
           fail slew/mbist/typ_1p20V_25C: 175.23 ps (at most 150), spare_04_ff0/CLK; 4 of 1102 pins over
           fail slew/shift/typ_1p20V_25C: 175.23 ps (at most 150), spare_04_ff0/CLK; 4 of 1102 pins over
   PASS  drc          3 of 3 items passed, 1168 s
   SIGNOFF FAIL jpe_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

Four spare flop clock pins in the south strip, where no other register
sits, are on tree leaves with far registers. Every other check passed,
``drc`` with the kit's density rules on the filled top included.

.. list-table::
   :header-rows: 1

   * - figure (top, sign-off)
     - release 1.3 (this build)
     - release 1.2
   * - setup, func and mbist, slow / typ / fast
     - +0.222 / +1.863 / +2.672 ns
     - +0.156 / +2.105 / +2.809 ns
   * - hold, func and mbist, slow / typ / fast
     - +0.132 / +0.070 / +0.015 ns
     - +0.110 / +0.070 / +0.038 ns
   * - setup, shift, slow / typ / fast
     - +7.403 / +12.312 / +15.101 ns
     - +8.158 / +12.765 / +15.353 ns
   * - power (workload, typical), clock of the top's own tree
     - 96.22 mW, 6.71 mW
     - 93.93 mW, 5.87 mW
   * - static IR drop, worst rail
     - 0.179%
     - 0.162%

A clock leaf step in the top's ECO like the partition's (each register
clock pin over 0.16 ns at the slow corner moved to a buffer beside it, the
spare flops' ``dont_touch`` lifted for the move) was tried by hand on a
copy of this build's routed top: it moved the spare flops of the south
strip (for example two at (156.0, 32.1) and two at (576.0, 28.4) um), but
the flow's report then read fast-corner hold -0.014 ns at ``edge_out``
outputs (TNS -0.123 ns). It is not in the flow; the top's clocks item stays
open.

Whole: 91,250 cells (4 x 21,447 + 5,462) against the plan's 91,000 (within
2%) and the 91,300 that the targets check holds (10% over 83,000).

Own checks on this build
------------------------

Run by hand on the same build while the top's fill ran, ``THREADS=4``
(``make -k check-targets check-scan check-xreset check-flat-timing``), and
again by ``make signoff`` at its end (below):

* scan: SCAN PASS, all 23 chains (longest 477; the channel's spare flops
  outside the chains);
* four-state reset: RTL, synthesized and layout netlists pass;
* flat timing, extracted: setup +0.069 ns (func and mbist, slow), +2.657
  ns (fast), +6.706 ns (shift, slow), +14.806 ns (shift, fast); hold +0.132
  ns (slow) and +0.015 ns (fast), every mode;
* targets: every item passed but ``latency``, which reads the bench log of
  the top's sign-off run, not yet run at that time; the spare lines of both
  levels passed after 04dea3b, which lets the check follow the top's clock
  tree past 20 cells (22 top spare flop clocks read as off the tree before);
* bad cases, ``make -k check-scan-bad check-xreset-bad
  check-flat-timing-bad check-targets-bad`` (87 s, exit 0): the skipped
  scan flop, the MBIST output without reset, the short period (setup
  -0.412 ns at the fast corner), the 1,001-flop chain and the channel with
  cluster ``spare_23`` removed (32 clusters against 33, a cell 182.5 um from
  a cluster) each failed as they must. ``check-views-bad`` waits for the
  top's views.

At its end ``make signoff`` ran ``make -k checks handoff`` on the finished
build: scan (SCAN PASS, 23 chains), four-state reset (RTL, synthesized and
layout netlists pass), flat timing (the figures above), targets (every item
passed, latency 9 cycles with the top's bench log now present) and both
levels' views at every corner (0 failed, 0 late by over 50 ps) all passed,
and the hand-off was written, with each level's spare list. The last bad
case, ``make check-views-bad`` (35 s, exit 0), then failed on every fault
it plants. So every case of ``make checks-bad`` was run on this build and
failed as it must, in two runs.

Not run on this build: ``make release`` (``signoff run --release`` at both
levels), which the top's failed record run would fail; the stricter
antenna reading.
