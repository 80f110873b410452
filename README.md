Thyone-JPE
==========

Thyone-JPE is the digital core of a four-pin timing chip in a bench pattern
generator, built in IHP SG13G2 for 115 MHz at the slow corner (1.08 V,
125 C). Every core cycle it takes an 80-bit pattern vector, adds a played-back
timing-error waveform to each nominal edge through a polyphase interpolator,
and sends two 22-bit edge times per pin to the delay verniers. Each of the
four channels is one partition, `jpe_channel`, hardened once and placed four
times under the top, `jpe_top`, which holds the register ring, the loader,
the playback sequencer, deskew, the output formatter and the shared memory
BIST controller for the 16 SRAMs.

![The routed top, 2,461 x 1,905 um, with the four channel partitions stacked in one column](runs/jpe_top_routed.png)

The routed channel partition alone, 2,181 x 431 um, is in `runs/jpe_channel_routed.png`; both pictures come from the clean build of release 1.2, whose outline releases 1.3 and 1.4 keep. The spare clusters of release 1.3 are marked in `runs/jpe_top_spares.png` and `runs/jpe_channel_spares.png`, and the nets that release 1.4 changed are drawn in `runs/rev1/jpe_channel_nets.png` and `runs/rev1/jpe_top_nets.png`.

![The channel of release 1.4 with the nets of metal revision 1 by layer (Metal2 yellow, Metal3 green, Metal4 cyan, Metal5 magenta) and their cells in red](runs/rev1/jpe_channel_nets.png)

**Release 1.4** is commit 545119e, metal revision 1 of release 1.3. It
changes the metal layers alone, on the base layers of release 1.3, which
the repository's RTL, constraints and stage scripts still build unchanged:
each channel's `CH_FLAGS` bit 3 now reports an edge time that `sat20`
clamped (plan, section Edge processing, clamp flag; review rows R55 and R57
to R62), every node's `ID` reads metal revision 1, and the net into
`u_table_a`'s `A_ADDR[5]` reaches its pin through a Metal4 jumper, for the
stricter antenna reading (review row R56). The changed RTL and bench are
patches in `eco/rev1/` that `make` applies to a copy, and the change
scripts there run on the routed bases (plan, section Metal revision 1;
integration notes, section Metal revision 1). Its release build (runs
record "Release 1.4", runs table row K14) is one clone: release 1.3's base
built there with `THREADS=8` at be631eb, whose base inputs are those of
aa86060, then `make signoff THREADS=8` at 064d57b, which reused that base
through its stage stamps, and the checks at 790da13 and 545119e; the
commits after 064d57b change no build input but the Makefile's check
invocations. On that build:

* `signoff run signoff/jpe_channel_rev1.toml --record` and `--release`
  give **SIGNOFF PASS** for the channel, with the lock compared, `frozen`
  showing no change to ports, placement, clock tree, base layers, pins, pin
  order or outline, and `equiv` and `rtl` passing against the changed RTL;
* `signoff run signoff/jpe_top_rev1.toml --record` and `--release` give
  **SIGNOFF PASS** for the top, the same way, with the kit's density rules
  on the filled GDS;
* the bench, with the clamp flag's new runs, passes on the changed RTL and
  on both final netlists (sign-off `bench` and `gatesim`);
