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

The routed channel partition alone, 2,181 x 431 um, is in `runs/jpe_channel_routed.png`. Both pictures come from the clean build of release 1.2.

**Release 1.2** is commit d7a598e. Its layout was built from scratch by
`make signoff` at that commit (`THREADS=8`, runs record "Release 1.2 clean
run"), and the commits after it add that run's records, figures and
documents and change no flow, constraint or RTL file. Against release 1.1
(084765c) it recovers area: the channel is 2,180.6 x 430.9 um, with table B
mirrored on the south edge under table A, and the top 2,461.0 x 1,905.1 um,
4.69 mm2 against 5.75 mm2 (plan, section Floorplan, and runs record "Release
1.2 outline"). With the channels now 80% of the die, a second fill pass
fills the gaps on Metal2 and Metal3 that the kit's fill raster leaves, so
that the filled top keeps the kit's global density. On that one build:

* `signoff run signoff/jpe_channel.toml --record` and `--release` give
  **SIGNOFF PASS** for the channel, with the lock compared;
* `signoff run signoff/jpe_top.toml --record` and `--release` give
  **SIGNOFF PASS** for the top, with the kit's density rules on the filled
  GDS and the lock compared;
* the project's own checks pass: scan shift through all 23 chains, the
  four-state reset run, flat timing across both levels, the targets and both
  levels' views at every corner (`make checks`).

The bad cases (`make checks-bad`) were run on a second clean build, of
47c326d, which adds only records and documents to d7a598e, on a new
machine: every one failed as it must. That build's channel sign-off
recorded the same figures byte for byte, and its top's record run gave SIGNOFF PASS with the same figures (runs
record "Release 1.2 clean run", section Repeat build on a new machine).

**Work after release 1.2.** The commits after 47c326d prepare release 1.3:
spare-cell clusters and a metal revision field in every node's `ID` (plan,
section Spare cells and metal changes; review row R43), and a metal-only
change stage. Until release 1.3 is named here, release 1.2 (d7a598e) is the
release and the table below gives its figures; the head of the repository
builds the release 1.3 layout. Release 1.2 stays buildable: `git checkout
d7a598e` and `make signoff`.

The first clean build of the release 1.3 layout, of e2d1c6c (runs record
"Release 1.3 clean run"), gives **SIGNOFF PASS** for the channel on its
record run, with 33 spare clusters (330 spare cells, 1.5% of its 21,447
cells) and channel setup and hold of +0.069 ns and +0.062 ns. The top's
record run fails one check, `clocks`: four spare flop clock pins in the
south strip read 175 ps of slew at the typical corner against 150 ps; every
other check of the top passes, DRC with density on the filled top
included, and so do the project's own checks and every bad case on that
build. The whole is 91,250 cells.
A metal change rehearsal on that channel (revision 1 and one spare gate
into one spare flop) passed sign-off's `frozen`, `equiv`, `rtl`, layout,
decks and timing checks, with three nets rerouted and no other wire changed
(runs record "Metal change rehearsal").

Release 1.1 stays buildable: `git checkout 084765c` (tag `release-1.1`) and
`make signoff`. Its sign-off compares with the limits of its day, so the
locked die-area goal of release 1.2 is not one of its bars. An earlier
build of the release 1.2 outline, 4a59834, passed at the channel but left
the filled top under the kit's global Metal2 and Metal3 density (runs record
"Release 1.2 outline").

The table gives each target of the specification against the figure
measured on that build, with release 1.1's beside it, and the run that gave
it; `runs/signoff.csv` holds the recorded figures. RTL freeze: the RTL is
frozen at commit 9feac46 (TAPS = 3).

