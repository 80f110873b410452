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

![The routed top of release 1.5, 2,461 x 1,905 um, with the four channel partitions stacked in one column](runs/jpe_top_routed.png)

The routed channel partition alone, 2,181 x 431 um, is in `runs/jpe_channel_routed.png`, and the spare clusters are marked in `runs/jpe_channel_spares.png` and `runs/jpe_top_spares.png`. All four pictures come from the release build of release 1.5.

**Release 1.5** is base 2, commit 6fff524. It is an all-layer release with
these changes against release 1.4 (plan, section RTL freeze; review rows
R63 to R68):

* `CH_FLAGS` bit 3 (a clamped edge time) is in the RTL, set only for the
  vectors that the top drives on `edge_out`. A new channel port,
  `mbist_mode`, carries the top's MBIST mode, so the vectors that MBIST
  mode replaces with zeros no longer set it (plan, section Edge
  processing). Bit 3 reads 1 from cycle n+10 for the vector on `pat_in` in
  cycle n.
* `ID` reads version 0x02 and metal revision 0 at every node (interface,
  section Every node, says how software tells the releases apart).
* The reorder buffer's advance is registered in copies, one per pair of
  entries, and every net over the fanout limit of 8 gets a balanced tree
  at placement (`flow/scripts/fanout_trees.tcl`). Release 1.4's worst path
  ran through a 382-load nand2 and a twelve-deep `buf_1` chain; no path
  among each level's 100 worst now passes more than four repeaters in a
  row.
* The loader and the sequencer register their decoded bus writes, which
  took the ring node's address decode off the top's worst path, and the
  top's scan pins and chains moved beside each other.
* Spare clusters gather toward the dense logic within their reach, and the
  channel chooses its port reference on wires.

**How the release was built.** One clone at e40a4f5, whose RTL differs from
the release commit only in a simulation assertion that synthesis leaves
out, ran `make signoff THREADS=8` from an empty build folder (5,161 s):

* the channel's `signoff run --record` gave **SIGNOFF PASS** (29 checks,
  lock compared), and `make release` then gave its release run **SIGNOFF
  PASS** (30);
* the top's record run failed `gatesim` only: the reorder copy assertion
  fired before reset in every netlist run, because those runs start the
  registers at random values. 6fff524 makes the assertion wait for a reset;
  no netlist changes. The clone then moved to 6fff524, and on the same
  build the channel's record run gave **SIGNOFF PASS** (29) again, the
  top's record run **SIGNOFF PASS** (30), and the release runs gave **SIGNOFF PASS**, 30 checks for the channel and 31 for the top;
* the project's checks passed except the channel's spare reach (below),
  and every bad case of `make checks-bad` failed as it must;
* the hand-off was written, and the stricter antenna reading found no gate
  over 220.

Not done as asked: the top's sign-off runs are not from the same commit
as the `make signoff` that built the layout (runs record "Release 1.5").

**Release 1.4** is commit 545119e, metal revision 1 of release 1.3, and
stays buildable there: `git checkout 545119e` and `make signoff` build
release 1.3's base, both metal changes and their sign-off with the metal
revision's own targets (`signoff/*_rev1.toml` with their `[frozen]` tables,
`make rev1-checks`). **Release 1.3** is commit aa86060 and stays buildable
the same way, as do release 1.2 from d7a598e and release 1.1 from 084765c
(tag `release-1.1`); release 1.1's sign-off compares with the limits of its
day. The builds between releases are in the runs table (`runs/README.rst`).

The table gives each target against the figure of the release build, with
release 1.4's beside it; `runs/signoff.csv` holds the figures of the record
runs. Release 1.5's own targets (channel setup at least +0.50 ns, top and
flat at least +0.25 ns, hold at least +0.050 ns, power within 2%) are the
project's, not locked.

