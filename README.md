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

![The routed top of release 1.7, 2,461 x 1,905 um, with the four channel partitions stacked in one column](runs/jpe_top_routed.png)

The routed channel partition alone, 2,181 x 431 um, is in `runs/jpe_channel_routed.png`, and the spare clusters are marked in `runs/jpe_channel_spares.png` and `runs/jpe_top_spares.png`. All four pictures come from the release build of release 1.7.

**Release 1.7** is commit 5986e11. It lays release 1.6's RTL (base 3) out
again: the function, the ports and `ID` (version 0x03, metal revision 0)
are those of release 1.6, and the layout is new at every layer. It meets
every target that release 1.6's build missed (runs record "Release 1.7"):

* A net's driver takes the smallest groups of its fanout tree directly
  while it stays within the fanout limit: 344 fewer tree buffers a
  channel, 48 at the top, and 90,531 cells as placed.
* Spare clusters also cover the bins at the pins, where the port buffers
  go after global placement: 32 clusters in the channel, every cell within
  142.1 um of one.
* At the top, a chain of buffers that the route stage's repair leaves on a
  long net is laid again as the fewest buffers that the wire needs (20
  chains in the release build), and both levels' ECOs look for a run of
  more than four repeaters on the 150 worst setup paths (none in the
  release build).
* The ECOs repair to the project's timing targets. They read setup again
  on the extracted wires and give a buffer to a small gate that drives a
  long net on a path under the margin, as on release 1.6's worst paths (a
  `nand3_1` on 144 fF in the channel, an `a21oi_1` on 128 fF at the top);
  in the release build no path was left under the margin.

**How the release was built.** One clone at 5986e11 ran `make signoff
THREADS=8` from an empty build folder (6,730 s; runs record "Release
1.7"):

* the channel's `signoff run --record` gave **SIGNOFF PASS** (29 checks,
  lock compared), and its release run on the same build **SIGNOFF PASS**
  (30);
* the top's record run gave **SIGNOFF PASS** (30), and its release run
  **SIGNOFF PASS** (31);
* every one of the project's own checks passed (`make checks`), the
  hand-off was written, and the stricter antenna reading found no gate over
  220;
* `make rehearsal` then passed on the same build: its sign-off subset 20
  of 20, `frozen` at 0 changes, 3 nets changed and no other rerouted, and
  flat timing in every mode.

The commits after 5986e11 change records and documents only.

**Release 1.6** is commit 8aa2980 (base 3's first layout) and stays
buildable there with `make signoff`; its build missed three of the
project's own checks. **Release 1.5** is commit 6fff524 (base 2) and stays
buildable there with `make signoff`. **Release 1.4** is commit 545119e, metal revision 1 of release 1.3, and
stays buildable there: `git checkout 545119e` and `make signoff` build
release 1.3's base, both metal changes and their sign-off with the metal
revision's own targets (`signoff/*_rev1.toml` with their `[frozen]` tables,
`make rev1-checks`). **Release 1.3** is commit aa86060 and stays buildable
the same way, as do release 1.2 from d7a598e and release 1.1 from 084765c
(tag `release-1.1`); release 1.1's sign-off compares with the limits of its
day. The builds between releases are in the runs table (`runs/README.rst`).

The table gives each target against the figure of the release build, with
release 1.6's beside it; `runs/signoff.csv` holds the figures of the record
runs. The project's own timing and power targets (channel setup at least
+0.50 ns, top and flat at least +0.25 ns, hold at least +0.050 ns, power
within 2% of the last release) are not locked.

