Release 1.1 clean run
=====================

``make signoff`` rebuilt both levels from an empty build folder on a fresh
clone of 2d2e3ae, with ``THREADS=8``, filled the top, ran the sign-off at
each level with ``--record``, the own checks and the hand-off. The channel's
sign-off ran alongside the top's layout. The whole target took 4,741 s: the
channel to its views in 19 minutes, the top to its GDS in 7 more, the top's
fill in 26 (22.4 GB peak), and the top's sign-off in 21. The release runs
followed on the same build, each with its own ``--out``. A first start of the
same target was stopped after 31 s by a stray ``pkill`` and started again
from an empty folder.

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
     - SIGNOFF OPEN, 29 checks passed, ``drc`` open
     - +0.215 ns
     - +0.044 ns
     - 0.152%, 0.087%
     - 94.62 mW
   * - channel, ``--release``
     - SIGNOFF PASS, 30 checks
     - same build
     -
     -
     -
   * - top, ``--release``
     - SIGNOFF FAIL, 30 checks passed, ``drc`` failed on the pending density rules, which a release may not leave open
     - same build
     -
     -
     -

The top's ``drc`` ran the kit's main and extra rules and its density rules on
the filled GDS. Every main and extra rule passed, and so did the density of
Activ, GatPoly, Metal1 and both top metals. It failed only Metal2 to Metal5,
both pending::

  fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1374.48, 1045.17) in jpe_top
  fail rule/M2Fil.h: 20 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'

.. list-table:: Density of the filled top (sign-off ``drc``, density.log)
   :header-rows: 1

   * - layer
     - release 1.0 layout, kit's fill
     - release 1.1
     - kit's limits
   * - Activ
     - 32.83%
     - 39.11%
     - 35 to 55%
   * - GatPoly
     - 25.68%
     - 27.61%
     - at least 15%
   * - Metal1
     - 25.19%
     - 40.94%
     - 35 to 60%
   * - Metal2
     - 24.15%
     - 24.10%, 20 windows under 25% (worst 16.5%)
     - 35 to 60%
   * - Metal3
     - 24.30%
     - 24.06%, 19 windows (19.3%)
     - 35 to 60%
   * - Metal4
     - 29.27%
     - 29.30%, 3 windows (24.7%)
     - 35 to 60%
   * - Metal5
     - 26.74%
     - 26.89%, 10 windows (19.4%)
     - 35 to 60%
   * - TopMetal1
     - 32.12%
     - 32.15%
     - 25 to 70%
   * - TopMetal2
     - 30.61%
     - 30.61%
     - 25 to 70%

The channel alone, unfilled, reads 38.32% Activ and 38.56% Metal1 with the
decap cells (``run_drc.py --density_only`` on its GDS), against 34.43% and
28.90% in release 1.0; its Metal2 to Metal5 are as before.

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
     - +0.215 ns
     - +0.187 ns
     - +2.502 ns
     - +0.099 ns
     - +3.076 ns
     - +0.044 ns
   * - top, shift
     - +6.444 ns
     - +0.187 ns
     - +11.821 ns
     - +0.099 ns
     - +14.845 ns
     - +0.044 ns

The top's sign-off times the channels by their late views. Flat timing
across both levels (``make check-flat-timing``) gave setup +0.215 ns at the
slow corner in func and mbist (+5.561 ns in shift) and hold +0.154 ns at the
slow corner and +0.042 ns at the fast one in every mode. The worst setup path
is the top's own register bus decode, the same in both.

Own checks
----------

``make checks`` passed on this build::

  SCAN PASS all 23 chains
  rtl: XRESET PASS
  synth: XRESET PASS
  layout: XRESET PASS
  PASS  cells as placed 89049 against the planned 89900 (within 2%): channel 20949, top 5253
  jpe_channel views, slow: 1392 items, 0 failed, 0 late by over 50 ps
  jpe_top views, slow: 1804 items, 0 failed, 0 late by over 50 ps

and the same for the typical and fast corners and the layout views of both
levels. ``make checks-bad`` then passed on the same build: every bad case
failed where it must (a scan chain one flop short, ``mbist_done`` without
reset, a short period at flat timing, a chain of over 1,000 flops, and the
view faults of both levels)::

  SCAN FAIL chain 2: 44 of 96 bits wrong for a length of 435
  rtl: XRESET FAIL mbist_done/mbist_fail unknown
  short fast extracted  setup   -0.572 ns  TNS   -89.409 ns  hold    0.042 ns  TNS     0.000 ns  FAIL
  edge_out[101]  slow  late clk_core rise to rise @0.00100    3.05434   3.39402  -0.33968  FAIL
  ld_rdata[0]    fast  early clk_core rise to rise @0.00100   1.55854   1.52867  +0.02987  FAIL
  playing        fast  early related_ground_pin                     -         -         -  FAIL not the layout's ground pin

Continuous integration (``bash .ci/run`` on a fresh clone of 2d2e3ae, empty
``HOME``) passed in 283 s.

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
     - +0.215 ns
   * - top hold, fast
     - +0.049 ns
     - +0.044 ns
   * - flat setup, slow
     - +0.341 ns
     - +0.215 ns
   * - flat hold, slow and fast
     - +0.084 and +0.046 ns
     - +0.154 and +0.042 ns
   * - IR drop, VDD, channel and top
     - 0.173% and 0.152%
     - 0.196% and 0.152%
   * - power, channel and top
     - 21.28 mW and 94.55 mW
     - 21.29 mW and 94.62 mW
   * - cells as placed
     - 89,859 (top 6,063)
     - 89,049 (top 5,253)
   * - antenna diodes, channel and top
     - 14 and 907
     - 17 and 40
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
     - +0.158 ns

The top's worst setup path lies wholly in the top (the register bus decode
into ``u_loader.bus_rdata[1]``), whose placement changed with the locked
output buffers and without the 880 partition pin diodes. The channel's worst
setup path is now ``u_regs.base_b[1]`` into ``u_edge_acc.nominal_b[20]``
(+0.525 ns), against one in the reorder buffer (+0.656 ns) in release 1.0,
after its placement changed around the locked buffers.

Not run
-------

* LVS and antennas of the filled GDS outside sign-off: the sign-off ``lvs``
  and ``antenna`` checks of the top's record run read it and passed.
* The kit's stricter antenna deck on the top's GDS.
* The channel's own density windows: the channel is shorter than one window.
