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

The routed channel partition alone, 2,469 x 382 um, is in `runs/jpe_channel_routed.png`. Both pictures come from the clean build of release 1.1.

**Release 1.1** is commit 084765c (tag `release-1.1`). Its layout was built
from scratch by `make signoff` at that commit (`THREADS=8`, runs record
"Release 1.1 clean run"), and the commits after it add that run's records,
figures and documents and change no flow, constraint or RTL file. Against
release 1.0 (5092bbc) it brings hand-off views that match the layout at every
corner, early views for hold, supply pins and antenna figures (with the
metal inside the block) in the views, a filled top with the kit's density
rules on in its sign-off, and antenna repair at the top that counts the
partition's own metal on its inputs. On that one build:

* `signoff run signoff/jpe_channel.toml --record` and `--release` give
  **SIGNOFF PASS** for the channel, with the lock compared;
* `signoff run signoff/jpe_top.toml --record` and `--release` give
  **SIGNOFF PASS** for the top, with the kit's density rules on the filled
  GDS and the lock compared;
* the project's own checks pass: scan shift through all 23 chains, the
  four-state reset run, flat timing across both levels, the targets and both
  levels' views at every corner (`make checks`), and each check's bad case
  fails as it must (`make checks-bad`).

**Main since release 1.1** holds the release 1.2 outline, which is not yet
released. The channel is 2,180.6 x 430.9 um with table B mirrored on the
south edge under table A, and the top 2,461.0 x 1,905.1 um (4.69 mm2,
1.292:1) against the new goal of 4.80 mm2 (plan, section Floorplan). A clean
`make signoff` of 4a59834 (runs record "Release 1.2 outline") gave
**SIGNOFF PASS** for the channel, record and release with the lock compared,
and every own check passed. The top passed every check but `drc`, where the
kit's global density of Metal2 (30.36%) and Metal3 (31.87%) on the filled
GDS falls under 35%: the channels are now 80% of the die, and their routed
fields take little fill. Both rules stand in `signoff/pending`. Until release
1.2 is named here, the table below gives release 1.1's figures. Release 1.1
stays buildable: `git checkout 084765c` (tag `release-1.1`) and `make
signoff`. Its sign-off compares with the limits of its day, so the locked
die-area goal of release 1.2 is not one of its bars.

Two earlier builds of release 1.1 are superseded: 2d2e3ae, whose top was open
on Metal2 to Metal5 density, and a1e0944, which passed at both levels but
whose top left 16 partition inputs over the antenna ratio in the kit's deck
read with only the diffusion joined at each layer (runs records "Release 1.1
clean run" and "Partition input antennas").

The table gives each target of the specification against the figure
measured on that build, with the run that gave it; `runs/signoff.csv` holds
the recorded figures. RTL freeze: the RTL is frozen at commit 9feac46
(TAPS = 3).

| target (specification) | measured | run |
|---|---|---|
| 115 MHz at the slow corner, setup and hold in every mode at the slow and fast corners, extracted, 5% OCV | channel: setup +0.525 ns, hold +0.048 ns; top (the channels by their views): setup +0.281 ns, hold +0.044 ns | sign-off, both levels |
| flat timing across both levels, every mode | setup +0.281 ns (func, mbist), +5.617 ns (shift); hold +0.159 ns (slow), +0.042 ns (fast) | `make check-flat-timing` |
| hand-off views within 10 ps of the level, every arc and corner (integration notes, section Hand-off views) | arcs: channel within 5.3 ps, top within 1.9 ps, late and early views, no arc late; output transitions within 3.8 ps; pin capacitances within 0.05 fF | `make check-views` |
| edges: two per channel per cycle, sustained | 2.0, on RTL and on the final netlists | bench `workload`, sign-off `gatesim` |
| latency at most 14 cycles, equal on all channels | 9 on all four | bench `workload` |
| MBIST of all 16 SRAMs within 12,000 cycles, at most 8 active | 8,668 cycles, 8 at once; RTL, synthesized and final netlists | bench `mbist`, sign-off `gatesim` |
| about 83,000 cells and 16 SRAMs as placed | 89,055 (4 x 20,949 + 5,259), 16 SRAMs; plan 89,900 (plan, section Size) | `make check-targets` |
| partition utilization 56% at start | 55.6% at floorplan, 62.7% routed | `make check-targets` |
| top near 1.3:1; channels between partitions at most 30 um | 2,749.0 x 2,090.3 um, 1.315:1; 19.7 to 20.2 um | `make check-targets` |
| static IR drop 3% (2.0% partition, 1.0% top) | channel 0.196%, top 0.152% | sign-off |
| SRAM functional pin paths at least +0.2 ns setup | inputs +4.645 ns, read capture +0.799 ns | `make check-targets` |
| SRAM clock about 0.9 ns ahead of the registers | 0.920 ns | `make check-targets` |
| scan chains at most 1,000 flops, none crossing a partition | longest 477; 23 chains shift through | `make check-scan`, `make check-targets` |
| no control output unknown after reset | RTL, synthesized and layout netlists pass | `make check-xreset` |
| coverage 90% of lines and branches | channel 100% and 100%, top 99.8% and 99.7% | sign-off |
| mutants 26 of 30, 14 of 20 in control | channel 28 of 30 and 19 of 20, top 28 of 30 and 19 of 20 | sign-off |
| DRC, LVS, antennas | both levels: 0 DRC markers on the kit's main and extra rules, LVS clean, no antenna violation; top 46 antenna diodes, channel 17 | sign-off |
| metal density, the kit's rules on the filled top (integration notes, section Fill and density) | all pass, global and every window: Activ 39.1%, Metal1 42.5%, Metal2 37.6%, Metal3 37.0%, Metal4 55.2%, Metal5 46.7%, TopMetal1 32.2%, TopMetal2 30.6% | sign-off `drc`, top |
| power (workload, typical) | channel 21.29 mW, top 94.62 mW | sign-off |
| sign-off verdict | channel and top **SIGNOFF PASS**, record and release | sign-off, `make release` |

The cell count stands beside its estimate: the requirements estimate about
83,000 cells (18,000 a channel and 11,000 at the top); the plan holds
89,900, from the routed count by kind (plan, section Size), and the targets
check fails when the count leaves it by more than 2%.

Open items
----------

Each is written down where it belongs.

* In the kit's antenna deck read with only the diffusion joined at each
  layer, which sign-off does not run, one gate of the top's own logic reads
  215.7 against the ratio of 200 (runs record "Partition input antennas");
  the kit's deck as sign-off runs it passes.
* The view check compares arcs and output transitions at one table load per
  output, and the LEFs' partial metal areas for presence only (integration
  notes, section Known limitations).
* The release 1.2 outline's top misses the kit's global Metal2 and Metal3
  density (30.36% and 31.87% against 35%) on the filled GDS, in
  `signoff/pending` (runs record "Release 1.2 outline"). The channels' own
  Metal2 and Metal3 must rise to about 33% before release 1.2.
* In the same build the stricter antenna reading (not part of sign-off)
  finds two partition input gates over 200 (214.4 and 204.5, the first gate
  behind `scan_in[0]` of channels 2 and 3), within the 220 that may stand.
* One write-data register drives the data pins of all four macros, up to
  1,791 um away in the release 1.2 outline, and the ECO buffers SRAM pins
  for it. The SRAM input paths keep +5.9 ns, so the RTL stays frozen
  without a register per macro.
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
