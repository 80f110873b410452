Thyone-JPE integration notes
============================

``jpe_top`` is the hard block that goes to chip integration. It is a
rectangle of 2,460.96 by 1,905.12 um in IHP SG13G2 that contains four
placements of the channel partition ``jpe_channel`` and, inside them, 16 SRAM
macros. It takes one pattern vector a cycle from the chip's vector memory on
its west edge and drives two edges per pin to the four delay verniers on its
east edge, nine core cycles later on every channel (bench run ``workload``).
Registers are reached over a 10-bit ring on the north edge, and the test and
BIST pins are on the south edge.

The current hand-off is release 1.7, base 3's RTL laid out again (README).
Its pin tables, spare lists and the figures of this section's first
paragraph and of the sections Registers, Memory BIST, Metal revision on
base 3 and Partition abstract come from its release build (runs record
"Release 1.7"). Other figures name their run: figures of release 1.2 come from its
clean build (runs record "Release 1.2 clean run"), those marked release 1.1
from the clean build of release 1.1, and the remaining ones from the clean
build of release 1.0 (runs record "One clean run"), whose grid and clock
trees later builds keep. The outline, the grid and the pin sides have not
changed since release 1.2.

Outline and placements
----------------------

The channels are stacked in one column, channel 0 at the south, all in
orientation R0. The strips around the column hold the top's own logic. The
positions below are read from ``build/jpe_top/final.odb``, and
``make check-targets`` gave the aspect ratio and the channel widths.

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - origin (um)
     - size (um)
   * - ``u_ch0``
     - ``jpe_channel``
     - (160.00, 60.90)
     - 2,180.64 x 430.92
   * - ``u_ch1``
     - ``jpe_channel``
     - (160.00, 511.98)
     - 2,180.64 x 430.92
   * - ``u_ch2``
     - ``jpe_channel``
     - (160.00, 962.64)
     - 2,180.64 x 430.92
   * - ``u_ch3``
     - ``jpe_channel``
     - (160.00, 1,413.72)
     - 2,180.64 x 430.92

* The die is 1.292:1 and 4,688,424 um2. The west strip is 160.00 um, the
  east strip 120.32 um, the south strip 60.90 um and the north strip
  60.48 um wide (computed from the positions).
* The plain channels between the partitions are 20.16, 19.74 and 20.16 um.
* Inside each channel, both banks and table A stand in a row on the north
  edge in R0 and table B on the south edge in MX, under table A. The
  channel's pins are on its west edge (154, from 10.1 to 202.9 um) and its
  east edge (68, from 10.1 to 404.0 um), and its ``clk_core`` pin is at
  129.8 um on the west edge of every copy.
* The top has no placement blockage of its own. Its rows are cut over the
  partitions and stop 2.4 um short of their west and east edges
  (``flow/jpe_top/pdn.tcl``).

Pins
----

The tables are generated from the routed layout by
``scripts/pin_tables.tcl`` (``make pin-tables``) and list every pin. The
function of each pin and the bit assignment of ``pat_in`` and ``edge_out``
are given in the Thyone-JPE interface note, section Top ports.

* ``pat_in`` bits of channel c sit on the west edge level with that
  channel's own ``pat_in`` pins, bit 0 southmost, at 1.26 um.
* ``edge_out`` is in bit order on the east edge, bit 0 southmost, which is
  the vernier order. Each channel's 44 bits are spread over its own height
  on the Metal3 track grid, so the wires to the verniers need no crossing.
* ``clk_core`` and ``rst_core_n`` enter at the middle of the west edge,
  between channels 1 and 2.

.. include:: pins_jpe_top.rst

Power grid
----------

The block has one supply, VDD, and one ground, VSS. The SRAM supplies
``VDD!`` and ``VDDARRAY!`` are joined to VDD and ``VSS!`` to VSS inside the
partition. The grids are written by ``flow/jpe_top/pdn.tcl`` and
``flow/jpe_channel/pdn.tcl``. The pin shapes in the table below are read
from the two routed databases (the supply tables among the pins), and the
other shapes are those of the scripts.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - shapes
     - use
   * - top
     - TopMetal2
     - horizontal straps 5.0 um wide over the whole die width, 75.6 um
       apart per net, VSS and VDD alternating 37.8 um apart
     - the block's supply pins
   * - top
     - TopMetal1
     - vertical straps 2.2 um wide, 75.6 um apart per net, in the strips only
     - feed the strips' rails
   * - top
     - Metal1
     - rails 0.44 um wide on the strips' rows
     - standard cells
   * - channel
     - TopMetal1
     - vertical straps 2.2 um wide over the partition height, 75.6 um apart
       per net, VSS from x = 13.6 um and VDD from x = 51.4 um
     - the partition's supply pins, joined to the top's TopMetal2 straps by
       vias
   * - channel
     - Metal5
     - horizontal straps 2.0 um wide at a 12.0 um pitch over the macros
     - meet the macros' Metal4 supply pins
   * - channel
     - Metal1
     - rails 0.44 um wide on the rows, cut under the macros
     - standard cells

