Bench changes of release 1.5
============================

The bench of ``jpe_top`` and ``jpe_channel`` consists of ``tb/``, the
reference model in ``model/`` and the run lists in ``design.json`` and
``designs/jpe_channel.json``. Release 1.5 is base 2. It moves ``CH_FLAGS`` bit
3 from metal into the RTL, where it is qualified by the top's MBIST mode, and
sets ``ID`` to version 0x02 with metal revision 0. The bench follows both
changes.

We compared the bench of base 2 with that of release 1.4. That bench is
release 1.3's ``tb/``, ``model/`` and JSON files at commit 545119e with
``eco/rev1/bench.patch`` of the same commit applied. The run lists in both
JSON files, ``tb/jpe_pattern_driver.sv``, ``tb/jpe_ring_host.sv`` and
``tb/models/`` are unchanged. The other five files differ in 22 hunks,
listed below with the line numbers of release 1.4's files.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 18 18 34 30

   * - file
     - hunk or test
     - change
     - reason
   * - ``tb/jpe_tb_pkg.sv``
     - -51, ``ID_VALUE``
     - Version field 0x01 becomes ``BASE_VERSION`` 0x02, and
       ``METAL_REVISION`` goes from 1 to 0.
     - Base 2 reads version 0x02 and metal revision 0 (interface, section
       Every node).
   * - ``tb/jpe_tb_pkg.sv``
     - -114, ``jpe_playback``
     - New field ``driven_end``, the first vector whose edges the top
       replaces by zeros.
     - Bit 3 is set only for vectors that the top drives on ``edge_out``
       (plan, section Edge processing, clamp flag).
   * - ``tb/jpe_tb_pkg.sv``
     - -137, ``jpe_playback.new``
     - ``driven_end`` starts beyond every playback.
     - Outside MBIST entry every played vector is driven (same section).
   * - ``tb/jpe_edge_checker.sv``
     - -66, ``first_mismatch``
     - Passes to the model whether each vector lies before ``driven_end``.
     - The model needs the driven state to decide bit 3 (same section).
   * - ``model/jpe_model_pkg.sv``
     - -204, ``play``
     - New argument ``driven``, 1 by default.
     - Clamp flag rule of plan, section Edge processing.
   * - ``model/jpe_model_pkg.sv``
     - -216, ``play``
     - A clamp sets bit 3 only when ``driven`` is 1. Delays and drops are
       flagged as before.
     - An undriven vector never sets bit 3, and the guard's action has no
       effect on it (same section, and interface, section ``CH_FLAGS``).
   * - ``model/jpe_model_test.sv``
     - -172, undriven vectors
     - Four new model checks: undriven clamps set nothing, an undriven delay
       still sets bit 0, and the next driven clamp sets bit 3.
     - Covers the new rule in the model's own test.
   * - ``tb/jpe_tb.sv``
     - -1667, clamp flag constants
     - New ``GUARD_FLAGS_SEEN`` (7), ``CLAMP_FLAG_SEEN`` (10),
       ``DRIVEN_DECISION`` (8) and ``LAST_PLAYED`` (7).
     - Cycle numbers of the clamp flag and of MBIST entry as the plan states
       them (plan, section Edge processing).
   * - ``tb/jpe_tb.sv``
     - -1785, ``place_flag_vectors``
     - The clamp vector now comes first, followed by the delay and the drop,
       so bits 0, 3 and 1 are first seen in cycles n+9, n+10 and n+11.
     - Bit 3 now follows the guard's flags of its vector by three cycles
       (n+10 against n+7) instead of leading them as the metal flag did.
   * - ``tb/jpe_tb.sv``
     - -1893, ``clamp_flags``
     - Flag vectors start at start+10 instead of ending at start+14.
     - Follows the new order of the flag vectors.
   * - ``tb/jpe_tb.sv``
     - -1925, ``clamp_flags``
     - The same for the clear while clamping.
     - As above.
   * - ``tb/jpe_tb.sv``
     - -1948, ``place_paired_vectors``
     - The lead becomes a lag, ``CLAMP_LAG`` = 10 - 7 = 3, with the clamp
       placed ahead of the delay.
     - Bit 3 is seen after the guard's flags of its vector (plan, section
       Edge processing).
   * - ``tb/jpe_tb.sv``
     - -1963, ``same_cycle_clear``
     - The search starts from ``CLAMP_LAG`` instead of a lead of 3.
     - As above.
   * - ``tb/jpe_tb.sv``
     - -1987, ``same_cycle_clear``
     - Call with the lag.
     - As above.
   * - ``tb/jpe_tb.sv``
     - -2000, ``same_cycle_clear``
     - The search steps the other way, and the accepted range is 2 to 5
       cycles instead of 1 to 5.
     - A lag of 1 would place the delay's first vector on the clamp vector.
   * - ``tb/jpe_tb.sv``
     - -2023, ``same_cycle_clear``
     - New failure when the lag found is not ``CLAMP_LAG``.
     - The plan fixes bit 3 at three cycles after the guard's flags.
   * - ``tb/jpe_tb.sv``
     - -2034, ``same_cycle_clear``
     - Call with the lag in the W1C part.
     - As above.
   * - ``tb/jpe_tb.sv``
     - -2186, ``clamp_mbist_entry``
     - Set-up and the search for cycle k move into
       ``prepare_entry_playback`` and ``find_mbist_entry``. MIN_PULSE is 0
       and the plain vector sits at position 255.
     - The test now enters MBIST mode five times and needs both steps each
       time. With MIN_PULSE 0 the guard never moves an edge, so k is still
       read at the pins.
   * - ``tb/jpe_tb.sv``
     - -2221, ``clamp_mbist_entry``
     - A first entry measures k. Four more entries must start in the same
       cycle against the rise of ``mbist_en``, and in each a clamp of cycle
       k-9 must set bit 3 while clamps of cycle k-8, of cycle k+7 and of every
       cycle from k-8 into the march must not. Each channel takes each role
       once. The march, abort and stopped checks run in every round. Release
       1.4 expected a clamp of cycle k+7 to set bit 3.
     - The top drives zeros from cycle k+1, so the vectors of cycles k-8 to
       k+7 are played but not driven and set nothing (plan, section Edge
       processing, and interface, section ``CH_FLAGS``).
   * - ``tb/jpe_tb.sv``
     - -2286, ``clamp_timing``
     - Flag vectors are placed by their first cycle.
     - Follows the new order of the flag vectors.
   * - ``tb/jpe_tb.sv``
     - -2305, ``clamp_timing``
     - The sampled cycle of a read must hold cycle first+10 instead of
       last+4.
     - Bit 3 reads 1 from cycle n+10 (plan, section Edge processing).
   * - ``tb/jpe_tb.sv``
     - -2320, ``clamp_timing``
     - Failure messages give the cycle of bit 3 against n+10.
     - As above.

Checks kept
-----------

No test and no run was dropped, and every check of release 1.4's bench is
still made. Two expectations are reversed or narrowed because the
specification changed:

* A clamp of cycle k+7 at MBIST entry was expected to set bit 3 and must now
  leave it clear. Bit 3 is now also required of a clamp of cycle k-9, and
  left clear for one of cycle k-8.
* The lag search in ``same_cycle_clear`` accepts 2 to 5 cycles instead of 1
  to 5, and must then find exactly 3, where release 1.4 accepted any lead in
  its range.

The bench does not compare the reorder buffer's advance copies
(``consume_port`` against each ``consume_group`` entry), although the plan,
section Channel partition, says that the testbench does. The comparison must
read inside ``dut``, which signoff's design check refuses (``bench/inside``),
and the same bench runs on flat netlists in gatesim, where the hierarchy is
gone. No define or plusarg tells an RTL run from a netlist run. The check is
an assertion in ``rtl/jpe_reorder.sv`` instead, which holds in every channel
and every RTL run of the bench and is left out of synthesis.
