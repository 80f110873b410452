Release 1.1 clean run
=====================

Release 1.1 is commit 084765c. ``make signoff`` rebuilt both levels from an
empty build folder on a fresh clone of that commit, with ``THREADS=8``,
filled the top, ran the sign-off at each level with ``--record``, the own
checks and the hand-off. The channel's sign-off ran alongside the top's
layout. The whole target took 5,982 s: the channel to its views in 11
minutes, the top to its GDS in 10 more, the top's fill in 43 (22.5 GB peak),
the top's sign-off in 27 and the checks and hand-off in 9. Other runs shared
the machine meanwhile (the stricter antenna reading below and the release
runs of a1e0944). The release runs followed on the same build, each with its
own ``--out`` (channel 969 s, top 1,490 s, the two partly side by side), and
``make checks-bad`` alongside the top's.

Two earlier builds of release 1.1 are superseded (section Earlier builds).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup
     - hold
     - IR drop, VDD and VSS
     - power
   * - channel, ``--record``
     - SIGNOFF PASS, 29 checks
     - +0.525 ns
     - +0.048 ns
     - 0.196%, 0.158%
     - 21.29 mW
   * - top, ``--record``
     - SIGNOFF PASS, 30 checks, density on
     - +0.281 ns
     - +0.044 ns
     - 0.152%, 0.086%
     - 94.62 mW
   * - channel, ``--release``
     - SIGNOFF PASS, 30 checks, lock and record compared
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
the filled GDS: no marker, and every density rule passed, global and in
every 800 um window.

.. list-table:: Density of the filled top (sign-off ``drc``, density.log)
   :header-rows: 1

   * - layer
     - release 1.0 layout, kit's fill
     - first 1.1 build (2d2e3ae)
     - release 1.1
     - kit's limits
   * - Activ
     - 32.83%
     - 39.11%
     - 39.11%
     - 35 to 55%
   * - GatPoly
     - 25.68%
     - 27.61%
     - 27.61%
     - at least 15%
   * - Metal1
     - 25.19%
     - 40.94%
     - 42.52%
     - 35 to 60%
   * - Metal2
     - 24.15%
     - 24.10%, 20 windows under 25%
     - 37.59%
     - 35 to 60%
   * - Metal3
     - 24.30%
     - 24.06%, 19 windows
     - 36.98%
     - 35 to 60%
   * - Metal4
     - 29.27%
     - 29.30%, 3 windows
     - 55.15%
     - 35 to 60%
   * - Metal5
     - 26.74%
     - 26.89%, 10 windows
     - 46.72%
     - 35 to 60%
   * - TopMetal1
     - 32.12%
     - 32.15%
     - 32.16%
     - 25 to 70%
   * - TopMetal2
     - 30.61%
     - 30.61%
     - 30.61%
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
     - +0.525 ns
     - +0.187 ns
     - +2.570 ns
     - +0.111 ns
     - +2.949 ns
     - +0.048 ns
   * - channel, shift
     - +8.532 ns
     - +0.187 ns
     - +12.205 ns
     - +0.111 ns
     - +14.287 ns
     - +0.048 ns
   * - top, func and mbist
     - +0.281 ns
     - +0.187 ns
     - +2.479 ns
     - +0.099 ns
     - +3.060 ns
     - +0.044 ns
   * - top, shift
     - +6.493 ns
     - +0.187 ns
     - +11.843 ns
     - +0.099 ns
     - +14.855 ns
     - +0.044 ns

The top's sign-off times the channels by their late views. Flat timing
across both levels (``make check-flat-timing``) gave setup +0.281 ns at the
slow corner in func and mbist (+5.617 ns in shift) and hold +0.159 ns at the
slow corner and +0.042 ns at the fast one in every mode. The worst setup path
is the top's own register bus decode into ``u_loader.bus_rdata[1]`` in both.

Own checks
----------

``make checks`` passed on this build::

  SCAN PASS all 23 chains
  rtl: XRESET PASS
  synth: XRESET PASS
  layout: XRESET PASS
  PASS  cells as placed 89055 against the planned 89900 (within 2%): channel 20949, top 5259
  jpe_channel views, layout: 896 items, 0 failed, 0 late by over 50 ps
  jpe_channel views, slow: 2224 items, 0 failed, 0 late by over 50 ps
  jpe_top views, layout: 1333 items, 0 failed, 0 late by over 50 ps
  jpe_top views, slow: 3310 items, 0 failed, 0 late by over 50 ps

and the same for the typical and fast corners. ``make checks-bad`` then
passed on the same build (171 s): every bad case failed where it must, among
them::

  SCAN FAIL chain 2: 44 of 96 bits wrong for a length of 435
  rtl: XRESET FAIL mbist_done/mbist_fail unknown
  short fast extracted  setup   -0.576 ns  TNS   -89.765 ns  hold    0.042 ns  TNS     0.000 ns  FAIL
  FAIL  top scan chains 20 21 22: 1001 477 102 flops, at most 1000
  edge_out[101]  slow  late clk_core rise to rise @0.00100    3.05534   3.39513  -0.33979  FAIL
  edge_out[102]  slow  late clk_core rising_edge transition @0.00100 rise   0.01820   0.03687  -0.01867  FAIL
  pat_in[41]     slow  late pin capacitance                   0.00110   0.00224  -0.00114  FAIL
  pat_in[2]      -     antenna partial metal area                   -         -         -  FAIL not in the LEF
  ld_rdata[1]    fast  early clk_core rising_edge transition @0.00100 rise   0.04796   0.02823  +0.01973  FAIL
  playing        fast  early related_ground_pin                     -         -         -  FAIL not the layout's ground pin

