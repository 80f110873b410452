First placement at TAPS = 4
===========================

Both levels were synthesized and placed at TAPS = 4, then again after one
RTL change. Timing is read at the slow corner with placement parasitics,
ideal clocks, 0.26 ns of setup uncertainty and 5% derates.

The first channel placement (RTL 4db0513) missed setup by 0.50 ns. The
worst path ran from the register that selects edge B's taps through the
select and into edge B's multipliers::

  Startpoint: u_reorder.shift_b$_DFF_P_
  Endpoint: u_interp.upper_b[1][18]$_DFF_P_
       8    0.117    0.745    0.801    0.801 ^ u_reorder.shift_b$_DFF_P_/Q (sg13g2_sdfrbpq_1)
  ...
                                      -0.501   slack (VIOLATED)

The select drove 86 loads and then fed a 16 by 6 bit partial product in the
same cycle. Edge B's taps are now selected straight from the queue into
their own register, as edge A's are (f6a6d91), so no select sits ahead of
either multiplier.

.. list-table::
   :header-rows: 1

   * - RTL
     - channel func WNS
     - channel TNS
     - top func WNS
     - channel cells, synthesis
     - channel cells, placed
     - top cells, placed
   * - 4db0513
     - -0.501 ns
     - -1.008 ns
     - 0.000 ns
     - 22,116
     - not recorded
     - not recorded
   * - f6a6d91
     - +0.183 ns
     - 0
     - +0.760 ns
     - 22,088
     - 24,615
     - 4,313

The whole design then places at 4 x 24,615 + 4,313 = 102,773 cells before
the clock tree, against the plan's 83,000, which moved TAPS to 3 (see the
record "Placement at TAPS = 3"). The mbist mode gave the same figures as
func, and shift had no negative slack. No global route was run in the flow
at this point; a trial global route outside the flow showed no overflow on
the channel (Metal2 46%, Metal3 59%, Metal4 6%, Metal5 32% used).
