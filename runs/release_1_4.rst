Release 1.4: metal revision 1
=============================

Release 1.4 is metal revision 1 of release 1.3's base (plan, section Metal
revision 1). Every figure below comes from one of two kinds of run, and each
paragraph names its kind:

* the trials: the change stage and sign-off on a copy of the release 1.3
  build of aa86060, made with the ``-o`` option of make on the base's
  databases so that no base stage ran, at 4 to 6 threads (runs table row
  M1);
* the release build (runs table row K14), described from section "Release
  build" on.

Trials
------

**Channel, first trial.** The change script joined the flag's flop to
chain 3, on the link from ``u_bist_port.sram_bist_addr[2]`` to
``u_interp.sum_taps_b[29]``, which passes the cluster. The stage stopped on
its own antenna check::

  Antenna violations: 1 changed nets; 1 nets in the whole level
  Error: metal_eco.tcl, 182 the changed nets sram_bist_addr\[2\] break the antenna rule

``sram_bist_addr[2]`` runs from the BIST port to the memories, and routed
again as a whole with the flop's ``SCD`` on it, its Metal3 cumulative ratio
came to 211.6 and 212.1 at two pins against 200. The second trial joined
chain 2 instead, between ``u_interp.sum_taps_b[28]`` and ``[27]``, beside
the cluster on a net of two loads (plan, section Metal revision 1).

**Channel, second trial.** The stage routed 38 changed nets and 8 others
that the detailed router touched (DRC 149, 21, 13, then 0 violations over
its passes), found no antenna violation on any net of the level, and traced
the chains: chain 2 has 436 flops, the others as in the base. Setup at the
slow corner came to +0.066 ns (base +0.069 ns), fast hold +0.059 ns (flow
report). ``signoff run signoff/jpe_channel_rev1.toml --only
logic,timing,layout,decks`` passed 23 of 23 checks, ``frozen``, ``equiv``
and ``rtl`` among them.

**Stricter antenna reading, trial.** The table A address net was routed
again in a scratch copy of the stage with the Metal4 jumper that
``eco_jumper`` now makes: its gate in ``u_table_a`` went from 226.9 to 72.2
and no gate of the channel reached 200 (m2 70.6, nearly all of it the SRAM's
own Metal2 behind the pin). Read with the same deck before the change, the
ratio was m1 0.91 + m2 100.44 + m3 125.53: the driver reached the 125.8 um
Metal3 run only through a Metal4 hop, so at Metal3 the run counted against
the gate alone. OpenROAD's ``check_antennas`` reads that net at 156.3,
because it leaves out the 13.93 um2 of Metal2 inside the SRAM behind the pin.

**Top.** The top's change moved one net. The detailed router rerouted one
more (``u_ring_master.u_node.next_position[1]``), and the metal fill, drawn
again without Activ and GatPoly, took 1,022 s at a peak of 2.8 GB against
2,246 s and 19.1 GB for the base's whole fill. The base's Activ and GatPoly
fill went in unchanged, 5,091 shapes on each layer, and the gap fill added
0.2502 mm2 on Metal2 and 0.2857 mm2 on Metal3. ``signoff run
signoff/jpe_top_rev1.toml --only logic,timing,layout,decks`` passed 23 of 23
checks, DRC with the kit's density rules among them (Metal2 35.39%).

Release build
-------------

The release build is one clone of the repository, made at 05:28 at
be631eb, whose RTL, constraints, stage scripts and sign-off configurations
of the base are those of aa86060 (release 1.3). In it, ``make THREADS=8``
on the base's layout targets (channel to its views, top to its filled GDS
and views) rebuilt release 1.3's base from an empty build folder in 70
minutes. The clone was then moved to 064d57b, and ``make signoff
THREADS=8`` ran in it (3,732 s). The stage stamps hold the content of every
stage's inputs, and none of the base's had changed, so no base stage ran
again: the log goes from the revision's synthesis straight to the change
stage. After ``check-targets`` had failed (below), the clone was moved to
790da13, which changes only the Makefile's check invocation, and ``make
rev1-checks``, ``make rev1-checks-bad``, ``make rev1-records`` and ``make
rev1-spare-lists`` ran there or at the commits after it, which change no
build input. The channel's release run ran at 064d57b. The top's release
run started at 064d57b, and the clone moved to 790da13 while it ran; that
commit changes no file that a sign-off run reads.

