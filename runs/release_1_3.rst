Release 1.3
===========

The release build of release 1.3: a fresh clone of aa86060, an empty build
folder, ``make signoff THREADS=8`` (5,485 s, exit 0). The commits after
aa86060 add records, documents and the recorded figures
(``runs/signoff.csv``); they change no flow, constraint, check or RTL file.
Everything below was run on this one build, in its own checkout.

Runs on this build
------------------

* ``make signoff``: both layouts from scratch, the top filled, then
  ``signoff run signoff/jpe_channel.toml --record`` (alongside the top's
  layout) and ``signoff run signoff/jpe_top.toml --record``, each with the
  lock compared: **SIGNOFF PASS jpe_channel** (29 checks passed) and
  **SIGNOFF PASS jpe_top** (30 checks passed, ``drc`` with the kit's
  density rules on the filled top included). Then ``make -k checks
  handoff``: every own check passed and the hand-off was written.
* ``signoff run ... --release --out build/release/LEVEL`` at both levels
  (the two commands of ``make release``, the channel's started as soon as its
  record run had ended): see section Release runs.
* ``make -k checks-bad``: see section Bad cases.
* ``make rehearsal THREADS=4`` (runs record "Metal change rehearsal").
* The stricter antenna reading of the kit's deck (see the README's open
  items), on the top's unfilled GDS, outside sign-off.

Channel
-------

The channel's layout is the same as on the builds of e2d1c6c and bae8b33:
its ``final.def`` is the same file byte for byte, and its sign-off figures
are the same (runs record "Release 1.3 clean run" gives them beside release
1.2's): setup +0.069 / +2.329 / +2.876 ns and hold +0.224 / +0.134 /
+0.062 ns (func and mbist, slow / typ / fast); 21,447 cells with 33 spare
clusters (330 spares, 99 ties) and 8 revision cells; 55.7% utilization at
floorplan and 63.5% routed; 21.29 mW at the workload, typical; static IR
drop 0.124%; 39 antenna diodes; SRAM functional inputs +6.019 ns, read
capture +0.704 ns, SRAM clock 0.962 ns ahead of the mean register; worst
distance from a cell to a spare cluster 144.3 um (limit 150).

Top
---

Flow report (``reports/final.txt``): 5,503 cells, setup +0.144 ns (slow),
hold +0.192 ns (slow) and +0.053 ns (fast). 23 spare clusters (230 spares,
69 ties) and 8 revision cells, worst distance from a cell to a cluster
237.3 um (limit 250); three far-leaf buffers on the south strip's long
clock net; the 211 output buffers locked at their pins; 86 antenna diodes.
Fill: the kit's fill 2,246 s, peak 19.1 GB; the gap fill 198 s, 0.2502 mm2
on Metal2 and 0.2861 mm2 on Metal3.

.. list-table::
   :header-rows: 1

   * - figure (top, sign-off record run)
     - release 1.3 (this build)
     - release 1.2
   * - setup, func and mbist, slow / typ / fast
     - +0.144 / +1.722 / +2.580 ns
     - +0.156 / +2.105 / +2.809 ns
   * - hold, every mode, slow / typ / fast
     - +0.223 / +0.122 / +0.053 ns
     - +0.110 / +0.070 / +0.038 ns
   * - setup, shift, slow / typ / fast
     - +8.154 / +12.749 / +15.346 ns
     - +8.158 / +12.765 / +15.353 ns
   * - clock-pin slew (typical), worst
     - 84.3 ps (limit 150)
     - not recorded here
   * - port skew, clk_core, slow
     - 0.288 ns (limit 0.5)
     - not recorded here
   * - power (workload, typical), clock of the top's own tree
     - 96.30 mW, 6.78 mW
     - 93.93 mW, 5.87 mW
   * - static IR drop, worst rail
     - 0.180% (VDD)
     - 0.162%
   * - coverage, lines and branches
     - 99.8%, 99.7%
     - 99.8%, 99.7%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Density of the filled top (sign-off ``drc``, the kit's density deck, whole
die; every window rule passed too):

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.3
     - release 1.2
     - rule
   * - Activ
     - 38.47%
     - 38.5%
     - 35 to 55%
   * - GatPoly
     - 24.74%
     - not recorded
     - at least 15%
   * - Metal1
     - 41.63%
     - 41.7%
     - 35 to 60%
   * - Metal2
     - 35.39%
     - 35.6%
     - 35 to 60%
   * - Metal3
     - 37.69%
     - 37.8%
     - 35 to 60%
   * - Metal4
     - 49.75%
     - 49.8%
     - 35 to 60%
   * - Metal5
     - 44.08%
     - 44.1%
     - 35 to 60%
   * - TopMetal1
     - 32.02%
     - 32.0%
     - 25 to 70%
   * - TopMetal2
     - 30.56%
     - 30.6%
     - 25 to 70%

Metal2 keeps 0.39 points above the kit's minimum.

Whole and own checks
--------------------

``make checks`` at the end of ``make signoff``:

* cells as placed 91,291 (4 x 21,447 + 5,503), within 2% of the planned
  91,000 and 9 under the 91,300 (10% over the estimate of 83,000);
* strips: west 20.2%, east 17.2%, north 14.6%, south 10.5% (cells without
  fill), 0.80 mm2 empty;
* scan: SCAN PASS, all 23 chains (longest 477; spare flops outside the
  chains, 66 in a channel and 46 at the top);
* four-state reset: RTL, synthesized and layout netlists pass;
* flat timing, extracted: setup +0.069 ns (func and mbist, slow), +2.559 ns
  (func and mbist, fast), +7.467 ns (shift, slow), +15.059 ns (shift, fast);
  hold +0.223 ns (slow) and +0.050 ns (fast), every mode;
* views: both levels, layout and every corner, 0 failed, none late by over
  50 ps; the top's arcs and transitions within 2.1 ps of its layout;
* targets: every item passed (latency 9 cycles, SRAM paths and clock as
  above, the spare lines of both levels).

The hand-off (``build/handoff``) was written, with each level's spare list.

Release runs
------------

On the same build, after the record runs, each in its own output folder:

* ``signoff run signoff/jpe_channel.toml --release --out
  build/release/jpe_channel``: **SIGNOFF PASS jpe_channel**, 30 checks
  passed, the ``record`` check comparing 19 figures with the record run's;
* ``signoff run signoff/jpe_top.toml --release --out build/release/jpe_top``:
  **SIGNOFF PASS jpe_top**, 31 checks passed (``drc`` with density 1,171
  s), ``record`` 19 of 19.

``runs/signoff.csv`` holds the figures of this build's record runs.

Bad cases
---------

``make -k checks-bad THREADS=4`` on this build, in one run (138 s, exit 0,
alongside the top's release run). Every case failed as it must:

* scan: a chain with a flop skipped (``SCAN FAIL``, chains 2, 7, 12 and 17
  out by 44 to 52 of 96 bits);
* four-state reset: the MBIST status outputs without reset (``XRESET FAIL
  mbist_done/mbist_fail unknown`` on RTL and synthesis);
* flat timing: the short period (setup -0.400 ns at the fast corner);
* targets: the top's chain of 1,001 flops, and the channel with cluster
  ``spare_23`` removed (32 clusters against 33; a cell 182.5 um from a
  cluster, 107 cells beyond 150 um);
* views: every planted fault (a moved pin shape, a late and a wrong arc, a
  wrong transition and pin capacitance, missing antenna entries, an early
  arc and transition, a wrong related ground pin) at both levels.
