Runs
====

One row per deciding run, newest last. Timing is at the slow corner (setup)
and the worse of both corners (hold), from the flow's own reports unless the
row names a sign-off run. Overflow is the global route's total, DRC the
router's and the kit deck's markers, and area the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - TAPS 4, RTL 4db0513
     - channel
     - placement
     - -0.501 ns
     - -1.008 ns
     - not run
     - not run
     - not run
     - 0.55 mm2 (synthesis)
     - placement_taps4
   * - TAPS 4, RTL f6a6d91
     - channel, top
     - placement
     - +0.183, +0.760 ns
     - 0, 0
     - not run
     - 0 (trial route, channel)
     - not run
     - not recorded
     - placement_taps4
   * - TAPS 3, no setup repair
     - channel
     - placement
     - -1.531 ns
     - -22.075 ns
     - not run
     - not run
     - not run
     - 0.51 mm2 (synthesis)
     - placement_taps3
   * - TAPS 3, transport adder, 9feac46
     - channel, top
     - placement
     - +0.952, +0.176 ns
     - 0, 0
     - not run
     - not run
     - not run
     - 0.25 mm2 (channel, floorplan)
     - placement_taps3
   * - C1 to C3, channel routed
     - channel
     - GDS, whole sign-off
     - -0.006 ns (sign-off)
     - -0.006 ns
     - +0.022 ns
     - 0
     - 0
     - 0.326 mm2
     - channel_route
   * - T2, top with a 60 um west strip
     - top
     - global route, failed
     - not routed
     - not routed
     - -1.862 ns (after the tree)
     - 45,922
     - not run
     - not recorded
     - top_route
   * - E1, channel ECO on extracted wires
     - channel
     - GDS, whole sign-off
     - +0.208 ns (sign-off)
     - 0
     - +0.039 ns
     - 0
     - 0
     - not recorded
     - channel_eco
   * - T4d, top with a 160 um west strip
     - top
     - GDS, whole sign-off
     - -0.0915 ns (sign-off)
     - -0.0915 ns
     - +0.038 ns
     - 0
     - 49 M1.b, 146 NW.b (kit deck)
     - not recorded
     - top_route
   * - E2 and T4e, top ECO, rows 2.4 um from the partitions
     - top
     - GDS, whole sign-off with --record
     - +0.113 ns (flow, before the rebuild)
     - 0
     - +0.037 ns
     - 0
     - see the README
     - not recorded
     - top_route
   * - channel C5 with ECO, --record
     - channel
     - SIGNOFF PASS
     - +0.375 ns (sign-off)
     - 0
     - +0.053 ns
     - 0
     - 0
     - 0.326 mm2
     - channel_eco
   * - F1, flat timing with the fixed script, layout of 02864dd
     - both, flat
     - own check
     - +0.319 ns (flat)
     - 0
     - +0.010 ns (was -0.302 ns)
     - not run
     - not run
     - not recorded
     - flat_timing
   * - V1, top's views against the top, layout of 02864dd
     - top
     - own check
     - views up to 0.401 ns early on 20 outputs
     - not run
     - setup and hold values exact
     - not run
     - not run
     - not recorded
     - top_views
   * - D1, GDS without net names, layout of 6b4ef6d
     - both
     - sign-off drc and lvs
     - not run
     - not run
     - not run
     - not run
     - 8 uncounted M2.d, M3.d, M4.d markers to 0
     - not recorded
     - drc_min_area
   * - X1, exp build of f772a8f, shared ties, clock pin buffer
     - both
     - GDS, flat timing
     - +0.186 ns (flat)
     - 0
     - +0.037 ns (flat)
     - 0
     - not run
     - 89,884 cells
     - tie_sharing, clean_run
   * - K1, first clean build, 3943318
     - both
     - GDS, own checks; sign-off refused the flags
     - +0.341 ns (flat)
     - 0
     - +0.046 ns (flat)
     - 0
     - not run
     - 89,859 cells
     - clean_run
   * - K2, clean build of 3a3e0d7, release 1.0 (5092bbc)
     - channel, top
     - SIGNOFF PASS, --record and --release
     - +0.656, +0.341 ns (sign-off)
     - 0, 0
     - +0.056, +0.049 ns
     - 0
     - 0
     - 0.318, 0.129 mm2
     - clean_run
   * - V2, output buffers locked at the pins, build of 5b0c66b
     - channel, top
     - GDS, views, sign-off, flat timing
     - +0.525, +0.215 ns (sign-off); +0.215 ns (flat)
     - 0, 0
     - +0.048, +0.044 ns (sign-off); +0.042 ns (flat)
     - 0
     - 0 (sign-off drc, both)
     - 0.319, 0.127 mm2
     - partition_views
   * - F2, the kit's fill on the release 1.0 top
     - top
     - filled GDS, density, sign-off drc
     - not run
     - not run
     - not run
     - not run
     - density only: Activ and Metal1 to Metal5 global, 58 windows
     - not recorded
     - density_fill
   * - D2, decap cells placed before routing and after the ECO, trial not committed as such
     - channel
     - sign-off
     - +0.525 ns
     - 0
     - +0.048 ns
     - 0
     - 0 (kit Metal1 rules clean with decaps)
     - 0.319 mm2
     - density_fill
   * - K3, clean build of 2d2e3ae, release 1.1
     - channel, top
     - channel SIGNOFF PASS, record and release; top SIGNOFF OPEN on density
     - +0.525, +0.215 ns (sign-off)
     - 0, 0
     - +0.048, +0.044 ns
     - 0
     - 0 (main and extra rules); Metal2 to Metal5 density open
     - 0.319, 0.127 mm2
     - release_1_1, density_fill
   * - F3, release 1.1 layout refilled at the kit's minimum metal fill spacing, 6ec5d7b
     - top
     - fill stage and sign-off, not a clean run
     - +0.215 ns (sign-off)
     - 0
     - +0.044 ns
     - 0
     - 0, density passes (SIGNOFF PASS)
     - 0.127 mm2
     - density_fill
   * - K4, clean build of a1e0944 (fill at the kit's minimum spacing)
     - channel, top
     - both SIGNOFF PASS, record and release
     - +0.525, +0.215 ns (sign-off)
     - 0, 0
     - +0.048, +0.044 ns
     - 0
     - 0, density passes
     - 0.319, 0.127 mm2
     - release_1_1
   * - A1, the kit's antenna deck with only the diffusion joined at each layer, top of 2d2e3ae
     - top
     - GDS, probe outside sign-off
     - not run
     - not run
     - not run
     - not run
     - 16 gates over a ratio of 200 (worst 258.6), all behind partition inputs
     - not recorded
     - partition_antennas
   * - A2 and A3, top rebuilt with the partition's metal in its antenna repair, without and with the 25% margin
     - top
     - GDS, probe
     - not run
     - not run
     - +0.033, +0.035 ns (flow)
     - 0
     - 5 gates over 200 (worst 256.7), then 1 (215.7)
     - not recorded
     - partition_antennas
   * - K5, clean build of 084765c, release 1.1
     - channel, top
     - both SIGNOFF PASS, record and release
     - +0.525, +0.281 ns (sign-off); +0.281 ns (flat)
     - 0, 0
     - +0.048, +0.044 ns
     - 0
     - 0, density passes; 1 gate at 215.7 in the stricter antenna reading
     - 0.319, 0.127 mm2
     - release_1_1, partition_antennas
   * - O1, trial of the release 1.2 outline (4a59834), working build folder
     - channel, top
     - channel SIGNOFF PASS (record); top GDS and sign-off without ``drc`` and ``lvs``
     - +1.053, +0.156 ns
     - 0, 0
     - +0.042, +0.038 ns
     - 0
     - 0 (router); the stricter antenna reading: 2 gates at 214.4 and 204.5
     - 0.319, 0.125 mm2
     - release_1_2_outline
   * - K6, clean build of 4a59834, release 1.2 outline
     - channel, top
     - channel SIGNOFF PASS, record and release; top SIGNOFF FAIL on global Metal2 and Metal3 density
     - +1.053, +0.156 ns (sign-off); +0.156 ns (flat)
     - 0, 0
     - +0.042, +0.038 ns
     - 0
     - top: M2.j 30.36%, M3.j 31.87% against 35%; no other marker
     - 0.319, 0.125 mm2
     - release_1_2_outline
   * - K7, clean build of d7a598e, release 1.2
     - channel, top
     - both SIGNOFF PASS, record and release
     - +1.053, +0.156 ns (sign-off); +0.156 ns (flat)
     - 0, 0
     - +0.042, +0.038 ns
     - 0
     - 0, density passes (Metal2 35.59%, Metal3 37.77%)
     - 0.319, 0.125 mm2
     - release_1_2, release_1_2_outline
   * - K8, clean build of 47c326d (the layout of d7a598e) on a new machine, signoff 1.6d
     - channel, top
     - both SIGNOFF PASS (record); release runs not finished
     - +1.053 ns (channel, sign-off); +0.156 ns (top, sign-off)
     - 0, 0
     - +0.042 ns (channel); +0.038 ns (top)
     - 0
     - 0, density passes; ``make checks-bad`` every case fails; the stricter antenna reading: 2 gates at 214.4 and 204.5
     - 0.319, 0.125 mm2
     - release_1_2
   * - K9, trials of the release 1.3 layout (0a4c7b1 to a45ba93), own build folder
     - channel, top
     - channel to views, top to routing
     - +0.098 to +0.147 ns (channel, flow)
     - 0
     - -0.238 ns, then +0.063 ns with the second ECO pass (channel, flow)
     - 0
     - ECO route: DRT crash at iteration 3 with the clusters against the banks' pin edge, clear with a 20 um keep-out; one antenna left by the second pass's design repair
     - not recorded
     - release_1_3_spares
   * - K10, clean build of e2d1c6c (release 1.3 layout, not yet released)
     - channel, top
     - channel SIGNOFF PASS (record); top SIGNOFF FAIL (record): clocks, 4 spare flop clock pins at 175 ps against 150; checks and bad cases pass
     - +0.069 ns (channel, sign-off); +0.222 ns (top, sign-off); +0.069 ns (flat)
     - 0, 0
     - +0.062 ns (channel, sign-off); +0.015 ns (top, sign-off); +0.015 ns (flat)
     - 0
     - 0 at both levels, the top's density passes
     - 0.326 mm2 (channel)
     - release_1_3_clean_run
   * - R1, metal change rehearsal on the channel of K10, not released
     - channel
     - sign-off subset (frozen, equiv, rtl, layout, decks, timing): 20 of 20 pass
     - +0.069 ns (sign-off); +0.069 ns (flat)
     - 0, 0
     - +0.062 ns (sign-off); +0.015 ns (flat)
     - 0
     - 0; 3 nets rerouted, no other
     - 0.326 mm2
     - metal_change_rehearsal
   * - K11, trials of the top on copies of K10 (9603a76 to bae8b33), own build folders
     - top
     - routed, sign-off ``--only clocks,slack,electrical``: pass
     - +0.218 ns (sign-off)
     - 0
     - -0.005 ns with one ECO pass; +0.036 ns with two (sign-off)
     - 0
     - router 0; the kit's deck not run
     - not recorded
     - release_1_3_top_clocks
   * - K12, clean build of bae8b33, signoff 1.6d
     - channel, top
     - both SIGNOFF PASS (record); ``make checks``: check-views fails the top's slow view at ``ring_out[2]`` (10.6 ps against 10); rehearsal passes
     - +0.069 ns (channel, sign-off); +0.218 ns (top, sign-off); +0.069 ns (flat)
     - 0, 0
     - +0.062 ns (channel, sign-off); +0.036 ns (top, sign-off); +0.036 ns (flat)
     - 0
     - 0 at both levels, the top's density passes; the stricter antenna reading: 2 gates at 230.4 and 226.9
     - 0.326, 0.132 mm2
     - release_1_3_top_clocks
   * - K13, release build of aa86060 (release 1.3), signoff 1.6d
     - channel, top
     - both SIGNOFF PASS, record and release; ``make checks``, ``make checks-bad`` (every case fails), hand-off and rehearsal pass
     - +0.069 ns (channel, sign-off); +0.144 ns (top, sign-off); +0.069 ns slow, +2.559 ns fast (flat)
     - 0, 0
     - +0.062 ns (channel, sign-off); +0.053 ns (top, sign-off); +0.050 ns (flat)
     - 0
     - 0 at both levels, the top's density passes (Metal2 35.39%); the stricter antenna reading: 226.9 (SRAM gate, each channel) and 213.8
     - 0.326, 0.132 mm2
     - release_1_3
   * - M1, trials of metal revision 1 on the release 1.3 build of aa86060 (base databases held by ``make -o``), 4 to 6 threads
     - channel, top
     - change stage; sign-off ``--only logic,timing,layout,decks``: 23 of 23 at each level
     - +0.066 ns (channel, flow report); +0.144 ns (top)
     - 0, 0
     - +0.059 ns (channel, flow report)
     - 0
     - router 0; the first channel trial stopped on an antenna violation of a rerouted scan link (211.6 at Metal3)
     - unchanged
     - release_1_4
   * - K14, release build of metal revision 1 (release 1.4): base at be631eb, ``make signoff`` at 064d57b, checks at 790da13 and 545119e, signoff 1.6d
     - channel, top
     - both SIGNOFF PASS, record and release, ``frozen`` 0 changes in every kept item; ``make rev1-checks`` pass, ``make rev1-checks-bad`` (every case fails); hand-off
     - +0.066 ns (channel, sign-off); +0.144 ns (top, sign-off); +0.066 ns slow, +2.562 ns fast (flat)
     - 0, 0
     - +0.061 ns (channel, sign-off); +0.053 ns (top, sign-off); +0.050 ns (flat)
     - 0
     - 0 at both levels, the top's density passes (Metal2 35.39%); the stricter antenna reading: 213.8 only (none over 220)
     - 0.326, 0.132 mm2
     - release_1_4
   * - T1, trials of base 2 in a scratch clone, 8 threads (placer repair virtual, gain buffering, fanout trees, ECO reroute)
     - channel, top
     - final (channel and top, no fill)
     - +0.647 ns (channel, flow report); +0.488 ns (top ``clk_core``, flow report)
     - 0, 0
     - +0.052 ns (channel, flow report); +0.034 ns (top, flow report)
     - 3,037 with gain buffering (GRT-0116, dropped); 0 with the trees after 42 extra iterations
     - 0 after the ECO's full reroute; the incremental ECO route stalled
     - 0.566 mm2 placed (channel)
     - release_1_5
   * - K15, release build of base 2 (release 1.5): ``make signoff THREADS=8`` from an empty folder at e40a4f5 (5,161 s), sign-off runs again at 6fff524 on the same build, signoff 1.6d
     - channel, top
     - channel SIGNOFF PASS record and release; top SIGNOFF PASS record and release; own checks pass but the channel's spare reach (155.1 um); ``make checks-bad`` every case fails; hand-off
     - +0.457 ns (channel, sign-off); +0.605 ns (top, sign-off); +0.457 ns slow, +3.045 ns fast (flat)
     - 0, 0
     - +0.037 ns (channel, sign-off); +0.043 ns (top, sign-off); +0.005 ns (flat)
     - 0
     - 0 at both levels, the top's density passes (Metal2 35.33%); the stricter antenna reading: worst 202.0, none over 220
     - 0.334, 0.134 mm2
     - release_1_5
   * - T2, trials of base 3 in a scratch clone at 0fb46bb, 8 threads; sign-off by groups there, at 57a127d (function) and 8aa2980 (channel whole)
     - channel, top
     - GDS, filled top; channel every check passes but ``record`` (against release 1.5); top ``drc`` fails on M2.j, Metal2 34.946%, then passes with the wider gap fill (35.70%)
     - +0.404 ns (channel, sign-off); +0.103 ns (top, sign-off)
     - 0, 0
     - +0.043 ns (channel, sign-off); +0.015 ns (top, sign-off)
     - 0
     - 0 at both levels after the fill change
     - 0.336, 0.137 mm2
     - release_1_6
   * - K16, release build of base 3 (release 1.6): ``make signoff THREADS=8`` from an empty folder at 8aa2980 (6,859 s), release runs on the same build, signoff 1.6d
     - channel, top
     - channel SIGNOFF PASS record and release; top SIGNOFF PASS record, release; own checks pass but three (cell count 92,177, top repeater series 7, channel spare reach 156.2 um); hand-off; ``make rehearsal`` passes
     - +0.404 ns (channel, sign-off); +0.103 ns (top, sign-off); +0.103 ns slow, +3.119 ns fast (flat)
     - 0, 0
     - +0.043 ns (channel, sign-off); +0.015 ns (top, sign-off); +0.015 ns (flat)
     - 0
     - 0 at both levels, the top's density passes (Metal2 35.70%); the stricter antenna reading: worst 206.9, none over 220
     - 0.336, 0.137 mm2
     - release_1_6
   * - T3, trials for release 1.7 in scratch worktrees with copies of release 1.6's release build, 6 or 7 threads; sign-off's timing group there
     - channel, top
     - ECO alone on release 1.6's routed levels; channel from placement; top from placement on release 1.6's channel views (final.odb, no fill)
     - +0.678 ns (channel ECO alone, flow report); +0.312 ns (top ECO alone, sign-off timing); +0.706 ns (channel from placement, sign-off timing); +0.376 ns (top from placement, sign-off timing)
     - 0, 0
     - +0.074 ns (channel ECO alone, flow report); +0.055 ns (top ECO alone, sign-off timing); +0.069 ns (channel from placement, sign-off timing); +0.057 ns (top from placement, sign-off timing)
     - 0
     - not run
     - 0.332 mm2 (channel from placement)
     - release_1_7
   * - K17, release build of release 1.7: ``make signoff THREADS=8`` from an empty folder at 5986e11 (6,730 s), release runs on the same build, signoff 1.6d
     - channel, top
     - channel SIGNOFF PASS record and release; top SIGNOFF PASS record and release; every own check passes; hand-off; ``make rehearsal`` passes
     - +0.706 ns (channel, sign-off); +0.415 ns (top, sign-off); +0.415 ns slow, +3.088 ns fast (flat)
     - 0, 0
     - +0.069 ns (channel, sign-off); +0.076 ns (top, sign-off); +0.069 ns (flat)
     - 0
     - 0 at both levels, the top's density passes (Metal2 35.90%); the stricter antenna reading: worst 218.9, none over 220
     - 0.332, 0.135 mm2
     - release_1_7