* the project's own checks pass on the changed layout (`make
  rev1-checks`): scan shift through all 23 chains, the four-state reset
  run, flat timing across both levels, the targets (revision 1 and the used
  spares included), both levels' views at every corner and the stricter
  antenna reading;
* every bad case of `make rev1-checks-bad` fails as it must, the stricter
  antenna reading of release 1.3's top among them (226.9);
* the hand-off was written (`make rev1-handoff`), with the spare lists
  marking the used spares.

**Release 1.3** is commit aa86060, and stays buildable: `git checkout
aa86060` and `make signoff`. It put the spare clusters and the revision
cells into the base layers (runs record "Release 1.3"). Release 1.2 stays
buildable the same way from d7a598e and release 1.1 from 084765c (tag
`release-1.1`); its sign-off compares with the limits of its day, so the
locked die-area goal of release 1.2 is not one of its bars. The builds
between the releases are in the runs table (`runs/README.rst`).

The table gives each target of the specification against the figure
measured on the release build, with release 1.3's beside it, and the run
that gave it; `runs/signoff.csv` holds the figures of the record runs. RTL
freeze: the RTL is frozen at commit 9feac46 (TAPS = 3) for function;
release 1.3 added only the revision cells (`rtl/jpe_metal_rev.sv`), and
release 1.4's change is `eco/rev1/rtl.patch`.

| target (specification) | release 1.4 | release 1.3 | run |
|---|---|---|---|
| 115 MHz at the slow corner, setup and hold in every mode at the slow and fast corners, extracted, 5% OCV | channel: setup +0.066 ns, hold +0.061 ns; top (the channels by their views): setup +0.144 ns, hold +0.053 ns | channel +0.069 / +0.062 ns; top +0.144 / +0.053 ns | sign-off, both levels |
| flat timing across both levels, every mode | setup +0.066 ns slow and +2.562 ns fast (func, mbist), +7.467 ns slow and +15.059 ns fast (shift); hold +0.223 ns (slow), +0.050 ns (fast) | setup +0.069 / +2.559 ns, shift +7.467 / +15.059 ns; hold +0.223 / +0.050 ns | `make check-flat-timing` |
| hand-off views within 10 ps of the level, every arc and corner (integration notes, section Hand-off views) | 0 failed at both levels, every corner | 0 failed; the top within 2.1 ps | `make check-views` |
| edges: two per channel per cycle, sustained | 2.0, on RTL and on the final netlists | 2.0 | bench `workload`, sign-off `gatesim` |
| latency at most 14 cycles, equal on all channels | 9 on all four | 9 | bench `workload` |
| MBIST of all 16 SRAMs within 12,000 cycles, at most 8 active | 8,668 cycles, 8 at once; RTL, synthesized and final netlists | 8,668 | bench `mbist`, sign-off `gatesim` |
| `CH_FLAGS` bit 3, a clamped edge time (plan, section Edge processing) | every clamp run passes on RTL and on the final netlists: clamps above and below on both edges, the bounds, masked and unplayed edges, W1C, the set in the clearing cycle, reset, MBIST and its stop window, the lead of three cycles on the guard's flags | none | bench `clamp_*`, sign-off `gatesim` |
| `ID` revision 1 at every node | read at all five nodes | 0 | bench, `make check-targets` |
| about 83,000 cells and 16 SRAMs as placed | 91,291 (4 x 21,447 + 5,503), 16 SRAMs; plan 91,000 (plan, section Planned size); no cell added or removed | same | `make check-targets`, sign-off `frozen` |
| partition: one rectangle, 56% utilization at start, at most 942,500 um2 | 2,180.64 x 430.92 um, 939,681 um2; 55.7% at floorplan, 63.5% routed | same | `make check-targets`, sign-off |
| top: at most 4,800,000 um2 at 1.25 to 1.35:1, partitions in one column, channels between them at most 30 um | 2,460.96 x 1,905.12 um, 4,688,424 um2, 1.292:1; 20.16, 19.74 and 20.16 um | same | sign-off `goals`, `make check-targets` |
| strips: utilization (cells without fill) and empty area | west 20.2%, east 17.2%, north 14.6%, south 10.5%; 0.80 mm2 empty | same | `make check-targets` |
| static IR drop 3% (2.0% partition, 1.0% top) | channel 0.124%, top 0.179% | 0.124%, 0.180% | sign-off |
| SRAM functional pin paths at least +0.2 ns setup | inputs +6.019 ns, read capture +0.704 ns | same | `make check-targets` |
| SRAM clock about 0.9 ns ahead of the registers | 0.962 ns | 0.962 ns | `make check-targets` |
| scan chains at most 1,000 flops, none crossing a partition | longest 477; 23 chains shift through; the flag's flop on chain 2 (436 flops) | longest 477; 23 chains | `make check-scan`, `make check-targets` |
| no control output unknown after reset | RTL, synthesized and layout netlists pass | pass | `make check-xreset` |
| coverage 90% of lines and branches | channel 100% and 100%, top 99.8% and 99.7% | same | sign-off |
| mutants 26 of 30, 14 of 20 in control | channel 28 of 30 and 19 of 20, top 28 of 30 and 19 of 20 | same | sign-off |
| DRC, LVS, antennas | both levels: 0 DRC markers on the kit's main and extra rules, LVS clean, no antenna violation; top 86 antenna diodes, channel 39 | same | sign-off |
| antennas, the kit's deck with only the diffusion joined at each layer (outside sign-off; a ratio up to 220 may stand) | 2 gates over 200, none over 220: the first gate behind channel 0's `ld_wdata[18]` at 213.8 | 4: `u_table_a`'s `A_ADDR[5]` gate at 226.9 in every channel, 213.8 | `make antenna-strict` |
| metal density, the kit's rules on the filled top (integration notes, section Fill and density) | all pass, global and every window: Activ 38.5%, GatPoly 24.7%, Metal1 41.6%, Metal2 35.4%, Metal3 37.7%, Metal4 49.7%, Metal5 44.1%, TopMetal1 32.0%, TopMetal2 30.6% | all pass: Metal4 49.8%, the rest the same | sign-off `drc`, top |
| power (workload, typical) | channel 21.30 mW (clock 8.35 mW), top 96.31 mW (its own tree 6.78 mW) | 21.29 mW (8.35), 96.30 mW (6.78) | sign-off |
| spare cells within 150 um (channel) and 250 um (top) of every cell, surviving every stage | 144.3 um, 237.3 um; 14 used in each channel (clusters `spare_09`, `spare_22`, `spare_31`), every other one as listed at placement, inputs tied, outputs open | 144.3 um, 237.3 um; none used | `make check-targets` |
| metal-only change: base layers, cells, clock tree, ports, pins and outline kept | `frozen` 0 changes in every kept item at both levels; 46 nets rerouted in the channel, 2 at the top; the Activ and GatPoly fill copied from the base | 20 of 20 checks on the rehearsal (not released) | sign-off `frozen`, `make rev1` |
| sign-off verdict | channel and top **SIGNOFF PASS**, record and release | same | sign-off, `make release` |

The cell count stands beside its estimate: the requirements estimate about
83,000 cells (18,000 a channel and 11,000 at the top); the plan holds
91,000 for release 1.3, release 1.2's routed count with the spare, tie and
revision cells (plan, section Planned size), and the targets check fails
when the count leaves it by more than 2% or the estimate by more than 10%.

Open items
----------

Each is written down where it belongs.

* The whole is 91,291 cells against the 91,300 (10% over the estimate of
  83,000) that the targets check holds: 9 cells of margin, as in release
  1.3, whose base release 1.4 keeps (plan, section Planned size).
* The channel's setup slack is +0.066 ns (release 1.3: +0.069 ns, release
  1.2: +1.053 ns). The worst path runs through a chain of twelve
  ``sg13g2_buf_1`` that the timing-driven global placement built on a
  382-load net in the reorder buffer, split by the Liberty's fanout limit of
  8 and passed by every later repair on its own parasitics. No base change
  is made for it in release 1.4; the next base release should let the
  placer's repair run virtually and raise the placement repair's setup
  margin (runs record "Release 1.3: the channel's buffer chain").
* The top's setup slack is +0.144 ns and its fast hold +0.053 ns, as in
  release 1.3 (runs record "Release 1.3: the top's spare flop clocks, port
  reference and hold").
* MBIST mode stops the channels as a stop does, so the vectors on ``pat_in``
  up to cycle k+7 (k the first cycle of MBIST mode) are still played, and
  their clamps can set ``CH_FLAGS`` bit 3 up to cycle k+11 although their
  ``edge_out`` bits are zero. From cycle k+12 on nothing in MBIST mode sets
  it. The channel has no MBIST mode input that a metal change could use to
  mask those cycles, so "MBIST mode never sets it" holds only from k+12
  (plan, section Edge processing; review row R57). The bench checks the
  window (``clamp_mbist_entry``).
* The bench times bit 3 against the guard's flags of nearby vectors within
  one ring read, not to the absolute cycle: a bit 3 late by one cycle
  together with guard flags late by one cycle would pass. The MBIST window
  test takes its expected bit 3 from its own construction, since the
  reference model does not see the vectors hidden from ``edge_out``.
* In the stricter antenna reading, the first gate behind channel 0's
  ``ld_wdata[18]`` reads 213.8 against the ratio of 200 (the 220 that may
  stand is met). It lies in the top's routing and was not changed.
* Spare clusters are spread about evenly, not denser per cell where the
  logic is denser (review row R48): 33 a channel (1.5% of its cells, 14
  cells now used) and 23 at the top (4.2%, none used).
* The top's spare flops are tree sinks but not balanced closely: they
  arrive from 0.30 ns before to 0.35 ns after the mean of the top's other
  registers at the slow corner (a trial top of release 1.3).
* The channel's layout stages choose the port reference before any wire;
  the top's choose it again on the wires (release 1.3, unchanged).
* ``frozen`` reports cells_added 1 and cells_removed 1 at each level,
  although its placement and base layers items find no change: the
  netlists that it writes list revision bit 0's tie-high with no connection
  in the base and its tie-low with none in the revision (runs record
  "Release 1.4").
* The filled top's global Metal2 density is 35.39% against the kit's 35%,
  with the gap fill, in both releases. A change that costs fill must be
  read against it.
* The release build's base was built in the same clone at be631eb, whose
  base inputs are those of aa86060, before ``make signoff`` ran at 064d57b;
  the stage stamps kept it. ``make signoff`` failed its own targets check
  once, on a bench log sought in the base's sign-off folder, and the checks
  passed at 790da13, which changes only the Makefile (runs record "Release
  1.4").

* The view check compares arcs and output transitions at one table load per
  output, and the LEFs' partial metal areas for presence only (integration
  notes, section Known limitations).
* The filled top's global Metal2 density is 35.59% against the kit's 35%,
  with the gap fill. A change that costs fill must be read against it.
* One write-data register drives the data pins of all four macros, up to
  1,791 um away, and the ECO buffers SRAM pins for it. The SRAM input paths
  keep +5.9 ns, so the RTL stays frozen without a register per macro.
* Six mutants survive with written reasons (runs record "Mutant survivors and
  the channel netlist simulation").
* The locked limits plan 36,000 cells for the channel and 22,000 for the top,
  twice the requirements' estimates of about 18,000 and 11,000. The size
  check passes either way.

Documents
---------

* `doc/plan.rst`: the specification, with formats, edge processing,
  pipeline, clocks and resets, memories, floorplan, power grid, clock plan,
  scan, memory BIST and size.
* `doc/interface.rst`: ports, ring protocol, register map and what happens
  where requests meet.
* `doc/design_review.rst`: the review of the plan and the test or run that
  covers each finding.
* `doc/integration.rst`: notes for chip integration and the hand-off views,
  and how to make a metal-only change on a released base.
* `doc/spares_jpe_channel.csv`, `doc/spares_jpe_top.csv`: every spare and
  metal revision cell of release 1.4's routed layouts with its use,
  generated by `scripts/spare_list.tcl` (`make rev1-spare-lists`).
* `eco/rev1/`: metal revision 1, the RTL and bench patches and the change
  scripts of both levels.
* `runs/`: the table of runs and a record of each run that decided something.

Tools
-----

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. Nothing else is installed by the project.

Building
--------

`build/` may be a link to a folder outside the checkout. Every stage is
redone when the content of its inputs changes.

| command | what it does |
|---|---|
| `make place` | synthesis and placement of both levels |
| `make jpe_channel-gds jpe_channel-abstract` | the channel to GDS and its hand-off views |
| `make jpe_top-fill jpe_top-abstract` | the top to its filled GDS and its own LEF and Liberty views |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |
| `make checks` | the project's own checks (scan shift, reset, flat timing, targets, both levels' views); `LAYOUT_LEVEL`, `SYNTH_LEVEL`, `RTL_DIR`, `REVISION`, `CHECKS` point them at another layout (integration notes, section Spare cells and the metal revision) |
| `make signoff` | release 1.3's base of both levels to GDS (each stage redone when its inputs change), the top filled, metal revision 1 of both levels on it, then `signoff run --record` on each revision, `make rev1-checks` and `make rev1-handoff` |
| `make release` | `signoff run --release` on each level of metal revision 1 of that build |
| `make rev1` | metal revision 1 alone: the changed RTL and bench (`make rev1-src`), their synthesis, and both levels' metal changes in `build/eco/rev1/` |
| `make rev1-checks`, `make rev1-checks-bad` | the own checks and their bad cases on metal revision 1, the stricter antenna reading among them |
| `make rev1-handoff`, `make rev1-spare-lists`, `make rev1-records` | metal revision 1's hand-off in `build/eco/rev1/handoff/`, its spare lists (`doc/spares_*.csv`), and its pictures and path excerpts in `runs/rev1/` |
| `make antenna-strict` | the kit's antenna deck read with only the diffusion joined at each layer, on the revision's top GDS |
| `make pin-tables` | the pin tables of the integration notes, from the routed layouts |
| `make spare-lists` | the spare-cell lists of both levels (`doc/spares_*.csv`), from the routed layouts |
| `make metal-eco ECO=NAME ECO_LEVEL=LEVEL ECO_CHANGE=SCRIPT` | a metal-only change on the level's routed base, in `build/eco/NAME/LEVEL/` (integration notes, section Spare cells and the metal revision) |
| `make rehearsal` | the metal change rehearsal on the channel (not released) and its sign-off and flat timing |
| `make port-budgets` | the time that the routed top takes outside each partition port group |

Testing
-------

The test command, which continuous integration runs, is `bash .ci/run`. It
runs `make ci`: the bench with its coverage and mutants at both levels,
on release 1.3's RTL and on metal revision 1's (`make rev1-src`), the channel
through placement held to the floorplan and scan targets (and the check's
bad case), and `signoff run --early` on each level.
