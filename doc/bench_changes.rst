Bench changes of release 1.6
============================

The bench of ``jpe_top`` and ``jpe_channel`` consists of ``tb/``, the
reference model in ``model/`` and the run lists in ``design.json`` and
``designs/jpe_channel.json``. Release 1.6 is base 3. It changes only the ring
stops' return from a reset of either domain, so that a write caught by a
short core reset is made before the reset or not at all, and it sets ``ID``
to version 0x03 with metal revision 0. The bench adds a test for each
direction of that hazard and follows the version.

We compared the bench of base 3 with that of release 1.5, which is ``tb/``,
``model/`` and both JSON files at commit 6fff524. ``model/``,
``tb/jpe_pattern_driver.sv``, ``tb/jpe_edge_checker.sv`` and ``tb/models/``
are unchanged. The other five files differ in six hunks, listed below with
the line numbers of release 1.5's files.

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
     - -51, ``BASE_VERSION``
     - 0x02 becomes 0x03.
     - Base 3 reads version 0x03 with metal revision 0 (interface, section
       Every node).
   * - ``tb/jpe_ring_host.sv``
     - -136, ``serve``
     - While a ring reset may cut frames, a returned word is taken for the
       frame and word whose cycle it arrives in, and words at other cycles
       are dropped. Before, the words were taken in order.
     - A one-cycle ring reset cuts a frame in the ring, and the next frame
       of the same exchange, sent after the reset, comes back whole and is
       judged. Taken in order, the cut frame's words would have been read
       as the next frame's.
   * - ``tb/jpe_tb.sv``
     - -1541, ``core_reset_pulse``
     - New test. Channel 0 word 0 and channel 2 word 500 are loaded, and a
       write is caught by a core reset of 1 to 7 cycles whose first low
       sample lies 16 to 4 cycles before the write's status word leaves its
       node. The write is an ``LD_WDATA`` to channel 2 word 500, a
       ``SEQ_ARM`` of channel 2 or a ``RATE`` of channel 2, each over all
       91 pairs, plus 11 one-cycle resets up to 40 cycles after the
       ``LD_WDATA`` status word. After each reset ``LD_ADDR`` must read 0,
       channel 0 word 0 must keep its word and channel 2 word 500 must hold
       the old word or the written one (the written one only after
       ``ACK``), every channel must be stopped with ``SEQ_STATUS``,
       ``CH_STATUS`` and ``SEQ_FLAGS`` at 0, and ``RATE`` must read its
       reset value. A changed word or register is written back.
     - A reset sampled low by one edge is a full reset of its domain, and a
       write is made before a core reset or not at all (interface, sections
       Clocks and resets and Where requests meet).
   * - ``tb/jpe_tb.sv``
     - -1541, ``core_reset_pulse``, last two phases
     - The core domain is held in reset for about 220 ring cycles. From 10
       ring cycles after it entered reset, a read of a core register
       (``DESKEW0`` at node 0, ``RATE`` at nodes 1 to 4), a read of ``ID``
       and a write of the same core register are sent to every node, and
       every frame must return before the reset pin rises. The core reads
       and writes must be answered ``ACK`` with ``NOT_READY`` and the reads
       must return 0, and ``ID`` must be answered ``ACK`` with its value. 8
       ring cycles after the domain left reset, the five core registers are
       read back to back and each must be answered ``ACK`` with its reset
       value. Then a ``RATE`` write at node 4 is caught by a one-cycle core
       reset at 16, 14 and down to 4 cycles ahead of its status word, checked
       as the ``RATE`` case above.
     - Mutant testing of the top left a ring stop alive whose
       ``core_armed`` register is never reset, in ``u_ch3.u_ring_node``. The
       traffic of ``core_reset`` reaches one or two nodes inside its reset
       window, and the short resets used nodes 0 and 3 only, so node 4 was
       never asked for ``NOT_READY`` (interface, sections Status byte and
       Where requests meet).
   * - ``tb/jpe_tb.sv``
     - -1541, ``ring_reset_pulse``
     - New test. Every core register of the top and the channels holds a
       value of its own. A one-cycle ring reset cuts a read or a write of
       ``SEQ_START`` at node 0 or of ``RATE`` at node 4, from the first
       ring cycle after the cut frame has entered the ring to 12 cycles
       after the node took it, each from three ring cycle alignments. A read
       of another register of that node has its header taken in the first
       ring cycle after the reset, and a read of the cut register follows
       directly. A second sweep places the first read from 2 ring cycles
       after the reset to 2 cycles beyond the relink time, after resets
       with and without an access in flight. Both reads are then sent again
       as a later pair, more than eight idle words behind. An answered read
       must return its own register, and a cut write must leave its register
       whole, old or new. A read may be ``LATE``, with its data bytes
       unchanged, when its header is taken at most 5 ring cycles after the
       reset (10 with a core clock slower than 115 MHz), or when the frame
       directly ahead of it at the same node, fewer than eight idle words
       ahead, is a write or a read answered ``LATE``. Any other ``LATE`` is
       an error, and the later pair must be answered ``ACK``. The test
       prints the status of the first reads, the latest ``LATE`` read that
       only the relink time allows, and the number of second reads that were
       ``LATE`` behind a ``LATE`` first read. Every register is read at the
       end.
     - A ring reset neither replays nor invents a transfer, the first frame
       after it is normal after the relink time, and a frame close behind a
       write or a ``LATE`` read at its node may be ``LATE`` (interface,
       sections Clocks and resets, Ring protocol and Where requests meet).
   * - ``tb/jpe_tb.sv``
     - -2424, ``run_test``
     - Names ``core_reset_pulse`` and ``ring_reset_pulse``.
     - As above.
   * - ``design.json``
     - -69, ``plusargs``
     - ``core_reset_pulse`` runs behind ``core_reset`` and
       ``ring_reset_pulse`` behind ``ring_reset``. ``ring_reset_pulse`` runs
       again alone with ``+period_ns=30``. The two clamp runs become one
       run.
     - The bench allows twelve runs. The new tests and the clamp tests draw
       no random numbers, so every test keeps its data. 30 ns is the
       longest core period at which reads are sure to be answered, and
       there the core clock meets the ring clock in only three phases.
   * - ``designs/jpe_channel.json``
     - -69, ``plusargs``
     - The same.
     - The two lists are kept equal.