TopMetal2 is the kit's top metal, so the chip grid cannot pass over the
block. Every full TopMetal2 strap ends on both the west and the east edge,
and the chip grid must join them there (25 VDD straps and 25 VSS straps, see
the supply table above). pdngen also drew one shorter VDD strap in the south
strip, 2,270.2 um long at y = 30.0 um, which ends inside the outline. It is
joined to the grid inside the block and needs no connection; why pdngen added it has not
been traced. The layout also lists the ends of the strips' Metal1
rails on the west and east edges as pin shapes. They are fed through the
TopMetal1 straps and need no connection.

The static IR-drop limit of 3% per rail is shared as 2.0% for the channel
grid and 1.0% for the top grid, because a cell in a partition sees both
drops. It counts from the block's TopMetal2 pins, so the drop of the chip
grid up to those pins comes on top of it and must be budgeted by the chip.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VSS
     - VDD
     - fed from
   * - channel
     - 2.0%
     - 0.139% (1.67 mV)
     - 0.099% (1.19 mV)
     - its 29 VSS and 29 VDD TopMetal1 straps
   * - top
     - 1.0%
     - 0.097% (1.16 mV)
     - 0.162% (1.94 mV)
     - its VSS and VDD TopMetal2 pin shapes (75 and 76)

The drops are the sign-off ``ir`` check of the clean build of release 1.2,
static with ideal supplies at the pins, on the power of the workload run at
the typical corner, so they are estimates. The worst top drops lie at a
clock delay cell in the west strip (VSS) and an output buffer on the east
edge (VDD).

The power of the workload run (sign-off ``power`` check, mode ``func``,
typical corner, 1.20 V and 25 C) is an estimate for the same reason. Its
activity comes from a simulation without cell delays, so glitch power is left
out.

.. list-table::
   :header-rows: 1

   * - level
     - total
   * - channel, each
     - 20.98 mW
   * - top, with the four channels
     - 93.93 mW
   * - top's own cells (computed)
     - 9.99 mW

The block therefore draws about 78 mA at 1.2 V (computed, an estimate).

Blockages
---------

The top's LEF abstract (``jpe_top.lef``) blocks every layer from Metal1 to
TopMetal2 over the whole outline, with the signal pins on the edges and the
supply straps as pins on TopMetal2. The view check found the obstructions
covering the whole outline on each of these layers. The top routes signals on
Metal2 to TopMetal1 (sign-off ``routing`` check, no net above TopMetal1) and
its supply straps on TopMetal2. Both abstracts are written with
``write_abstract_lef -bloat_occupied_layers``, which blocks each used layer
over the whole block.

.. list-table::
   :header-rows: 1

   * - layer
     - ``jpe_top`` abstract
     - ``jpe_channel`` abstract
   * - Metal1 to Metal5
     - blocked, signal pins on Metal2 (north and south) and Metal3 (west and east)
     - blocked, signal pins on Metal3 on the west and east edges
   * - TopMetal1
     - blocked
     - blocked, supply straps as pins
   * - TopMetal2
     - blocked, supply straps as pins
     - free, so the top's straps cross the partition

Fill and density
----------------

The top's GDS is delivered filled. ``make jpe_top-fill`` runs the kit's own
fill macros (``sg13g2_filler_ActGatP``, ``sg13g2_filler_Metal`` and
``sg13g2_filler_TopMetal``) through ``flow/scripts/fill.py`` and places the
fill cells in the top cell ``jpe_top``, over the partitions as well. Activ and
GatPoly fill goes only where no cell lies, and all fill stops 3 um inside the
outline. The channel's own GDS is not filled, because the top draws its
TopMetal2 straps over it and fills it in place. The rows of both levels hold
decap cells in place of the wider fill cells, for Activ and Metal1 density.

The top's sign-off runs the kit's density rules on the filled GDS. The fill
stage answers the kit's Metal fill macro with its minimum spacing of 0.42 um
(under ``klayout -z``, where the macro asks for it in a dialog), and in
release 1.1 every density rule passes, global and in every 800 um window.
From release 1.2 the channels are 80% of the die, and the kit's fill raster
leaves most gaps between their routed wires empty: with the kit's fill alone
the global Metal2 and Metal3 densities read 30.36% and 31.87% (runs record
"Release 1.2 outline"). A second pass (``flow/scripts/fill_gaps.py``) then
fills every gap on Metal2 and Metal3 with fillers of the kit's minimum width
of 1 um, bars of 4.58 and 2.42 um and squares, each on an origin of its own,
0.42 um from other metal and from each other and 1 um from TRANS. It adds
0.245 mm2 on Metal2 and 0.277 mm2 on Metal3, and every density rule passes.
The chip's own fill cannot change the block's density, since the block is
blocked on every layer. A first build of release 1.1 (2d2e3ae), filled at the
macros' default spacing, left Metal2 to Metal5 at 24 to 29% (runs record
"Metal density and fill").

