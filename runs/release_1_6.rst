Release 1.6
===========

Release 1.6 is base 3: an all-layer release that changes how the ring stops
return from a reset of either domain, and reads ``ID`` version 0x03 with
metal revision 0 (plan, section RTL freeze; review rows R69 and R70).

Cause and fix
-------------

A core reset of one to seven cycles, a few cycles before a write's status
word left its node, let the write be made after the reset. The ring side
launched it on its synchronized view of the core's ready, which lags the
core reset by two to three ring cycles, and the core side took it after the
reset, because its request synchronizer is cleared by the reset and read low
in the first cycle out of it. The eight-cycle stretch of the core's ready
was shorter than that round trip. On the released ring stop the new bench
run ``core_reset_pulse`` fails in 84 of 284 cases::

  ERROR LD_WDATA caught by a core reset of 1 cycles 6 cycles ahead of its status word:
        channel 0 word 0 reads back cafe0000, expected 11111111
  ERROR SEQ_ARM caught by a core reset of 1 cycles 6 cycles ahead of its status word:
        SEQ_STATUS reads 00000044 after the reset, expected 0

Each side of a ring stop now rejoins the handshake in three steps after its
own reset: it waits until the other domain reports it down with nothing of
the handshake held, raises ready, waits until the other domain has seen
ready, and raises armed. A request is launched only towards an armed core
side and taken only from an armed ring side, so neither rule depends on the
ratio of the clocks. The ring side does the same after a ring reset, where
the acknowledge synchronizer read low in its first cycles and a read
launched then could be completed by the acknowledge of an access begun
before the reset (R70). The bench showed no wrong value at the ports for
that case on the released stop.

The windows of the interface note, section Where requests meet, come from a
scratch Verilator bench of the ring stop alone (not kept in the project):
4,000 resets of each kind at random phases, at 21 core periods from 8.695 to
40 ns. From the domain leaving reset to both sides armed took at most 8
ring cycles after a one-cycle core reset (6 after a long one) and 5 after a
ring reset at 115 MHz, and at most 11 and 10 at slower core clocks.

Trials
------

A scratch clone at 0fb46bb (the changed ring stop, the bench not yet
changed) built both levels with ``THREADS=8``: the channel in 1,530 s and
the top with its fill in 4,480 s from the start. Sign-off ran there by
groups: layout, logic, decks and timing at 0fb46bb, the function group at
57a127d once the bench had its new runs, and whole runs at 8aa2980.

* The channel passed every check (22 in the first groups, then the
  function group, then a whole run that failed only ``record`` against
  release 1.5's figures): setup +0.404 ns slow, hold +0.043 ns fast, 21,644
  cells. ``crossings`` passed 11 of 11 with the link flops listed as
  synchronizers.
* The top failed ``drc`` on one item, the global Metal2 density::

    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1230.48, 952.56) in jpe_top
    ratio_percent     : 34.946
    area_gap_um2      : 2520.658

  The gap fill placed 1 um bars only, so a gap too narrow for two bars and
  their 0.42 um spacing took one. Bars 2.5, 2 and 1.5 um wide now go first
  (``flow/scripts/fill_gaps.py``). On the same kit-filled GDS the gap fill
  grew from 0.2487 to 0.2839 mm2 on Metal2, and the top's ``drc`` then
  passed with Metal2 at 35.70%.
* The top's mutant check passed, but two new survivors lay in the link:
  channel 3's ``core_armed`` without its reset, and the first stage of its
  ``ring_ready`` synchronizer without its reset. The first is a real gap:
  the core reset traffic met only one or two nodes inside its window. The
  bench now holds a long core reset and checks ``NOT_READY`` at every node,
  and a scratch copy with that mutant fails with 26 errors. The second
  stays a survivor, which we read as equivalent (not proved): the stage
  only copies ``ring_ready``, and the core's echo
  that reads it is ignored by an armed ring side and cleared by the core's
  own reset.
* The first version of ``ring_reset_pulse`` failed at a 30 ns core period:
  47 reads sent directly behind a ``LATE`` first read were ``LATE`` 14 to 18
  ring cycles after the reset. The first read launches late in its window
  and cannot finish, and its handshake is still running when the next frame
  arrives, as it would be behind a write. The interface note now states
  that rule for a frame behind a ``LATE`` read, and the check follows it
  (``doc/bench_changes.rst``).

Release build
-------------

