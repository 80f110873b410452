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

The routed channel partition alone, 2,181 x 431 um, is in `runs/jpe_channel_routed.png`; both pictures come from the clean build of release 1.2, whose outline release 1.3 keeps. The spare clusters of release 1.3 are marked in `runs/jpe_top_spares.png` (release build) and `runs/jpe_channel_spares.png` (the same channel layout).

**Release 1.3** is commit aa86060. Its layout was built from scratch by
`make signoff` at that commit (`THREADS=8`, 5,485 s, runs record "Release
1.3"), and the commits after it add that run's records, figures and
documents and change no flow, constraint, check or RTL file. Against
release 1.2 it adds, in the base layers of both levels, spare-cell clusters
for a later metal-only fix and a metal revision field in bits 7:4 of every
node's `ID`, reading 0 (plan, section Spare cells and metal changes; review
rows R43 to R54; interface, the `ID` register), and a metal-only change
stage with its sign-off configuration (integration notes, section Spare
cells and the metal revision). The function is that of release 1.2. On that
one build:

* `signoff run signoff/jpe_channel.toml --record` and `--release` give
  **SIGNOFF PASS** for the channel, with the lock compared;
* `signoff run signoff/jpe_top.toml --record` and `--release` give
  **SIGNOFF PASS** for the top, with the kit's density rules on the filled
  GDS and the lock compared;
* the project's own checks pass (`make checks`): scan shift through all 23
  chains, the four-state reset run, flat timing across both levels, the
  targets (spare cells included) and both levels' views at every corner;
