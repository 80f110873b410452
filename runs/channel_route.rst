Channel clock tree, routing and first sign-off
==============================================

The channel was taken from its placement (TAPS = 3) through the clock tree,
routing, final views and GDS, then through a whole ``signoff run``. Runs at
8 threads, about 19 minutes from the power grid to the views.

Clock tree
----------

The four SRAM clock pins are taken off the register tree and driven by an
early branch, tuned over three rounds to its target::

  Early branch round 0: registers 2.205 ns, early pins 1.454 ns, advance 0.751 ns
  Early branch round 2: registers 2.451 ns, early pins 1.506 ns, advance 0.945 ns

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - clk_core register mean
     - 2.452 ns
     - 1.327 ns
   * - SRAM clock advance, four macros
     - 0.912 to 0.988 ns
     - 0.431 to 0.498 ns
   * - SRAM input hold, worst slack
     - +0.295 ns
     - +0.117 ns

Hold repair found 1,998 endpoints and inserted 219 buffers. The first hold
endpoints were the scan enables, because the flow's SDC gave ``scan_en`` an
input delay against the ideal clock; about 15 buffers on that net cleared
them. In the version that was signed off below the tree took 263 hold
buffers.

Routing
-------

Global route had no overflow (Metal2 52%, Metal3 64%, Metal4 7% and Metal5
35% of the derated resource). Detailed route went from 4,616 violations
after the first pass to 706 and then 0, and antenna repair left none. The
first routed channel had +0.053 ns of setup slack at the slow corner on its
extracted parasitics, on a wire across the partition from the west port
registers to the edge accumulator (an ``sg13g2_nand2b_1`` with a 1.65 ns
slew). Global-route repair with a 20% slew and capacitance margin and a
0.2 ns setup margin took it to +0.156 ns.

First sign-off
--------------

The first whole run failed LVS with 52,024 faults at the macros' edges::

  fail macro/RM_IHPSG13_1P_512x32_c2_bm_bist: 52024 faults at the macro's edge:
    a wire touches its inner Metal1 at (218.66, 192.78) ...

The rows ran under the SRAMs, so the Metal1 followpins crossed all four
macros. The rows under the macros are now cut before the grid, and LVS
passes. The 78 register crossings of the ring stop were listed with their
schemes, and the scan ports' ``[[inserted]]`` entry got its reason.

The second whole run (``build/signoff_run/jpe_channel``, on the layout built
from commit 26cdb2f) gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc, lvs, routing, antenna, grid, placement, macros
     - pass (0 DRC markers, 0 router violations)
   * - ir
     - pass, 0.15% drop (1.84 mV) fed over the TopMetal1 pins, against 2.0%
   * - crossings, sdc, constrained, exceptions, corners, parasitics, power
     - pass (21.1 mW on the workload)
   * - slack
     - fail: setup -0.006 ns at the slow corner in func and mbist, on
       ``u_regs.base_b[1]`` to ``u_edge_acc.nominal_b[20]``; hold +0.022 ns
       (fast)
   * - electrical
     - fail: 12 SRAM data inputs over their slew limit at the slow corner
       (worst ``u_table_b.u_macro/A_DIN[24]`` 0.829 ns against 0.595), three
       SRAM outputs over 64 fF (worst 69.8 fF), one slew at the typical
       corner
   * - clocks
     - fail: clock-pin slew 283 ps against 150 at the typical corner on 5 of
       2,023 pins, on two leaf nets of the register file's gated clock
   * - bench, coverage, mutants, gatesim
     - fail on the bench run ``ring_order``, fixed in the specification
       since (eight idle words between a write and a read)

The setup and electrical misses have one cause: the global-route estimate
read the long wires 20 to 40% lighter than extraction. The data register of
the tables' write port serves both tables, so one buffer drives about 370 um
of wire to table B. The fix is a repair on the extracted parasitics after
routing, as a scripted ECO stage (record "Channel ECO").

.. list-table:: Cells of one channel
   :header-rows: 1

   * - placed
     - after the tree
     - routed
   * - 21,154
     - 21,955
     - 22,087