One clone at 8aa2980 ran ``make signoff THREADS=8`` from an empty build
folder in 6,859 s (it had been started at 57a127d and at f613114 and stopped
each time within 25 minutes, for the fill change and for the bench's
every-node check). Both routed layouts are byte-identical to the trials'
(``final.def``), and the filled top differs from the trial's first one only
in its gap fill.

* The channel's ``signoff run --record`` gave **SIGNOFF PASS**, 29 checks
  with the lock compared, and its release run, started as soon as the
  record run had ended, **SIGNOFF PASS**, 30 checks.
* The top's record run gave **SIGNOFF PASS**, 30 checks, and its release
  run **SIGNOFF PASS**, 31 checks.
* ``make signoff`` itself ended with an error, because three of the
  project's own checks failed::

    FAIL  cells as placed 92177 without fill and tap cells (313963 with them), about 83000 (within 11%)
    FAIL  jpe_top repeater series on the 100 worst setup paths: longest 7, at most 4, longer on 16 paths
    FAIL  channel worst distance to a spare cluster centre 156.2 um, from output7841 to spare_27, at most 150 um (5 cells beyond)

  The cell count is 47 over the bar (92,130) and within 2% of the plan of
  92,000. The link adds about 20 cells a node; the rest is the spread of
  repair, hold buffers and antenna diodes between builds (channel +179,
  top +166 against release 1.5). The top's series is a chain of wire
  buffers on the long net from the ring stop to the MBIST controller's read
  register (+0.503 ns). The three items stand in ``signoff/pending``.
* Every other own check passed: scan shift through all 23 chains, the
  four-state reset run on RTL, synthesis and layout, the views at every
  corner (0 failed), flat timing in every mode, and the channel's repeater
  series (3). The stricter antenna reading found 4 gates over 200 and none
  over 220 (worst 206.9, in the channel). The hand-off was written.

.. list-table:: Release build against release 1.5 (sign-off, func mode)
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.5
   * - channel setup, slow
     - +0.404 ns, ``deskew_input[1]`` into ``u_edge_acc.nominal_b[21]``
     - +0.457 ns
   * - channel hold, fast
     - +0.043 ns, ``deskew[15]`` into its input register
     - +0.037 ns
   * - top setup, slow
     - +0.103 ns, ``u_ring_master.u_node.bus_addr[1]`` into
       ``u_loader.bus_rdata[1]``
     - +0.605 ns
   * - top hold, fast
     - +0.015 ns, ``bus_wdata[30]`` into ``u_sequencer.decide_count[30]``
     - +0.043 ns
   * - flat, func and mbist
     - setup +0.103 / +3.119 ns, hold +0.201 / +0.015 ns
     - +0.457 / +3.045, +0.153 / +0.005 ns
   * - flat, shift
     - +8.136 / +15.093 ns
     - +8.492 / +15.310 ns
   * - power, channel (clock) and top
     - 21.87 mW (8.67 mW), 98.80 mW
     - 21.72 mW (8.55 mW), 98.16 mW
   * - cells
     - 92,177 (4 x 21,644 + 5,601)
     - 91,295 (4 x 21,465 + 5,435)
   * - top Metal2 density
     - 35.70%
     - 35.33%

The top's worst setup path ends in an ``a21oi_1`` that drives 128 fF with a
1.65 ns slew; the ECO stops repairing at +0.05 ns, so it was left. Both
levels pass sign-off, and the project's targets for setup and hold are
missed (README).

Bench, coverage and mutants
---------------------------

The bench of base 3 (``doc/bench_changes.rst``) passes at both levels on RTL
and in ``gatesim``. Coverage is 100% of lines and branches in the channel
and 99.79% and 99.76% at the top. The drawn mutants give 28 of 30 and 19 of
20 in control at each level. The survivors are those of the runs record
"Mutant survivors and the channel netlist simulation", except the top's
control survivor 90, the first stage of channel 3's ``ring_ready``
synchronizer without its reset, read as equivalent above.
Channel 3's ``core_armed`` without its reset, which survived in the trial,
was not drawn again; the scratch copy that carries it fails the bench.

Metal change rehearsal on base 3
--------------------------------

``make rehearsal`` ran on the release build after ``make signoff``
(1,286 s in all): the change stage took 282 s, changed 3 nets (the
revision bit 0 net, the spare gate into the spare flop, and its tie net) and
rerouted no other (Metal2 +6.30 / -8.16 um, Metal3 +66.24 / -42.24 um). The
sign-off subset passed 20 of 20 checks, ``frozen`` with 0 changes in ports,
placement, clock tree, base layers, pins, pin order and outline, and flat
timing with the changed channel under the base's top passed in every mode
(``runs/rehearsal/``).