* every bad case of `make checks-bad` fails as it must;
* the hand-off was written (`make handoff`), with the spare-cell lists;
* the metal change rehearsal (`make rehearsal`: revision 1 and one spare
  gate into one spare flop, not released) passes sign-off's `frozen`,
  `equiv`, `rtl`, layout, decks and timing checks, 20 of 20, with three
  nets rerouted and no other wire changed (runs record "Metal change
  rehearsal").

Spare cells: 33 clusters a channel (330 spare cells, 1.5% of its 21,447
cells, and 99 ties) and 23 at the top (230, 4.2% of its 5,503, and 69
ties), each of 2 `sdfrbp_1`, 2 `inv_1` and one each of `nand2`, `nor2`,
`a21oi`, `mux2`, `xor2` and `buf_2`; every cell lies within 144.3 um
(channel, limit 150) or 237.3 um (top, limit 250) of a cluster. Each level
has 8 revision cells (a tie-low and tie-high pair per bit).
`doc/spares_jpe_channel.csv` and `doc/spares_jpe_top.csv` list them.

**Release 1.2** is commit d7a598e, and stays buildable: `git checkout
d7a598e` and `make signoff`. Release 1.1 stays buildable the same way from
084765c (tag `release-1.1`); its sign-off compares with the limits of its
day, so the locked die-area goal of release 1.2 is not one of its bars.
The builds between the releases are in the runs table (`runs/README.rst`):
the first clean build of the release 1.3 layout, e2d1c6c, failed the top's
`clocks` on four spare flop clock pins (runs record "Release 1.3 clean
run"), and the next, bae8b33, passed both sign-off runs but failed the top's
view check by 1.1 ps (runs record "Release 1.3: the top's spare flop clocks,
port reference and hold").

The table gives each target of the specification against the figure
measured on the release build, with release 1.2's beside it, and the run
that gave it; `runs/signoff.csv` holds the figures of the record runs. RTL
freeze: the RTL is frozen at commit 9feac46 (TAPS = 3) for function; release
1.3 adds only the revision cells (`rtl/jpe_metal_rev.sv`).

| target (specification) | release 1.3 | release 1.2 | run |
|---|---|---|---|
| 115 MHz at the slow corner, setup and hold in every mode at the slow and fast corners, extracted, 5% OCV | channel: setup +0.069 ns, hold +0.062 ns; top (the channels by their views): setup +0.144 ns, hold +0.053 ns | channel +1.053 / +0.042 ns; top +0.156 / +0.038 ns | sign-off, both levels |
| flat timing across both levels, every mode | setup +0.069 ns slow and +2.559 ns fast (func, mbist), +7.467 ns slow and +15.059 ns fast (shift); hold +0.223 ns (slow), +0.050 ns (fast) | setup +0.156 ns (func, mbist), +7.314 ns (shift); hold +0.116 ns (slow), +0.042 ns (fast) | `make check-flat-timing` |
| hand-off views within 10 ps of the level, every arc and corner (integration notes, section Hand-off views) | 0 failed at both levels, every corner; the top within 2.1 ps | arcs: channel within 4.6 ps, top within 1.8 ps; transitions within 3.1 ps | `make check-views` |
| edges: two per channel per cycle, sustained | 2.0, on RTL and on the final netlists | 2.0 | bench `workload`, sign-off `gatesim` |
| latency at most 14 cycles, equal on all channels | 9 on all four | 9 | bench `workload` |
| MBIST of all 16 SRAMs within 12,000 cycles, at most 8 active | 8,668 cycles, 8 at once; RTL, synthesized and final netlists | 8,668 | bench `mbist`, sign-off `gatesim` |
| about 83,000 cells and 16 SRAMs as placed | 91,291 (4 x 21,447 + 5,503) with 2,055 spare, tie and revision cells, 16 SRAMs; plan 91,000 (plan, section Planned size) | 88,932 (4 x 20,961 + 5,088) | `make check-targets` |
| partition: one rectangle, 56% utilization at start, at most 942,500 um2 | 2,180.64 x 430.92 um, 939,681 um2; 55.7% at floorplan, 63.5% routed | same outline; 55.6%, 62.7% | `make check-targets`, sign-off |
| top: at most 4,800,000 um2 at 1.25 to 1.35:1, partitions in one column, channels between them at most 30 um | 2,460.96 x 1,905.12 um, 4,688,424 um2, 1.292:1; 20.16, 19.74 and 20.16 um | same | sign-off `goals`, `make check-targets` |
| strips: utilization (cells without fill) and empty area | west 20.2%, east 17.2%, north 14.6%, south 10.5%; 0.80 mm2 empty | 19.4%, 16.8%, 13.5%, 9.0%; 0.80 mm2 | `make check-targets` |
| static IR drop 3% (2.0% partition, 1.0% top) | channel 0.124%, top 0.180% | 0.139%, 0.162% | sign-off |
| SRAM functional pin paths at least +0.2 ns setup | inputs +6.019 ns, read capture +0.704 ns | +5.922 ns, +0.707 ns | `make check-targets` |
| SRAM clock about 0.9 ns ahead of the registers | 0.962 ns | 0.976 ns | `make check-targets` |
| scan chains at most 1,000 flops, none crossing a partition | longest 477; 23 chains shift through; spare flops outside the chains | 477 | `make check-scan`, `make check-targets` |
| no control output unknown after reset | RTL, synthesized and layout netlists pass | pass | `make check-xreset` |
| coverage 90% of lines and branches | channel 100% and 100%, top 99.8% and 99.7% | same | sign-off |
| mutants 26 of 30, 14 of 20 in control | channel 28 of 30 and 19 of 20, top 28 of 30 and 19 of 20 | same | sign-off |
| DRC, LVS, antennas | both levels: 0 DRC markers on the kit's main and extra rules, LVS clean, no antenna violation; top 86 antenna diodes, channel 39 | same; top 61, channel 36 | sign-off |
| metal density, the kit's rules on the filled top (integration notes, section Fill and density) | all pass, global and every window: Activ 38.5%, Metal1 41.6%, Metal2 35.4%, Metal3 37.7%, Metal4 49.8%, Metal5 44.1%, TopMetal1 32.0%, TopMetal2 30.6% | all pass: Metal2 35.6%, Metal3 37.8% | sign-off `drc`, top |
| power (workload, typical) | channel 21.29 mW (clock 8.35 mW), top 96.30 mW (its own tree 6.78 mW) | 20.98 mW (8.40), 93.93 mW (5.87) | sign-off |
| spare cells within 150 um (channel) and 250 um (top) of every cell, inputs tied, outputs open, surviving every stage | 144.3 um, 237.3 um; every spare as listed at placement, ties, clocks and supplies as planned | none | `make check-targets` |
| metal-only change: `frozen` base layers, DRC, LVS, antennas and timing on a rehearsal | 20 of 20 sign-off checks pass, 0 changes in every frozen item; flat timing passes | none | `make rehearsal` |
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
  83,000) that the targets check holds: 9 cells of margin. The top's
  antenna diodes alone moved between 49 and 86 from build to build of
  release 1.3 (plan, section Planned size).
* The channel's setup slack fell from +1.053 ns to +0.069 ns with the
  spares in place; the worst path runs through a chain of twelve
  ``sg13g2_buf_1`` that the placement's design repair builds for a fanout of
  about 90 in the reorder buffer (runs record "Release 1.3 spare cells").
* The top's setup slack is +0.144 ns (release 1.2: +0.156 ns), and its fast
  hold +0.053 ns, after a second ECO pass that puts delay cells in front of
  register pins still under the 0.03 ns hold margin on extracted wires,
  because ``repair_timing`` judges them on its own estimate (runs record
  "Release 1.3: the top's spare flop clocks, port reference and hold").
* Spare clusters are spread about evenly, as the 150 um and 250 um rules
  and the cell-count window set their count: 33 a channel (1.5% of its
  cells) and 23 at the top (4.2%); a cluster serves from about 200 to 1,000
  cells, so the clusters are not denser per cell where the logic is denser
  (plan, section Spare cells and metal changes; review row R48).
* The top's spare flops are tree sinks but not balanced closely: on a trial
  top of release 1.3 (a96f16c) they arrive from 0.30 ns before to 0.35 ns after the
  mean of the top's other registers at the slow corner; a change that uses
  one reads its arrival first (plan, section Spare cells and metal changes).
* The channel's layout stages still choose the port reference (the register
  nearest the mean clock arrival) as each stage opens, before any wire; the
  top's stages choose it again on the wires. On the channel the choice has
  not misled the repairs (its sign-off passes with the lock), but it was not
  changed, to keep the channel's layout as signed off.
* The metal change stage's top path (metal-only fill with the base's Activ
  and GatPoly fill) has not been run; only the channel was rehearsed (runs
  record "Metal change rehearsal").
* A released metal revision needs the bench's expected `ID` changed with
  it, since the locked bench reads revision 0.
* In the kit's antenna deck read with only the diffusion joined at each
  layer, which sign-off does not run, on the release build's unfilled top
  GDS (499 s): a gate inside the `u_table_a` SRAM of the channel (so in all
  four) reads 226.9 against the ratio of 200, over the 220 that may stand,
  and the first gate behind channel 0's `ld_wdata[18]` reads 213.8. The
  kit's deck as sign-off runs it passes both levels. On the build of
  bae8b33 the same reading found the SRAM gate at 226.9 and channel 2's
  `ld_wdata[18]` gate at 230.4; release 1.2 had two gates at 214.4 and
  204.5.
* The filled top's global Metal2 density is 35.39% against the kit's 35%,
  with the gap fill. A change that costs fill must be read against it.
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