.. list-table:: Global density of the filled top (sign-off ``drc``)
   :header-rows: 1

   * - layer
     - release 1.1
     - release 1.2
     - release 1.4
     - kit's limits
   * - Activ
     - 39.11%
     - 38.49%
     - 38.47%
     - 35 to 55%
   * - GatPoly
     - 27.61%
     - 24.97%
     - 24.74%
     - at least 15%
   * - Metal1
     - 42.52%
     - 41.74%
     - 41.63%
     - 35 to 60%
   * - Metal2
     - 37.59%
     - 35.59%
     - 35.39%
     - 35 to 60%
   * - Metal3
     - 36.98%
     - 37.77%
     - 37.68%
     - 35 to 60%
   * - Metal4
     - 55.15%
     - 49.83%
     - 49.71%
     - 35 to 60%
   * - Metal5
     - 46.72%
     - 44.06%
     - 44.08%
     - 35 to 60%
   * - TopMetal1
     - 32.16%
     - 32.03%
     - 32.02%
     - 25 to 70%
   * - TopMetal2
     - 30.61%
     - 30.56%
     - 30.56%
     - 25 to 70%

No 800 um window lies outside the limits in any of these builds. Release
1.3's figures equal release 1.4's but for Metal4 (49.75%) and Metal3
(37.69%).

Antennas
--------

Both LEF abstracts carry antenna figures from the routed layout, written by
``flow/scripts/views.tcl``: ``ANTENNAGATEAREA`` on each input, the gate area
of the cells on the pin's net, and ``ANTENNADIFFAREA`` on each output, the
port buffer's diffusion, on the pin's layer (Metal2 or Metal3). An input
whose net inside holds an antenna diode also carries its diffusion. Every
signal pin also carries ``ANTENNAPARTIALMETALAREA`` on each layer that its
net uses inside the block: wires with their end extensions, via enclosures
and pin shapes, and each router patch counted as the layer's minimum area.
The chip's antenna check must add these to its own metal on the net. The
OpenROAD used here does not: the top therefore takes each partition input's
metal into that pin's gate area while it repairs antennas
(``flow/scripts/partition_antennas.tcl``, runs record "Partition input
antennas").

Clocks, resets and modes
------------------------

The chip must drive the clocks below. The constraints add a setup
uncertainty of 0.26 ns and a hold uncertainty of 0.05 ns to each clock and a
derate of 5% on cells and nets (``constraints/clocks.sdc``), so the chip's
clock jitter must fit in those uncertainties.

.. list-table::
   :header-rows: 1

   * - pin
     - ``func`` and ``mbist``
     - ``shift``
     - notes
   * - ``clk_core``
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz)
     - core clock
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - asynchronous to ``clk_core``
   * - ``rst_core_n``
     - level, asynchronous
     - level
     - core domain reset, active low
   * - ``ring_rst_n``
     - level, asynchronous
     - level
     - ring domain reset, active low

Both clocks must run while their resets are asserted. Each reset pin passes
a two-flop synchronizer on both of its edges in the top and in every
channel, so a domain enters and leaves reset on the second clock edge after
the pin changes. Each domain may be reset alone, with the outcome given in
the Thyone-JPE interface note, section Clocks and resets. A core reset keeps
the SRAM contents, and a ring reset leaves playback running.

The modes are set on three pins.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
   * - ``func``
     - 0
     - 0
     - 0
   * - ``mbist``
     - 0
     - 0
     - 1
   * - ``shift``
     - 1
     - 1 to shift, 0 to capture
     - any

``test_mode`` is static in each mode and is held by case analysis, so no
timing is signed off on it. It bypasses every reset synchronizer, so the
reset pins act directly during scan. ``scan_en`` is held low in ``func`` and
``mbist``. In ``shift`` it switches between shift and capture and is timed
like a data input (section Port budgets of jpe_top). It also enables every
clock gate for shift. ``mbist_en`` is a level that may
change at any time, because one two-flop synchronizer in the top takes it.

Port budgets of jpe_top
-----------------------

The budgets are those of ``constraints/jpe_top/interface.sdc``. The
specification's figures for ``pat_in``, ``edge_out`` and the ring are also
bars of the top's sign-off, and every other port is held within half the
period. Every input is driven by a ``sg13g2_buf_4`` and every output sees
20 fF.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - delay outside the block, ``func`` and ``mbist``
     - ``shift``
   * - ``pat_in``
     - ``clk_core``
     - input, 3.5 ns max, 0 min
     - 20 ns max, 0 min
   * - ``edge_out``
     - ``clk_core``
     - output, 3.9 ns max, 0 min
     - 20 ns max, 0 min
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - input and output, 20 ns max, 0 min
     - same
   * - ``mbist_done``, ``mbist_fail``
     - ``clk_core``
     - output, 4.35 ns max (half the period), 0 min
     - 20 ns max, 0 min
   * - ``scan_in``, ``scan_out``, all bits but 4, 9, 14, 19 and 22
     - ``clk_core``
     - 4.35 ns max, 0 min
     - 20 ns max, 0 min
   * - ``scan_in``, ``scan_out``, bits 4, 9, 14, 19 and 22
     - ``ring_clk``
     - 20 ns max, 0 min
     - same
   * - ``rst_core_n``, ``ring_rst_n``
     - none
     - at most one core period (8.695 ns) from the pin to every
       synchronizer's first flop, without clock latency, and no hold check
     - 40 ns
   * - ``mbist_en``
     - none
     - held by case analysis (0 in ``func``, 1 in ``mbist``), so not timed
     - 40 ns, as the resets
   * - ``test_mode``
     - none
     - static, case analysis
     - static
   * - ``scan_en``
     - ``clk_core`` and ``ring_clk`` in ``shift``
     - static, case analysis
     - input, 20 ns max, 0 min, on both clocks

