Release 1.3: the top's spare flop clocks, port reference and hold
==================================================================

The clean build of e2d1c6c (runs record "Release 1.3 clean run") failed the
top's sign-off on one check. This record covers the trials that followed,
each in a build folder of its own that started as a copy of that build's
channel and top (``make jpe_top-final``, then ``signoff run
signoff/jpe_top.toml --only ...`` with an ``--out`` of its own), and the
flow changes that came of them (9603a76, a96f16c, bae8b33, aa86060).

The failure
-----------

``signoff run signoff/jpe_top.toml --record`` on the clean build of e2d1c6c::

    slew/func/typ_1p20V_25C: fail, 175.23 ps (at most 150), spare_04_ff0/CLK; 4 of 1102 pins over

The four pins (``spare_04_ff0``, ``spare_04_ff1``, ``spare_01_ff0``,
``spare_01_ff1``) hang on one clock net of the south strip,
``clknet_4_0_0_trunk_south_net1222``, whose registers span 1,316 um
(sum of the x and y spans): the north and south strips hold few registers
besides the spare flops, and the tree builder drove clusters over 1 mm apart
from one branch buffer. Read in OpenROAD on that build's final database with
its extracted typical SPEF, that net was the only one over 100 ps; the next
worst clock pins, on a north-strip net 832 um across, read 85 ps.

Change 1: far leaves (9603a76)
------------------------------

The top's tree stage (``flow/jpe_top/clock_tree.tcl``, section FAR LEAVES)
now splits every clock net whose registers span more than 1,000 um: the
registers are grouped within 40 um, and each group more than 100 um from
the net's driver gets a ``sg13g2_buf_8`` at its centroid. It runs before the
strip and partition balance and before every repair, so that the later
stages time the tree as built. On the trial it placed 3 buffers, all on that
one net. (A first cut at 400 um placed 34 buffers on 13 nets, most of them
under 85 ps already, which the cell count could not carry.)

The first trial with this change then put **181 hold buffers** on the
``edge_out`` outputs in the route stage (``RSZ-0046 Found 179 endpoints with
hold violations``, worst -0.201 ns at ``edge_out[10]``), where the clean
build had put none, and the top routed 5,688 cells.

Change 2: the port reference on wires (a96f16c)
-----------------------------------------------

The port budgets count from the register nearest the mean clock arrival,
which the constraints choose (``at_mean_arrival``) when they are read. Each
stage reads them as it opens, before any wire is estimated. Read so on the
trial's tree database, the choice fell on ``spare_01_ff0`` (one of the
registers behind a far-leaf buffer), whose arrival with the placement wires
is 3.906 ns slow and 2.078 ns fast against means of 3.467 and 1.654 ns:
0.44 ns late, so every output's hold requirement rose by as much. On the
clean build's tree the same reading had fallen on ``spare_05_ff0`` at
-0.05 / +0.07 ns from the means, by chance near enough.

