Release 1.2 clean run
=====================

Release 1.2 is commit d7a598e. ``make signoff`` rebuilt both levels from an
empty build folder on a fresh clone of that commit, with ``THREADS=8``,
filled the top, ran the sign-off at each level with ``--record``, the own
checks and the hand-off. The channel's sign-off ran alongside the top's
layout. The whole target took 5,235 s. The kit's fill took 2,166 s with a
peak of 19.1 GB, and the gap fill 191 s with 0.7 GB. The release runs followed on the same build,
each with its own ``--out`` (channel 643 s, top 1,294 s, partly side by side with the top's record run), and ``make checks-bad``
alongside the top's.

Every layout figure of both levels equals that of the clean build of
4a59834 (runs record "Release 1.2 outline"), which differs from release 1.2
only in the gap fill.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup
     - hold
     - IR drop, VDD and VSS
     - power, clock power
   * - channel, ``--record``
     - SIGNOFF PASS, 29 checks
     - +1.053 ns
     - +0.042 ns
     - 0.099%, 0.139%
     - 20.98 mW, 8.40 mW
   * - top, ``--record``
     - SIGNOFF PASS, 30 checks, density on
     - +0.156 ns
     - +0.038 ns
     - 0.162%, 0.097%
     - 93.93 mW, 5.87 mW of the top's own tree
   * - channel, ``--release``
     - SIGNOFF PASS, 30 checks, lock and record compared (643 s)
     - same build
     -
     -
     -
   * - top, ``--release``
     - SIGNOFF PASS, 31 checks, lock and record compared
     - same build
     -
     -
     -

The top's ``drc`` ran the kit's main and extra rules and its density rules on
the filled GDS. No marker, and every density rule passed, global and in every 800 um window.

.. list-table:: Global density of the filled top (sign-off ``drc``, density.log)
   :header-rows: 1

   * - layer
     - release 1.1
     - 4a59834, kit's fill only
     - release 1.2, with the gap fill
     - kit's limits
   * - Activ
     - 39.11%
     - 38.49%
     - 38.49%
     - 35 to 55%
   * - GatPoly
     - 27.61%
     - 24.97%
     - 24.97%
     - at least 15%
   * - Metal1
     - 42.52%
     - 41.74%
     - 41.74%
     - 35 to 60%
   * - Metal2
     - 37.59%
     - 30.36%
     - 35.59%
     - 35 to 60%
   * - Metal3
     - 36.98%
     - 31.87%
     - 37.77%
     - 35 to 60%
   * - Metal4
     - 55.15%
     - 49.83%
     - 49.83%
     - 35 to 60%
   * - Metal5
     - 46.72%
     - 44.06%
     - 44.06%
     - 35 to 60%
   * - TopMetal1
     - 32.16%
     - 32.03%
     - 32.03%
     - 25 to 70%
   * - TopMetal2
     - 30.61%
     - 30.56%
     - 30.56%
     - 25 to 70%

Worst slack by mode and corner (sign-off ``slack``):

.. list-table::
   :header-rows: 1

   * - level, mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - channel, func and mbist
     - +1.053 ns
     - +0.188 ns
     - +2.318 ns
     - +0.093 ns
     - +2.872 ns
     - +0.042 ns
   * - channel, shift
     - +10.113 ns
     - +0.188 ns
     - +13.124 ns
     - +0.093 ns
     - +14.824 ns
     - +0.042 ns
   * - top, func and mbist
     - +0.156 ns
     - +0.110 ns
     - +2.105 ns
     - +0.070 ns
     - +2.809 ns
     - +0.038 ns
   * - top, shift
     - +8.158 ns
     - +0.110 ns
     - +12.765 ns
     - +0.069 ns
     - +15.353 ns
     - +0.038 ns

The top's sign-off times the channels by their late views. Flat timing
across both levels (``make check-flat-timing``) gave setup +0.156 ns at the
slow corner in func and mbist (+7.314 ns in shift) and hold +0.116 ns at the
slow corner and +0.042 ns at the fast one in every mode. The worst setup path
is the ring master's bus address register into the loader's request register
``u_loader.ld_req[0]`` in both (release 1.1: the register bus decode into
``u_loader.bus_rdata[1]``).

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - channel outline
     - 2,468.64 x 381.78 um, 942,477 um2
     - 2,180.64 x 430.92 um, 939,681 um2
   * - channel utilization, floorplan and routed
     - 55.6%, 62.7%
     - 55.6%, 62.7%
   * - top outline
     - 2,748.96 x 2,090.34 um, 5,746,261 um2, 1.315:1
     - 2,460.96 x 1,905.12 um, 4,688,424 um2, 1.292:1
   * - west strip, width and utilization
     - 160.0 um, 21.2%
     - 160.0 um, 19.4%
   * - east strip
     - 120.3 um, 20.0%
     - 120.3 um, 16.8%
   * - north strip
     - 251.6 um, 3.0%
     - 60.5 um, 13.5%
   * - south strip
     - 252.0 um, 2.0%
     - 60.9 um, 9.0%
   * - top's empty area (die less partitions and cells)
     - 1.85 mm2
     - 0.80 mm2
   * - cells as placed, channel and top
     - 20,949 and 5,259, 89,055 in all
     - 20,961 and 5,088, 88,932 in all
   * - antenna diodes, channel and top
     - 17, 46
     - 36, 61
   * - SRAM input paths, read capture (slow, func)
     - +4.645 ns, +0.799 ns
     - +5.922 ns, +0.707 ns
   * - SRAM clock lead at the slow corner
     - 0.920 ns
     - 0.976 ns

The strip figures come from ``make check-targets`` (cells without fill, by
their centre). The strict antenna reading of ``signoff help closing`` (not
part of sign-off) on the top's GDS of the trial, whose layout equals this
one, and again on the repeat build below, found two gates over 200, at 214.4 and 204.5, the first gate behind
``scan_in[0]`` in channels 2 and 3 (release 1.1: one gate at 215.7).

Own checks
----------

``make checks`` passed on this build::

  SCAN PASS all 23 chains
  rtl: XRESET PASS
  synth: XRESET PASS
  layout: XRESET PASS
  PASS  cells as placed 88932 against the planned 89900 (within 2%): channel 20961, top 5088
  jpe_channel views, slow: 2224 items, 0 failed, 0 late by over 50 ps
  jpe_top views, slow: 3310 items, 0 failed, 0 late by over 50 ps

and the same for the layout items and the typical and fast corners.
``make checks-bad`` was started on this build after the release runs, and
the machine was replaced before its result was read, so the result is not
known. The bad cases were run again on the repeat build below, where every
one failed as it must.

Repeat build on a new machine
-----------------------------

Commit 47c326d adds only this build's records and documents to d7a598e (no
flow, constraint, RTL or bench file differs). ``make signoff`` ran again
from an empty build folder on a fresh clone of it, with ``THREADS=8``, on a
new machine of the same kind with ``signoff`` 1.6d. This machine ran every
stage about twice as long: the channel to its views in 21 minutes (detailed
route 475 s, ECO 456 s), the top's detailed route 507 s, the kit's fill
5,418 s with the same peak of 19.1 GB, and the gap fill 415 s with 0.7 GB
(0.2453 mm2 on Metal2 and 0.2771 mm2 on Metal3, as before).