Note that the delays count from the clock edge at the top's register that
lies nearest the mean register clock arrival (``at_mean_arrival``), not from
the clock pin. The chip must balance its own registers on these paths to
that arrival, or take the difference out of its budget. The arrivals are
given in section Clock insertion.

Partition abstract
------------------

``jpe_channel`` is handed over with its LEF abstract, a late and an early
Liberty timing view for each corner, its netlist and its SPEF. The timing
views are written by ``write_timing_model`` from the routed partition with
each corner's extracted SPEF, one corner per session, with no driver on the
clock ports (``flow/jpe_channel/abstract.tcl``). The top is timed, placed and
signed off against the late views. Every output port buffer of both levels
is a ``sg13g2_buf_4`` locked on the sites nearest its pin, because the model
leaves the buffer's own wire to the pin out of its tables (runs record
"Partition views against the partition").

Every port group of the channel gives 55% of the period to the logic outside
and 45% to the logic inside. The budgets are set in
``constraints/jpe_channel/interface.sdc``, and the sign-off holds every port
to them through ``[[timing.port]]`` in ``signoff/jpe_channel.toml``
(``input_pct`` and ``output_pct`` 0 to 55). Every input is driven by a
``sg13g2_buf_4`` and every output sees 10 fF. The delays count from the
channel's register nearest its mean register clock arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, max and min
     - inside
     - ``shift``, outside max
   * - ``pat_in``, ``deskew``, ``ld_req``, ``ld_we``, ``ld_sel``,
       ``ld_addr``, ``ld_wdata``, ``arm``, ``start``, every ``bist_*``
       input, ``mbist_mode`` (from release 1.5), ``scan_in[3:0]``
     - ``clk_core``
     - input, 4.78 ns and 0
     - 3.91 ns
     - 22.0 ns
   * - ``ld_rdata``, ``ready``, ``playing``, ``edge_out``, ``bist_fail``,
       ``scan_out[3:0]``
     - ``clk_core``
     - output, 4.78 ns and 0
     - 3.91 ns
     - 22.0 ns
   * - ``ring_in``, ``scan_in[4]``
     - ``ring_clk``
     - input, 22.0 ns and 0
     - 18.0 ns
     - 22.0 ns
   * - ``ring_out``, ``scan_out[4]``
     - ``ring_clk``
     - output, 22.0 ns and 0
     - 18.0 ns
     - 22.0 ns
   * - ``rst_core_n``, ``ring_rst_n``
     - none
     - at most one core period (8.695 ns) to the synchronizers' first flops,
       without clock latency, and no hold check
     -
     - 40 ns
   * - ``test_mode``
     - none
     - static, case analysis
     -
     - static
   * - ``scan_en``
     - ``clk_core`` and ``ring_clk`` in ``shift``
     - static, case analysis
     -
     - input, 22.0 ns max, 0 min, on both clocks

The channel's pins, generated from its routed layout like those of the top,
are these.

.. include:: pins_jpe_channel.rst

Clock insertion
---------------

A partition register sees the edge at the partition's clock pin plus the
insertion delay of the partition's own tree. A ``sg13g2_buf_16`` at the
partition's clock pin drives the wire to the branch heads in the middle of
the partition, so the insertion hardly depends on the driver outside. We
measured the means with ``mean_clock_arrival`` on the routed database of each
level of the clean build of release 1.0 (runs record "One clean run"), reading the corner's
Liberty files and extracted SPEF and the level's ``flow.sdc`` with
``::jpe_views`` and ``::clock_tree_built`` set, as the timing views are
written. The top was read with the channels as their timing views, so its
rows are estimates.

.. list-table::
   :header-rows: 1

   * - arrival
     - slow
     - typical
     - fast
   * - channel ``clk_core``, mean of every register
     - 2.063 ns
     - 1.341 ns
     - 0.937 ns
   * - the same with a ``sg13g2_buf_4`` driving the clock pin, as in the
       channel's own sign-off
     - 2.124 ns
     -
     -
   * - channel ``clk_core``, earliest and latest sink (the SRAMs are the
       earliest)
     - 1.090 to 2.508 ns
     - 0.717 to 1.669 ns
     - 0.504 to 1.186 ns
   * - channel ``ring_clk``, mean of every register
     - 0.367 ns
     - 0.239 ns
     - 0.168 ns
   * - top ``clk_core``, mean of the top's own registers
     - 3.149 ns
     - 1.997 ns
     - 1.370 ns
   * - top ``clk_core`` at the four partition clock pins
     - 1.145 to 1.178 ns
     - 0.727 to 0.758 ns
     - 0.492 to 0.520 ns
   * - top ``ring_clk``, mean of the top's own registers
     - 0.960 ns
     - 0.619 ns
     - 0.436 ns

The channel's view session writes the mean register arrival of each corner
beside the Liberty file (``jpe_channel_<corner>.clock``), and the top's clock
tree stage balances its own registers against the partition pins plus that
mean, judged on the mean of the slow and fast skews
(``flow/jpe_top/clock_tree.tcl``). In the clean build of release 1.0 the top's registers
lead the channels' mean register by about 0.07 ns at both corners (computed
from the table).

