Mutant survivors and the channel netlist simulation
===================================================

The bench at de3a53b met both mutant bars at both levels and left eight
survivors, five in the channel's draw and three in the top's. Two of them now
fail a run. The other six stay listed, each with the reason why no port shows
it. The channel's gate-level simulation then failed one run on both netlists
because of the bench's SRAM model, and passes after that model was fixed.

Survivors that now fail
-----------------------

**Channel 27**, ``header`` inverted in the logic of ``write_data_lost``
(``jpe_ring_node.sv`` line 183). The flag is never set, so a write whose
first data bytes reach the node while the previous write is still in its
handshake is performed with a torn word and answered ``ACK``. The interface
allows ``ACK`` with the new value or ``LATE`` with no access, never a third
value. At 115 MHz the handshake always ends before the next frame's data
arrive: a trace of the top stop with the core at a third of its rate still
went from request to idle in eight ring cycles, one short of the first data
byte. The ``ring_order`` run therefore sends 40 pairs of writes (every node,
0 to 7 idle words) with the core clock at a quarter of its rate, and reads
the register back after each pair.

**Channel 6**, ``test_mode`` stuck at 0 in the ring reset synchronizer of the
channel. With ``test_mode`` high the ring domain must enter reset when
``ring_rst_n`` falls, but the mutant lets node 1 run for two more ring edges.
The ``ring_reset`` run now drops the pin while the status word of a write to
channel 0 sits in node 1 (two ring cycles behind the top stop). The frame is
lost before its status word has passed the node, so ``RATE`` must keep its
value. The mutant performs the write.

.. list-table::
   :header-rows: 1

   * - ``ring_order``, 40 write pairs at a quarter of the core rate
     - second write ``ACK``
     - second write ``LATE``
     - errors
   * - RTL
     - 30
     - 10
     - 0
   * - mutant 27
     - 38
     - 2
     - 8

Survivors that stay
-------------------

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - why no port shows it
   * - channel 3
     - ``edge_bg[1] & edge_addr[0]`` stuck at 1 in ``data_even``
       (``jpe_bist_port.sv`` line 86)
     - The background is wrong in both phases, but the compare expects the
       same value that was written, so no fail flag changes. Only the macro
       contents after a run differ, and the interface note does not define
       them (the loader is blocked during the run).
   * - channel 11
     - clock inverted at ``u_ring_node.u_request_gate``
     - The bus registers then load at the falling edge inside the
       ``access_start`` cycle instead of the rising edge that ends it. They
       copy request registers that the ring domain holds for the whole
       handshake, and ``bus_valid``, which qualifies them, is not on that
       gate, so nothing samples them in between.
   * - channel 94
     - ``own`` stuck at 1 in ``write_data_window``
       (``jpe_ring_node.sv`` line 159)
     - The window then also opens in write frames to other nodes. The data
       they shift in is replaced by the node's own four bytes before any
       launch, and ``write_data_lost`` is cleared by the node's own header
       before its status word, so no port changes.
   * - top 10
     - ``u_ch2.u_regs.loop_first`` never reset
     - The active copy is loaded by every arming one cycle before the loop
       check reads it, and nothing reads it while the channel is not armed.
   * - top 26
     - bit 6 of ``fill_record[0]`` stuck at 0 where it lands in entry 2 of
       channel 2's queue (``jpe_reorder.sv`` line 88)
     - It needs a fill while exactly two records are kept. After a restart
       the first fill lands in entry 0 with at least three records, and the
       queue does not fall below the window while playing. A probe outside
       the bench counted no such cycle in any channel in nine playback runs.
   * - top 90
     - ``u_ch3.u_ring_node.u_ring_ready_sync.stage1`` never reset
     - After a core reset the core side may see the ring as ready one cycle
       earlier. No request can arrive before the ring sees the core ready
       (eight cycles of stretch and two ring cycles), and ``test_mode``
       bypasses this synchronizer.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - channel
     - 26 of 30
     - 28 of 30
     - 19 of 20
     - 19 of 20
   * - top
     - 28 of 30
     - 28 of 30
     - 19 of 20
     - 19 of 20

The twelve runs take about 4 s together in the RTL bench.

Channel netlist simulation
--------------------------

The first ``gatesim`` run on the synthesized netlist and on the final netlist
of the rebuilt channel passed 22 of 24 items. ``mbist_fault`` failed on both
netlists from every start::

  fail synth/test=mbist_fault,sram_fault=u_ch2.u_table_b: fails from seed1, seed2, seed3, ones:
    BENCH FAIL 6 errors in mbist_fault, after: ERROR mbist_fail is 0, expected 1 (cycle 8736)

No fault was placed. The flattened netlist names the macro
``jpe_tb.dut.u_ch2.u_u_table_b.u_macro``, and the SRAM model looked for
``u_ch2.u_table_b`` as one string. The models now find the parts of the name
in order. The second run passed all 24 items, with ``MBIST_FAIL`` reading
``00000800`` (channel 2, table B) on both netlists. The design was not
changed.

Not checked here: coverage (not part of these runs), the top's gate-level
simulation, and the slowed core clock against any statement of the interface
note, which gives the ring timing only at 115 MHz.
