Release 1.5
===========

Release 1.5 is base 2: an all-layer release that takes release 1.4's clamp
flag into the RTL, qualifies it by the top's MBIST mode through a new channel
port, reads ``ID`` version 0x02 with metal revision 0, and fixes the worst
paths of both levels at their cause (plan, section RTL freeze; review rows
R63 to R68).

Trials
------

The trials ran in a scratch clone with ``THREADS=8``, the channel first and
the top on its views, without the top's fill. Each row below changed one
thing against the row above it and was judged at placement or global route,
except where the route or ECO itself was the question.

.. list-table:: Channel trials (flow reports, slow corner, func constraints of the flow)
   :header-rows: 1

   * - trial
     - change
     - finding
   * - T1a
     - RTL copies of the reorder advance, placer repair virtual, placement
       repair margin 0.6 ns
     - 9_place +0.56 ns; worst series 7 ``buf_1`` on the core reset's tree
       (``fanout8747`` to ``fanout8804``), built by ``repair_design``
   * - T1b
     - gain buffering (``repair_design -pre_placement``) at placement
     - 9_place +1.12 ns and series 4, but HPWL 1.424 against 1.127 mm;
       global route left 3,037 overflow after 50 iterations (GRT-0116),
       routed length 2.27 against 1.65 mm in release 1.4. Dropped. Gain
       buffering before global placement stopped OpenROAD (aborted).
   * - T1c
     - balanced trees by place for nets over 48 loads
       (``fanout_trees.tcl``)
     - ``1_synth.v`` showed the advance copies merged into one register
       (``consume_group[0][1]``, 365 loads), review row R63; series 5
       (``fanout9200`` to ``fanout9204``) on a 40-load net
   * - T1d
     - keep on the copies' processes; trees for every net over the fanout
       limit of 8
     - copies kept (largest net 69 loads); 381 trees, series 4; 9_place
       +0.74 ns; area 573,752 um2 with ``buf_4`` throughout
   * - T1e
     - ``buf_2`` leaves, ``buf_4`` branches
     - area 565,705 um2 (release 1.4: 558,495); global route clean after 42
       extra iterations (release 1.4: 5), 1.765 mm routed
   * - T1f
     - ECO routes every net again on its guides
     - the incremental ECO route of T1e stalled twice in one worker, once
       for over 20 minutes at 52 shorts west of the tables; rerouting on the
       guides took 272 s (12_eco) with 0 violations
   * - T1f final
     - (flow's final report)
     - setup +0.647 ns, hold +0.215 (slow) and +0.052 ns (fast); repeater
       series at most 2 on the 100 worst setup paths

The first T1 route had the spare clusters gathered to the full reach, and
the trial's targets check then found a hold buffer 155.0 um from its
cluster (limit 150). Gathering now keeps every bin within the farthest
distance that it had before.

The trial top on T1f's views reached +0.488 ns on ``clk_core`` in the flow's
final report (release 1.4: +0.144 ns at sign-off), with the address decode
into the loader gone from the worst paths. The flow's worst figure,
+0.130 ns, is the raw ``rst_core_n`` through the test-mode reset bypass to
the deskew registers in the ``path delay`` group, which sign-off's func and
mbist modes hold out by case analysis on ``test_mode``. Its repeater check
failed with 6 in series on two port paths of the top's own chains
(``input318`` to ``u_ring_master.u_node.bus_wdata[2]/SCD`` and
``wire1664`` to ``scan_out[20]``), because each top chain took one arc of
the ring of strips and ended up to 1.9 mm from its pins. The top chains now
run once round the ring, each taking every n-th flop, and start and end
beside the south pins. The channel chains' top pins moved to the west end of
the south edge, where channel 3's ``scan_out[18]`` path in release 1.4 had
four wire buffers.

Release build
-------------

One clone at e40a4f5 ran ``make signoff THREADS=8`` from an empty build
folder in 5,161 s. The channel's spare placement gathered its 35 clusters
from 200 to 1,044 cells served (median 496) to 209 to 819 (median 515),
every bin within 131.6 um of a centre, and 379 nets got fanout trees (1,588
buffers). The channel's record run and, after the build, its release run
(``make release``) gave SIGNOFF PASS, 29 and 30 checks.

The top's record run failed ``gatesim`` alone, with every run stopped at
the start by the reorder copy assertion::

  fail synth/test=workload: fails from seed1, seed2, seed3: %Fatal: jpe_reorder.sv:80:
  Assertion failed in jpe_tb.dut.u_u_ch2.u_reorder.unnamedblk1: reorder advance copy 0 is 01,
  the port copy 00

Netlist runs start every register at a random value, so the copies differ
before the first reset, and the assertion checked whenever the synchronized
reset read high. 6fff524 makes it check only after a reset has been seen.
Synthesis leaves the assertion out, so no netlist, database or view
changes. The top's ``gatesim`` then passed 24 of 24 in a scratch run on the
release build's netlists. The clone moved to 6fff524, and the top's first
record run there failed ``levels`` alone, because the channel's verdict was
older than the changed ``rtl/jpe_reorder.sv``. The channel's record run was
then made again (SIGNOFF PASS, 29, the same figures), the top's record run
gave SIGNOFF PASS (30), and the release runs of both levels gave SIGNOFF PASS (channel 30, top 31).
This is not one ``make signoff`` at the release commit: the layout, the
checks and the channel's first record and release runs are from e40a4f5.

The own checks ran with the build: scan shift through all 23 chains, the
four-state reset run (RTL, synthesis, layout), flat timing in every mode,
the views at every corner, the repeater series (channel 2, top 4), and the
targets, which failed on one item::

  FAIL  channel worst distance to a spare cluster centre 155.1 um, from hold9948 to spare_00,
        at most 150 um (3 cells beyond)

The hold buffers that the ECO adds beside the partition's west pins lie
beyond the bins that the clusters cover; the trial showed the same before
the gathering was limited, so the limit alone did not cure it. Every bad
case of ``make checks-bad`` failed as it must (run in a second clone at
e40a4f5 on the same build, with the layout files held read-only; its view
case again with the GDS files held by ``make -o``, because the fresh
clone's script dates asked for a new stream).

.. list-table:: Release build against release 1.4 (sign-off, slow setup and fast hold, func mode)
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4
   * - channel setup, slow
     - +0.457 ns, ``u_table_b.q[26]`` into ``u_interp.lower_b[2][19]``
     - +0.066 ns, through the twelve ``buf_1``
   * - channel hold, fast
     - +0.037 ns, ``ld_sel[0]`` into its input register
     - +0.061 ns
   * - flat, func and mbist
     - setup +0.457 / +3.045 ns, hold +0.153 / +0.005 ns
     - +0.066 / +2.562, +0.223 / +0.050 ns
   * - flat, shift
     - +8.492 / +15.310 ns
     - +7.467 / +15.059 ns
   * - channel power (clock)
     - 21.72 mW (8.55 mW)
     - 21.30 mW (8.35 mW)
   * - cells
     - 91,295 (4 x 21,465 + 5,435)
     - 91,291
   * - stricter antenna reading
     - 4 gates over 200 (worst 202.0, in the channel's Metal3), none over 220
     - 2, worst 213.8

Bench, coverage and mutants
---------------------------

The bench of base 2 (``doc/bench_changes.rst``) passes at both levels on RTL
and in ``gatesim``. Coverage is 100% of lines and branches in the channel
and 99.79% and 99.75% at the top; the drawn mutants give 28 of 30 and 19 of
20 in control at each level, and no survivor lies in the clamp flag, the
advance copies or the registered bus writes (the survivors are those of the
runs record "Mutant survivors and the channel netlist simulation"). Drawn
mutants hit the loader's ``address_write``, the sequencer's ``arm_write``
and edge B's clamp term, and were caught.

Hand-made mutants of the flag, each a scratch copy of the RTL run through
all 12 bench runs: 21 of them, 19 killed. Two are equivalent: a clamp test
on sum bit 20 alone (the sums lie between -65,536 and 1,118,189, so every
negative sum has bit 20 set and none reaches bit 21), and ``mbist_input``
without its reset (it reloads in the first cycle after reset while the
delay line is still empty). Seven mutants of the advance copies were made
as well; six were killed by the bench's checks of the edges, and the
seventh, copy 6 without its reset, only by the RTL assertion, because the
queue is empty after reset. Sign-off's mutant check leaves assertions out,
so such a mutant would survive there.

Found and not fixed: in the bench's multi-test runner the error count
before each test is taken once, so after one test fails every later
test's line reads FAIL; the final verdict is unaffected.

Metal change rehearsal on base 2
--------------------------------

``make rehearsal`` ran on the release build's channel (second clone at
e40a4f5): the change stage took 189 s, changed 3 nets (the revision bit 0
net, the spare gate into the spare flop, and its tie net) and rerouted no
other (Metal2 +2.94 / -3.12 um, Metal3 +39.78 / -15.36 um). The sign-off
subset passed 20 of 20 checks, ``frozen`` with 0 changes in ports,
placement, clock tree, base layers, pins, pin order and outline, and flat
timing with the changed channel under the base's top passed in every mode.