In release 1.2 the channel's views give a mean register arrival
of 1.798 ns at the slow corner and 0.841 ns at the fast corner
(``jpe_channel_<corner>.clock``, clean build of release 1.2), against 2.036 ns
and 0.931 ns in release 1.1, since its tree now spans 2.18 mm. The top's own
``clk_core`` registers arrive at 3.490 ns on average at the slow corner
(``make port-budgets``), within 0.106 ns of the channels' mean register
(``make check-targets``).

For the chip, the ``jpe_top`` rows are the ones that matter. The port
budgets of the top count from the register nearest its register mean, about
3.15 ns after the ``clk_core`` pin at the slow corner and 1.37 ns at the fast
corner in release 1.0, and about 3.49 ns at the slow corner in release
1.2.

Registers
---------

The ring frame, the status byte and the register map of the top and of each
channel, with every field's address, width, access, reset value and clock
domain, are defined in the Thyone-JPE interface note, sections Ring protocol
and Registers, together with the rules where requests meet. The top is node
0 and channel c is node c+1. A frame takes 13 ring cycles, which is 520 ns
at 25 MHz.

Release 1.6 is base 3. Every node's ``ID`` reads version 0x03 in bits 15:8
and metal revision 0 in bits 7:4 (0x4A50_0300 at the top, 0x4A50_0301 at a
channel). Software tells the releases apart by that pair: version 0x01 with
revision 0 is release 1.3, version 0x01 with revision 1 is release 1.4,
version 0x02 is release 1.5, and version 0x03 is base 3 and any later metal
revision of it. Release 1.7 lays base 3's RTL out again and reads the same
pair as release 1.6: the two differ in their layout only, and a metal
revision of base 3 is built on release 1.7's. Base 3 differs from base 2 only in how the ring stops
return from a reset (interface, section Clocks and resets). ``CH_FLAGS`` bit 3
is in the RTL from base 2 and is set only for vectors that the top drives on
``edge_out``, so MBIST mode's first vectors no longer set it (interface,
section Every node, and plan, section Edge processing).

Memory BIST
-----------

The march, its groups and its flags are defined in the Thyone-JPE interface
note, section Memory BIST. At the pins the run goes as follows:

#. Keep both clocks running, with the core domain out of reset.
#. Raise ``mbist_en`` and hold it high. Every channel stops and the loader
   refuses new requests.
#. Wait for ``mbist_done`` to rise. The bench measured 8,668 core cycles
   from the rise of ``mbist_en`` (bench run ``mbist``, ``runs/signoff.csv``),
   which is 75.4 us at 115 MHz, against the specification's limit of 12,000
   cycles. At most eight macros are active at once.
#. Read ``mbist_fail``. High means that at least one macro failed.
#. For the failing macros, read ``MBIST_FAIL`` (node 0, address 0x41) over
   the ring. Bit 4c+m is macro m of channel c, where m is 0 for bank 0, 1 for
   bank 1, 2 for table A and 3 for table B. ``MBIST_STATUS`` (address 0x40)
   gives running, done and fail.
#. Lower ``mbist_en``. The result stays on the pins and in the registers
   until the next run starts or the core domain is reset.
#. Load the records and coefficients again, because the SRAM contents after
   a run are not defined, and arm the channels.

A fall of ``mbist_en`` before ``mbist_done`` aborts the run with
``mbist_done`` low.

Hand-off views
--------------

``make handoff`` collects the views under ``build/handoff/``, one folder per
level, from one build. The corners are slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V). The kit characterizes the SRAM macros'
fast corner at -55 C and the cells' at -40 C, and the two are paired. The sizes
are those of the clean build of release 1.2.

.. list-table::
   :header-rows: 1

   * - file
     - read for
     - ``jpe_top``
     - ``jpe_channel``
   * - ``LEVEL.gds`` (the top's filled, with the channels and SRAM macros
       merged)
     - the chip's GDS, DRC and LVS
     - 51.6 MB
     - 20.6 MB
   * - ``LEVEL.lef``, abstract with antenna figures
     - placement and routing of the chip
     - 167 kB, 333 pins
     - 92 kB, 224 pins
   * - ``LEVEL_CORNER.lib``, late view, one per corner
     - setup, and max analysis in general (``read_liberty -max``)
     - 309 kB each
     - 190 kB each
   * - ``LEVEL_CORNER_early.lib``, early view, one per corner
     - hold, and min analysis in general (``read_liberty -min``)
     - 309 kB each
     - 190 kB each
   * - ``LEVEL.v``, netlist after routing
     - flat timing, simulation and LVS of the chip
     - 0.68 MB
     - 2.28 MB
   * - ``LEVEL_CORNER.spef``, one per corner (typical as extracted, slow with
       the capacitance 12% up, fast with it 12% down)
     - flat timing with the netlist
     - 6.5 MB each
     - 20.1 MB each
   * - ``LEVEL_MODE.sdc``, one per mode (``func``, ``mbist``, ``shift``)
     - the level's own constraints, for flat timing
     - 132 to 133 kB each
     - 93 to 94 kB each

With OpenSTA the two views of a corner are read together, so that setup takes
the late arcs and hold the early ones::

    read_liberty -max jpe_top_slow.lib
    read_liberty -min jpe_top_slow_early.lib

