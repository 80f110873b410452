Thyone-JPE integration notes
============================

``jpe_top`` is the block that goes to chip integration. It is a hard block of
about 2,650 by 2,010 um in IHP SG13G2 that contains four placements of the
channel partition ``jpe_channel`` and 16 SRAM macros. It takes one pattern
vector a cycle from the chip's vector memory on its west edge and drives two
edges per pin to the four delay verniers on its east edge, nine core cycles
later on every channel. Registers are reached over a 10-bit ring on the north
edge, and test and BIST pins are on the south edge.

Hand-off views
--------------

``make handoff`` builds the views and collects them under
``build/handoff/``, one folder per level. The corners are slow (1.08 V,
125 C) and fast (1.32 V). The kit characterizes the SRAM macros'
fast corner at -55 C and the cells' at -40 C, and we pair the two.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - per
   * - GDS, with the channels and SRAM macros merged
     - ``jpe_top``
     -
   * - LEF abstract
     - ``jpe_channel`` (the top's is not built yet)
     -
   * - Liberty timing view
     - ``jpe_channel`` (the top's is not built yet)
     - corner (slow, typical, fast)
   * - Verilog netlist, after routing
     - ``jpe_top``, ``jpe_channel``
     -
   * - SPEF
     - ``jpe_top``, ``jpe_channel``
     - corner (slow with maximum RC, fast with minimum RC)
   * - SDC
     - ``jpe_top``, ``jpe_channel``
     - mode (``func``, ``mbist``, ``shift``)

Each Liberty corner is written in a session of its own. The channel's views
are handed over so that the chip team can repeat the flat timing of both
levels. The top's own LEF abstract and Liberty views are not built yet, so
chip-level timing must for now read both netlists with their SPEF, as the
project's flat timing script does.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - order
   * - west
     - ``clk_core``, ``rst_core_n``, ``pat_in[79:0]``
     - 82
     - ``pat_in`` bits of channel c face that channel, bit 0 southmost.
       ``clk_core`` and ``rst_core_n`` sit at the middle of the edge.
   * - east
     - ``edge_out[175:0]``
     - 176
     - bit order, bit 0 southmost, which is the vernier order
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in[9:0]``, ``ring_out[9:0]``
     - 22
     - set by the layout flow
   * - south
     - ``test_mode``, ``scan_en``, ``mbist_en``, ``scan_in[22:0]``,
       ``scan_out[22:0]``, ``mbist_done``, ``mbist_fail``
     - 51
     - set by the layout flow

The LEF abstract of ``jpe_top`` is the reference for every pin position.
Each channel's 44 edge outputs face it at a pitch of about 9.5 um, so the
wires to the verniers need no crossing. The function of each pin and the bit
assignment of ``pat_in`` and ``edge_out`` are given in the Thyone-JPE
interface note, section Top ports.

The port budgets below are the ones that the block's constraints assume and
that its timing is closed against.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - budget outside the block
   * - ``pat_in``
     - ``clk_core``
     - input delay 3.5 ns
   * - ``edge_out``
     - ``clk_core``
     - output delay 3.9 ns
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - input and output delay 20 ns
   * - ``mbist_done``, ``mbist_fail``
     - ``clk_core``
     - output delay of half the period
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - half the period
   * - ``rst_core_n``, ``ring_rst_n``, ``mbist_en``
     - none
     - asynchronous, synchronized inside

Every input is assumed to be driven by a ``sg13g2_buf_4`` and every output to
see 20 fF.

Registers
---------

The ring frame, the status byte and the register map of the top and of each
channel are defined in the Thyone-JPE interface note, sections Ring protocol
and Registers. The top is node 0 and channel c is node c+1.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - function
   * - ``clk_core``
     - core clock, 115 MHz, and 25 MHz during scan shift
   * - ``ring_clk``
     - ring clock, 25 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - core domain reset, active low
   * - ``ring_rst_n``
     - ring domain reset, active low

Both clocks must run while their resets are asserted. Each reset pin is
synchronized inside on both of its edges, so a domain enters and leaves reset
two clock edges after the pin changes. Each domain may be reset alone. A core
reset keeps the SRAM contents, and a ring reset leaves playback running. The
full behaviour is in the Thyone-JPE interface note, section Clocks and
resets.

In normal operation ``test_mode``, ``scan_en`` and ``mbist_en`` must be low.
``test_mode`` and ``scan_en`` are static in each mode. ``test_mode`` bypasses
the reset synchronizers, and ``scan_en`` also enables the clock gates for
shift.

Memory BIST
-----------

At the pins the memory BIST runs as follows:

#. Keep both clocks running, with the core domain out of reset.
#. Raise ``mbist_en`` and hold it high. It may change at any time, because it
   is synchronized inside. Every channel stops and the loader refuses new
   requests.
#. Wait for ``mbist_done`` to rise. It rises less than 8,750 core cycles after
   ``mbist_en``, which is 76 us at 115 MHz.
#. Read ``mbist_fail``. High means that at least one macro failed.
#. For the failing macros, read ``MBIST_FAIL`` over the ring. Bit 4c+m is
   macro m of channel c, where m is 0 for bank 0, 1 for bank 1, 2 for table A
   and 3 for table B.
#. Lower ``mbist_en``. The channels stay stopped until they are armed again.

The result stays on the pins and in the registers until the next run starts
or the core domain is reset. A fall of ``mbist_en`` before ``mbist_done``
aborts the run with ``mbist_done`` low.

Power
-----

The block has one supply, VDD, and one ground, VSS. The SRAM array supply
``VDDARRAY!`` is joined to VDD inside. The supply pins are the TopMetal2
horizontal straps of the top grid, and the block uses every routing layer up
to TopMetal2, so chip wiring must go around it.

The static IR-drop limit of 3% per rail is spent inside the block, 2.0% in
the channel grid and 1.0% in the top grid. It counts from the block's
TopMetal2 pins, so the drop of the chip grid up to those pins comes on top of
it and must be budgeted by the chip. The power figure for the chip's grid
comes from the block's workload run.

Status
------

The block is not signed off. The sign-off command passes at both levels
(SIGNOFF PASS for ``jpe_channel`` and for ``jpe_top``, each in a run of its
own), but the project's flat timing of both levels misses hold and the
placed cell count misses its estimate, and no single clean ``make signoff``
run has been made yet. The README's table of targets names the runs that
gave each figure. In particular:

* flat timing across both levels with extracted parasitics misses hold by
  about 0.3 ns on the paths from the partitions' outputs into the top and from
  ``pat_in`` into the pattern registers, while the top's own run against the
  channel's timing view meets hold,
* the top's LEF abstract and Liberty views are not built,
* the top's DRC passes, but one report of the kit's extra rules in that run
  (``extra5``) also lists eight minimum-area markers (``M2.d``, ``M3.d``,
  ``M4.d``) on small metal pieces 0.9 to 3.4 um inside the partitions' west
  edges, which the check does not count. We have not found why they are
  listed.