| target | release 1.7 | release 1.6 | run |
|---|---|---|---|
| 115 MHz at the slow corner, setup and hold in every mode at the slow and fast corners, extracted, 5% OCV | channel: setup +0.706 ns, hold +0.069 ns; top (the channels by their views): setup +0.415 ns, hold +0.076 ns | channel +0.404 / +0.043 ns; top +0.103 / +0.015 ns | sign-off, both levels |
| project targets: channel setup +0.50, top +0.25, hold +0.050 ns | met at both levels | setup and hold missed at both levels | sign-off |
| flat timing across both levels, every mode | func and mbist setup +0.415 ns slow, +3.088 ns fast; shift +8.617 / +15.349 ns; hold +0.210 ns slow, +0.069 ns fast | +0.103 / +3.119; +8.136 / +15.093; hold +0.201 / +0.015 ns | `make check-flat-timing` |
| repeaters in series on the 100 worst setup paths, at most 4 | channel 2, top 3 | channel 3; top 7 (16 paths over 4) | `make check-repeaters` |
| hand-off views within 10 ps of the level | 0 failed at both levels, every corner | 0 failed | `make check-views` |
| a write caught by a core reset of any length is made before it or not at all, at every node | bench `core_reset_pulse`: 291 cases and a held reset at all five nodes pass on RTL and the final netlists | the same | bench, sign-off `gatesim` |
| after a ring reset, no access is completed by an earlier acknowledge | bench `ring_reset_pulse` at 8.695 and 30 ns passes on RTL and the final netlists | the same | bench, sign-off `gatesim` |
| edges: two per channel per cycle, sustained | 2.0, on RTL and on the final netlists | 2.0 | bench `workload`, sign-off `gatesim` |
| latency at most 14 cycles, equal on all channels | 9 on all four | 9 | bench `workload` |
| MBIST of all 16 SRAMs within 12,000 cycles, at most 8 active | 8,668 cycles, 8 at once | 8,668 | bench `mbist`, sign-off `gatesim` |
| `CH_FLAGS` bit 3 and `ID` (plan, section Edge processing; interface) | every clamp run passes on RTL and the final netlists; `ID` 0x4A50_0300 (top) and 0x4A50_0301 (a channel) | the same | bench `clamp_*`, sign-off `gatesim` |
| about 83,000 cells and 16 SRAMs as placed | 90,531 (4 x 21,277 + 5,423), 16 SRAMs: within 11% of the estimate (92,130) and 1.6% under the plan of 92,000 (plan, section Planned size) | 92,177, **47 over** the bar of 92,130 | `make check-targets` |
| partition: one rectangle, 56% at start, at most 942,500 um2 | 2,180.64 x 430.92 um, 939,681 um2; 55.9% at floorplan, 64.2% placed | same outline, 64.7% placed | `make check-targets`, sign-off |
| top: at most 4,800,000 um2 at 1.25 to 1.35:1, channels between partitions at most 30 um | 2,460.96 x 1,905.12 um, 1.292:1; 20.16, 19.74 and 20.16 um | same | sign-off `goals`, `make check-targets` |
| static IR drop 3% (2.0% partition, 1.0% top) | channel 0.121%, top 0.171% | 0.115%, 0.137% | sign-off |
| SRAM functional pin paths at least +0.2 ns setup | inputs +6.069 ns, read capture +0.998 ns | +6.090, +1.131 ns | `make check-targets` |
| scan chains at most 1,000 flops, none crossing a partition | longest 489; all 23 chains shift through | 489; 23 | `make check-scan`, `make check-targets` |
| no control output unknown after reset | RTL, synthesized and layout netlists pass | pass | `make check-xreset` |
| coverage 90% of lines and branches; mutants | channel 100/100%, top 99.79/99.76%; mutants 28 of 30 and 19 of 20 at each level | the same | sign-off |
| DRC, LVS, antennas | both levels clean, no waiver | same | sign-off |
| stricter antenna reading (a ratio up to 220 may stand) | 4 gates over 200, none over 220 (worst 218.9, in the channel) | 4 over 200, worst 206.9 | `make antenna-strict` |
| metal density of the filled top | every rule and window passes: Activ 38.59%, GatPoly 24.68%, Metal1 41.67%, Metal2 35.90%, Metal3 38.11%, Metal4 47.24%, Metal5 44.04%, TopMetal1 32.03%, TopMetal2 30.56% | all pass, Metal2 35.70% | sign-off `drc`, top |
| workload power at typical, within 2% of release 1.6 | channel 21.64 mW (-1.1%; clock 8.50 mW), top 97.96 mW (-0.9%; its own tree 6.94 mW) | 21.87 mW, 98.80 mW | sign-off |
| spare cells within 150 um (channel) and 250 um (top) of every cell | channel 142.1 um, top 237.3 um; 32 and 23 clusters, none used | channel **156.2 um**, top 237.3 um; 35 and 23 clusters | `make check-targets` |
| metal change path on the released base | `make rehearsal` on the release build: sign-off subset 20 of 20, `frozen` 0 changes in every kept item, 3 nets changed and no other rerouted, flat timing passes | 20 of 20 on release 1.6 | `make rehearsal` |
| sign-off verdict | channel **SIGNOFF PASS** record (29) and release (30); top **SIGNOFF PASS** record (30) and release (31), all at 5986e11 on one build | both PASS, record and release | sign-off, `make release` |

