Repeaters in series on the worst setup paths
============================================

The channel's worst setup path in releases 1.3 and 1.4 passes twelve
``sg13g2_buf_1`` in series on the tree of one net (runs record "Release 1.3:
the channel's buffer chain"). Each stage of that chain met its fanout,
capacitance and slew limits, so no limit that sign-off measures saw it, and
only the slack showed it once it had nearly run out. ``make
check-repeaters`` counts such series directly.

What the check counts
---------------------

``scripts/repeater_series.tcl`` reads one level's final database, its slow
Liberty (the top also reads the channel's slow view), the level's slow
extracted SPEF and ``constraints/LEVEL/func.sdc``, with propagated clocks
and the port delays taken from the register at the mean clock arrival, as
in sign-off. It then works as follows:

* The 100 worst setup paths at the slow corner are taken, one per endpoint,
  across every path group.
* Each data path is walked from its launch pin. A cell is a repeater when it
  has one input and one output and the output's Liberty function is that
  input. In the slow library these are ``sg13g2_buf_1`` to ``_16`` and the
  three ``sg13g2_dlygate4sd*_1``.
* A run of consecutive repeaters on the path, each driven by the previous
  one's output, is one series. A port or any other cell ends it.

A level fails when any series on its 100 paths holds more than four
repeaters. It also fails when an input is missing, when the layout has no
extraction yet, when a driver with loads has no parasitics (an extraction
of another layout), when fewer than 100 paths are found in a level with 100
or more endpoints, or when a path pin can't be placed on a cell.

``make check-repeaters`` runs both levels' newest layouts and belongs to
``make checks``. ``make check-repeaters-bad`` belongs to ``make
checks-bad``. In the check's own session it puts five ``sg13g2_buf_1`` in
series in front of the endpoint of the channel's worst path
(``tests/cases/repeater_five_buffers.tcl``) and passes only when the check
fails and lists exactly that series of five.

Release 1.4
-----------

We ran both targets on the release build (runs table row K14), with make's
``-o`` option on the final databases so that no stage ran, at 4 threads.
Each session takes about 10 s. Both levels fail, on the base layout and on
metal revision 1 alike.

.. list-table:: Release 1.4, 100 worst setup paths, slow corner, func mode
   :header-rows: 1

   * - layout
     - worst setup slack
     - longest series
     - paths with a series over four
     - 100th path slack
   * - channel, base
     - +0.069 ns
     - 12, to ``u_reorder.entry[8][4]``
     - 18
     - +0.720 ns
   * - channel, metal revision 1
     - +0.066 ns
     - 12, to ``u_reorder.entry[8][4]``
     - 18
     - not read
   * - top, base
     - +0.144 ns
     - 9, to ``u_mbist.bus_rdata[9]``
     - 17
     - +1.774 ns
   * - top, metal revision 1
     - +0.144 ns
     - 9, to ``u_mbist.bus_rdata[9]``
     - 17
     - not read

The channel's twelve are the chain of the release 1.3 record, behind the
nand2 ``_17874_``. With its branches of 10 and 11 buffers it lies on 12 of
the 100 paths. The other series over the limit is ``place4940`` to ``place4935``
(five buffers) on 6 paths from +0.492 ns::

     1     +0.069      12  u_reorder.entry[8][4]$_DFFE_PP_/D    place5687 place5686 place5685 place5684 place5683 place5682 place5681 place5680 place5679 place5678 place5677 place5676
    21     +0.492       5  u_reorder.entry[6][10]$_DFFE_PP_/D   place4940 place4938 place4937 place4936 place4935
  FAIL  jpe_channel repeater series on the 100 worst setup paths: longest 12, at most 4, longer on 18 paths (final.odb, slow corner, func mode, extracted parasitics)

At the top, the longest series is nine repair buffers (``rebuffer*`` and
``wire*``) from ``u_ring_master.u_node.bus_addr[6]`` to the nand4 ``_2479_``
on 13 paths into ``u_mbist.bus_rdata``, from +1.254 ns. On the path to
``bus_rdata[9]`` four more wire buffers follow the nand4. The top's second worst path,
``scan_out[18]`` at +0.220 ns, leaves ``u_ch3/scan_out[3]`` through four
wire buffers and the output buffer, five in all. ``scan_out[15]`` and
``scan_out[17]`` are built the same way, and ``scan_in[21]`` reaches the
scan input of ``u_ring_master.u_node.held_rdata[26]`` through its input
buffer and four wire buffers::

     2     +0.220       5  scan_out[18]                        wire1836 wire1835 wire1834 wire1833 output526
    29     +1.254       9  u_mbist.bus_rdata[9]$_DFF_PN0_/D    rebuffer1201 rebuffer1200 wire1714 wire1713 rebuffer1199 wire1681 wire1680 wire799 wire1675
  FAIL  jpe_top repeater series on the 100 worst setup paths: longest 9, at most 4, longer on 17 paths (final.odb, slow corner, func mode, extracted parasitics)

The bad case fails as it must, on both channel layouts. The endpoint's
driver ``_32460_`` is an ``a22oi``, so the five new buffers form a series of
their own behind the chain::

  over  5 repeaters to u_reorder.entry[8][4]$_DFFE_PP_/D (-0.376 ns): repeater_case_7166 repeater_case_7167 repeater_case_7168 repeater_case_7169 repeater_case_7170

With the limit raised to five in a copy of the script, the case's series is
no longer listed, and the target's last ``grep``, run by hand on that log,
finds nothing.

No fix was tried. The flow changes proposed in the release 1.3 record are
aimed at the channel's chain. The top's series were not diagnosed.

Not checked
-----------

* Only setup at the slow corner in func mode was counted. The mbist and
  shift modes, the fast corner and hold paths were not.
* A series on a path with more slack than the 100th path is not seen.
* Two inverters in series also repeat a signal, but they are not counted.
* Each level is counted on its own. A series that runs from the top's wire
  buffers into a partition's input buffer is split at the partition pin.
* The clock network is not walked, because each path is read from its
  launch pin.
* The channel's constraints in this checkout name the port ``mbist_mode``,
  which release 1.4's channel does not have, so ``read_sdc`` warns
  (STA-0366). No path of the release layout is lost by it.
* The five buffers of the bad case have no parasitics. Only their count is
  judged.