Each Liberty view was written in a session with only its corner loaded, with
no driving cell on the clock pins, and the top's with the channels timed by
their own late view of the same corner. Both views of a corner hold the same
setup and hold arcs. The late view gives each output the latest arrival for
each launching clock edge and the early view the earliest, which the flow
takes as the late table less the spread between the two arrivals at the
port, read without derates. Every output of both levels comes from one
register, so the spread is under 0.1 ps. The views carry no derate, so the
chip applies its own. Each view has a ``voltage_map`` for VDD and VSS,
``pg_pin`` groups named as the LEF's supply pins, and ``related_power_pin``
and ``related_ground_pin`` on every signal pin. The output pins'
``capacitance`` is the wire between the port buffer and the pin, which
OpenSTA adds to the load that it reads the tables at.

The SDC files are written by ``write_sdc`` from each mode's constraints on
the routed level, so every port delay names its reference register and the
files need nothing else.

``make check-views`` holds both levels' views to the levels themselves, at
every corner. Every pin of the LEF lies on the layer and at the position of
the database's and the GDS's pin, carries its antenna figures (the partial
metal areas for presence only), and the obstructions cover every drawn
layer. Every setup and hold arc of both views and every clock-to-output arc
is compared with the level's own timing in the session that wrote it, the
late arcs with the latest arrival and the early arcs with the earliest, at
the table load nearest the SDC load. An arc fails when it reads more than
10 ps early, and an early arc also when it reads more than 10 ps late. A late
arc more than 50 ps late would need its reason here. At the same load each
output's transition is compared with the port's in the layout: a late-view
transition fails when more than 10 ps faster than the latest, an early-view
one when more than 10 ps off the earliest. Every pin's capacitance is
compared with its net in the layout (an output's without the load set on the
port) and fails when more than 0.5 fF off.
On the clean build of release 1.2 no item failed and no
arc read late:

.. list-table:: View minus the level's own timing, release 1.2, worst item
   :header-rows: 1

   * - level
     - corner
     - late clock-to-output
     - early clock-to-output
     - output transition
     - setup and hold
     - pin capacitance
   * - ``jpe_channel``
     - slow
     - -4.6 ps (``ld_rdata[9]``)
     - -4.6 ps
     - -3.1 ps (``ld_rdata[8]``)
     - 0.01 ps
     - 0.05 fF
   * - ``jpe_channel``
     - typical
     - -2.5 ps
     - -2.5 ps
     - -1.8 ps
     - 0.01 ps
     - 0.05 fF
   * - ``jpe_channel``
     - fast
     - -1.4 ps
     - -1.4 ps
     - -1.1 ps
     - 0.01 ps
     - 0.05 fF
   * - ``jpe_top``
     - slow
     - -1.8 ps (``scan_out[4]``)
     - -1.8 ps
     - -2.0 ps (``scan_out[4]``)
     - 0.01 ps
     - 0.05 fF
   * - ``jpe_top``
     - typical
     - -1.0 ps
     - -1.0 ps
     - -1.2 ps
     - 0.01 ps
     - 0.05 fF
   * - ``jpe_top``
     - fast
     - -0.6 ps
     - -0.6 ps
     - -0.7 ps
     - 0.01 ps
     - 0.05 fF

The capacitance differences are the views' rounding to 0.1 fF.

Spare cells and the metal revision
----------------------------------

Both levels carry spare-cell clusters and four metal revision bits in their
base layers (plan, section Spare cells and metal changes), so that a fix can
be made in the metal layers alone.

**Where they are.** ``doc/spares_jpe_channel.csv`` and
``doc/spares_jpe_top.csv`` list every spare and revision cell (instance,
kit cell, place in um, orientation, cluster, use), generated by
``scripts/spare_list.tcl`` from the routed layouts (``make spare-lists``);
``make handoff`` puts the same lists beside each level's views. A channel's
list holds for all four channels, at the partition's own origin. The use is
``used`` for a spare or revision cell whose output drives a net, ``spare``
for an unused spare, ``open`` for an unused revision cell and ``tie`` for a
cluster's tie cells.

**What a cluster holds.** Two ``sg13g2_sdfrbp_1`` flops, two
``sg13g2_inv_1``, one each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_a21oi_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and
``sg13g2_buf_2``, and three ``sg13g2_tielo`` that hold every input low.
Outputs are open. The flops' ``RESET_B`` is tied low. Their clock pins are
sinks of the ``clk_core`` tree, except one flop of the channel, listed with
the cluster nearest the ring stop, which is a ``ring_clk`` sink. Spare flops
are outside the scan chains.

**Rules for a change.**

* Only pins of cells that are already there are connected or disconnected:
  spares, revision cells, tie cells and the logic's own cells. No cell is
  added, removed, moved, resized or swapped, fillers and decaps included.
* Hold: a spare flop's clock arrival is that of its tree leaf, not of the
  register that will feed it. Read both leaves' arrivals at the fast corner
  before choosing a spare; where the capture is later than the launch, put
  the cluster's buffer or an inverter pair in the ``D`` path. A metal change
  cannot add a delay cell.
* A new bit of a register that is clocked through a clock gate needs the
  cluster's ``mux2`` as a recirculating enable, since the spare flops sit
  on the ungated clock.