Open items
----------

* The flow's own final report of the top (`build/jpe_top/reports/final.txt`),
  which reads the layout constraints without holding `test_mode`, shows
  setup at -0.130 ns on the raw core reset's test-mode bypass into the
  registers' reset pins, under its bound of one core period. No sign-off
  mode times that path at 8.695 ns: func and mbist hold `test_mode` low,
  and shift runs the core clock at 40 ns, so sign-off and the flat timing
  pass. Release 1.6's build read +0.22 ns there (runs record "Release
  1.7").
* The stricter antenna reading's worst gate, 218.9 in the channel, is
  within 1.1 of its bar of 220.
* The first-frame windows after a reset in the interface note (8 and 5 ring
  cycles at 115 MHz, 11 and 10 at slower core clocks) were measured with a
  scratch bench of the ring stop alone, which the project does not keep
  (runs record "Release 1.6"). The bench checks the 115 MHz window after a
  core reset for node 0 only, and does not run core periods between 30 and
  40 ns (`doc/bench_changes.rst`, section Open).
* The bench times bit 3 against the guard's flags of the same vector, one
  cycle either side, because a ring read samples within about 37 core
  cycles; the qualifying cycle n+8 is timed absolutely.
* In the bench's multi-test runner the error count before each test is
  taken once, so after one test fails every later test's line reads FAIL;
  the bench's final verdict is unaffected.
* The view check compares arcs and output transitions at one table load
  per output, and the LEFs' partial metal areas for presence only
  (integration notes, section Known limitations).
* Six mutants survive with written reasons (runs records "Mutant survivors
  and the channel netlist simulation" and, for the first stage of channel
  3's `ring_ready` synchronizer without its reset, "Release 1.6").
* The locked limits plan 36,000 cells for the channel and 22,000 for the
  top, twice the estimates; nothing is pending.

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
  metal revision cell of release 1.7's routed layouts with its use,
  generated by `scripts/spare_list.tcl` (`make spare-lists`).
* `doc/bench_changes.rst`: the bench's changes for base 3, hunk by hunk.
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
| `make checks`, `make checks-bad` | the project's own checks (scan shift, reset, flat timing, targets, both levels' views, repeaters in series) and their bad cases, the stricter antenna reading's among them; `LAYOUT_LEVEL`, `SYNTH_LEVEL`, `RTL_DIR`, `REVISION`, `CHECKS` point them at another layout |
| `make signoff` | every level from an empty build folder to GDS, the top filled, `signoff run --record` on both levels, then `make checks`, `make handoff` and `make antenna-strict` |
| `make release` | `signoff run --release` on both levels of that build, the channel first |
| `make antenna-strict` | the kit's antenna deck read with only the diffusion joined at each layer, on the top's unfilled GDS |
| `make records` | the layout and spare pictures and the worst-path excerpts of the record runs, in `runs/` |
| `make pin-tables` | the pin tables of the integration notes, from the routed layouts |
| `make spare-lists` | the spare-cell lists of both levels (`doc/spares_*.csv`), from the routed layouts |
| `make metal-eco ECO=NAME ECO_LEVEL=LEVEL ECO_CHANGE=SCRIPT` | a metal-only change on the level's routed base, in `build/eco/NAME/LEVEL/` (integration notes, section Spare cells and the metal revision) |
| `make rehearsal` | the metal change rehearsal on the channel (not released) and its sign-off and flat timing |
| `make port-budgets` | the time that the routed top takes outside each partition port group |

Testing
-------

The test command, which continuous integration runs, is `bash .ci/run`. It
runs `make ci`: the bench with its coverage and mutants at both levels, the channel
through placement held to the floorplan and scan targets (and the check's
bad case), and `signoff run --early` on each level.
