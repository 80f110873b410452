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

![The routed top, 2,749 x 2,090 um, with the four channel partitions stacked in one column](runs/jpe_top_routed.png)

The routed channel partition alone, 2,469 x 382 um, is in `runs/jpe_channel_routed.png`. Both pictures come from the clean build below.

**Release 1.1** is commit 2d2e3ae (tag `release-1.1`). Its layout was built
from scratch by `make signoff` at that commit (`THREADS=8`, runs record
"Release 1.1 clean run"), and the commits after it add that run's records,
figures and documents and change no flow, constraint or RTL file. Against
release 1.0 (5092bbc) it brings hand-off views that match the layout at every
corner, early views for hold, supply pins and antenna figures in the views,
and a filled top with the kit's density rules on in its sign-off. On that one
build:

* `signoff run signoff/jpe_channel.toml --record` and `--release` give
  **SIGNOFF PASS** for the channel, with the lock compared;
* `signoff run signoff/jpe_top.toml --record` gives **SIGNOFF OPEN** for the
  top: every check passes but `drc`, whose only misses are the kit's density
  rules for Metal2 to Metal5 on the filled GDS, listed in `signoff/pending`.
  The top's release run, in which nothing may stay open, gives **SIGNOFF
  FAIL** on those density rules alone; its other 30 checks pass and its
  figures match the record;
* the project's own checks pass: scan shift through all 23 chains, the
  four-state reset run, flat timing across both levels, the targets and both
  levels' views at every corner (`make checks`), and each check's bad case
  fails as it must (`make checks-bad`).

The channel is signed off; the top is not, for Metal2 to Metal5 density
alone. After the release, the fill stage answers the kit's Metal fill macro
with its minimum spacing (6ec5d7b). The top of the same clean build, refilled
by `make jpe_top-fill`, gives SIGNOFF PASS (31 checks) in a sign-off run with density on
and nothing pending (runs record "Metal density and fill"); a clean run of
that commit has not been made yet.

The table gives each target of the specification against the figure
measured on that build, with the run that gave it; `runs/signoff.csv` holds
the recorded figures. RTL freeze: the RTL is frozen at commit 9feac46
(TAPS = 3).

| target (specification) | measured | run |
|---|---|---|
| 115 MHz at the slow corner, setup and hold in every mode at the slow and fast corners, extracted, 5% OCV | channel: setup +0.525 ns, hold +0.048 ns; top (the channels by their views): setup +0.215 ns, hold +0.044 ns | sign-off, both levels |
| flat timing across both levels, every mode | setup +0.215 ns (func, mbist), +5.561 ns (shift); hold +0.154 ns (slow), +0.042 ns (fast) | `make check-flat-timing` |
| hand-off views within 10 ps of the level, every arc and corner (integration notes, section Hand-off views) | channel within 5.3 ps, top within 1.9 ps, late and early views; no arc late | `make check-views` |
| edges: two per channel per cycle, sustained | 2.0, on RTL and on the final netlists | bench `workload`, sign-off `gatesim` |
| latency at most 14 cycles, equal on all channels | 9 on all four | bench `workload` |
| MBIST of all 16 SRAMs within 12,000 cycles, at most 8 active | 8,668 cycles, 8 at once; RTL, synthesized and final netlists | bench `mbist`, sign-off `gatesim` |
| about 83,000 cells and 16 SRAMs as placed | 89,049 (4 x 20,949 + 5,253), 16 SRAMs; plan 89,900 (plan, section Size) | `make check-targets` |
| partition utilization 56% at start | 55.6% at floorplan, 62.7% routed | `make check-targets` |
| top near 1.3:1; channels between partitions at most 30 um | 2,749.0 x 2,090.3 um, 1.315:1; 19.7 to 20.2 um | `make check-targets` |
| static IR drop 3% (2.0% partition, 1.0% top) | channel 0.196%, top 0.152% | sign-off |
| SRAM functional pin paths at least +0.2 ns setup | inputs +4.645 ns, read capture +0.799 ns | `make check-targets` |
| SRAM clock about 0.9 ns ahead of the registers | 0.920 ns | `make check-targets` |
| scan chains at most 1,000 flops, none crossing a partition | longest 477; 23 chains shift through | `make check-scan`, `make check-targets` |
| no control output unknown after reset | RTL, synthesized and layout netlists pass | `make check-xreset` |
| coverage 90% of lines and branches | channel 100% and 100%, top 99.8% and 99.7% | sign-off |
| mutants 26 of 30, 14 of 20 in control | channel 28 of 30 and 19 of 20, top 28 of 30 and 19 of 20 | sign-off |
| DRC, LVS, antennas | both levels: 0 DRC markers on the kit's main and extra rules, LVS clean, no antenna violation; top 40 antenna diodes | sign-off |
| metal density, the kit's rules on the filled top (integration notes, section Fill and density) | Activ 39.1%, Metal1 40.9%, TopMetal1 32.2%, TopMetal2 30.6% pass; Metal2 to Metal5 24.1%, 24.1%, 29.3%, 26.9% against 35%, open | sign-off `drc`, top |
| power (workload, typical) | channel 21.29 mW, top 94.62 mW | sign-off |
| sign-off verdict | channel **SIGNOFF PASS**, record and release; top **SIGNOFF OPEN** on density | sign-off, `make release` |

The cell count stands beside its estimate: the requirements estimate about
83,000 cells (18,000 a channel and 11,000 at the top); the plan holds
89,900, from the routed count by kind (plan, section Size), and the targets
check fails when the count leaves it by more than 2%.

Open items
----------

Each is written down where it belongs.

* In release 1.1, Metal2 to Metal5 stay below the kit's density minimum after
  the kit's fill at its default spacing: global 24.1%, 24.1%, 29.3% and
  26.9% against 35%, and 52 windows of 800 um under 25% (runs record "Metal
  density and fill"), so its top is open on them. The flow after it fills at
  the kit's minimum spacing and passes (37.59% to 55.16%), on the
  release 1.1 layout refilled; it has not had a clean run and a release yet.
* The views' output transition tables and input pin capacitances are not
  checked against the layout, and the LEF abstracts carry no partial metal
  area (integration notes, section Known limitations).
* One write-data register drives the data pins of both tables (and one of
  both banks), 370 um apart, and the ECO buffers SRAM pins for it. One
  register per macro would remove them; the RTL is frozen without it.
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
* `doc/integration.rst`: notes for chip integration and the hand-off views.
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

Testing
-------

The test command, which continuous integration runs, is `bash .ci/run`. It
runs `make ci`: the bench with its mutants at both levels, the channel
through placement held to the floorplan and scan targets (and the check's
bad case), and `signoff run --early` on each level.