The channel's ``final.def`` of the release build is the same file, byte for
byte, as that of the second channel trial (``cmp``), made at 6 threads.

**Sign-off.** Both record runs passed, and both release runs (each with
its own ``--out``):

* ``signoff run signoff/jpe_channel_rev1.toml --record``: ``SIGNOFF PASS
  jpe_channel_rev1: 30 passed; not applicable: rebuilt, levels, faults,
  record``; ``--release``: ``SIGNOFF PASS jpe_channel_rev1: 31 passed``;
* ``signoff run signoff/jpe_top_rev1.toml --record``: ``SIGNOFF PASS
  jpe_top_rev1: 31 passed; not applicable: rebuilt, faults, record``;
  ``--release``: ``SIGNOFF PASS jpe_top_rev1: 32 passed; not applicable:
  rebuilt, faults``.

``frozen`` at both levels, start ``build/jpe_channel/final.odb`` and
``build/jpe_top/final.odb`` of the base: ports, placement, clock tree, base
layers, pins, pin order and outline each "0 changes". Its figures:

.. list-table::
   :header-rows: 1

   * - level
     - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - channel
     - 1
     - 1
     - 0
     - 0
     - 46
   * - top
     - 1
     - 1
     - 0
     - 0
     - 2

The added and removed cell at each level is the revision pair of bit 0 as
the netlist sees it: the netlists that the check writes from the start and
final databases (``frozen/start.v``, ``frozen/final.v``) both hold 64,700
instances at the channel, and list ``rev0_hi`` with no connection in the
start's and ``rev0_lo`` with none in the final's. Placement and base layers
find no change, so no cell was added or removed in the layout.

**Changed nets and wire.** The channel's change script changed 38 nets,
and the detailed router rerouted 8 more that it did not name:

* the revision: ``u_ring_node.id_value[4]``;
* the taps: ``net4735``, ``net4744`` (bits 21 and 20 of sum A), ``net4725``,
  ``net4737`` (of sum B), ``_00053_``, ``_00054_`` (the enables),
  ``net5303`` (core reset), ``_05853_``, ``bus_wdata[3]``, ``_05851_``,
  ``_05957_``, ``u_interp.sum_taps_b[28]`` and ``net6626`` (scan);
* the new nets: ``clamp_in_range_a``, ``clamp_in_range_b``,
  ``clamp_term_a``, ``clamp_term_b``, ``clamp_term_b_n``, ``clamp_next_n``,
  ``clamp_next``, ``clamp_flag``, ``clamp_flag_west``,
  ``clamp_flags_write``, ``clamp_kept_west``, ``clamp_flag_kept``,
  ``clamp_read_others``, ``clamp_read_n``;
* the tie nets that the used spares left: ``spare_09_low0`` to ``low2``,
  ``spare_22_low0`` to ``low2``, ``spare_31_low0`` to ``low2``;