| target (specification) | release 1.2 | release 1.1 | run |
|---|---|---|---|
| 115 MHz at the slow corner, setup and hold in every mode at the slow and fast corners, extracted, 5% OCV | channel: setup +1.053 ns, hold +0.042 ns; top (the channels by their views): setup +0.156 ns, hold +0.038 ns | channel +0.525 / +0.048 ns; top +0.281 / +0.044 ns | sign-off, both levels |
| flat timing across both levels, every mode | setup +0.156 ns (func, mbist), +7.314 ns (shift); hold +0.116 ns (slow), +0.042 ns (fast) | +0.281 ns, +5.617 ns; +0.159 ns, +0.042 ns | `make check-flat-timing` |
| hand-off views within 10 ps of the level, every arc and corner (integration notes, section Hand-off views) | arcs: channel within 4.6 ps, top within 1.8 ps, late and early views, no arc late; output transitions within 3.1 ps; pin capacitances within 0.05 fF | 5.3 ps, 1.9 ps; 3.8 ps; 0.05 fF | `make check-views` |
| edges: two per channel per cycle, sustained | 2.0, on RTL and on the final netlists | 2.0 | bench `workload`, sign-off `gatesim` |
| latency at most 14 cycles, equal on all channels | 9 on all four | 9 | bench `workload` |
| MBIST of all 16 SRAMs within 12,000 cycles, at most 8 active | 8,668 cycles, 8 at once; RTL, synthesized and final netlists | 8,668 | bench `mbist`, sign-off `gatesim` |
| about 83,000 cells and 16 SRAMs as placed | 88,932 (4 x 20,961 + 5,088), 16 SRAMs; plan 89,900 (plan, section Size) | 89,055 | `make check-targets` |
| partition: one rectangle, 56% utilization at start, at most 942,500 um2 | 2,180.64 x 430.92 um, 939,681 um2; 55.6% at floorplan, 62.7% routed | 2,468.64 x 381.78 um, 942,477 um2; 55.6%, 62.7% | `make check-targets`, sign-off |
| top: at most 4,800,000 um2 at 1.25 to 1.35:1, partitions in one column, channels between them at most 30 um | 2,460.96 x 1,905.12 um, 4,688,424 um2, 1.292:1; 20.16, 19.74 and 20.16 um | 2,748.96 x 2,090.34 um, 5,746,261 um2, 1.315:1; 19.7 to 20.2 um | sign-off `goals`, `make check-targets` |
| strips: utilization (cells without fill) and empty area | west 19.4%, east 16.8%, north 13.5%, south 9.0%; 0.80 mm2 empty | 21.2%, 20.0%, 3.0%, 2.0%; 1.85 mm2 | `make check-targets` |
| static IR drop 3% (2.0% partition, 1.0% top) | channel 0.139%, top 0.162% | 0.196%, 0.152% | sign-off |
| SRAM functional pin paths at least +0.2 ns setup | inputs +5.922 ns, read capture +0.707 ns | +4.645 ns, +0.799 ns | `make check-targets` |
| SRAM clock about 0.9 ns ahead of the registers | 0.976 ns | 0.920 ns | `make check-targets` |
| scan chains at most 1,000 flops, none crossing a partition | longest 477; 23 chains shift through | 477 | `make check-scan`, `make check-targets` |
| no control output unknown after reset | RTL, synthesized and layout netlists pass | pass | `make check-xreset` |
| coverage 90% of lines and branches | channel 100% and 100%, top 99.8% and 99.7% | same | sign-off |
| mutants 26 of 30, 14 of 20 in control | channel 28 of 30 and 19 of 20, top 28 of 30 and 19 of 20 | same | sign-off |
| DRC, LVS, antennas | both levels: 0 DRC markers on the kit's main and extra rules, LVS clean, no antenna violation; top 61 antenna diodes, channel 36 | same; top 46 diodes, channel 17 | sign-off |
| metal density, the kit's rules on the filled top (integration notes, section Fill and density) | all pass, global and every window: Activ 38.5%, Metal1 41.7%, Metal2 35.6%, Metal3 37.8%, Metal4 49.8%, Metal5 44.1%, TopMetal1 32.0%, TopMetal2 30.6% | all pass: Metal2 37.6%, Metal3 37.0% | sign-off `drc`, top |
| power (workload, typical) | channel 20.98 mW, top 93.93 mW | 21.29 mW, 94.62 mW | sign-off |
| sign-off verdict | channel and top **SIGNOFF PASS**, record and release | same | sign-off, `make release` |

