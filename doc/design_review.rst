Thyone-JPE design review
========================

The plan was reviewed from the requirements and the plan alone, before any
design work. Each finding below comes with a concrete case that fails in the
plan as it stood. The fix is the one that the specification now carries, and
the last column names the testbench run or the layout run that covers it.
Rows R1 to R11 come from the first review and rows R12 to R17 from a second
one. Rows R18 to R33 were found later, by the layout runs and the project's
own checks, and name the run record or check that shows the fix. Row R34 is
the outline of release 1.2, rows R35 to R41 come from a review of its
floorplan against the requirements before its first placement, and row R42
from its first clean build. Row R43 is the reason for release 1.3 (spare
cells and a metal revision), and rows R44 to R54 come from a review of its
plan section Spare cells and metal changes against the requirements. That
review read the section after a first trial placement of the channel with
spares (used to size the clusters) and before any layout of release 1.3 was
kept; it read the placed and routed trial channel and the top's stitched
database, and ran no flow step. Rows R55 and R56 are the reasons for release
1.4 (metal revision 1), and rows R57 to R62 come from a review of its
specification change and gate-level plan (plan, section Metal revision 1)
against the requirements, before the change script was written. That review
read the release 1.3 netlist and layout, proved the tapped nets and the
gates against the changed RTL with a SAT solver, and simulated the changed
RTL; it ran no flow step. Rows R63 to R68 come from a review of base 2
(release 1.5): its specification change, its RTL and the plan of its two
timing fixes, read against the requirements before the first trial layout
was kept. That review ran the project's synthesis set-up and small
simulations, and no layout step. Rows R69 and R70 are the reason for
release 1.6 (base 3). R69 was found by a simulation of short core resets in
mid-traffic, and R70 by reading the ring stop for the same pattern after a
ring reset.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The ring-to-core handshake was a toggle with its two ends in different
       reset domains. A ring reset alone made the core see a request and
       write zeros to register 0. A core reset alone replayed the last ring
       write, and the ring stop went on accepting writes while the core was
       in reset.
     - high
     - Four-phase handshake cleared on both sides while either domain is in
       reset, each reset synchronized into the other domain, and
       ``NOT_READY`` for core registers while the core is in reset.
     - ``core_reset``, ``ring_reset``
   * - R2
     - The window was one record short at full rate. At a step of 2^32 and
       pointer 10, edge A needs records 11 to 14 and edge B 12 to 15, while a
       window of TAPS+1 records at the pointer holds 10 to 14.
     - medium
     - Window anchored at edge A's record, the pointer plus edge A's carry,
       which is known a cycle ahead.
     - ``rates``
   * - R3
     - An early SRAM clock of 0.5 ns did not cover SRAM input hold. The
       tables' ``A_DIN`` and ``A_BM`` need 1.00 to 1.05 ns at the slow corner,
       which left -0.17 ns (tables) and -0.03 ns (banks) before on-chip
       variation, and about 830 hold cells a channel.
     - medium
     - Early SRAM branch of about 0.9 ns at the slow corner. Hold repair
       covers the rest, and its cells are counted in the placed size.
     - first clock tree run in runs/, with hold on every SRAM input at both
       corners and the hold cell count
   * - R4
     - A load accepted just before the start cycle reached the bank two or
       three cycles later, in the same cycle as the first prefetch read.
     - medium
     - Loads to an armed or playing channel are refused with a sticky flag,
       and a channel with a load in flight cannot be armed.
     - ``loads``
   * - R5
     - Nothing held the functional ``A_MEN`` low while ``A_BIST_EN``
       changed. A channel playing at full rate read in the cycle in which
       ``mbist_en`` reached the macro, and ring loads during MBIST were lost
       without a flag.
     - medium
     - MBIST stops every channel and blocks the loader, and ``A_BIST_EN``
       changes only with both enables low for a cycle on each side.
     - ``mbist_play``, ``mbist``
   * - R6
     - Deskew saturated after the guard and undid its spacing. Edges at 100
       and 250 with a deskew of -300 both came out at 0.
     - medium
     - Deskew added in the edge accumulator, ahead of the guard, with the
       deskew registers in the top.
     - ``guard``
   * - R7
     - The guard looked back only one cycle and kept an unsigned reference.
       With both edges disabled in one cycle, an edge in the next came
       1,808 LSB before the last edge of the cycle before and was not
       corrected. A reference of 3,000 - 4,096 wrapped or clamped to 0 and
       moved a legal edge.
     - medium
     - Signed reference of the last enabled edge, moved back 4,096 LSB every
       cycle and clamped at -4,096, with a minimum pulse width of at most
       4,095.
     - ``guard``
   * - R8
     - The ``edge_rate`` limit equalled the ceiling of 2.0. Counting stopped
       cycles, the pipeline fill or the load time gives 1.996 or less on a
       correct design.
     - medium
     - Edges counted from the first to the last output cycle of a playback in
       which every pattern edge is enabled, so that a bubble inside counts as
       a missing edge.
     - ``workload``
   * - R9
     - The cell count was sized at synthesis while the target is as placed.
       18,000 synthesized cells a channel place at about 21,000 with tree,
       hold and repair buffers, about 96,500 in all.
     - medium
     - Cells counted again at the first placement and TAPS set for the placed
       count. The partition height follows from 56% and the top strips from
       1.3:1.
     - first placement run in runs/, with cell counts per level
   * - R10
     - A 33-bit step accepted rates above one record per edge, and a rate
       written in two halves passed through such values.
     - low
     - Rate register holds the step minus one in 32 bits, with the one as the
       adder's carry-in. Settings change only while stopped and take effect at
       arming.
     - ``rates``
   * - R11
     - The interleave text was wrong. The bank row address is word bits 9:1,
       not 10:1, and at a loop splice the last and first words can share a
       bank.
     - low
     - Text corrected. The shortest loop of 8 records still fetches 8 records
       in 3 cycles, and the queue covers the window, the read latency and one
       bubble.
     - ``loops``
   * - R12
     - The edge guard had no rule for a time past 20 bits, so a long run of
       close edges pushed the guarded time over 1,048,575 and the output
       wrapped.
     - medium
     - Such an edge is dropped and ``CH_FLAGS`` bit 1 is set, as the
       Thyone-JPE plan defines in section Edge processing.
     - ``guard``
   * - R13
     - An asynchronous assertion of the core reset could change SRAM inputs
       inside their hold window and corrupt the contents.
     - medium
     - The core reset is synchronized on both edges, so the SRAM input
       registers clear on a clock edge and the contents survive.
     - ``core_reset``
   * - R14
     - A reset of one domain asynchronously cleared live handshake flops in
       the other and could tear a register write.
     - high
     - Each reset is brought into the other domain through a synchronizer
       and used as a synchronous clear, the held data has no reset, and the
       core acts only on a complete request.
     - ``core_reset``, ``ring_reset``
   * - R15
     - ``mbist_en`` had no synchronizer, and case analysis hid the paths
       behind it.
     - medium
     - One two-flop synchronizer in the top, whose output every user takes,
       and case analysis at the pin only.
     - ``mbist_play``
   * - R16
     - Edges suppressed while a channel was stopped still moved the guard's
       reference.
     - medium
     - The enables of vectors that are not played are cleared ahead of the
       guard, and the reference starts at -4,096 at each playback.
     - ``start``
   * - R17
     - A channel armed just before the start count played before its offsets
       were ready.
     - medium
     - Only a ready channel starts. A channel that is not ready 16 cycles
       before the start is disarmed with its start-missed flag set.
     - ``start``
   * - R18
     - Flat timing read the top's SPEF after the partitions', which replaced
       every net that crosses a partition pin with the top's part. The
       partitions' port wires were lost and hold missed by 0.302 ns in a
       layout that met it.
     - high
     - The top's SPEF first, then each partition's, so that port nets join
       through the pin. Drivers without parasitics must be unconnected.
     - ``make check-flat-timing``, runs record "Flat timing across the
       partition boundary"
   * - R19
     - In flat timing ``at_mean_arrival`` took the partitions' registers
       into the top's mean and moved the reference of ``pat_in`` 0.70 ns
       early at the slow corner.
     - medium
     - The top's ports keep the register that the top's own sign-off takes,
       found in a session with the partition views.
     - ``make check-flat-timing``
   * - R20
     - The top balanced its registers against the partition's latest
       register (``max_clock_tree_path``) where the port budgets count from
       the mean register arrival, 0.41 ns earlier at the slow corner.
     - medium
     - The view session writes the mean register arrival per corner, and the
       top balances against it.
     - runs record "Flat timing across the partition boundary"
   * - R21
     - The partition's clock pin fed 1.2 mm of wire to its branch heads, so
       the edge there took 0.51 ns to rise at the slow corner when the top's
       branch drove it, against 0.16 ns in the view.
     - medium
     - A buffer at the clock pin drives that wire.
     - ``make check-flat-timing``
   * - R22
     - Detailed placement pulled output port buffers up to 700 um from their
       pins. The timing views leave that wire out, so their clock-to-output
       arcs were up to 0.45 ns early.
     - medium
     - Each output buffer goes back beside its pin after
       ``improve_placement``.
     - ``make check-views``
   * - R23
     - Every mode held ``scan_en`` by case analysis, so its tree and the
       change from shift to capture were timed in no mode.
     - medium
     - ``scan_en`` is a timed input on both clocks in the shift mode, with a
       port budget at each level.
     - sign-off ``slack`` and ``constrained`` in the shift mode
   * - R24
     - One tie cell per load gave about 1,470 tie cells a channel and the
       placed count 94,693 against the estimate of 83,000.
     - low
     - Ties are shared by up to six loads within 40 um.
     - ``make check-targets``
   * - R25
     - The streamed GDS tagged wires and min-area patches with their net but
       left the via pads bare, and the top's extra-rule report showed eight
       minimum-area markers beside the partitions' west pins.
     - low
     - The GDS is streamed without net properties.
     - sign-off ``drc``, extra-rule reports
   * - R26
     - The hand-off constraints sourced the sign-off's helper for their port
       references, which chip integration does not have.
     - low
     - Each mode's constraints are written from the routed level with every
       reference register resolved.
     - ``make handoff``
   * - R27
     - The channel's views read up to 0.120 ns early at the slow corner on
       its ``ld_rdata``, ``ring_out``, ``scan_out`` and ``playing`` arcs. The
       model leaves the port buffer's own wire out of its tables, and
       legalization had moved the buffers 40 to 100 um from their pins.
     - medium
     - Every output port buffer is a ``sg13g2_buf_4`` locked on the sites
       nearest its pin. The view check compares every arc of both levels at
       every corner in ``make checks`` and fails an arc early by over 10 ps.
     - ``make check-views``, runs record "Partition views against the
       partition"
   * - R28
     - The views held only the latest clock-to-output arc, so hold at the
       chip's level was judged against it.
     - medium
     - An early view for each corner with the earliest arrival at each
       output, read with ``read_liberty -min``, and the same setup and hold
       checks.
     - ``make check-views``
   * - R29
     - The views' supply pins were plain inputs, without ``pg_pin`` groups or
       related supplies.
     - low
     - ``voltage_map``, ``pg_pin`` groups and ``related_power_pin`` and
       ``related_ground_pin`` on every signal pin, named as in the LEF.
     - ``make check-views``
   * - R30
     - The LEF abstracts carried no antenna figures, so the top's sign-off
       did not check the channel inputs and the top placed a diode beside
       every partition pin (880).
     - low
     - Gate area on every input and driver diffusion on every output, on the
       pin's layer, from the routed layout. The top's repair places diodes
       only where the rule needs them.
     - sign-off ``antenna`` at the top, ``make check-views``
   * - R31
     - Metal density was checked at neither level, and the top fell below the
       kit's minimum on Activ, every metal and both top metals.
     - medium
     - The top is delivered with the kit's fill, its Metal fill at the kit's
       minimum spacing, and decap cells replace the wider fill cells in the
       rows. A first build of release 1.1 (2d2e3ae) was filled at the
       default spacing and was open on Metal2 to Metal5; release 1.1 passes.
     - sign-off ``drc`` with density at the top, runs records "Metal density
       and fill" and "Release 1.1 clean run"
   * - R32
     - The view check compared arcs only; the views' output transitions and
       input pin capacitances were taken on trust.
     - low
     - The check compares every output's transition at its table load with
       the layout's (late view at most 10 ps faster, early view within
       10 ps) and every pin capacitance with the layout's net (within
       0.5 fF).
     - ``make check-views``, its bad cases
   * - R33
     - The LEF abstracts gave no metal inside the level on a pin's net, and
       this OpenROAD's antenna checker would not use it: the kit's antenna
       deck, read with only the diffusion joined at each layer, found 16
       partition inputs of the first 1.1 build over the ratio of 200 (worst
       258.6) that the top's checker passed.
     - medium
     - Both LEFs carry ``ANTENNAPARTIALMETALAREA`` per layer on every signal
       pin, and the top's antenna repair takes the partition's metal into
       its inputs' gate areas with a margin of 25%.
     - runs record "Partition input antennas"
   * - R34
     - Release 1.1's top was 2,749.0 x 2,090.3 um (5.746 mm2), and 6.6% of
       its strips held cells. The single macro row fixed the partition at
       2,469 um, and the 1.3:1 aspect ratio then added 251.6 um to each of
       the north and south strips, which held almost nothing.
     - medium
     - The partition is 2,180.6 x 430.9 um, with table B mirrored on the
       south edge under table A, and its width solves the top's outline
       equations with strips sized by their contents. The top is about
       2,461 x 1,905 um (4.69 mm2, 1.292:1).
     - runs record "Release 1.2 outline", sign-off ``die_area_um2`` goal
   * - R35
     - The floorplan solved the partition width from the synthesized area on
       every build. 1.2% more cell area gave 2,187.8 x 430.9 um
       (942,784 um2), over the partition's 942,500 um2, and moved the
       macros, the pins and the top with it.
     - medium
     - The width is fixed at the solution, 2,180.64 um, and the floorplan
       stage stops if the outline exceeds 942,500 um2.
     - floorplan stage log, ``make check-floorplan`` (area item)
   * - R36
     - The plan quoted placed figures (write-data register distances) before
       anything of release 1.2 had been placed, and cited a run record that
       did not exist yet.
     - medium
     - Figures are marked computed until a run gives them, and the placed
       figures come from the run record.
     - runs record "Release 1.2 outline"
   * - R37
     - The outline equations as written (x h = core area) give x = 2,161.1 um,
       not the script's 2,180.6 um, because the script adds a margin row at
       the north and south of the partition.
     - low
     - The equation reads x (h - 7.56) = core area.
     - plan, section Floorplan, ``make check-floorplan`` (width item)
   * - R38
     - Each write-data bit drives six SRAM data pins over a span of about
       1,550 um (about 280 fF), not the 0.2 ns wire that the SRAM setup
       margin assumed, and the farthest pin is table B's east end at 961 um,
       not bank 0.
     - low
     - Figures corrected. Even at 1.5 ns on the buffered net the tables keep
       about 5.1 ns of setup slack, and the flow buffers SRAM pins that break
       their slew limit.
     - runs record "Release 1.2 outline", ``make check-targets`` (SRAM path
       slack)
   * - R39
     - The strip figures did not add up. The west strip's worst cut holds
       309 nets, not 275, which need 138 um of tracks, not 85. The north
       strip has 12 rows (45.4 um) after its margin row and the cut at the
       partitions, so a ring master corner of 960 um left 10 um spare. The
       south edge holds 51 pins, not 11, and the strips' areas before and
       after were measured in different ways.
     - low
     - Figures corrected. The north-west corner is 1,160 um wide and the
       south-east corner 1,000 um.
     - ``make check-targets`` (strip lines) on the clean build
   * - R40
     - The partition clock branch's root stood at the port's height
       (952.6 um), so its legs to the two pair buffers (416.0 and 1,317.8 um)
       were 536.6 and 365.2 um long, 171 um apart.
     - low
     - The root is placed midway between the pair buffers.
     - top clock tree report (``clock_tree_build.txt``), flat timing
   * - R41
     - Stale text: the port registers were said to be 2.4 mm apart (now
       2.18 mm), all macro pins to face one edge, the BIST registers to sit
       beside a macro row, and the macro gaps to be 15 um (15.36 um on the
       track grid).
     - low
     - Text corrected.
     - plan, sections Channel partition, Floorplan and Risks
   * - R42
     - With the channels at 80% of the release 1.2 die, the filled top of
       the clean build of 4a59834 read 30.36% global Metal2 and 31.87%
       Metal3 density against the kit's 35%. The kit's fill raster leaves
       most gaps between the channels' routed wires empty, and the strips
       that had lifted release 1.1 were gone.
     - high
     - A second fill pass fills every gap on Metal2 and Metal3 again with
       fillers of the kit's minimum width on origins of their own.
     - runs records "Release 1.2 outline" and "Release 1.2 clean run",
       sign-off ``drc`` of the top
   * - R43
     - Release 1.2 has no spare cells, and every node's ``ID`` is tied in
       logic. A functional fix found after release would need every mask,
       and software could not tell a metal revision from the base.
     - high
     - Spare-cell clusters in the base layers of both levels, and a metal
       revision field in ``ID`` bits 7:4 from tie-cell pairs; a metal-only
       change stage with its own sign-off configuration (plan, section Spare
       cells and metal changes).
     - ``make check-targets`` (spare lines), ``make rehearsal``; runs
       records "Release 1.3 spare cells" and "Metal change rehearsal"
   * - R44
     - ``global_connect`` passes over ``dont_touch`` cells: in the trial
       channel the 442 spare cells and 8 revision cells had no supply net on
       their 900 VDD and VSS pins (ODB-0383 in the route and ECO logs), so
       sign-off ``grid`` and ``lvs`` would fail.
     - high
     - The placement joins every spare and revision cell's supply pins to
       VDD and VSS by odb, lifting ``dont_touch`` for the moment.
     - ``make check-targets`` (supply line), sign-off ``grid`` and ``lvs``
   * - R45
     - The floorplan check counted the 68 spare flops as scan flops off the
       chains (1,831 of 1,899), so CI's layout job would fail.
     - high
     - The check counts spare flops apart; the plan says that they are
       outside the chains.
     - ``make check-floorplan``, CI
   * - R46
     - At the top the cover took only the cells present at global
       placement; the clock trunk's and port buffers, placed later along
       the north and south strips, lay up to 950 um from a cluster against
       250 um.
     - high
     - At the top every bin of free rows is covered, with or without cells.
     - ``make check-targets`` (top distance line)
   * - R47
     - With spares the whole comes within 92 to 326 cells of the 91,300
       that the targets check holds (10% over 83,000), less than the top's
       change of 171 cells between releases 1.1 and 1.2.
     - medium
     - The count follows the radius rule, not 2%: the plan's size table
       carries the spares, and the margin is stated.
     - ``make check-targets`` (cell count lines)
   * - R48
     - Clusters are spread evenly, not denser where the logic is denser: in
       the trial channel a cluster served 196 to 1,031 cells.
     - medium
     - Stated in the plan as a limit of this release: the radius and the
       cell-count window set the count.
     - open (README, Open items)
   * - R49
     - A spare flop sits on its own tree leaf and could capture up to 90 ps
       after a register 146 um away at the fast corner; a metal change
       cannot add a delay cell. A new bit of a gated register needs an
       enable.
     - medium
     - Rules in the plan and the integration notes: read both leaves at the
       fast corner, use the cluster's buffer or an inverter pair as delay,
       the ``mux2`` as a recirculating enable.
     - sign-off timing of the rehearsal
   * - R50
     - A non-zero revision fails the locked bench, which reads ``ID``
       exactly, and the interface note lacked bits 7:4.
     - medium
     - Bits 7:4 in the interface note; the rehearsal does not run the
       bench; a released metal revision needs the bench's expected ``ID``
       changed with it (integration notes).
     - interface note, section Registers
   * - R51
     - The flow repairs antennas only with diodes, which a metal change
       cannot add; a changed net of about 330 um on one layer reaches the
       ratio of 200.
     - medium
     - The change stage fails on any antenna violation, and a long changed
       net is routed with a layer change near its gate.
     - ``flow/scripts/metal_eco.tcl``, sign-off ``antenna`` of the rehearsal
   * - R52
     - The ``[frozen]`` start file was not named, and the top's Activ and
       GatPoly fill lies only in the GDS, which ``[frozen]`` does not read.
     - low
     - The start is the level's released ``final.odb``; at the top the
       change stage copies the base's Activ and GatPoly fill unchanged.
     - ``signoff/jpe_channel_rehearsal.toml``; top path not yet run
   * - R53
     - No spare flop served the ring domain.
     - low
     - One spare flop of the channel, in the cluster nearest the ring stop,
       is a ``ring_clk`` sink.
     - ``make check-targets`` (spare inputs line)
   * - R54
     - Text and implementation differed: FIXED against FIRM, "smallest
       drive" against ``buf_2``, a wrong flop count, a missing integration
       section, and clusters that move after the cover is judged.
     - low
     - Text aligned; the distance is judged on the routed layout by the
       targets check.
     - ``make check-targets``
   * - R55
     - A waveform that runs past either end of the 20-bit edge time is
       played distorted: ``sat20`` clamps the edge and nothing tells the
       software.
     - medium
     - Release 1.4, metal revision 1: ``CH_FLAGS`` bit 3 (plan, section Edge
       processing, clamp flag), built from spare cells in metal.
     - bench runs of the clamp flag, sign-off ``equiv`` and ``rtl``
   * - R56
     - In the kit's antenna deck read with only the diffusion joined at each
       layer, ``u_table_a``'s ``A_ADDR[5]`` gate reads 226.9 in every channel,
       over the 220 that may stand: a 125.8 um Metal3 run reaches it before
       the driver, which joins only through a Metal4 hop.
     - medium
     - The net is routed again in metal with a Metal4 jumper down to the
       pin (``eco_jumper`` of the change stage).
     - the stricter reading on the release 1.4 top GDS
   * - R57
     - MBIST mode stops the channels as a stop does, so the vectors on
       ``pat_in`` up to cycle k+7 (k the mode's first cycle) are still
       played and their clamps can set bit 3 up to cycle k+11. The first
       text said that no vector is played in MBIST mode. The channel has no
       MBIST mode input that a metal change could use to mask them.
     - high
     - The specification states the window exactly, and that nothing in
       MBIST mode sets the bit from cycle k+12 on.
     - bench run of the flag after MBIST mode
   * - R58
     - The first text put bit 3 two cycles ahead of the guard's flags; the
       guard's flags of the same vector are seen from n+7, three cycles
       after bit 3 (n+4).
     - medium
     - Text corrected.
     - bench runs of the clamps, which check the first cycle of bit 3
   * - R59
     - The first plan left the flag's flop unscanned, against full scan: its
       cone had no scan test, and the scanned ``bus_rdata[3]`` could capture
       its uncontrolled state. Chain 3 had 434 flops, one fewer than chains
       0 to 2, and one of its links passes the cluster.
     - medium
     - The flop joins a chain in metal, chain 2 beside the cluster (chain
       3's link there is a long net that broke the antenna rule when routed
       again); the change stage traces every chain and writes the changed
       layout's chain report.
     - ``make check-scan`` on the changed layout
   * - R60
     - The changed RTL failed the bench as it stood: the model had three
       flag bits, the bench cleared flags by writing 7, and ``ID`` was
       expected at revision 0.
     - medium
     - The bench patch of release 1.4 gives the model four flag bits, clears
       with 0xF, expects revision 1 at every node and adds the clamp flag's
       runs.
     - the bench on the changed RTL and both final netlists
   * - R61
     - The hold reasoning named registers that do not launch into the new
       flop; the adders' registers arrive up to 13 ps earlier than it.
     - low
     - The launching registers and their arrivals are named.
     - sign-off hold at the fast corner
   * - R62
     - The plan called ``_05957_`` the read value of all other registers; it
       holds bit 3 of three of them, and did not say which pin feeds the
       flag into ``spare_22_aoi0``.
     - low
     - Wording and pins corrected.
     - sign-off ``equiv`` and ``rtl``
   * - R63
     - The copies of the reorder buffer's advance were merged back into one
       register by synthesis, because a keep attribute on the variables
       does not stop the merge of equal registers. ``consume_port[1]`` then
       drove 398 loads, the net of release 1.3's chain. Release 1.3 had
       merged ``step_queue`` into ``play_delay[2]`` the same way.
     - high
     - The keep attribute sits on each copy's process, and all 16 registers
       survive synthesis. The fanout trees of the placement stage take any
       net over 48 loads that remains.
     - ``1_synth.v`` of the trial and release builds, the placement stage's
       tree report, and the bench's assertion that the copies agree
   * - R64
     - The floorplan check expected every channel pin outside ``edge_out``
       and ``bist_*`` on the west edge, so the new ``mbist_mode`` pin on the
       east edge failed it.
     - medium
     - The check takes ``mbist_mode`` on the east edge.
     - ``make check-floorplan`` and ``ci-layout``, with
       ``check-floorplan-bad`` still failing
   * - R65
     - The added registers (the copies, the clamp delay, the registered
       writes) put the estimated whole about 60 cells over the bar of
       91,300, before any repair cells, and the planned size was not
       derived again.
     - medium
     - The planned size is taken again from the release build's routed
       count (plan, section Planned size).
     - ``make check-targets`` on the release build
   * - R66
     - The interface said that bit 3 is set only by a clamped edge driven
       on ``edge_out``, while the plan, the model and the RTL set it also
       for a clamped edge that the guard then drops (edge B clamped to
       1,048,575 and dropped behind edge A at 1,048,080 with a minimum pulse
       of 4,095 reads ``CH_FLAGS`` 1010).
     - medium
     - The interface now says that the top must drive the vector rather
       than MBIST mode's zeros, whatever the guard does with the edge.
     - bench ``clamp_flags``
   * - R67
     - A run of MBIST mode that ends within its first eight cycles drives
       the vectors of cycles k to k+7 after the mode has ended, and their
       clamps set bit 3, although the plan said that none of them does.
     - low
     - The plan ties the rule to the level of MBIST mode in each vector's
       cycle n+8 and names the early end.
     - bench ``clamp_mbist_entry``
   * - R68
     - The integration notes' budget table, the plan's partition pin table
       and the MBIST bus description left out the new port.
     - low
     - Tables taken again from the release build.
     - ``make pin-tables`` and ``make port-budgets`` on the release build
   * - R69
     - A core reset of one to seven cycles, a few cycles before a write's
       status word left its node, let the ring stop launch the write on
       its stale view of the core's ready, and the core took it after the
       reset because its request synchronizer read low in the first cycle
       out of reset. A ``LD_WDATA`` of 0xCAFE0000 for channel 2 word 500
       landed in channel 0 word 0, and a caught ``SEQ_ARM`` left channel 2
       armed.
     - high
     - After its own reset each side of the stop waits for the other to
       report it down with nothing held, raises ready, waits for the other
       to have seen ready, and raises armed. Requests are launched only to
       an armed core side and taken only from an armed ring side (plan,
       section Clocks, resets and modes).
     - bench ``core_reset_pulse``
   * - R70
     - The same pattern after a ring reset: the ring side's acknowledge
       synchronizer reads low in its first cycles out of reset, so a read
       launched then could be completed by the acknowledge of an access
       that the core began before the reset. In the bench runs the core
       performed the new read too, and its value arrived in time, so no
       wrong value was seen at the ports.
     - medium
     - The same link steps on the ring side. The first frame after a ring
       reset may now be ``LATE`` for a few ring cycles (interface, section
       Where requests meet), and with a slow core clock the frame directly
       behind a ``LATE`` read may be ``LATE`` too (interface, section Ring
       protocol).
     - bench ``ring_reset_pulse`` at 8.695 and 30 ns

The first review also recomputed these budgets and found them sound: the
partition outline with its macro row of 2,467 um and 56% utilization, the top
outline of about 2,650 by 2,010 um (1.32:1) with 20 um channels, the west and
east pin counts against their edges, the SRAM read slack against the 0.2 ns
rule, SRAM input setup, the port budgets, the latency of nine cycles against
14, the MBIST count of about 8,740 cycles against 12,000 with at most eight
macros active, the scan chain lengths, the IR-drop split and the routing
layers.

The review of the release 1.2 floorplan also recomputed these and found them
sound: the partition and top outlines and their areas, the macro boxes and
orientations on the track grid, the keep-outs on table B's north pin edge,
the Metal5 macro grid crossing table B's supply pins in MX (64 vias), the
west and east pin bands against their counts, the clock pin at 129.78 um on
every copy, the SRAM clock pin positions, the ``edge_out`` order at both
levels, and the ECO and tie-sharing scripts' handling of table B's pin side.
It did not check congestion, IR drop, DRC at the mirrored macro, hold after
on-chip variation or the BIST paths, which the layout runs and sign-off
judge.