* The channel's ``--record`` run gave SIGNOFF PASS with 28 checks (the
  clone's folder had no locked files beside it, so ``lock`` was not
  applicable there), and the ``runs/signoff.csv`` it wrote equals the
  committed one byte for byte: every recorded figure of the channel repeats.
* The top's ``--record`` run gave SIGNOFF PASS with 30 checks, the lock
  compared and the kit's density rules on the filled GDS (``drc`` 2,326 s,
  ``lvs`` 979 s, ``ir`` 960 s); its figures in ``runs/signoff.csv`` again
  equal the committed ones byte for byte (setup +0.156 ns, hold +0.038 ns,
  93.93 mW).
* ``make check-floorplan`` passed at both levels.
* ``make checks-bad`` on this build (``THREADS=4``, 304 s, exit status 0):
  every bad case failed as it must. The scan case (a chain taking its data
  from the wrong net) failed four chains (44 to 52 of 96 bits wrong); the
  reset case (mbist_done without a reset) read ``mbist_done``/``mbist_fail``
  unknown on RTL and synthesized netlists; the short-period flat timing case
  failed setup by 0.629 ns at the fast corner; the targets case failed the
  top's chain of 1,001 flops; the view fault cases failed each altered arc,
  transition, pin capacitance, pin shape, antenna entry and related ground.
* The stricter antenna reading of ``signoff help closing`` (not part of
  sign-off) on this build's unfilled top GDS (1,170 s, 2.4 GB) found the same
  two gates over 200, at 214.4 and 204.5, the first gate behind
  ``scan_in[0]`` of channels 2 and 3, within the 220 that may stand.
* Continuous integration on 47c326d (``.ci/run`` on a fresh clone with an
  empty home folder) passed in 418 s.

``make checks`` and ``make handoff`` of this build and its ``--release``
runs had not finished when these records were written, and they are not
claimed here; the release runs of release 1.2 are those of the first clean
build above.