Checks kept
-----------

No test and no check was dropped. The runs ``test=core_reset`` and
``test=ring_reset`` carry the new tests and are named after both, and the
clamp tests now run as
``test=clamp_edges,clamp_bounds,clamp_masked,clamp_flags,clamp_reset,clamp_mbist,clamp_timing,clamp_mbist_entry``.
The host's word matching changes only while a ring reset may cut frames, and
it is stricter there, because a word must now arrive in its own cycle.

No existing expectation had to change for the base 3 ring stop. The existing
``ring_reset`` test reads right after each ring reset through the access
task, which sends a frame again after ``LATE``, so the new ``LATE`` answers
after a ring reset pass as before. ``core_reset`` sends its traffic with the
core clock at 115 MHz, where the first frames after a core reset are still
normal after 8 ring cycles.

Runs on both ring stops
-----------------------

The runs were made with the ring stop of base 3 and with release 1.5's ring
stop (``rtl/jpe_ring_node.sv`` of commit 48a9da4, with its ``ID`` version set
to 0x03 so that only its behaviour differs). Every other run of the list
passes with both.

.. list-table::
   :header-rows: 1
   :widths: 34 28 38

   * - run
     - release 1.5 ring stop
     - base 3 ring stop
   * - ``test=core_reset,core_reset_pulse``
     - fails, 87 of 291 cases (142 errors)
     - passes
   * - ``test=ring_reset,ring_reset_pulse``
     - passes, no ``LATE`` read
     - passes, latest ``LATE`` first read 2 ring cycles after a reset, no
       second read ``LATE``
   * - ``test=ring_reset_pulse,period_ns=30``
     - passes, latest ``LATE`` first read 1 ring cycle after a reset, no
       second read ``LATE``
     - passes, latest ``LATE`` first read 7 ring cycles after a reset, 47
       second reads ``LATE`` behind a ``LATE`` first read

With release 1.5's stop, the one-cycle core resets fail from 10 to 4 cycles
ahead of the status word for every kind of write (21 cases), and resets of 2
to 7 cycles fail in 63 more cases, all between 10 and 4 cycles ahead. The
``RATE`` writes at node 4 fail at 8, 6 and 4 cycles ahead (3 cases), and the
long reset at every node passes. A
failing ``LD_WDATA`` leaves ``LD_ADDR`` at 0x0000_0001 and writes 0xCAFE0000
into channel 0 word 0, a failing ``SEQ_ARM`` leaves channel 2 armed and ready
(``SEQ_STATUS`` 0x44), and a failing ``RATE`` write keeps 0x12345678.