* Antennas: a diode would be a new cell, so a long changed net must be
  routed with a layer change near its gate instead. The stage fails on any
  antenna violation of the changed nets.
* A metal revision moves bit *n*'s net from ``rev<n>_lo/L_LO`` to
  ``rev<n>_hi/L_HI`` of the same ``u_metal_rev`` pair, in the level whose
  revision changes. The bench reads ``ID`` exactly, so a released metal
  revision changes the bench's expected ``ID`` with it, in its bench patch.

**The change stage.** ``make metal-eco ECO=NAME ECO_LEVEL=LEVEL
ECO_CHANGE=SCRIPT`` reads the level's routed base, ``build/LEVEL/final.odb``,
and applies the change script with the procedures ``eco_disconnect``,
``eco_connect``, ``eco_net_of`` and ``eco_jumper`` (``flow/scripts/metal_eco.tcl``).
``eco_jumper`` routes a net of the base again with its pins unchanged, and
brings its wire down to one pin from a higher layer within that pin's own
routing cell, so that the lower layers' wire reaches the gate only through
the jumper. The stage fails if the script adds, removes, moves or changes a
cell. It removes the wires of the changed nets only, routes them again with
incremental global routing and the detailed router, and checks antennas. It then writes
``build/eco/NAME/LEVEL/`` with the final database, netlist, extraction by
corner, GDS and views, as the base build does, and
``reports/wire_change.txt``, the wire added and removed per layer and every
net whose wiring differs from the base's (``scripts/wire_change.py``). At
the top it draws the kit's fill again on the metal layers only, takes the
base's Activ and GatPoly fill unchanged (``flow/scripts/base_fill.py``),
and runs the gap fill. A channel has no fill of its own: the chip's fill is
the top's. The stage also traces every scan chain of the changed layout from
its ``scan_in`` port and writes the chain report, so that a spare flop
joined to a chain in metal is seen by the scan check.

**How a changed layout is judged.** By the sign-off command, with a
configuration of the level that adds a ``[frozen]`` section whose start is
the base's ``final.odb`` and which keeps ports, placement, clock tree, base
layers, pins, pin order and outline, and lists the metal and via layers as
the ones that may change; its ``equiv`` and ``rtl`` checks compare the
changed layout with the synthesis of the changed RTL.
``signoff/jpe_channel_rehearsal.toml`` is that configuration for the
rehearsal below.

**Own checks on a changed layout.** ``make checks``, ``make handoff``,
``make spare-lists`` and ``make pin-tables`` read each level from the
folders below, which default to the base build. The chain reports are read
from the layout folders, where the change stage writes its own. The base's
spare report and floorplan database are read as they are, since a metal
change leaves them valid, and a check of a changed layout never rebuilds a
base stage. The variables are given on the command line, because the rules
take their values when the Makefile is read.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - what it names
   * - ``LAYOUT_jpe_channel``, ``LAYOUT_jpe_top``
     - ``build/LEVEL``
     - the folder with the level's final database, netlist, SPEF, views,
       GDS, filled GDS and mode SDCs, where the GDS pin lists and mode SDCs
       are also written
   * - ``SYNTH_jpe_channel``, ``SYNTH_jpe_top``
     - ``build/LEVEL/1_synth.v``
     - the synthesized netlist of the four-state reset check
   * - ``RTL_DIR``
     - ``rtl``
     - the RTL of the four-state reset check
   * - ``REVISION``
     - 0
     - the metal revision that both levels must show
   * - ``CHECKS``, ``HANDOFF``
     - ``build/checks``, ``build/handoff``
     - where the results and the hand-off go

``CHECKS`` must differ between the base and a changed layout, because the
netlists written there are remade only when the database is newer. On a
changed layout the targets check expects bit *n* of ``REVISION`` on
``rev<n>_hi/L_HI`` where it is set, with ``rev<n>_lo/L_LO`` open, and lists
the used spares by name and kind. A used spare must have every input
connected. An unused one keeps its inputs on its cluster's ties, its outputs
open and a flop's clock on its tree. The scan check counts and names the
flops outside the chains, following each chain back from ``scan_out`` in
the netlists that the shift runs on, and fails on any that is neither a
spare flop (a used one included) nor a plain SRAM read capture register. It
also names the spare flops that a change joined to a chain.

**Rebuilding the base.** A metal change must start from the released base,
bit for bit. From release 1.4 on, the repository's RTL, constraints and
stage scripts stay those of release 1.3 (aa86060), so ``make`` rebuilds
that base in ``build/`` as the release 1.3 build did, and the metal
revision is built on it in ``build/eco/rev1/``. The changed RTL and bench
exist only as the patches in ``eco/rev1/``, which ``make rev1-src`` applies
to a copy. The flow is deterministic at a fixed thread count: the release
1.2 channel, rebuilt on a new machine, repeated every recorded sign-off
figure (runs record "Release 1.2 clean run"), so the release builds run at
``THREADS=8``. A clean clone needs the tools named in the README at the
versions of the release's run record and the IHP SG13G2 kit. A later base
change must leave this base buildable, from a worktree of the release commit
(``git worktree add ../base-1.4 <release commit>`` and ``make signoff`` in
it).

