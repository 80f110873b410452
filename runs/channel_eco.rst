Channel ECO
===========

The first routed channel missed setup by 6 ps at the slow corner and had 16
electrical misses and 5 clock pins over the clock slew limit (record
"Channel clock tree, routing and first sign-off"). They share one cause: the
global-route estimate read the long wires lighter than extraction. The fix
is a scripted ECO stage on the routed database (``flow/scripts/eco.tcl``,
``make jpe_channel-eco``), and the final views, GDS and timing views are now
written from it.

The stage extracts the routed database in a session of its own, reads the
SPEF of both corners, and then, with incremental global routing:

* moves each register of the register file's gated clock that sits far from
  its leaf buffer (``u_regs.min_pulse[*]``, up to 1.4 mm away) to a buffer of
  its own beside the group,
* puts a buffer beside every SRAM input over 0.476 ns of slew and every SRAM
  output over 51 fF,
* runs ``repair_design`` and setup and hold repair,
* legalizes with the unchanged cells locked, reroutes the changed nets, and
  repairs antennas again.

Three trials shaped it. ``repair_design`` alone judged its new nets with no
wire (``[WARNING EST-0027] no estimated parasitics. Using wire load
models.``) and left small buffers driving 850 um, which made the worst SRAM
input slew rise from 0.83 to 0.97 ns. Loading the placement estimate before
inserting buffers stopped with ``[ERROR EST-0104] inconsistent parasitics
state``. Buffers whose net had the same name lost their coupling in the SPEF
read (``STA-1652``). The stage now buffers the SRAM pins first, gives buffers
and nets different names, and estimates only what it changes.

On the rebuilt channel it added 3 clock buffers, 43 SRAM pin buffers, 1
repair buffer, 2 hold buffers and 3 diodes, rerouted 98 nets in 312 s at 6
threads, and ended with no routing or antenna violation::

  SRAM pins buffered: 43
  [INFO RSZ-0038] Inserted 1 buffers in 6 nets.  [INFO RSZ-0032] Inserted 2 hold buffers.
  Nets to route again: 98
  detailed route 819, 60, 32, 0; 3 diodes; 57, 4, 2, 0; 0 antenna violations

.. list-table:: Whole sign-off of the channel
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, func and mbist, slow
     - -0.006 ns
     - +0.375 ns
   * - hold, worst corner
     - +0.022 ns
     - +0.053 ns
   * - electrical
     - 13 of 28 items
     - 28 of 28
   * - clock pin slew, typical
     - 283 ps, 5 pins over 150
     - 77 ps (flow), within the limit in sign-off
   * - placed cells
     - 22,087
     - 22,088
   * - power
     - 21.12 mW
     - 21.18 mW
   * - verdict
     - FAIL
     - FAIL on record alone (28 checks passed)

The run after the ECO (``build/signoff_run/jpe_channel_eco``) failed only
``record``, because ``runs/signoff.csv`` had no row yet for the channel. The
SRAM pin buffers answer a structural cause that is still in the RTL: one
write-data register (``u_prefetch.table_word``) drives the data pins of both
tables, whose pins lie about 370 um apart, and ``bank_din`` serves both banks
the same way. One write-data register per macro, kept apart in synthesis,
would remove most of those buffers. It is not made.

The stitcher change that makes every chain end on a flop with a reset first
ended chain 2 on ``u_ring_node.u_ring_ready_sync.stage1``, and crossings
failed (stage 1 feeds ``scan_out[2]``). The stitcher's test for a
synchronizer's first stage now looks through up to three levels of logic, so
the reset synchronizer's test-mode mux no longer hides the other domain.
