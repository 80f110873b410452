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

The routed channel partition alone, 2,469 x 382 um, is in `runs/jpe_channel_routed.png`.

The design is **not signed off**. The machine's `signoff` command gives
SIGNOFF PASS at both levels, each in a run of its own, but the project's flat
timing across both levels misses hold by 0.302 ns and the placed cell count
misses its estimate, and no single clean `make signoff` run has been made.
Both misses stand in `signoff/pending`. The table gives each target of the
specification against the figure measured, all on the layout built from
commit 6b4ef6d (the channel's stages are unchanged since 97519a5), with the
run that gave it. The sign-off runs are
`signoff run signoff/jpe_channel.toml --record` and `signoff run
signoff/jpe_top.toml --record`, whose figures are in `runs/signoff.csv`.

RTL freeze: the RTL is frozen at commit 9feac46 (TAPS = 3).

| target (specification) | measured | run |
|---|---|---|
| 115 MHz at the slow corner, setup and hold in every mode at the slow and fast corners, extracted, 5% OCV | channel: setup +0.375 ns, hold +0.053 ns; top (the channel by its views): setup +0.319 ns, hold +0.010 ns | sign-off, both levels |
| flat timing across both levels | setup +0.319 ns; hold **-0.302 ns** (slow) and **-0.207 ns** (fast), missed | `make check-flat-timing` |
| edges: two per channel per cycle, sustained | 2.0 | bench `workload` |
| latency at most 14 cycles, equal on all channels | 9 on all four | bench `workload` |
| MBIST of all 16 SRAMs within 12,000 cycles, at most 8 active | 8,668 cycles, 8 at once; RTL and both netlists | bench `mbist`, gate simulation |
| about 83,000 cells and 16 SRAMs as placed | **94,693** (4 x 22,088 + 6,341), 16 SRAMs; TAPS = 3 | `make check-targets` |
| partition utilization 56% at start | 55.6% at floorplan, 63.5% routed | `make check-targets` |
| top near 1.3:1; channels between partitions at most 30 um | 2,749.0 x 2,090.3 um, 1.315:1; 19.7 to 20.2 um | `make check-targets` |
| static IR drop 3% (2.0% partition, 1.0% top) | channel 0.17%, top 0.25% | sign-off |
| SRAM functional pin paths at least +0.2 ns setup | inputs +4.84 ns, read capture +0.98 ns | `make check-targets` |
| SRAM clock about 0.9 ns ahead of the registers | 0.971 ns | `make check-targets` |
| scan chains at most 1,000 flops, none crossing a partition | longest 477; 23 chains shift through | `make check-scan`, `make check-targets` |
| no control output unknown after reset | RTL, synthesized and layout netlists pass | `make check-xreset` |
| coverage 90% of lines and branches | 99.6% and 99.5% (top bench) | sign-off |
| mutants 26 of 30, 14 of 20 in control | channel 28 of 30 and 19 of 20, top 28 of 30 and 19 of 20 | sign-off |
| DRC, LVS, antennas | channel clean; top clean (0 markers, LVS clean, no antenna violation) | sign-off |
| sign-off verdict | channel **SIGNOFF PASS**; top **SIGNOFF PASS** | sign-off |

Open items
----------

* Flat timing across both levels misses hold by 0.302 ns (slow) and
  0.207 ns (fast) on the paths from the partitions' outputs into the top's
  sequencer and from `pat_in` into the pattern registers. The top meets hold
  against the partition's Liberty view, which the flat run does not
  reproduce by about 0.3 ns.
* 94,693 cells as placed against the estimate of about 83,000. TAPS = 3 is
  the smallest accepted value and comes nearest; about 1,470 tie cells a
  channel hold the reset pins of flops that have no reset.
* The top's own LEF abstract and Liberty views are not built; `make handoff`
  collects the top's GDS, netlist, SPEF and SDC and the channel's full views.
* One write-data register drives the data pins of both tables (and one of
  both banks), 370 um apart, and the ECO buffers 43 SRAM pins a channel for
  it. One register per macro would remove them; the RTL is frozen without it.
* Six mutants survive with written reasons (runs record "Mutant survivors and
  the channel netlist simulation").
* In the layout flow's own SDC, which no sign-off mode reads, `scan_en` and
  `test_mode` into the partitions miss by about 2.1 ns, because both pins are
  left free there so that their trees are built.
* No single clean `make signoff` run has been made; the figures come from the
  stage-by-stage builds named above.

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
| `make jpe_top-gds` | the top to GDS |
| `make checks` | the project's own checks (scan shift, reset, flat timing, targets) |
| `make signoff` | every level rebuilt from scratch to GDS, then `signoff run` on each and the own checks |

Testing
-------

The test command, which continuous integration runs, is `bash .ci/run`. It
runs `make ci`: the bench with its mutants at both levels, the channel
through placement held to the floorplan and scan targets (and the check's
bad case), and `signoff run --early` on each level.