``ring_reset_pulse`` does not fail on release 1.5's stop at either period.
In that stop the acknowledge of the cut access can end the next read's
handshake one ring cycle after its launch, but the core then makes that
read itself, and its value reaches the stop before the first data byte
leaves, so every answered read returned its own register.

Ring stop without the reset of core_armed
-----------------------------------------

The surviving mutant removes ``core_armed`` from the reset branch of
``u_ch3.u_ring_node``. During a core reset, node 4 then still reports the
core side as armed, so the ring launches accesses that the core never
answers. We built the bench with a copy of ``rtl/jpe_ring_node.sv`` in which
only the instance below ``u_ch3`` keeps ``core_armed`` through a reset, and
with a second copy in which every stop does. Neither copy was kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``test=core_reset,core_reset_pulse``
     - without the last two phases
     - with them
   * - base 3 ring stop
     - passes
     - passes
   * - ``core_armed`` not reset at node 4
     - passes
     - fails, 26 errors
   * - ``core_armed`` not reset at any node
     - fails in ``core_reset``
     - fails, run stopped by the watchdog

On the node 4 mutant the reads and writes in the long reset come back
``ACK`` with ``LATE`` where ``NOT_READY`` is expected, node 4 never answers
a core register again afterwards, and every later ``RATE`` check at node 4
fails:

.. code-block:: text

   ERROR read of node 4 address 10 in core reset has status 05, expected NOT_READY (cycle 247325)
   ERROR write of node 4 address 10 in core reset has status 05, expected NOT_READY (cycle 247325)
   ERROR read of node 4 address 10 60.5 ring cycles after the core reset has status 05, expected ACK (cycle 247715)
   ERROR RATE of channel 3 caught by a core reset of 1 cycles 16 cycles ahead of its status word: RATE of channel 3 reads 00000000 after the reset, expected ffffffff (cycle 248327)
   BENCH FAIL 26 errors in core_reset,core_reset_pulse

When every stop keeps ``core_armed``, the traffic of ``core_reset`` already
meets node 1 inside the reset window and fails there, which is why only the
mutant at node 4 survived.

LATE behind a LATE read
-----------------------

The first version of the ``ring_reset_pulse`` check allowed ``LATE`` only
while the header lay in the relink time. With the base 3 stop it failed
``test=ring_reset_pulse,period_ns=30`` with 47 errors, one for each read of
``SEQ_START`` at node 0 that was sent directly behind a first read answered
``LATE``:

.. code-block:: text

   ERROR node 0, read of 12 cut by a ring reset 12 ring cycles after its header: the read of 12 taken 14 ring cycles after the reset is LATE, expected ACK after 10 cycles (cycle 940)

These second reads were taken 14 to 18 ring cycles after the reset (38 of
them at 14), and they were ``LATE`` because the first read's handshake had
not yet returned to idle. The interface note now states the rule for a frame
behind a ``LATE`` read (section Ring protocol), and the check follows it. A
read fewer than eight idle words behind a write or a ``LATE`` read at its
node may be ``LATE``, and every other ``LATE`` outside the relink time is
still an error.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``test=ring_reset_pulse,period_ns=30``, base 3 stop
     - errors
     - second reads ``LATE``
   * - check of the relink time only
     - 47
     - 47, all of them errors
   * - check of the rule in the note
     - 0
     - 47, all behind a ``LATE`` first read

To show that the new check still catches such a read, we built the bench
once with a check that takes every read ahead as answered normally. It
failed the 30 ns run with the same 47 errors:

.. code-block:: text

   ERROR node 0, read of 12 cut by a ring reset 12 ring cycles after its header: the read of 12 taken 14 ring cycles after the reset is LATE, 0 idle words behind a read with status 05 (cycle 940)
   BENCH FAIL 47 errors in ring_reset_pulse

That build was not kept.

Open
----

No run of the list fails on the base 3 ring stop.

* The sweeps place the first read fewer than eight idle words behind a cut
  write only inside the relink time, so the rule for a frame behind a write
  is not exercised after a ring reset. The ``ring_order`` test covers it
  without a reset.
* The later pair leaves only after the host has given up on the cut frame,
  well over eight idle words behind the second read. That eight idle words
  after a ``LATE`` read are enough is therefore not checked at exactly eight.
* After the long core reset the five reads leave back to back, so only the
  read of node 0 is sent at the 8 ring cycle limit, and that of node 4 about
  60 ring cycles after the domain left reset.
* Not run: core periods between 30 and 40 ns, where reads are not sure to be
  answered, and ``core_reset_pulse`` at any core period other than
  8.695 ns.
