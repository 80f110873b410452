One clean run
=============

``make signoff`` rebuilt both levels from an empty build folder on a fresh
clone, with ``THREADS=8``, then ran the sign-off at each level and the own
checks. Three builds led to it.

Builds
------

* The exp build of f772a8f (``make jpe_top-gds``, 27 minutes) tried the
  shared ties, the buffer at the partition's clock pin and the top's balance
  against the partition's mean register arrival. Flat timing passed at once
  (setup +0.186 ns, hold +0.069 ns slow and +0.037 ns fast), and the count
  came to 89,884 cells. The top's flow still showed ``test_mode`` and
  ``scan_en`` 2.4 ns late at the partition pins, which the flow's crossing
  bound caused (fixed in the flow constraints).
* The first clean build, of 3943318, ran its layout and own checks but no
  sign-off, because the command refuses ``--release`` together with
  ``--record``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  Its view check also failed to start, because the check's folder variable
  was read before it was defined. Both were fixed in the Makefile, and the
  release became ``make release``, a run of its own.
* The clean build of 3a3e0d7 is the one recorded here. Its layout took 25
  minutes from synthesis to the top's views, and it equals the first clean
  build's stage for stage at the same thread count.

Sign-off
--------

The channel's run passed. The top's first run failed one item::

  FAIL  crossings    11 of 12 items passed, 26 s
        fail unlisted/shift: 1 crossings with no [[crossing]] entry: mbist_en (asynchronous) to u_mbist_sync.stage1 (clk_core).

With ``scan_en`` now timed and free in the shift mode, the path from
``mbist_en`` into its synchronizer is visible there. It is the intended
two-flop synchronizer, so the entry was added (5092bbc) and the top's run
repeated on the same build. The release runs (``make release``) followed on
the same build with the lock compared. The channel's record run had
reported the lock N/A, because the clean
clone did not see the locked limits yet; the top's record run and both
release runs compared them and passed. The channel's release run left out
the kit's extra DRC rules, as the command does for a release of over 10,000
cells (``note: the kit's extra rules were not run``); its record run had run
them with no marker.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup
     - hold
     - IR drop
     - power
   * - channel, ``--record``
     - SIGNOFF PASS, 28 checks
     - +0.656 ns
     - +0.056 ns
     - 0.173%
     - 21.28 mW
   * - top, ``--record``, second run
     - SIGNOFF PASS, 30 checks
     - +0.341 ns
     - +0.049 ns
     - 0.152%
     - 94.55 mW
   * - channel, ``--release``
     - SIGNOFF PASS, 30 checks
     - same build
     -
     -
     -
   * - top, ``--release``
     - SIGNOFF PASS, 31 checks
     - same build
     -
     -
     -

Worst slack by mode and corner (sign-off ``slack``, extracted parasitics, 5%
derate; the typical corner is the power corner):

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
     - +0.656 ns
     - +0.209 ns
     - +2.541 ns
     - +0.127 ns
     - +2.979 ns
     - +0.056 ns
   * - channel, shift
     - +8.333 ns
     - +0.209 ns
     - +12.082 ns
     - +0.127 ns
     - +14.216 ns
     - +0.056 ns
   * - top, func and mbist
     - +0.341 ns
     - +0.084 ns
     - +2.134 ns
     - +0.076 ns
     - +2.852 ns
     - +0.049 ns
   * - top, shift
     - +6.677 ns
     - +0.084 ns
     - +11.934 ns
     - +0.076 ns
     - +14.892 ns
     - +0.049 ns

Flat timing across both levels (``make check-flat-timing``, both netlists
with their extracted SPEF, the top's port references from its own
sign-off set-up):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - func, mbist
     - +0.341 ns
     - +0.084 ns
     - +2.843 ns
     - +0.046 ns
   * - shift
     - +5.797 ns
     - +0.084 ns
     - +14.548 ns
     - +0.046 ns

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - channel
     - top
   * - outline
     - 2,468.64 x 381.78 um
     - 2,748.96 x 2,090.34 um (1.315:1)
   * - utilization
     - 55.6% at floorplan, 62.6% routed
     - 6.6% of the strips
   * - cells at synthesis
     - 18,835
     - 3,183
   * - cells routed, without fill and tap
     - 20,949
     - 6,063 (89,859 in all)
   * - hold cells
     - 226
     - 418
   * - tie cells
     - 328
     - 44
   * - DRC markers, every report, extra rules included
     - 0
     - 0
   * - LVS
     - clean
     - clean
   * - antenna
     - 0 nets
     - 0 nets

The final netlists pass every bench run in the sign-off's gate simulation
from four starts, with ``FIGURE mbist_cycles 8668`` and ``FIGURE edge_rate
2.0000``. The hand-off (``make handoff``) holds every view of both levels,
and the top's views pass their check (runs record "Top views and their
check").

Own checks
----------

``make checks`` on the same build passed every check, and ``make
checks-bad`` failed each bad case as it must::

  SCAN PASS all 23 chains
  rtl: XRESET PASS
  synth: XRESET PASS
  layout: XRESET PASS
  func  slow extracted  setup    0.341 ns  TNS     0.000 ns  hold    0.084 ns  TNS     0.000 ns  PASS
  func  fast extracted  setup    2.843 ns  TNS     0.000 ns  hold    0.046 ns  TNS     0.000 ns  PASS
  PASS  cells as placed 89859 against the planned 89900 (within 2%): channel 20949, top 6063
  PASS  top registers balanced to the channels' registers: +0.139 ns apart, at most 0.5 ns (final.odb, slow corner, func mode)
  jpe_top views, slow: 900 items, 0 failed

The targets check gave every figure in the README's table: utilization 55.6%
at floorplan and 62.6% routed, SRAM inputs +4.658 ns and read capture
+0.817 ns, the SRAM clock 0.961 ns ahead of the channel's register mean,
the longest chain 477 flops and a latency of 9 cycles.

Not checked
-----------

* The channel's own views were checked once with the top's view check, by
  hand, and read up to 0.107 ns early at the slow corner on 48 output arcs;
  that check is not part of ``make checks``.
* Metal density was checked at neither level.