The cell count stands beside its estimate: the requirements estimate about
83,000 cells (18,000 a channel and 11,000 at the top); the plan holds
89,900, from the routed count by kind (plan, section Size), and the targets
check fails when the count leaves it by more than 2%.

Open items
----------

Each is written down where it belongs.

* Release 1.3 is not named yet: on its clean build (runs record "Release
  1.3 clean run") the top's record run fails `clocks` (below), and the
  release runs were not run.
* Spare clusters are spread about evenly, as the 150 um and 250 um rules
  and the cell-count window set their count: 33 a channel (1.5% of its
  cells) and 23 at the top (4.2%); a cluster serves from about 200 to 1,000
  cells, so the clusters are not denser per cell where the logic is denser
  (plan, section Spare cells and metal changes; review row R48).
* The top's sign-off fails `clocks` on the clean build of e2d1c6c: four
  spare flop clock pins in the south strip at 175 ps of slew (typical)
  against 150 ps. A clock leaf step in the top's ECO, tried by hand on that
  build, moved them but left fast-corner hold at the `edge_out` outputs at
  -0.014 ns in the flow's report; it is not in the flow yet (runs record
  "Release 1.3 clean run").
* The whole is 91,250 cells against the 91,300 (10% over the estimate of
  83,000) that the targets check holds: 50 cells of margin.
* The channel's setup slack fell from +1.053 ns to +0.069 ns with the
  spares in place; the worst path runs through a chain of twelve
  ``sg13g2_buf_1`` that the placement's design repair builds for a fanout of
  about 90 in the reorder buffer (runs record "Release 1.3 spare cells").
* The metal change stage's top path (metal-only fill with the base's Activ
  and GatPoly fill) has not been run; only the channel was rehearsed (runs
  record "Metal change rehearsal").
* A released metal revision needs the bench's expected `ID` changed with
  it, since the locked bench reads revision 0.

* In the kit's antenna deck read with only the diffusion joined at each
  layer, which sign-off does not run, two partition input gates read over
  the ratio of 200, at 214.4 and 204.5 (the first gate behind `scan_in[0]`
  of channels 2 and 3, on the trial build of the same layout and on the
  repeat clean build of 47c326d), within the
  220 that may stand (release 1.1: one gate at 215.7). The kit's deck as
  sign-off runs it passes.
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
  metal revision cell of the routed layouts, generated by
  `scripts/spare_list.tcl` (`make spare-lists`).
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
| `make checks` | the project's own checks (scan shift, reset, flat timing, targets, both levels' views) |
| `make signoff` | every level rebuilt from scratch to GDS, the top filled, then `signoff run --record` on each, the own checks and the hand-off |
| `make release` | `signoff run --release` on each level of that build |
| `make pin-tables` | the pin tables of the integration notes, from the routed layouts |
| `make spare-lists` | the spare-cell lists of both levels (`doc/spares_*.csv`), from the routed layouts |
| `make metal-eco ECO=NAME ECO_LEVEL=LEVEL ECO_CHANGE=SCRIPT` | a metal-only change on the level's routed base, in `build/eco/NAME/LEVEL/` (integration notes, section Spare cells and the metal revision) |
| `make rehearsal` | the metal change rehearsal on the channel (not released) and its sign-off and flat timing |
| `make port-budgets` | the time that the routed top takes outside each partition port group |

Testing
-------

The test command, which continuous integration runs, is `bash .ci/run`. It
runs `make ci`: the bench with its mutants at both levels, the channel
through placement held to the floorplan and scan targets (and the check's
bad case), and `signoff run --early` on each level.