.. list-table:: View minus the level's own timing, release 1.1, worst item
   :header-rows: 1

   * - level
     - corner
     - clock-to-output, late and early
     - output transition
     - setup and hold
     - pin capacitance
   * - channel
     - slow
     - -5.3 ps, -5.3 ps (``ld_rdata[9]``)
     - -3.8 ps (``ld_rdata[31]``)
     - 0.01 ps
     - 0.05 fF
   * - channel
     - typical
     - -2.9 ps, -2.9 ps
     - -2.3 ps
     - 0.01 ps
     - 0.05 fF
   * - channel
     - fast
     - -1.7 ps, -1.7 ps
     - -1.3 ps
     - 0.01 ps
     - 0.05 fF
   * - top
     - slow
     - -1.9 ps, -1.9 ps (``scan_out[22]``)
     - -2.0 ps (``scan_out[22]``)
     - 0.01 ps
     - 0.05 fF
   * - top
     - typical
     - -1.1 ps, -1.1 ps
     - -1.2 ps
     - 0.01 ps
     - 0.05 fF
   * - top
     - fast
     - -0.7 ps, -0.6 ps
     - -0.7 ps
     - 0.01 ps
     - 0.05 fF

The capacitance figures are the Liberty files' rounding to 0.1 fF.

Antennas
--------

Sign-off ``antenna`` passed at both levels. The top holds 46 antenna diodes
(40 in the first 1.1 build, 907 in release 1.0), the channel 17. The kit's
antenna deck read with only the diffusion joined at each layer (runs record
"Partition input antennas") found, on this build's top GDS, one gate over
200: ``_3305_`` of the top at 215.7 (816 s). The first 1.1 build had 16, all
behind partition inputs, worst 258.6.

Continuous integration (``bash .ci/run`` on a fresh clone, empty ``HOME``)
passed in 348 s on 56e52e6, the commit that added these records.

.. list-table:: Figures that moved from release 1.0
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - channel setup, slow
     - +0.656 ns
     - +0.525 ns
   * - channel hold, fast
     - +0.056 ns
     - +0.048 ns
   * - top setup, slow
     - +0.341 ns
     - +0.281 ns
   * - top hold, fast
     - +0.049 ns
     - +0.044 ns
   * - flat setup, slow
     - +0.341 ns
     - +0.281 ns
   * - flat hold, slow and fast
     - +0.084 and +0.046 ns
     - +0.159 and +0.042 ns
   * - IR drop, VDD, channel and top
     - 0.173% and 0.152%
     - 0.196% and 0.152%
   * - power, channel and top
     - 21.28 mW and 94.55 mW
     - 21.29 mW and 94.62 mW
   * - cells as placed
     - 89,859 (top 6,063)
     - 89,055 (top 5,259)
   * - antenna diodes, channel and top
     - 14 and 907
     - 17 and 46
   * - SRAM read capture, slow
     - +0.817 ns
     - +0.799 ns
   * - SRAM clock ahead of the register mean
     - 0.961 ns
     - 0.920 ns
   * - channel utilization, routed
     - 62.6%
     - 62.7%
   * - top's own registers against the channels' mean
     - +0.139 ns
     - +0.159 ns

The channel's worst setup path is ``u_regs.base_b[1]`` into
``u_edge_acc.nominal_b[20]`` (+0.525 ns), against one in the reorder buffer
(+0.656 ns) in release 1.0, after its placement changed around the output
buffers locked at their pins. The top's worst setup path lies wholly in the
top.

Earlier builds of release 1.1
-----------------------------

* 2d2e3ae, clean run of 4,741 s (``THREADS=8``). The top was filled at the fill macros' default spacing: ``--record``
  gave SIGNOFF OPEN for the top, whose ``drc`` failed only Metal2 to Metal5
  density (M2.j to M5.j and M2Fil.h to M5Fil.h, then pending), and
  ``--release`` SIGNOFF FAIL on those rules alone; the channel passed both.
  Top setup +0.215 ns, hold +0.044 ns; 40 diodes at the top.
* a1e0944, the fill at the kit's minimum spacing, clean run of 4,806 s: both
  levels SIGNOFF PASS with ``--record`` (29 and 30 checks) and with
  ``--release`` (30 and 31 checks); top setup +0.215 ns, hold +0.044 ns, the
  same layout as 2d2e3ae apart from the fill. It was superseded before it was
  named a release, when the stricter antenna reading found the 16 partition
  inputs over 200.

The channel's layout is the same in all three builds (its DEF is identical
between a1e0944 and 084765c); only its LEF gained the partial metal areas.

Not run
-------

* The stricter antenna reading on the channel's own GDS: the channel's input
  nets end at its edge, and the top's reading covers them with the top's
  metal.
* The channel's own density windows: the channel is shorter than one window.