**Rehearsal.** ``make rehearsal`` (not released) sets the channel's metal
revision to 1 and connects the ``nand2`` of cluster ``spare_10`` into that
cluster's first flop, with the RTL of a scratch variant changed to match
(``tests/eco/rehearsal/``). It runs the change stage, then sign-off with
``--only frozen,layout,decks,timing,equiv,rtl`` and its own ``--out``, and
flat timing with the changed channel under the base's top. The bench is not
run, because the bench of release 1.3 expects revision 0. Its figures are in the
runs record "Metal change rehearsal".

Metal revision on base 3
------------------------

Base 3 starts again at metal revision 0: every revision bit's net is on its
tie-low cell and every spare cluster is unused (``doc/spares_*.csv``). A
metal-only change on base 3 follows the steps of the section above with
``make metal-eco`` on release 1.7's release build, and its first revision
moves bit 0 to its tie-high, so that software reads version 0x03 with
revision 1. The channel has 32 clusters and the top 23. The clamp flag of release 1.4 no
longer needs spares, since it is in the RTL. On release 1.7's release
build, ``make rehearsal`` changed 3 nets and rerouted no other (Metal3
+57.96 um, -30.18 um), and its sign-off subset passed 20 of 20 checks with
``frozen`` at 0 changes in ports, placement, clock tree, base layers, pins,
pin order and outline (runs record "Release 1.7").

Metal revision 1
----------------

Release 1.4 (commit 545119e) is metal revision 1 of both levels, built on the base layers of
release 1.3 (plan, section Metal revision 1). Every node's ``ID`` reads
revision 1, and each channel's ``CH_FLAGS`` bit 3 reports a clamped edge
time (interface note, section Registers). No cell is added, removed, moved
or resized at either level, fillers and decaps included, and the NWell,
PWell, Activ, GatPoly, implant, ThickGateOx, SalBlock and Cont layers and
the top's Activ and GatPoly fill are those of release 1.3.

**What changed, by level.**

* Channel: the revision bit 0 net moves to its tie-high cell; fourteen
  spare cells of clusters ``spare_22``, ``spare_31`` and ``spare_09`` form
  the flag, its clear and its read-back, and the flag's flop
  (``spare_22_ff0``) joins scan chain 2, which grows to 436 flops; the net
  into ``u_table_a``'s ``A_ADDR[5]`` is routed again with a Metal4 jumper
  down to the pin. The changed nets and the wire per layer are in the runs
  record "Release 1.4".
* Top: the revision bit 0 net moves to its tie-high cell, and the channels
  are those of revision 1 (their views and GDS). The kit's metal fill is
  drawn again on the changed top, the base's Activ and GatPoly fill is
  copied in unchanged, and the gap fill follows.

Metal1 to Metal5 and their vias may differ from release 1.3 inside the
channels, and Metal1 to TopMetal2 at the top, fill included.

**Spares left.** Of each channel's 33 clusters, ``spare_09``, ``spare_22``
and ``spare_31`` are partly used. ``spare_22`` keeps its second flop, its
second inverter and its ``xor2``; ``spare_31`` keeps everything but its
``nor2`` and ``mux2``; ``spare_09`` keeps its flops, ``nor2``, ``mux2`` and
``xor2``. Every other cluster of the channel and all 23 clusters of the
top are unused. ``doc/spares_jpe_channel.csv`` and
``doc/spares_jpe_top.csv`` mark each cell as used or spare. Revision bits 1
to 3 of both levels are still on their tie-low cells.

**Hand-off.** ``make rev1-handoff`` writes both levels' GDS (the top
filled), LEF, Liberty by corner, SPEF, netlist, mode SDCs and spare lists
into ``build/eco/rev1/handoff``, as ``make handoff`` does for the base.

Known limitations
-----------------

* The view check compares clock-to-output arcs and output transitions at
  one table load per output, the one nearest the SDC load; the other table
  points are taken as ``write_timing_model`` writes them.
* The partial metal areas in the LEFs are checked for presence, not
  measured against the GDS. They leave out overlaps between shapes (counted
  twice) and take each router patch as the layer's minimum area.
* In the kit's antenna deck read with only the diffusion joined at each
  layer (``make antenna-strict``), one gate reads over the ratio of 200 in
  release 1.4: the first gate behind channel 0's ``ld_wdata[18]``, at
  213.8, under the 220 that may stand. Release 1.3 also had ``u_table_a``'s
  ``A_ADDR[5]`` gate at 226.9 in every channel, which release 1.4's Metal4
  jumper brought down; release 1.2 had 214.4 and 204.5 behind
  ``scan_in[0]`` in channels 2 and 3. The kit's deck as sign-off runs it
  passes the layout.
* The global Metal2 density of the filled top is 35.39% against the kit's
  35% in releases 1.3 and 1.4 (35.59% in release 1.2). Any change that
  removes fill from the top or the channels must be read against it.
* The channel's release run leaves out the kit's extra DRC rules, as sign-off
  does for a release of over 10,000 cells; its record run ran them.
* One write-data register drives the data pins of all four macros, up to
  1,791 um away, and the channel's ECO buffers SRAM pins for it. The SRAM
  input paths keep +5.9 ns, and the RTL is frozen without a register per
  macro.