| target | release 1.5 | release 1.4 | run |
|---|---|---|---|
| 115 MHz at the slow corner, setup and hold in every mode at the slow and fast corners, extracted, 5% OCV | channel: setup +0.457 ns, hold +0.037 ns; top (the channels by their views): setup +0.605 ns, hold +0.043 ns | channel +0.066 / +0.061 ns; top +0.144 / +0.053 ns | sign-off, both levels |
| project targets: channel setup +0.50, top +0.25, hold +0.050 ns | channel setup **missed** (+0.457), top setup met; hold **missed** at both levels (+0.037, +0.043) | | sign-off |
| flat timing across both levels, every mode | func and mbist setup +0.457 ns slow, +3.045 ns fast; shift +8.492 / +15.310 ns; hold +0.153 ns slow, +0.005 ns fast | +0.066 / +2.562; +7.467 / +15.059; hold +0.223 / +0.050 ns | `make check-flat-timing` |
| repeaters in series on the 100 worst setup paths, at most 4 | channel 2, top 4 | channel 12, top 9 (seen by the new check) | `make check-repeaters` |
| hand-off views within 10 ps of the level | 0 failed at both levels, every corner | 0 failed | `make check-views` |
| edges: two per channel per cycle, sustained | 2.0, on RTL and on the final netlists | 2.0 | bench `workload`, sign-off `gatesim` |
| latency at most 14 cycles, equal on all channels | 9 on all four | 9 | bench `workload` |
| MBIST of all 16 SRAMs within 12,000 cycles, at most 8 active | 8,668 cycles, 8 at once | 8,668 | bench `mbist`, sign-off `gatesim` |
| `CH_FLAGS` bit 3 and `ID` (plan, section Edge processing; interface) | every clamp run passes on RTL and the final netlists; bit 3 from n+10; no vector of cycles k-8 to k+7 sets it, one of k-9 does; `ID` 0x4A50_0200 and 0x4A50_0201 | bit 3 from n+4, MBIST window open to k+11; revision 1 | bench `clamp_*`, sign-off `gatesim` |
| about 83,000 cells and 16 SRAMs as placed | 91,295 (4 x 21,465 + 5,435), 16 SRAMs; plan 92,000 (plan, section Planned size) | 91,291 | `make check-targets` |
| partition: one rectangle, 56% at start, at most 942,500 um2 | 2,180.64 x 430.92 um, 939,681 um2; 55.7% at floorplan, 64.4% placed | same outline, 63.5% | `make check-targets`, sign-off |
| top: at most 4,800,000 um2 at 1.25 to 1.35:1, channels between partitions at most 30 um | 2,460.96 x 1,905.12 um, 1.292:1; 20.16, 19.74 and 20.16 um | same | sign-off `goals`, `make check-targets` |
| static IR drop 3% (2.0% partition, 1.0% top) | channel 0.108%, top 0.153% | 0.124%, 0.179% | sign-off |
| SRAM functional pin paths at least +0.2 ns setup | inputs +6.409 ns, read capture +0.981 ns | +6.019, +0.704 ns | `make check-targets` |
| scan chains at most 1,000 flops, none crossing a partition | longest 488; all 23 chains shift through | 477; 23 | `make check-scan`, `make check-targets` |
| no control output unknown after reset | RTL, synthesized and layout netlists pass | pass | `make check-xreset` |
| coverage 90% of lines and branches; mutants | channel 100/100%, top 99.79/99.75%; mutants 28 of 30 and 19 of 20 at each level | same | sign-off |
| DRC, LVS, antennas | both levels clean, no waiver | same | sign-off |
| stricter antenna reading (a ratio up to 220 may stand) | 4 gates over 200, none over 220 (worst 202.0) | 2, worst 213.8 | `make antenna-strict` |
| metal density of the filled top | every rule and window passes: Activ 38.59%, GatPoly 24.64%, Metal1 41.65%, Metal2 35.33%, Metal3 37.43%, Metal4 47.60%, Metal5 43.98%, TopMetal1 32.01%, TopMetal2 30.56% | all pass, Metal2 35.39% | sign-off `drc`, top |
| workload power at typical, at most 2% over release 1.4 | channel 21.72 mW (+2.0%; clock 8.55 mW), top 98.16 mW (+1.9%; its own tree 6.85 mW) | 21.30 mW, 96.31 mW | sign-off |
| spare cells within 150 um (channel) and 250 um (top) of every cell | channel **155.1 um** (3 hold buffers beyond), top 237.3 um; 35 and 23 clusters, none used | 144.3, 237.3 um | `make check-targets` |
| metal change path on base 2 | `make rehearsal` on the release build: sign-off subset 20 of 20, `frozen` 0 changes in every kept item, 3 nets changed and no other rerouted, flat timing passes | 20 of 20 on release 1.3's | `make rehearsal` |
| sign-off verdict | channel **SIGNOFF PASS** record and release; top **SIGNOFF PASS** record and release (at 6fff524) | both PASS | sign-off, `make release` |

Open items
----------

* Channel setup is +0.457 ns, under the target of +0.50 ns. The worst
  path runs from table B's capture register `q[26]` (a `dfrbpq_1` on
  168 fF) through a `buf_2` leaf of its fanout tree on 248 fF into the
  multipliers. The trial of the same flow reached +0.647 ns in the flow's
  report with another placement. The ECO repairs only to +0.05 ns, so a
  leaf sized by its load, or a larger ECO margin, is the next step.
* Hold at the fast corner is +0.037 ns in the channel (`ld_sel[0]` into its
  input register) and +0.043 ns at the top, under the target of
  +0.050 ns; flat hold is +0.005 ns. All pass sign-off.
* The channel misses the spare reach (listed in `signoff/pending`): three hold buffers lie up
  to 155.1 um from their nearest cluster (limit 150 um). Gathering now
  keeps the farthest bin where it was before gathering, and the cover
  keeps 15 um for later cells, but the ECO's hold buffers landed beyond.
* The Metal2 density of the filled top is 35.33% against the kit's 35%.
* The top's sign-off runs are from 6fff524's RTL on the layout built at
  e40a4f5 (above).
* The bench times bit 3 against the guard's flags of the same vector, one
  cycle either side, because a ring read samples within about 37 core
  cycles; the qualifying cycle n+8 is timed absolutely.
* In the bench's multi-test runner the error count before each test is
  taken once, so after one test fails every later test's line reads FAIL;
  the bench's final verdict is unaffected.
* The view check compares arcs and output transitions at one table load
  per output, and the LEFs' partial metal areas for presence only
  (integration notes, section Known limitations).
* Six mutants survive with written reasons (runs record "Mutant survivors
  and the channel netlist simulation").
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
  metal revision cell of release 1.5's routed layouts with its use,
  generated by `scripts/spare_list.tcl` (`make spare-lists`).
* `doc/bench_changes.rst`: the bench's changes for base 2, hunk by hunk.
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