The top's route and ECO stages now read the constraints again once wires are
estimated or extracted, and print the choice (``Port references:``); the
final report (``flow/scripts/final.tcl``, both levels) does the same on the
extracted wires. On the trial the route stage then chose
``u_out_format.transport[77]`` and inserted no hold buffers, and the top came
to 5,505 cells. The channel's stages were left as they are; their port
budgets passed sign-off on the clean build (see the README's open items).

Reading the constraints twice was tested first on the trial's tree database
with placement wires: a fresh session that read them after the wires and a
session that read them before and again after chose the same register; on
the endpoints compared (``edge_out[10]``, ``ring_out[2]``,
``pattern[3]``) their slacks differed by at most 3.5 ps, the fresh session
reading lower (a load set after the wires is timed differently, as the
sign-off manual warns).

Change 3: a second ECO pass at the top (bae8b33)
------------------------------------------------

With changes 1 and 2 the flow's final report read fast-corner hold at
-0.005 ns, and sign-off agreed::

    fail hold/func/fast_1p32V_m40C: -0.004998 ns (at least 0), u_ring_master.u_node.bus_wdata[30]$_DFF_P_/Q to u_sequencer.decide_count[30]$_DFF_PN1_/D

On the routed database with its extracted wires that path had +0.069 ns. The
ECO's hold repair put a buffer on another load of the same register output
(``u_sequencer.bus_rdata[30]/SCD``, -0.031 ns), and with that load gone the
branch to ``decide_count[30]`` came out 74 ps faster on the ECO's extracted
wires. A second ECO pass, as the channel has, on the first pass's extracted
wires did not mend it by itself: ``repair_timing -hold`` estimates the wires
again as it works, saw +0.036 ns at that pin and changed nothing
(``Found 2 endpoints with hold violations``, 0 resized, 0 buffers).

The top's ECO (``flow/jpe_top/eco.tcl``) therefore runs twice (12_eco, then
12_eco2 on 12_eco's extracted wires, without design repair), and after
``repair_timing`` it reads the extracted wires again and puts a buffer in
front of each register data pin still under the 0.03 ns hold margin, a
``sg13g2_dlygate4sd1_1`` where setup keeps over 1 ns. On the trial at
``THREADS=8``: the first pass found none, the second two
(``decide_count[30]`` at -0.005 ns and ``decide_count[31]`` at +0.010 ns,
setup 2.5 ns).

Figures
-------

.. list-table::
   :header-rows: 1

   * - top
     - clean build of e2d1c6c
     - trial, changes 1 and 2 (THREADS=6)
     - trial, changes 1 to 3 (THREADS=8)
   * - sign-off clocks, worst clock-pin slew (typical)
     - fail, 175.23 ps
     - pass
     - pass
   * - sign-off setup, hold (worst mode and corner)
     - +0.222, +0.015 ns
     - +0.218, -0.005 ns
     - +0.218, +0.036 ns
   * - sign-off electrical
     - pass
     - not run
     - pass
   * - hold buffers (tree stage, route, ECO)
     - 310, 0, 2
     - 310, 0, 3
     - 310, 0, 3 + 2
   * - antenna diodes
     - 49
     - 86
     - 86
   * - cells (flow's final report)
     - 5,462
     - 5,505
     - 5,507

The diode count moves with the routing from run to run (49 to 86 here); it
is most of the change in the top's count. With the channel's 21,447 cells the
whole is 91,295 on the last trial, 5 under the 91,300 that the targets check
holds (plan, section Planned size).

Clean build of bae8b33
----------------------

``make signoff THREADS=8`` from a fresh clone of bae8b33 (runs table row
K12) reproduced the last trial: the top routed 5,507 cells, setup +0.218 ns
and hold +0.036 ns. Both record runs gave **SIGNOFF PASS** with the lock
compared (channel 29 checks, top 30), and every own check passed but one:
``make check-views`` failed the top's slow view on ``ring_out[2]``::

    ring_out[2]    slow  late ring_clk rise to rise @0.00100    1.61514   1.62569  -0.01055  FAIL
    ring_out[2]    slow  late ring_clk rising_edge transition @0.00100 rise   0.03575   0.04680  -0.01105  FAIL

The view's arc and transition came out 10.6 and 11.1 ps under the layout's,
against the 10 ps that the views are held to. The buffers of ``ring_out[0]``
to ``ring_out[2]`` stood 51.4, 37.1 and 42.6 um from their pins (the others
at most 14.8 um): placement locks each output buffer beside its pin, but
e2d1c6c had freed them after the tree, and the repairs' legalization had
moved them (``output509``: locked at (151.68, 1893.78) um, then (132.00,
1890.00) after the repair that follows the tree and (121.44, 1893.78) after
the route stage; its pin is at (153.50, 1904.32)). The view models the arc
to the buffer with little of the wire beyond it: the other two read 9.5
and 8.1 ps early, just inside the bar.

Change 4: output buffers held at their pins (aa86060)
-----------------------------------------------------

Putting the buffers back in the ECO was tried and dropped: the sites at the
pins had filled with the tree's and the repairs' cells, and the legalizer
put the three buffers 30 to 40 um away again, even with the cells within 15
um of each pin left free, while setup fell from +0.218 to +0.143 ns.

The tree stage now leaves the output buffers locked and makes them
``dont_touch`` through the repair after the tree (whose resizing of a locked
buffer into its neighbour caused the DPL-0033 that e2d1c6c had answered);
the route stage lifts the flag, and the route stage and the ECO free for
legalization only a buffer that their repair resizes (none on the trial).
On the trial (``THREADS=8``, from the tree stage): 211 buffers held, the
farthest 12.4 um from its pin; the top's views against the layout within
2.1 ps at every corner (``ring_out[0]`` to ``[2]`` within 1.1 ps); 5,503
cells; sign-off ``--only clocks,slack,electrical`` passes with setup
+0.144 ns and hold +0.053 ns.

The sign-off runs on the trials were ``--only clocks,slack`` and ``--only
clocks,slack,electrical``; no other check was run on them. The release
build, of aa86060, is recorded in "Release 1.3".