* the jumper: ``net6780`` (``u_table_a``'s ``A_ADDR[5]``);
* rerouted by the router alone: ``_00699_``, ``_03263_``, ``net4790``,
  ``net6481``, ``net7022``, ``u_interp.total_b[25]``,
  ``u_interp.total_b[26]``, ``u_regs.min_pulse_written[10]``.

At the top the script changed ``u_ring_master.u_node.id_value[4]`` and the
router rerouted ``u_ring_master.u_node.next_position[1]``.

.. list-table:: Wire added and removed (``reports/wire_change.txt``)
   :header-rows: 1

   * - layer
     - channel added
     - channel removed
     - top added
     - top removed
   * - Metal2
     - 944.19 um
     - 402.72 um
     - 13.41 um
     - 11.46 um
   * - Metal3
     - 2,523.66 um
     - 1,352.76 um
     - 35.52 um
     - 33.12 um
   * - Metal4
     - 403.32 um
     - 150.36 um
     - 0
     - 0
   * - Metal5
     - 2,922.00 um
     - 515.04 um
     - 0
     - 0
   * - vias
     - Via1 54, Via2 154, Via3 23, Via4 18
     - Via1 41, Via2 100, Via3 12, Via4 6
     - Via1 1, Via2 2
     - Via1 1, Via2 2

The two long nets across the channel, ``clamp_flag_west`` and
``clamp_flag_kept``, went to Metal5 (picture ``runs/rev1/jpe_channel_nets.png``).
The change stage took 253 s at the channel and 225 s at the top, and the
top's metal fill 885 s at a peak of 2.8 GB beside the base's fill, which
was up to date. The gap fill added 0.2502 mm2 on Metal2 and 0.2857 mm2 on
Metal3.

**Timing.** Sign-off, slow, typical and fast corners:

.. list-table::
   :header-rows: 1

   * - level and mode
     - release 1.4 setup
     - release 1.4 hold
     - release 1.3 setup
     - release 1.3 hold
   * - channel, func and mbist
     - +0.066 / +2.331 / +2.878 ns
     - +0.228 / +0.137 / +0.061 ns
     - +0.069 / +2.329 / +2.876 ns
     - +0.224 / +0.134 / +0.062 ns
   * - channel, shift
     - +8.951 / +12.420 / +14.386 ns
     - +0.228 / +0.136 / +0.061 ns
     - +8.954 / +12.422 / +14.387 ns
     - as func
   * - top, func and mbist
     - +0.144 / +1.727 / +2.583 ns
     - +0.223 / +0.122 / +0.053 ns
     - +0.144 / +1.722 / +2.580 ns
     - +0.223 / +0.122 / +0.053 ns
   * - top, shift
     - +8.154 / +12.749 / +15.346 ns
     - +0.223 / +0.122 / +0.053 ns
     - +8.154 / +12.749 / +15.346 ns
     - as func

The channel's worst setup path is still the buffer chain of the reorder
buffer (runs record "Release 1.3: the channel's buffer chain"), 3 ps worse
because the router moved nearby wires; ``runs/rev1/`` holds the three worst
setup paths (slow) and hold paths (fast) of each level in func mode, from
the record runs' reports.

The flag's own paths, read in an OpenSTA session on the release build's
extracted channel with ``constraints/jpe_channel/func.sdc`` (the flow's
timing, without sign-off's derates):

* into ``spare_22_ff0/D``: setup +1.005 ns at the slow corner, from
  ``u_edge_acc.nominal_b[1]`` through edge B's adder; hold +0.258 ns at the
  fast corner, on the flag's own loop;
* the read-back into ``u_regs.bus_rdata[3]``: setup +4.034 ns, hold
  +0.349 ns;
* the scan link: into ``spare_22_ff0/SCD`` hold +0.143 ns, out of it into
  ``u_interp.sum_taps_b[27]/SCD`` hold +0.140 ns (fast), setup over 7.6 ns.
  In shift mode the same paths read the same hold;
* ``RESET_B``: recovery +5.330 ns, removal +0.943 ns.

**Bench, coverage and mutants** (record runs): the bench passed its 12
runs at each level on the changed RTL (16 items at the channel, the clamp
runs among them) and in ``gatesim`` on both final netlists (24 items at
each level). Coverage: channel 100% of lines and branches, top 99.78% and
99.75%. Mutants: 28 of 30 and 19 of 20 in control at each level. None of
the survivors lies in the flag's logic; the drawn mutants touched it once,
at the channel (mutant 8, edge B's clamp term stuck at 1), and the bench
killed it. Eighteen mutants of the flag's logic made by hand in scratch
copies, run on the bench before its last change (the three-cycle lead),
were all killed but two that do not change the function (every negative sum
in range also has bit 20 set); one of them, a clear that beats the set on
bit 3 alone, first survived and got a sharper test in ``clamp_flags``.

**Own checks** (``make rev1-checks`` at 790da13, on the release build):

* scan: ``SCAN PASS all 23 chains``; chain 2 of each channel shifts 436
  flops; ``SCAN flops 9458: 8384 on 23 chains, 1074 outside the chains
  (768 read capture registers, 306 unused spare flops, 0 used spare flops,
  0 others)``, and the four ``spare_22_ff0`` are named on the chains;
* four-state reset: RTL, synthesized and layout netlists pass;
* flat timing, extracted, every mode passes:

  .. list-table::
     :header-rows: 1

     * - mode
       - setup slow
       - setup fast
       - hold slow
       - hold fast
       - release 1.3
     * - func, mbist
       - +0.066 ns
       - +2.562 ns
       - +0.223 ns
       - +0.050 ns
       - +0.069 / +2.559 / +0.223 / +0.050 ns
     * - shift
       - +7.467 ns
       - +15.059 ns
       - +0.223 ns
       - +0.050 ns
       - +7.467 / +15.059 / +0.223 / +0.050 ns

* targets: all pass, revision 1 at both levels (bit 0 on its tie-high,
  bits 1 to 3 on their tie-lows), ``channel used spares 14 with every input
  connected``, every unused spare as placed with its inputs tied, 91,291
  cells, the SRAM paths (+6.019 ns and +0.704 ns), the SRAM clock lead
  (0.962 ns), the channel utilization (55.7% and 63.5%) and the strips as in
  release 1.3, the latency (9 cycles) from this run's bench logs;
* views: 0 failed at both levels and every corner;
* the stricter antenna reading on the unfilled top GDS (526 s): ``ANTENNA
  PASS: 2 gates over 200, 0 over 220``, both polygons of the first gate
  behind channel 0's ``ld_wdata[18]``, 213.8 (m1 3.9, m2 64.9, m3 145.0).
  The ``A_ADDR[5]`` gate of ``u_table_a`` no longer reaches 200.

At 064d57b, within ``make signoff``, the targets check failed once::

  FAIL  latency: no bench log with FIGURE latency_cycles yet

It sought the bench logs in the base's sign-off folder, which this build
does not have. 790da13 points it at the revision's top sign-off run, and
every other check of that first pass passed as above.

**Power and IR drop** (sign-off, workload, typical): channel 21.30 mW
(clock 8.35 mW), top 96.31 mW (its own tree 6.78 mW); static IR drop
0.124% at the channel and 0.179% at the top (release 1.3: 21.29 and 96.30
mW, 0.124% and 0.180%).

**Density of the filled top** (sign-off ``drc``, the kit's deck, every
window passes): Activ 38.47%, GatPoly 24.74%, Metal1 41.63%, Metal2
35.39%, Metal3 37.68%, Metal4 49.71%, Metal5 44.08%, TopMetal1 32.02%,
TopMetal2 30.56%. Against release 1.3, Metal3 lost 0.01 and Metal4 0.04
points; Metal2 keeps its 0.39 points of margin.

**Bad cases** (``make rev1-checks-bad`` at 545119e, exit 0): every case
failed as it must.

* scan: a skipped flop, ``SCAN FAIL`` in the shift, and the flop count
  names ``u_ch3/edge_out[32]`` outside the chains;
* reset: the MBIST status outputs without reset, ``XRESET FAIL
  mbist_done/mbist_fail unknown`` on RTL and synthesis;
* flat timing: a short period, setup -0.400 ns at the fast corner;
* targets: a chain of 1,001 flops; a cluster removed (32 against 33, a cell
  182.5 um from a cluster); a used spare with an open input
  (``spare_00_nand0/B``) judged against revision 0 (``FAIL channel
  revision 0 bit 0``);
* views: every planted fault at both levels;
* the stricter antenna reading of release 1.3's top: ``ANTENNA FAIL: 4
  gates over 200, 2 over 220``.

**Hand-off** (``make rev1-handoff`` within ``make signoff``): both levels'
GDS (the top filled), LEF, Liberty by corner, SPEF, netlists, mode SDCs
and the spare lists, where the 14 used spares and the revision cells on
their nets are marked ``used``.

Not run or not checked
----------------------

* No ``make signoff`` ran from an empty build folder at a single commit:
  the base came from the same clone at be631eb (above).
* The flag's path slacks above come from the flow's timing, not from
  sign-off, whose reports give each level's worst paths only.
* The MBIST window test was run on RTL and, through sign-off's
  ``gatesim``, on the final netlists; its expected bit 3 comes from its own
  construction.
