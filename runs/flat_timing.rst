Flat timing across the partition boundary
=========================================

Flat timing (``make check-flat-timing``) on the routed build of 02864dd
missed hold in every mode, while the top's own sign-off, which times the
partitions through their Liberty views, passed with +0.010 ns::

  func  slow extracted  setup    0.319 ns  TNS     0.000 ns  hold   -0.302 ns  TNS    -1.822 ns  FAIL
  func  fast extracted  setup    2.994 ns  TNS     0.000 ns  hold   -0.207 ns  TNS    -1.414 ns  FAIL

The failing endpoints were of two kinds: the sequencer's registers that
sample the partitions' ``ready`` and ``playing`` outputs, and the top's
pattern registers behind ``pat_in``.

Diagnosis
---------

``u_sequencer.ready_seen[3]`` (from ``u_ch3/ready``) was timed three ways at the
fast corner on the same netlists and SPEF: flat as the script read it, flat
with the SPEF order reversed, and with the partitions as their fast view. The
lines that differ (early derate 0.95 applied)::

  flat, partitions' SPEF first, then the top's
     0.055  0.021  0.065  0.349 ^ partition_clock_11203/X (sg13g2_buf_16)
            0.021  0.000  0.349 ^ u_ch3/clock_delay6933/A (sg13g2_buf_8)
            0.021  0.003  1.048 ^ u_ch3/ready$_DFF_PN0_/CLK
     0.004  0.023  0.081  1.409 v u_ch3/output6446/X (sg13g2_buf_1)
                         -0.207   slack (VIOLATED)

  flat, top's SPEF first, then each partition's with -path
     0.536  0.033  0.072  0.356 ^ partition_clock_11203/X (sg13g2_buf_16)
            0.296  0.138  0.494 ^ u_ch3/clock_delay6933/A (sg13g2_buf_8)
            0.021  0.003  1.266 ^ u_ch3/ready$_DFF_PN0_/CLK
     0.033  0.076  0.126  1.674 v u_ch3/output6446/X (sg13g2_buf_1)
                          0.072   slack (MET)

  top with the partition's fast view
     0.536  0.085  0.083  0.367 ^ partition_clock_11203/X (sg13g2_buf_16)
            0.144  0.056  0.422 ^ u_ch3/clk_core (jpe_channel)
     0.036  0.081  1.232  1.654 v u_ch3/ready (jpe_channel)
                          0.051   slack (MET)

The capture side (the top's tree to ``ready_seen[3]/CLK``, 1.661 ns) is the
same in all three. The difference is on the partition side. OpenSTA joins a
partition's port net to the top's net through the partition pin when the
partition's SPEF is read with ``-path``, but reading the top's SPEF after it
replaces that network with the top's part alone. So the flat run lost every
wire inside a partition that hangs on a port: the 1.2 mm clock wire from the
west-edge pin to the branch heads (0.49 pF with both partitions on the
buffer), and the output buffers' wires to the pins. The partition's
registers were clocked 0.22 ns early, and its outputs left faster. With the
top read first, flat and view agree within 0.021 ns on this path.

The pattern registers behind ``pat_in`` missed for another reason. The top's
port delays count from ``at_mean_arrival clk_core``, the register nearest the
mean clock arrival. In the top's sign-off that mean covers the top's own
registers; in the flat session it also took the 7,724 partition registers,
which are earlier. At the slow corner it chose
``u_ch0/u_regs.loop_first[1]`` (2.637 ns) in place of
``u_deskew.g_channel[3].value[10]`` (3.333 ns), so ``pat_in`` arrived 0.70 ns
early at the pattern registers (``pattern[77]``: -0.243 ns flat, +0.453 ns
with the views and with the fixed script).

Fixes
-----

* ``scripts/flat_timing.tcl`` reads the top's SPEF first and each
  partition's after it. Every driver without parasitics must be an
  unconnected output (309 dummy loads of the trees), otherwise the run stops.
* The top's port constraints take their reference through ``port_reference``
  in the top's interface constraints. In sign-off it is
  ``at_mean_arrival``. For flat timing a session with the partition views
  (``scripts/port_reference.tcl``, the top's sign-off set-up) records the
  register that ``at_mean_arrival`` chose, per mode and corner, and the flat
  session uses that register.
* Two causes in the layout, which the flat run had hidden, were fixed in
  the flow. The partition's clock pin now drives a buffer at the pin, so the
  edge at the branch heads no longer depends on the top's driver (0.30 ns
  transition at the fast corner and 0.51 ns at the slow one at the heads,
  against 0.16 ns from the ideal source of the view session). And the top
  balanced its trees against the view's ``max_clock_tree_path``, the
  partition's latest register (2.348 ns slow, 1.126 ns fast), where the port
  budgets count from its mean register arrival (1.938 ns, 0.899 ns). The
  view session now writes that mean beside each Liberty file, and the top
  balances against it.

Figures
-------

Flat timing on the same build of 02864dd (extracted parasitics of both
levels), before and after the script's two fixes; no layout was changed for
these rows.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup before
     - hold before
     - setup after
     - hold after
   * - func, mbist
     - slow
     - +0.319 ns
     - -0.302 ns
     - +0.319 ns
     - +0.010 ns
   * - func, mbist
     - fast
     - +2.994 ns
     - -0.207 ns
     - +2.881 ns
     - +0.047 ns
   * - shift
     - slow
     - +16.905 ns
     - -0.302 ns
     - +16.426 ns
     - +0.010 ns
   * - shift
     - fast
     - +18.646 ns
     - -0.207 ns
     - +18.534 ns
     - +0.047 ns

Setup in shift changed because ``scan_en`` is now timed in that mode. The
rebuilt layout with the buffer at the partition's clock pin and the new
balance is recorded in the runs table; no hold cells were needed in the top
for flat timing on the build above.
