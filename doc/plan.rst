Thyone-JPE plan
===============

Thyone-JPE is the digital core of a four-pin timing chip in a bench pattern
generator. Every core cycle it takes one pattern vector from the chip's
vector memory, adds a played-back timing-error waveform to each nominal
edge, and sends two edge times per pin to the delay verniers in the
neighboring analog block. It is built in IHP SG13G2 for 115 MHz at the
slow corner (1.08 V, 125 C).

The design has two levels. ``jpe_channel`` is the channel partition,
hardened once and placed four times as ``u_ch0`` to ``u_ch3``. ``jpe_top``
holds the four channels and the logic that serves them all. The two module
names are also the names of the sign-off levels.

A channel reads 16-bit timing-error records from two SRAM banks, aligns them
into a window, and interpolates an offset for each of its two edges with a
polyphase filter whose coefficients sit in two SRAM tables. It adds each
offset to the nominal edge time, keeps the edges in order and apart by the
programmed minimum pulse width, and drives two 22-bit edges every cycle. The
top receives the pattern vectors on its west edge, sends the edges out on its
east edge in vernier order, and holds the register ring, the SRAM loader, the
playback sequencer, the deskew registers and the memory BIST controller.

Ports and registers are defined in the Thyone-JPE interface note.

RTL freeze
----------

The RTL is frozen at commit 9feac46 (TAPS = 3). A later RTL change needs a
reason from a report, a review or a failing test, written in its commit.
Release 1.3 changes the RTL once, for review row R43: every node's ``ID``
takes its bits 7:4 from the level's metal revision cells (section Spare
cells and metal changes), which read 0, so the function stays that of the
freeze.

Release 1.5 is base 2, an all-layer release, and changes the RTL for these
reasons only:

* ``CH_FLAGS`` bit 3, added in metal by release 1.4, moves into the RTL and
  is qualified by the top's MBIST mode (review rows R57 and R63), through a
  new channel port ``mbist_mode``.
* ``ID`` reads version 0x02 and metal revision 0 (interface, section Every
  node).
* The reorder buffer registers its advance in copies (section Channel
  partition), because one gate drove 382 loads and a 12-deep buffer chain on
  the channel's worst path in release 1.4 (runs record "Release 1.3: the
  channel's buffer chain").
* The loader and the sequencer register their decoded writes (section Top),
  because the top's worst path in release 1.4 ran from the ring node's
  address register through 15 gate levels into ``ld_req``.

Release 1.6 is base 3 and changes the RTL for one reason: a core reset of a
few cycles let a ring stop launch a request on its stale view of the core
and let the core take it after the reset (review row R69). The ring stops
rejoin the handshake in answered steps after a reset of either domain
(section Clocks, resets and modes), and ``ID`` reads version 0x03.

Number formats
--------------

* Record: 16-bit signed timing error, LSB = T/4096, where T is the core
  period. Word w of a channel holds record 2w in bits 15:0 and record 2w+1
  in bits 31:16. A channel holds 1,024 words, so record indices are 11 bits.
  Word w is in bank ``w[0]`` at row ``w[9:1]``.
* Pattern vector: 20 bits per channel, two 10-bit edge codes {enable, level,
  position[7:0]}, position in units of T/256. Channel c uses
  ``pat_in[20c+19:20c]``, edge A in the low half.
* Edge time: 20-bit unsigned, LSB = T/4096, counted from the start of the
  output cycle, so bits 19:12 are whole cycles of delay.
* Output edge: 22 bits {enable, level, time[19:0]}, channel c on
  ``edge_out[44c+43:44c]``, edge A in the low half.
* Coefficient: 12-bit signed, unity gain at 1024. Tap k is at bits
  12k+11:12k of a 64-bit table row. Bits above 12*TAPS are stored and
  tested but not used by the datapath.
* Phase: a 32-bit accumulator holds the fraction of a record. The rate
  register holds the step minus one, so the step is 1 to 2^32 and the one
  enters as the adder's carry-in. The specified range is 2^24 (1/256 record
  per edge) to 2^32 (one record per edge). Smaller steps play slower in the
  same way.
* Deskew: 16-bit signed, LSB = T/4096. Minimum pulse width: 12 bits.

Edge processing
---------------

The reference model (``model/``) computes exactly what this section
defines, vector by vector.

**Record sequence.** With the loop from record ``first`` to record ``last``
(length L = last - first + 1, at least 8), the record sequence is
r(i) = record[first + (i mod L)] for i = 0, 1, 2 and on.

**Phase.** Let s = RATE + 1. Played vector m (m = 0 for the first played
vector) has edge A at step j = 2m+1 and edge B at step j = 2m+2. For step j
the record pointer is P(j) = floor(j*s / 2^32) and the phase is
ph(j) = (j*s mod 2^32) >> 26, one of 64 phases.

**Interpolation.** The offset of the edge at step j is

    sum(j) = r(P(j)) * c[ph(j)][0] + r(P(j)+1) * c[ph(j)][1] + ... + r(P(j)+TAPS-1) * c[ph(j)][TAPS-1]

    offset(j) = sat16((sum(j) + 512) >> 10)

where c[p][k] is tap k of row p of table A for edge A and of table B for
edge B, ``>>`` is an arithmetic shift, and sat16 clamps to -32768..32767.

**Edge accumulator.** For each edge, with the channel's base for that edge,
the deskew, and the position of the pattern code:

    t = sat20(base + deskew + (position << 4) + offset)

where sat20 clamps to 0..1,048,575.

**Clamp flag.** An enabled edge (see below) whose sum
base + deskew + (position << 4) + offset lies below 0 or above 1,048,575
before sat20 sets ``CH_FLAGS`` bit 3, but only if the top drives the
vector on ``edge_out`` rather than the zeros of MBIST mode. An edge whose
pattern enable is clear, or whose vector is not played, never sets it,
whatever its sum. What the guard then does with the edge, a delay or a drop,
has no effect on bit 3.

The clamp is found as the vector enters the edge accumulator (stage 4 below)
and then travels beside the vector's edges. The top's output register drives
the edges of the vector on its ``pat_in`` in cycle n in cycle n+9, unless the
top is in MBIST mode in cycle n+8, when it drives zeros instead. The channel
takes the top's ``mbist_mode`` on a port of its own, registers it next to the
pin, and qualifies the clamp with it: the vector's clamp sets bit 3 only if
``mbist_mode`` is low in cycle n+8. Bit 3 then reads 1 from cycle n+10, one
cycle after the edges are on ``edge_out`` and three cycles after the guard's
flags of the same vector (n+7).

MBIST mode stops the channels as a ``SEQ_STOP`` does, so the vectors already
on their way are still played: with k the first cycle of MBIST mode, those
on the top's ``pat_in`` up to cycle k+7. The top forces ``edge_out`` to zero
from cycle k+1, so the vectors of cycles k-8 to k+7 are played but not
driven, and none of them sets bit 3. From cycle k+12 on no vector is played
at all, and the SRAM march, which starts at k+12 or later, sets nothing
either. A vector of cycle k-9 or earlier is driven whole and sets the bit as
in functional mode. The rule follows the level of MBIST mode in each
vector's cycle n+8, so a run that ends within its first eight cycles (an
``mbist_en`` pulse that the controller drops while it settles) drives the
vectors of cycles k to k+7 after all, and their clamps then set the bit.

**Played vectors.** An edge is enabled when its pattern enable bit is set and
its vector is played. The enables of vectors that are not played are cleared
ahead of the guard, so they never move the guard's reference.

**Edge guard.** The guard keeps a signed reference R, the time of the last
emitted edge relative to the start of the current cycle. R is -4096 at the
first played vector of a playback. Each cycle it first takes
R = max(R - 4096, -4096) for every cycle after the first, then treats edge A
and then edge B. For an enabled edge with time t:

    g = max(t, R + MIN_PULSE)

* if g > 1,048,575, the edge is dropped: it is output disabled, R is kept,
  and ``CH_FLAGS`` bit 1 is set;
* otherwise the edge is output at g, R = g, and if g > t ``CH_FLAGS`` bit 0
  is set.

A disabled edge leaves R as it is. So enabled edges leave in order, at least
MIN_PULSE apart, and the reference survives any number of empty cycles.
R stays between -4,096 and 1,048,575, and the candidate g stays below
1,048,575 + 4,096, so 22 signed bits hold both.

**Output.** An emitted edge is {1, level, g}. A disabled or dropped edge is
22 zero bits.

Latency
-------

The pattern path has nine register stages on every channel, against the
limit of 14 cycles.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - level
   * - 1
     - pattern input, beside the west pins
     - top
   * - 2
     - channel input
     - channel
   * - 3
     - channel transport, with the nominal time base + deskew + (position << 4)
     - channel
   * - 4
     - edge accumulator, which adds the offset and saturates
     - channel
   * - 5
     - guard precompute
     - channel
   * - 6
     - guard
     - channel
   * - 7
     - channel output
     - channel
   * - 8
     - top transport
     - top
   * - 9
     - output, beside the east pins
     - top

A vector on the channel's ``pat_in`` pin in cycle p is on its ``edge_out``
pin in cycle p+6. The transport stage carries the pattern from the west pins
to the east end, where the offsets arrive and the guard sits, so its adder
takes the inputs that are already at the west and leaves only the offset and
the saturation for stage 4. The offset path runs ahead of the pattern path. The
channel's ``start`` pulse at its pin in cycle s makes the vector on its
``pat_in`` pin in cycle s+8 the first played vector. The sequencer sends the
pulse so that this is the top's ``pat_in`` vector of the cycle in which
``SEQ_COUNT`` equals ``SEQ_START``.

Clocks, resets and modes
------------------------

The design has two clocks, which are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in func and mbist
     - period in shift
   * - ``clk_core``
     - ``clk_core``
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz)
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)

Every clock has a setup uncertainty of 0.26 ns and a hold uncertainty of
50 ps in every mode. Timing uses a derate of 5%, early and late, on cells and
nets.

Every signal that crosses between the clocks passes a two-flop synchronizer
behind the ``jpe_sync`` wrapper. Ring accesses to core registers use a
four-phase handshake with held data. The held data is bounded by a maximum
delay of one core period without clock latency and has no hold check. No
other exception is used between the two clocks.

**Resets.** Each domain has its own reset pin, ``rst_core_n`` and
``ring_rst_n``, active low. In each level, each pin passes a two-flop reset
synchronizer (``jpe_reset_sync``) on both of its edges, so a domain enters
and leaves reset on its own clock edge. A register is therefore never cleared
between clock edges. This matters most for the SRAM input registers, because
an asynchronous clear could move an SRAM input inside its hold window and
corrupt the contents. With ``test_mode`` high the synchronizers are bypassed
and the pins act directly, so that scan controls every reset.

What a reset of one domain alone does at the ports is defined in the
Thyone-JPE interface note, section Clocks and resets. It is built as
follows:

* after its own reset, each side of a ring stop rejoins the handshake in
  three steps. It waits until the other domain reports it down with nothing
  of the handshake held, raises ready, waits until the other domain has seen
  ready, and then raises armed. A request is launched only towards an armed
  core side and taken only from an armed ring side, so nothing begun before
  a reset is acted on after it, whatever the ratio of the clocks,
* the held data of a handshake has no reset,
* the core side acts only on a complete request, so a ring reset during a
  handshake either lets the write finish whole or leaves it out,
* while the core domain is in reset, each ring stop still forwards frames and
  answers an access to a core register with ``NOT_READY``.

**Modes.** The design is timed in three modes. The values below are set by
case analysis on the top's pins.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
     - purpose
   * - ``func``
     - 0
     - 0
     - 0
     - playback, loads and ring access
   * - ``mbist``
     - 0
     - 0
     - 1
     - march of all 16 SRAMs at 115 MHz
   * - ``shift``
     - 1
     - 1
     - free
     - scan shift at 25 MHz

``mbist_en`` is asynchronous at its pin. One two-flop synchronizer in the top
takes it, and every user (sequencer, loader, output formatter and MBIST
controller) takes the synchronizer's output. The pin has a delay bound of one
core period. Its case analysis is set at the pin only, so the constant stops
at the synchronizer's first flop and every path behind it is timed in both
``func`` and ``mbist``. The channel has no ``mbist_en`` port, so its
``mbist`` mode sets only ``test_mode`` and ``scan_en`` to 0.

Memories
--------

Each channel has four single-port macros from the kit's SRAM library, 16 in
all. Each macro has a BIST port of its own, selected by ``A_BIST_EN``.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size
     - contents
     - row address
   * - bank 0
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 512 x 32
     - even record words
     - word address bits 9:1
   * - bank 1
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 512 x 32
     - odd record words
     - word address bits 9:1
   * - table A
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 64 x 64
     - coefficients for edge A
     - phase of edge A
   * - table B
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 64 x 64
     - copy of table A, for edge B
     - phase of edge B

A record load writes a whole bank word. A coefficient load writes one 32-bit
half of a row into both tables, with ``A_BM`` selecting the half, so the two
tables always hold the same coefficients.

The macro pins are connected by these rules:

* ``A_DLY`` is tied high, as the kit's datasheet recommends.
* ``A_BIST_CLK`` is on the net of ``A_CLK``, so test and function use one
  clock tree. The datasheet gives the same timing for both ports.
* Every functional input (``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``,
  ``A_WEN``, ``A_REN``) is driven directly by a register. The load
  multiplexer sits ahead of the address and data registers.
* Every ``A_DOUT`` bit feeds a plain capture register. These registers are
  kept off the scan chains, and the prefetch, the interpolator and the BIST
  compare all read their outputs.
* No BIST or scan logic sits on a functional pin path. The choice between the
  functional and the BIST inputs is made inside the macro.
* Each macro is instantiated behind a wrapper module.

The functional pin paths, into the macro and from ``A_DOUT`` to the capture
registers, must keep 0.2 ns of setup slack in ``func`` mode at the slow
corner. The Clock plan section derives the margins.

Channel partition
-----------------

The units follow the data flow.

* ``jpe_prefetch`` generates word addresses and reads at most one word from
  each bank per cycle. Within a loop, words w and w+1 sit in different banks
  and are read together. At the loop end it continues at the loop start,
  which can be any record, so the last and first words may share a bank and
  take two cycles. The shortest loop of 8 records still delivers 8 records in
  3 fetch cycles against the 2 records a cycle that playback takes, so
  playback never stalls. A shorter loop is refused with ``CH_FLAGS`` bit 2.
* ``jpe_reorder`` packs the fetched records into a queue at record
  granularity and presents a window of TAPS+1 consecutive records anchored at
  edge A's record, which is the pointer plus edge A's carry. The pointer
  advances by 0, 1 or 2 records a cycle. The pointer update and the window
  select close one loop within a cycle. The advance (``consume``) is
  registered straight from the carry and the step, in one copy for the
  prefetch and the queue's clock gate and one copy for each pair of queue
  entries, so that no gate drives the whole queue. The copies have the same
  inputs and reset, so they are equal in every cycle. An assertion in the
  RTL, which every RTL run of the testbench evaluates and synthesis leaves
  out, stops the simulation in any cycle in which they differ.
* ``jpe_interp`` holds the 32-bit phase accumulator, addresses each table
  with its edge's phase, and forms for each edge the sum of TAPS products of
  a record and a coefficient, rounded and saturated to a 16-bit offset. It has
  2*TAPS multipliers of 16 by 12 bits.
* ``jpe_edge_acc`` adds the edge's base, the deskew, the position shifted left
  by four and the offset, and saturates to 20 bits. Deskew is added here,
  ahead of the guard, so that saturation can never undo the guard's spacing.
* ``jpe_edge_guard`` applies the rule of section Edge processing. Its
  reference update closes one loop within a cycle.
* ``jpe_ring_node`` is the channel's ring stop. It holds ``ID`` and
  ``RING_STATUS`` in the ring domain and the four-phase handshake that turns
  a ring access into a transfer on the core register bus, with the link
  steps of section Clocks, resets and modes.
* ``jpe_channel_regs`` holds the channel's core registers (``RATE`` to
  ``CH_FLAGS``) on that bus, and copies the settings into their active copies
  when the channel is armed.
* ``jpe_bist_port`` registers the BIST inputs twice, at the partition edge and
  beside the macros, drives the macros' ``A_BIST_*`` pins, and compares the
  capture registers' outputs with the expected data. It keeps a sticky fail
  flag per macro.

Every channel port other than the clocks, the resets, ``test_mode`` and
``scan_en`` is registered next to its pin.

**Offset path.** An SRAM read takes three cycles from the address decision
to the captured word. The address is decided in cycle n and loaded into the
SRAM input register at the end of it. The macro samples it at the end of
cycle n+1, and the word is in the capture register at the end of cycle n+2,
ready for use in cycle n+3. Bank reads and table reads both follow this map.

* The record queue holds TAPS + 11 records (14 at TAPS = 3): the window of
  TAPS + 1, one record for edge A's carry, the eight records that the full
  rate drains in the four cycles from a fetch decision to the queue, and the
  record that a single-word fetch at a loop end leaves short. During design
  a cycle-level model of the queue (not kept in the repository) over loop
  starts 0 to 31, lengths 8 to 39 and 13 rates needed exactly this depth at
  TAPS 3, 4 and 5, and one record less failed on the 8-record loop that
  starts at record 1.
* The phase accumulator does not depend on the pointer, so each edge's phase
  and carry are known a cycle ahead. The phases address the tables three
  cycles before their coefficients meet the window at the multipliers.
* After the multipliers come the adder tree, the rounding and the offset
  register, which feeds the edge accumulator.

The start pulse fixes where the offset path must be. The pulse is in the
start port register in cycle s+1, and the first played vector reaches the
edge accumulator's input in cycle s+10 (section Latency), so nine clock edges
lie between the start port register and the offset register. The table read
uses three of them and the accumulator step one, which leaves five for the
multipliers, the adder tree, the rounding and the offset register itself
(computed from the Latency table). The records of the first window are in the
queue before the channel reports ready.

A channel reports ready within 48 cycles of being armed. Its queue fill
takes far less, and the bound makes a channel armed 64 or more cycles ahead
of the start ready 16 cycles before it, as the sequencer requires.

Top
---

* Pattern input registers beside the west pins, one group per channel, with
  the same register depth to every channel.
* ``jpe_ring_master`` receives the ring on the north edge and holds the
  top's stop (node 0) and the ring output register. The ring visits the top,
  then channels 0 to 3, and leaves on ``ring_out``.
* ``jpe_loader`` writes and reads back record and coefficient words through
  each channel's load port. It refuses a request to a channel that is armed
  or playing and every request in MBIST mode, and a channel cannot be armed
  while one of its loads is in flight.
* ``jpe_sequencer`` keeps the free-running 32-bit cycle count and drives each
  channel's ``arm`` level and ``start`` pulse. Only a channel that is ready 16
  cycles before the start cycle starts. One that is not ready then is
  disarmed and gets its start-missed flag.
* The loader and the sequencer register the decoded writes of the core
  register bus and act on them one cycle after the bus cycle. The address
  compare and the access or arm decision then each have a cycle, so that the
  ring node's address register no longer reaches ``ld_req`` through 15 gate
  levels in one cycle. The bus data is held by the ring node until its next
  access, which lies many cycles later behind the four-phase handshake.
  Reads are answered as before, in the cycle after the bus cycle.
* ``jpe_deskew`` holds the signed deskew register of each channel and drives
  the value to the channel's ``deskew`` port. It changes no latency.
* ``jpe_out_format`` orders the 176 output bits in vernier order, forces a
  channel's bits to zero while it is stopped, in reset or in MBIST mode, and
  holds the output registers beside the east pins.
* ``jpe_mbist`` is the memory BIST controller (section Memory BIST).

The top also holds its own reset synchronizers and the ``mbist_en``
synchronizer.

Floorplan
---------

The data flows from west to east. The four channels are stacked in one
column, each taking its pattern at its west edge and sending its edges out at
its east edge. All four are placed R0 with channel 0 at the south, so the
edge outputs leave in vernier order without crossing.

**Top outline.** The top is the column of four partitions with a strip on
each side. With the strip widths w_W, w_E, w_N and w_S, the partition width x
and height h, and 20 um plain channels between partitions:

* W = w_W + x + w_E,
* H = 4 h + 3 x 20 + w_N + w_S,
* W / H = 1.3,
* x (h - 7.56) = core area at 56% starting utilization, since the core is
  inset by one row of 3.78 um at the north and south.

Release 1.1 fixed x at the 2,469 um of a single macro row. The column was
then far wider than 1.3:1, and the aspect ratio added 251.6 um to each of
the north and south strips that nothing used: 6.6% of the strips' 1.83 mm2
held cells. From release 1.2 the strips are sized by their contents and
wiring, and x follows from the equations above. The floorplan script solves
them for x with the synthesized cell and macro area (flow script
``outline.tcl``). The width is then fixed at the solution, 2,180.64 um, so
that a later netlist cannot move the macros, the pins and the top, and the
height is rounded up to whole rows. The floorplan stage stops if the outline
would exceed the partition's 942,500 um2.

.. list-table::
   :header-rows: 1

   * - strip
     - contents
     - need, from counts
     - width
   * - west
     - pattern input and deskew registers beside each channel (inner half),
       loader and sequencer (outer half), the ring's hops, the ``clk_core``
       trunk and the partitions' clock branch
     - up to 309 nets cross one horizontal cut (release 1.1 layout, nets
       whose pins lie in the strip and span the cut), plus 20 pattern bits
       per channel running east. The router keeps a third of Metal2 for
       signals, which leaves 3.2 vertical tracks per um on Metal2, Metal4 and
       TopMetal1, and at 70% of them the nets need 138 um. The cells (53,900
       um2 routed in release 1.1) need 54 um over the column at 56%.
     - 160 um
   * - east
     - output formatter and the 176 output registers, the BIST bus running
       north
     - up to 71 nets cross a cut, and 176 outputs run east. The cells
       (38,300 um2 routed in release 1.1) need 38 um over the column at 56%.
     - 120 um
   * - north
     - ring master, reset synchronizers and the ``ring_clk`` tree in the
       north-west corner, the ring pins, the ``clk_core`` trunk to the east
       strip
     - the ring master's corner (717 cells and 19,000 um2 routed in release
       1.1) needs 34,000 um2 at 56%, which is 29 um of rows over a 1,160 um
       corner. The strip has 12 rows (45.4 um) once the margin row and the
       10 um cut at the partition's edge are taken off, and the trunk and the
       ring master's register bus take the rest.
     - 60 um
   * - south
     - MBIST controller and its synchronizer in the south-east corner, test,
       scan and BIST status pins, the trunk to the south-east corner
     - the controller's corner (415 cells, about 9,000 um2) needs 16 um of
       rows over a 1,000 um corner, and 51 pins take 122 um at a 2.4 um
       pitch
     - 60 um

The west strip's count has not changed with the taller column, since the
same units talk to the same partition pins. It stays at 160 um because a
140 um strip overflowed one gcell on Metal4 in the first top runs, and the
router keeps only a third of Metal2 for signals. The east strip keeps its
width because release 1.1 closed the output budgets and the BIST bus at it.
Both would leave some area on the table, 0.08 mm2 for 40 um of the east
strip, which the die does not need to meet its 4.80 mm2 goal.

With these strips and the synthesized area (513,703 um2 of cells and macros,
917,327 um2 of core at 56%), x = 2,180.6 um. The results, on the site and
row grids:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - partition, W x H
     - 2,468.6 x 381.8 um, 0.942 mm2
     - 2,180.6 x 430.9 um, 0.940 mm2
   * - partition utilization at the floorplan
     - 55.6%
     - 55.6%
   * - column, 4 partitions and 3 channels of 20 um
     - 2,468.6 x 1,587.1 um
     - 2,180.6 x 1,783.7 um
   * - die, W x H
     - 2,749.0 x 2,090.3 um, 5.746 mm2, 1.315:1
     - 2,461.0 x 1,905.1 um, 4.688 mm2, 1.292:1
   * - north and south strips
     - 251.6 um each
     - 60.7 um each
   * - strips' area, die less the column
     - 1.83 mm2
     - 0.80 mm2

The die's goal is 4.80 mm2 at 1.25 to 1.35:1.

**Partition.** A macro row no longer fits the narrower partition, so the
macros are placed by the data flow. Records flow from the banks through
prefetch and reorder into the window, the window meets each edge's
coefficients at its multipliers, and the edge accumulator and guard feed the
east pins. The positions below are the floorplan script's, in um from the
partition's south-west corner.

.. list-table::
   :header-rows: 1

   * - macro
     - place, orientation
     - box
     - units at its pins, and why
   * - bank 0
     - north-west corner, R0, pins facing south
     - (10.1, 239.6) to (426.7, 430.9)
     - prefetch's address registers, the bank's capture registers and beside
       them reorder. The banks feed only the queue, which must sit between
       them and the multipliers. The load, test and ring pins on the west
       edge lie under bank 0.
   * - bank 1
     - north edge, east of bank 0, R0, pins facing south
     - (442.1, 239.6) to (858.7, 430.9)
     - the same as bank 0. Words w and w+1 come from different banks in one
       cycle, so the two banks stand side by side over one queue.
   * - table A
     - north edge, east of bank 1, R0, pins facing south
     - (874.1, 366.6) to (1,658.6, 430.9)
     - edge A's phase register and table address, and edge A's TAPS
       multipliers under its tap bits, which lie in the west 459 um of its
       pin edge (tap 0 to tap 2 at TAPS = 3)
   * - table B
     - south edge under table A, MX, pins facing north
     - (874.1, 0) to (1,658.6, 64.4)
     - edge B's phase register, table address and multipliers. Mirrored, its
       tap bits stand under table A's, so both edges' multipliers share the
       292 um field between the tables with the window reaching them from
       the west.

The macros are 10 um from the west edge, 15.36 um apart in the north row
(15 um rounded up to the Metal2 track grid). Table B keeps table A's x so that tap k of both
edges lies in one column. The edge accumulator sits in the middle of the
field between the tables, so that each edge's multipliers lie between their
own table and the accumulator, and the guard and the output registers lie
east of the tables, where 512 um of the partition's width is free of macros
at its full height.

Each macro keeps 10 um clear at its sides, which closes the 15 um gaps, and
5 um off its pin edge: below the north row and above table B. Rows under
the macros and their keep-outs are cut. The logic then has three fields:
under the banks (869 x 231 um), between the tables (804 x 292 um) and east of
them (512 x 423 um).

Each macro's supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!`` on Metal4,
upright) meet the Metal5 straps of one macro grid, 2 um wide at a 12 um
pitch over every macro. The grid's straps run east and west, so they cross
the upright pins of table B in MX as they do in R0. The partition's
TopMetal1 straps join Metal5 over the macros.

The write-data register (``bank_din``, merged with ``table_word`` in
synthesis) drives six data pins a bit: ``A_DIN`` bit i of both banks and
bits i and i+32 of both tables. The pins' spans are x = 13.5 to 423.3 at
y = 239.6 (bank 0), 445.5 to 855.3 (bank 1), and 877.5 to 1,655.1 at
y = 366.6 (table A) and y = 64.2 (table B). The placer keeps the register
beside the ``ld_wdata`` pins under bank 0, so each net spans about 1,850 um
(half perimeter, computed from the placed register), against about 2,500 um
in release 1.1's single row. The farthest pin of each macro lies at these
distances (Manhattan, from the register's centre to the pin, routed
layouts).

.. list-table::
   :header-rows: 1

   * - macro
     - release 1.1
     - release 1.2
   * - bank 0
     - 427 um
     - 433 um
   * - bank 1
     - 859 um
     - 865 um
   * - table A
     - 1,786 um
     - 1,791 um
   * - table B
     - 2,586 um
     - 1,772 um

The flow buffers any SRAM pin whose slew goes over its limit. Even with
1.5 ns on the buffered net, the setup slack into the tables is
8.695 - 0.9 - 0.26 - 0.43 - 1.5 - 0.46 = 5.1 ns (computed), and the longer
wire only adds to hold. One register therefore still serves all four
macros, and the RTL stays as frozen.

The partition's pins are on its west and east edges, on Metal3.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - band
   * - west
     - clocks, resets, ``test_mode``, ``scan_en``, scan, ``pat_in``,
       ``deskew``, load port, ``arm``, ``start``, ``ready``, ``playing``,
       ring
     - 154
     - 10.1 to 202.9 um, under bank 0, three tracks apart
   * - east
     - ``edge_out`` in bit order with bit 0 southmost, BIST port
     - 68
     - 10.1 to 404.0 um, 14 tracks apart

``clk_core`` is at 129.8 um on the west edge of every copy, so that one
branch in the top reaches all four at the same offset.

**Top.** The four partitions are stacked with plain channels of 20 um
between them, against the limit of 30 um, all in R0 with channel 0 at the
south. Each unit is placed beside the pins that it serves. The flow finds its
registers by name and puts each gate in the region of the registers that it
drives, before global placement:

* pattern and deskew registers of channel c in the inner half of the west
  strip, over that channel's height,
* the loader and the sequencer in the outer half of the west strip,
* the ring master and the reset synchronizers in the north-west corner, the
  west 1,160 um of the north strip,
* the output formatter in the east strip,
* the MBIST controller in the south-east corner, the east 1,000 um of the
  south strip, with its bus up the east strip.

The top's pins are placed by edge. ``pat_in`` bits of channel c face that
channel on the west edge, and ``clk_core`` enters at the middle of the west
edge. ``edge_out`` is in bit order on the east edge with bit 0 southmost, so
each channel's 44 bits face it at a pitch of about 9.8 um. The ring ports are
on the north edge, and the test ports, the scan ports and the BIST status
pins on the south edge.

Power grid
----------

The partition has Metal1 rails along the rows and TopMetal1 vertical straps
across the whole partition, which are its supply pins. Metal5 horizontal
straps run across the macros and meet their Metal4 ``VDD!``, ``VDDARRAY!``
and ``VSS!`` pins. The macros use metal up to Metal4 only. ``VDDARRAY!`` is
on VDD. Partition signals route on Metal1 to Metal5.

The top adds TopMetal2 horizontal straps over the whole die, joined to the
partitions' TopMetal1 pins. Its own strips get Metal1 rails and TopMetal1
straps. Top signals route up to TopMetal1, in the strips and channels.

The static IR-drop limit is 3% per rail. A cell in a partition sees the top
grid's drop at the partition's pins plus the partition's own drop, because
the drops add. The limit is therefore shared as 2.0% inside the partition and
1.0% in the top grid. The partition gets the larger share because its current
reaches the cells through Metal5 and the thin lower layers.

The kit's datasheets give 47.6 uW/MHz for a bank and 56.8 uW/MHz for a table
at the typical corner. At 115 MHz, with every macro accessed every cycle, a
channel's four macros draw at most about 24 mW (computed, an estimate). The
logic's share comes from the workload run.

Clock plan
----------

``clk_core`` enters at the middle of the west edge and runs as a balanced
trunk in the west strip to the four partition clock pins, which sit at the
same place on each partition's west edge. Inside the partition the tree spans
2.18 mm, because the port registers sit at both ends.

The SRAM clock pins are fed from an early branch, about 0.9 ns ahead of the
mean register arrival at the slow corner and about 0.4 ns at the fast corner.
The advance serves both SRAM hold and SRAM read. It lets the macro sample its
inputs well before the registers that drive them change, and it gives the
read access a full period plus the advance. The SRAM clock pins are at these
places in the partition of release 1.2, read from its floorplan.

.. list-table::
   :header-rows: 1

   * - macro
     - ``A_CLK`` x
     - ``A_CLK`` y
   * - bank 0
     - 212.7 um
     - 239.7 um
   * - bank 1
     - 644.7 um
     - 239.7 um
   * - table A
     - 1,260.6 um
     - 366.7 um
   * - table B
     - 1,260.6 um
     - 64.2 um

**SRAM figures.** The macros' timing is read from the kit's slow
(1.08 V, 125 C) and fast (1.32 V, -55 C) Liberty views. Each figure is at the
table's first entry (8 ps on both slews), and the figure in parentheses is at
a clock slew of 0.107 ns, nearer to a built tree. Hold is the largest of rise
and fall at the fastest data slew.

.. list-table::
   :header-rows: 1

   * - figure
     - bank, slow
     - table, slow
     - bank, fast
     - table, fast
   * - hold, ``A_ADDR``
     - 0.85 (0.94) ns
     - 0.85 (0.94) ns
     - 0.34 (0.39) ns
     - 0.34 (0.39) ns
   * - hold, ``A_DIN`` and ``A_BM``
     - 0.91 (0.94) ns
     - 1.05 (1.08) ns
     - 0.36 (0.37) ns
     - 0.41 (0.42) ns
   * - hold, ``A_MEN``, ``A_WEN``, ``A_REN``
     - 0.38 to 0.42 ns
     - 0.38 to 0.42 ns
     - 0.18 to 0.19 ns
     - 0.18 to 0.19 ns
   * - setup, worst input (``A_MEN``)
     - 0.46 ns
     - 0.46 ns
     - 0.21 ns
     - 0.21 ns
   * - read access, ``A_CLK`` to ``A_DOUT``, whole table
     - 6.27 to 6.69 ns
     - 5.04 to 5.46 ns
     - 2.30 to 2.46 ns
     - 1.85 to 2.01 ns
   * - read access at 0.107 ns and 10 fF, rise
     - 6.45 ns
     - 5.22 ns
     - 2.36 ns
     - 1.91 ns

The SRAM input registers are scan flops. From the cell Liberty, the
clock-to-output of ``sg13g2_sdfrbpq_1`` at a clock slew of 0.1 ns and 23 fF
is 0.43 ns at the slow corner and 0.20 ns at the fast corner. Note that the
kit characterizes the SRAMs' fast corner at -55 C and the cells' at -40 C. We
pair the two as the fast corner.

**Margins.** The figures below are computed from those tables, before
on-chip variation.

* SRAM input hold, slow corner. The data arrives 0.9 + 0.43 = 1.33 ns after
  the SRAM clock edge, and 1.28 ns remain after the hold uncertainty. The
  banks keep 0.37 to 0.43 ns (0.34 ns at 0.107 ns clock slew) and the tables'
  ``A_DIN`` and ``A_BM`` keep 0.23 ns (0.20 ns). The enables keep more than
  0.75 ns.
* SRAM input hold, fast corner. 0.4 + 0.20 - 0.05 = 0.55 ns are available.
  The banks keep 0.19 to 0.21 ns (0.16 ns) and the tables 0.14 ns (0.13 ns).
* SRAM input setup, slow corner. With 0.2 ns of wire after the register, the
  slack is 8.695 - 0.9 - 0.26 - 0.43 - 0.2 - 0.46 = 6.4 ns.
* SRAM read, slow corner. With the worst bank access of 6.69 ns, 0.1 ns of
  wire and 0.2 ns of capture register setup, the slack is
  8.695 + 0.9 - 0.26 - 6.69 - 0.1 - 0.2 = 2.3 ns for the banks and 3.6 ns for
  the tables. The 5% derate on the access takes about 0.33 ns of it. Without
  any advance the banks would still keep about 1.1 ns against the 0.2 ns
  required.

On-chip variation takes 5% of the clock path that the register and the SRAM
do not share, plus 5% of the clock-to-output. For a register insertion delay
of about 1.5 ns at the slow corner (an estimate until the first tree run)
this is about 0.13 ns, so the tables' data inputs keep about 0.1 ns of hold.
Hold repair covers whatever the advance leaves. Its cell count is recorded at
the first tree run and counted in the placed size.

**Top and ports.** ``clk_core`` enters at the middle of the west edge. A
buffered trunk carries it through the strips around the partition column,
never over a partition: along the west strip, through the north strip down
the east strip, and through the south strip to the south-east corner, with a
buffer every 300 um. Each strip's registers get a tree of their own at the end
of the trunk. One tree over the whole die would put its branch points over the
partitions, and legalization would later move those buffers by hundreds of
microns. Delay cells at the heads of the shorter routes bring every strip to
the east strip's arrival at the slow corner.

From release 1.3 the north and south strips hold spare flops spread along
their length with few other registers, and the tree builder drove groups of
them over 1 mm apart from one branch buffer (175 ps of clock-pin slew at the
typical corner, against sign-off's 150 ps). After the tree is built, a clock
net whose registers span more than 1,000 um therefore gets a buffer beside
each group of registers (within 40 um) that lies more than 100 um from its
driver, ahead of the balance and the repairs (runs record "Release 1.3: the
top's spare flop clocks, port reference and hold").

The port budgets count from the register nearest the mean clock arrival,
which the constraints choose when they are read. The layout stages after
the tree read them again once wires are estimated or extracted, because a
choice made before any wire can fall on a register far from the mean on the
wires (on a trial top, a spare flop 0.44 ns late, which cost 181 hold
buffers on the edge outputs).

The four partition clock pins have their own branch in the west strip. A
partition register sees the edge at its clock pin plus the insertion delay of
the partition's own tree, which each corner's timing view gives. The branch is
delayed until the top's registers lag the partition pins by that insertion
delay, judged as the mean of the slow and fast corners. Hold at the fast
corner and hold at the slow corner are spent on opposite sides of the
partition ports, so neither corner is preferred. Registers on port paths, at
both ends of each partition, stay within the port skew window that sign-off
sets for a level with macros (3% of the period or 500 ps of the mean
arrival). The channel's port budgets give 55% of the period to the logic
outside and 45% inside, which is 4.78 ns and 3.91 ns of the core period and
22 ns and 18 ns of the ring period (computed).

The split was derived again on the release 1.2 top (``make port-budgets``,
routed top with the channels' slow views, func mode). The longest time
outside a partition input is 2.04 ns (``ld_wdata`` from the loader) and
outside an output 3.50 ns (``bist_fail`` of channel 3 to the MBIST
controller in the south-east corner, 1.8 mm down the east strip), against
4.78 ns. In release 1.1 they were 2.12 ns and 3.06 ns. The split of 55% and
45% therefore stands, with at least 1.28 ns to spare outside.

``ring_clk`` has its own small trees, one for the ring master in the north
strip and one for each channel's ring stop and handshake flops near its west
pins. The ring runs from the top's stop down the west strip to channel 0 and
then north through channels 1 to 3. Its longest hop, about 1.9 mm from the
top's stop to channel 0, is short against the 40 ns ring period.

Scan
----

The design has full scan with mux-D scan flops. The chains are split by
clock domain, and each chain holds at most 1,000 flops.

.. list-table::
   :header-rows: 1

   * - level
     - ``clk_core`` chains
     - ``ring_clk`` chains
     - ``scan_in`` and ``scan_out`` bits
   * - channel c
     - 4 (chains 0 to 3)
     - 1 (chain 4)
     - 5c to 5c+4
   * - top
     - 2
     - 1
     - 20 and 21, then 22 for the ring

The full map is in the Thyone-JPE interface note, section Scan chains. Four
core chains give a channel room for 4,000 core flops. The rules are:

* no chain crosses a partition boundary, so each partition's chains start and
  end at its own ports,
* no chain ends on a synchronizer's first stage, to avoid a long wire from a
  flop that may be settling,
* chains are stitched by placement after global placement, and the chains of
  one domain are balanced,
* the clock gates are ``sg13g2_slgcp_1`` cells behind a wrapper, with their
  test enable on ``scan_en``, so every gated flop shifts,
* ``test_mode`` bypasses the reset synchronizers during scan.

The SRAM capture registers are the only flops off the chains, 192 per
channel and 768 in all (computed). A scan multiplexer on their inputs would
sit on the SRAM read path, which must carry no scan logic. They are still
tested, because the BIST compare reads their outputs, so every bit passes
through them with both values in each march.

Memory BIST
-----------

One controller, ``jpe_mbist``, sits in the top's south-east corner and runs on
``clk_core`` at 115 MHz. It drives one common bus up the east strip to every
channel's BIST port. The bus carries ``bist_en``, ``bist_we``, ``bist_re``,
``bist_cmp``, ``bist_addr[8:0]``, ``bist_bg[1:0]`` and ``bist_clr``, and each
channel also gets its own ``bist_men[3:0]`` and returns ``bist_fail[3:0]``.

The controller first runs all eight banks together and then all eight tables
together, so at most eight macros are active at once. Each group runs March
C- (10N) on solid data and then MATS+ (5N) on a checkerboard.

.. list-table::
   :header-rows: 1

   * - step
     - words
     - cycles
   * - banks, 8 at once
     - 512
     - 15 x 512 = 7,680
   * - tables, 8 at once
     - 64
     - 15 x 64 = 960
   * - synchronizer, stop, port switching and pipeline
     -
     - under 100
   * - total
     -
     - under 8,740, against the limit of 12,000

**Entry and exit.** The kit's datasheet allows no read or write for one cycle
before and after a change of ``A_BIST_EN``, with ``A_MEN`` and
``A_BIST_MEN`` low. It is met in this order:

#. The synchronized ``mbist_en`` stops and disarms every channel and blocks
   the loader. A load in flight completes first.
#. After a wait that covers the longest load (16 cycles) and the stop of
   every prefetch, so that every functional ``A_MEN`` is low, the controller
   raises ``bist_en`` with every ``bist_men`` low and waits at least one cycle
   at the macro.
#. The march runs.
#. The controller drops every ``bist_men``, waits a cycle, drops ``bist_en``
   and waits a cycle more before it reports done.

``bist_en`` and ``bist_men`` pass the same two register stages in the BIST
port, so their spacing at the macro is the spacing at the controller. After
MBIST the channels stay stopped until they are armed again. The result is
readable in ``MBIST_STATUS`` and ``MBIST_FAIL`` over the ring and on the
``mbist_done`` and ``mbist_fail`` pins.

Size
----

TAPS is the sizing parameter. It is planned at 4 and accepted from 3 to 5.
It sets the number of multipliers (2*TAPS), the window (TAPS+1 records) and
the table bits in use (12*TAPS).

.. list-table::
   :header-rows: 1

   * - level
     - cells, estimate
     - SRAMs
   * - channel
     - about 18,000
     - 4
   * - top, own cells
     - about 11,000
     - 0
   * - whole, as placed
     - about 83,000
     - 16

Cells are counted at the first synthesis and again at the first placement,
which adds the clock tree, hold and repair buffers. TAPS is then set so that
the placed count comes nearest to 83,000. The partition's outline then
follows from 56% utilization and the top's 1.3:1 aspect ratio with strips
sized by their contents (section Floorplan).

TAPS is set to 3 from the first placements (runs record "TAPS from the first
placement"). The counts are instances in the placed databases, before the
clock tree, with the SRAMs and tie cells included.

.. list-table::
   :header-rows: 1

   * - TAPS
     - channel, synthesis
     - channel, placed
     - top own, placed
     - whole, placed
   * - 4
     - 22,088
     - 24,615
     - 4,313
     - 102,773
   * - 3
     - 18,839
     - 21,072
     - 4,210
     - 88,498

At TAPS = 5 the count would only grow. The top's own logic came out far
below its estimate of 11,000, because its registers are few and its logic is
mostly multiplexers.

Planned size
~~~~~~~~~~~~

The counts above stop before the clock tree, and the first routed layout
came to 94,693 cells, 14% over the estimate. Every flop of the kit has a
reset pin, so a flop without reset takes a tie cell, and the stock repair
gave each tied pin its own: about 1,470 a channel. Ties are now shared by up
to six pins within 40 um (runs record "Tie cells shared between nearby
loads"). The planned size is the routed count of that layout, split by the
step that adds the cells. Fill, decap and tap cells are left out, the SRAMs
and partitions are not cells, and antenna diodes are counted.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis and sizing
     - ties
     - clock tree
     - hold
     - other repair
     - antenna diodes
     - routed
   * - channel
     - 17,533
     - 328
     - 549
     - 226
     - 2,299
     - 14
     - 20,949
   * - top, own cells
     - 2,970
     - 44
     - 364
     - 418
     - 1,360
     - 907
     - 6,063
   * - whole
     -
     -
     -
     -
     -
     -
     - 89,859

The plan is 89,900 cells, 8% over the estimate of 83,000, and
``make check-targets`` fails when the routed count leaves it by more than 2%.
Synthesis gave 18,839 cells a channel and 3,187 at the top. The first
column counts the synthesized cells that remain, resized or swapped for scan
flops, after the floorplan removes synthesis buffers. In the channel most
repair cells (1,453) are the buffers that timing repair adds during
placement, and 33 buffer SRAM pins in the ECO. At the top the repair buffers
split the long wires across the strips, and most antenna diodes sat beside
the partitions' pins, because the partition's abstract had no antenna
values. From release 1.1 the abstract gives them, and the top's repair
places 46 diodes. The top then routes 5,259 cells and the whole 89,055,
1% under the plan (clean build of release 1.1, runs record "Release 1.1
clean run"), so the plan stands. On the outline of release 1.2 a channel
routes 20,961 cells and the top 5,088 with 61 antenna diodes, 88,932 in all
and again 1% under the plan (clean build of release 1.2, runs record
"Release 1.2 clean run").

Release 1.3 adds the spare and revision cells (section Spare cells and
metal changes): 437 a channel (330 spares, 99 ties, 8 revision cells) and
307 at the top (230, 69 and 8), 2,055 in all. The plan for release 1.3 is
release 1.2's routed count with them, 88,932 + 2,055 = 90,987, rounded to
**91,000 cells**; the targets check holds the routed count within 2% of it
and within 10% of the estimate of 83,000 (91,300), which binds: the trial
channel routed 21,439 cells, 41 more than release 1.2's with the spares,
which puts the whole near 91,150, about 150 cells under that bar.
On the release build of release 1.3 (runs record "Release 1.3") a channel
routes 21,447 cells and the top 5,503, 91,291 in all: 0.3% over the plan
and 9 cells under 91,300. The top's antenna diodes move with its routing
(49 to 86 on the builds and trials of release 1.3) and make most of its
spread, so a change that adds cells at the top must be read against that
bar.

Base 2 (release 1.5) adds registers (the advance copies, the clamp delay
line, the registered bus writes and the ``mbist_mode`` input register) and
builds every net over the fanout limit as a tree at placement, with
``buf_2`` leaves where release 1.4 had chains of ``buf_1``. The review
(row R65) estimated the whole about 60 cells over 91,300 before repair, and
a trial routed 91,969. The plan for base 2 is therefore **92,000 cells**,
and the targets check holds the routed count within 2% of it and within 11%
of the estimate (92,130). The release build of base 2 routes 21,465 cells a
channel and 5,435 at the top, 91,295 in all (runs record "Release 1.5").
The release build of base 3 routes 21,644 cells a channel and 5,601 at the
top, 92,177 in all (runs record "Release 1.6"): within 2% of the plan, and
47 cells over the bar of 11%.

Release 1.7 lays base 3's RTL out again. A net's own driver now takes the
smallest groups of its fanout tree directly while it stays within the
fanout limit, which saves 344 tree buffers a channel and 48 at the top,
and the channel needs 32 spare clusters instead of 35. The release build
routes 21,277 cells a channel and 5,423 at the
top, **90,531** in all (runs record "Release 1.7"): 1.6% under the plan of
92,000 and 1,599 cells under the bar of 11% (92,130).

Spare cells and metal changes
-----------------------------

A fix found after release must be possible in the metal layers alone, and
software must be able to tell a metal revision from the base (review row
R43). Both levels therefore carry spare cells in their base layers, and
every node's ``ID`` carries a metal revision field. The next change planned
for is of the size of one more W1C flag in the channel's register file (a
flop, its set and clear logic and its read-back bit) with a few gates at the
top: about ten gates and one or two flops, anywhere in either level.

Cluster contents
~~~~~~~~~~~~~~~~

Spares come in clusters of ten cells, all of the kit's smallest drive but
the buffer, with three tie cells for their inputs:

.. list-table::
   :header-rows: 1

   * - kit cell
     - count
     - reason
   * - ``sg13g2_sdfrbp_1``
     - 2
     - a new register, with the asynchronous reset that every register of
       the design has and the scan pins that let a change put it in a chain
   * - ``sg13g2_inv_1``
     - 2
     - polarity, and a second inverter for a clear term or a buffer pair
   * - ``sg13g2_nand2_1``
     - 1
     - AND terms (write strobe and data bit) and, with the NOR, wider decodes
   * - ``sg13g2_nor2_1``
     - 1
     - OR terms and the second level of a decode
   * - ``sg13g2_a21oi_1``
     - 1
     - set and hold of a flag in one gate: ``!(q & !clear | set)``
   * - ``sg13g2_mux2_1``
     - 1
     - a select in a read-back or data path
   * - ``sg13g2_xor2_1``
     - 1
     - a compare or a polarity that a register bit sets
   * - ``sg13g2_buf_2``
     - 1
     - a long new wire, or a load that the change adds to a weak net
   * - ``sg13g2_tielo``
     - 3
     - the inputs above, at most eight to a tie (the kit's fanout limit)

From one cluster a metal change makes, for example:

* a W1C flag: the flop holds the flag; the NAND forms
  ``!clear = !(write & wdata[n])``, the A21OI ``!(q & !clear | set)``, and an
  inverter restores the polarity into ``D``; ``RESET_B`` moves from the tie
  to the domain's reset net;
* a 4-input decode: two NAND2s are needed, so the decode takes the NAND of
  one cluster and of its neighbour, and the NOR2 joins them (``a & b & c &
  d = !(!(a & b) | !(c & d))``);
* a read-back OR: the NOR2 and an inverter, or the A21OI with an inverter
  where the bit is also gated, put into the read multiplexer's output bit.

A change that needs more draws on a neighbouring cluster: with the spread
below, every cell has a second cluster within about twice the radius.

Count and spread
~~~~~~~~~~~~~~~~

Every standard cell of the level lies within 150 um (channel) or 250 um
(top), Manhattan, of a cluster's centre. The flow places the clusters on
the globally placed level (``flow/scripts/spares.tcl``): it bins the cells
in 10 um squares, and covers every bin that holds a cell within the radius
less 15 um (10 um for a cell's place in its bin, 5 um for legalization and
the cells that repair adds later). The bin at each of the level's pins is
covered as well, because the port buffers are added after global placement
and go to the free sites beside their pins. In ``u = x + y``, ``v = x - y``
the Manhattan ball is a square, so a lattice of squares of twice that reach
covers the plane; of the lattice offsets in eighths of its pitch, the one
that needs the fewest clusters is taken, each cluster goes to the middle of
its cells' extent and then to the nearest place where it fits, the rest is
covered greedily, and clusters are then taken away one at a time, the one
serving the fewest cells first, while a refinement keeps every bin within
reach. At the top every bin of
free rows is covered, with or without cells, because the clock trunk's
buffers and the port and repair buffers come after global placement and
land along stretches of the strips that held no cell before. Clusters keep
20 um from every macro and partition edge beyond the halos, where the SRAM
pins' wires leave and the ECO buffers SRAM pins.

The radius, not the density, sets the count. The cover alone spreads the
clusters about evenly over the area, so that where the cells are denser each
cluster serves more of them (review row R48). From base 2 each cluster then
moves toward the cell-weighted middle of the bins that it serves, the whole
way, half or a quarter of it, and a move stands only while no bin ends up
further from its cluster than the farthest bin was before. Clusters so
gather where the logic is dense, as far as the radius leaves room. In the
release build of release 1.7 (runs record "Release 1.7") the channel's 32
clusters served 199 to 1,029 cells each (median 568) after the cover and
250 to 999 (median 574) after gathering, with every bin within 132.2 um of
a centre. A first trial gathered up to the full reach and left a later hold
buffer 155 um from its cluster, which is why the farthest distance is kept.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells (share of the level's routed cells)
     - ties
     - revision cells
   * - channel
     - 32
     - 320 (1.5% of 21,277)
     - 96
     - 8
   * - top
     - 23
     - 230 (4.2% of 5,423)
     - 69
     - 8

The counts are those of release 1.7's release build (runs record "Release
1.7"); release 1.3 had 33 clusters in the channel and releases 1.5 and 1.6
had 35, from a lattice tried at offsets in quarters of its pitch and
without the pins' bins, which left five port and hold buffers in the
channel's corners 151 to 156 um from their cluster. In the channel the
150 um rule needs 32 clusters, 320 spare cells, under the 2% (about 420)
that a production block carries. At the top the 250 um rule sets the count,
above 2%: its cells lie along 8.7 mm of strips around the partitions, 160
and 120 um wide in the west and east and 60 um in the north and south, and
the strips are covered as a ring (the points ordered by their angle about
the die's centre, each pick the candidate with the longest unbroken run
onwards), which needed 23 clusters where the greedy cover needed 31.

No cluster sits under a macro or a partition, in a macro halo (the
placement blockages), in a plain channel between partitions (which has no
rows), or over a fixed cell: the flow places each cluster in two free rows
and checks it against all of them.

Connections
~~~~~~~~~~~

* Every input of a spare gate or flop is tied low through the cluster's own
  tie cells, never left floating. Each spare flop's ``RESET_B`` is tied low
  too, so its output is 0 from power-up and it never toggles.
* Outputs are unconnected.
* Spare flops' clock pins are sinks of the ``clk_core`` tree, balanced with
  the other registers, and one flop of the channel, in the cluster nearest
  the ring stop, is a ``ring_clk`` sink for a change in the ring domain. A
  change that uses a spare flop then finds it already at the tree's
  latency: no clock wire is added and the tree stays as signed off. A
  tied-off clock pin would have to be joined to a leaf net by the change
  itself, which would change the leaf's load and arrival and could need
  hold buffers that a metal-only change cannot add. The price is the clock
  pin power of the spare flops, read in the power report against release
  1.2. The tree balances them with the other registers only as closely as
  their place allows: on the trial top of release 1.3, read with extracted
  wires, the top's spare flops arrive from 0.30 ns before to 0.35 ns after
  the mean of its other registers at the slow corner (0.16 ns before to
  0.15 ns after at the fast corner); the five behind the south strip's far-leaf
  buffers (section Clock plan) are among them, at +0.13 to +0.22 ns slow.
* Hold after a change is not simply that of the neighbours: a spare flop
  sits on its own tree leaf, and in the first trial of the channel a spare
  flop could capture up to 90 ps after a register 146 um away at the fast
  corner. A change reads both leaves' arrivals at the fast corner before it
  picks a spare, and puts the cluster's buffer or an inverter pair in the
  ``D`` path where the capture comes later. A new bit of a register behind a
  clock gate needs the cluster's ``mux2`` as a recirculating enable.
* A diode would be a new cell, so a changed net that breaks the antenna
  rule is routed with a layer change near its gate; the change stage fails
  on an antenna violation.
* Spare flops are outside the scan chains. Their outputs stay unconnected,
  as above, and a chain through them would make every chain's length and
  order depend on spares that a change may take. A change that uses a spare
  flop can join it to a chain in metal (its ``SCD``, ``SCE`` and the next
  flop's ``SCD``), or leave it unscanned: one or two flops of the 1,831 on
  a channel's chains. The floorplan check counts the spare flops apart.

Survival
~~~~~~~~

Clusters and revision cells are placed before any repair, at legal sites,
with placement status FIRM, so that legalization, timing and design repair,
the tree, antenna repair and filler insertion work around them. Their gates,
tie cells and tie nets are ``dont_touch``, so no repair resizes, buffers or
removes them. The spare flops are left free until the tree has taken them
as sinks, because the tree builder stops on a ``dont_touch`` sink, and are
``dont_touch`` from then on. ``make check-targets`` compares every spare
cell of the routed layout with the list that the placement wrote (name,
kind and place), and fails on a cell that is missing, resized or moved.
``global_connect`` passes over ``dont_touch`` cells, so the placement joins
the supply pins of every spare and revision cell to VDD and VSS itself, and
the targets check reads them.

Metal-programmable revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every node's ``ID`` gains a metal revision field in bits 7:4 (interface
note, section Registers), which reads 0 in release 1.3. Each bit comes
from a pair of ``sg13g2_tielo`` and ``sg13g2_tiehi`` cells in
``jpe_metal_rev``, placed side by side (two sites apart, the padding of
every cell) and FIRM; the bit's net reaches the tie-low cell. A metal
revision moves the net to the tie-high cell of the same pair, in metal and
vias alone. The channel's cells serve its node (all four channels carry
the same revision), and the top's serve node 0. The bench reads ``ID``
exactly, so a released revision comes with its bench patch, as release 1.4
(revision 1) does.

Base layers
~~~~~~~~~~~

A metal change leaves alone the layers that make the devices, named as in
the kit's layer table (read here through the kit's KLayout DRC deck, whose
layer definitions carry the names and GDS numbers): NWell (31), PWell
(46), Activ (1), GatPoly (5), the implants nSD (7) and pSD (14),
ThickGateOx (44), SalBlock (28), Cont (6), and the fill on any of them
(Activ and GatPoly fill at the top). No cell is added, removed, moved,
resized or swapped, fillers and decaps included. Metal1 to TopMetal2, the
vias between them and their fill may change.

How a changed layout is judged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command judges a changed layout with a configuration of that
level that adds a ``[frozen]`` section: its start is the base's routed
database as released, ``final.odb`` of the level, and it keeps the base
layers, ports, pins, pin order and outline. At the top the Activ and
GatPoly fill lies only in the filled GDS, which ``[frozen]`` does not read:
the change stage copies it from the base's filled GDS unchanged.
Its ``equiv`` and ``rtl`` checks compare the changed layout with the
synthesis of the changed RTL and with that RTL. The project writes no
comparison of its own. The metal change stage, its rehearsal and the way a
later release rebuilds this base are in the integration notes, section
Spare cells and the metal revision.

Metal revision 1
~~~~~~~~~~~~~~~~

Release 1.4 is metal revision 1 of both levels. It adds ``CH_FLAGS`` bit 3
(section Edge processing, clamp flag) in the channel from spare cells, sets
revision bit 0 at both levels, and moves one SRAM input net of the channel
for the stricter antenna reading (integration notes, section Metal revision
1). The changed RTL is the base RTL with one patch, and synthesizes to the
same registers as the layout: one more flop, ``u_regs.flags[3]``, set from
the edge accumulator's stage-3 signals and cleared and read as bits 0 to 2.

The flag needs the two clamp conditions of each edge, which are bits 21 and
20 of the 22-bit sum ahead of ``sat20``. The sum lies between -65,536 and
1,118,189, so it is below 0 when bit 21 is set and above 1,048,575 when bit
21 is clear and bit 20 set, and an edge clamps when either bit is set. The
base netlist has both bits of both sums as nets that drive the saturation
gates of ``time_a`` and ``time_b``, each with copies behind placement
buffers. The change taps the copies that have room under the fanout limit
of 8. The flop sits at the east end beside the accumulator, so that the
sum's path stays short, and the clear and the read-back cross the partition
to the register file at the west end, on paths with over 3.8 ns of slack in
the base.

.. list-table::
   :header-rows: 1

   * - spare cell
     - function
     - inputs (base nets)
   * - ``spare_22_nor0``
     - edge A in range: not (bit 21 or bit 20)
     - ``net4735`` (bit 21 of sum A), ``net4744`` (bit 20 of sum A)
   * - ``spare_22_mux0``
     - edge A clamp term: enable and out of range
     - ``S``: ``spare_22_nor0``; ``A0``: ``_00053_`` (``u_edge_acc.en_a``'s
       ``D``, the edge enable and played); ``A1``: its tie-low
   * - ``spare_31_nor0``
     - edge B in range
     - ``net4725`` (bit 21 of sum B), ``net4737`` (bit 20 of sum B)
   * - ``spare_31_mux0``
     - edge B clamp term
     - ``S``: ``spare_31_nor0``; ``A0``: ``_00054_`` (``u_edge_acc.en_b``'s
       ``D``); ``A1``: its tie-low
   * - ``spare_22_inv0``
     - edge B term inverted
     - ``spare_31_mux0``
   * - ``spare_22_aoi0``
     - not ((flag and kept) or edge A term)
     - ``A1``: ``spare_22_ff0/Q``; ``A2``: kept (``spare_09_buf0``);
       ``B1``: edge A term
   * - ``spare_22_nand0``
     - next state
     - ``spare_22_aoi0``, ``spare_22_inv0``
   * - ``spare_22_ff0``
     - the flag, ``u_regs.flags[3]``
     - ``D``: ``spare_22_nand0``; ``RESET_B``: ``net5303`` (the core reset);
       ``CLK``: its own ``clk_core`` leaf; ``SCD``, ``SCE``: scan chain 3
   * - ``spare_22_buf0``
     - the flag, driven west
     - ``spare_22_ff0/Q``
   * - ``spare_09_inv0``
     - a write to ``CH_FLAGS``
     - ``_05853_`` (not a write to address 0x19)
   * - ``spare_09_nand0``
     - kept: not (write and data bit 3)
     - ``spare_09_inv0``, ``bus_wdata[3]``
   * - ``spare_09_buf0``
     - kept, driven east
     - ``spare_09_nand0``
   * - ``spare_09_inv1``
     - bit 3 of ``RATE``, ``BASE_B`` and ``MIN_PULSE`` as read
     - ``_05957_`` (their inverted read terms)
   * - ``spare_09_aoi0``
     - the same, with the flag at address 0x19, inverted
     - ``A1``: the flag (``spare_22_buf0``); ``A2``: ``_05851_`` (address
       0x19); ``B1``: ``spare_09_inv1``; drives ``_29327_/A1`` in place of
       ``_05957_``

The next state is (flag and not (write and data bit 3)) or the edge A term
or the edge B term, so a set in the clearing cycle wins, as for bits 0 to 2.
``_29327_`` forms ``bus_rdata[3]``'s next value from a read strobe and two
inverted groups of read terms, ``_05957_`` on ``A1`` and ``_05958_`` (bit 3
of ``LOOP`` and ``BASE_A``) on ``A2``; the flag's term joins the first group.
The edge terms come from the enables as ``u_edge_acc.en_a`` and ``en_b``
take them, which already hold the played state, so a disabled edge or a
vector that is not played never sets the flag.

**Clock leaves.** At the fast corner the early clock arrivals on the base
are 0.803 ns at ``spare_22_ff0`` (leaf ``clknet_leaf_111``), 0.807 ns at
``play_delay[7]``, 0.805 and 0.806 ns at ``u_edge_acc.enable_a`` and
``enable_b``, and 0.790 to 0.856 ns at the 76 registers of the two sums,
which launch through the 22-bit adders. The flop's own loop holds two gates.
The capture is at most 13 ps later than any launch, so no buffer is put in
its ``D`` path; hold is read on the changed layout at the fast corner.

**Scan.** The design has full scan, so the flag's flop joins chain 2 in
metal, between ``u_interp.sum_taps_b[28]`` and ``u_interp.sum_taps_b[27]``,
which lie beside the cluster on a short link: its ``SCD`` takes the first
flop's output, its ``SCE`` a nearby copy of ``scan_en`` with room under the
fanout limit, and the second flop's ``SCD`` its output. Chain 2 grows from
435 to 436 flops. Chain 3's link past the cluster was tried first; it runs
on ``sram_bist_addr[2]``, a long net to the memories, which broke the
antenna rule at Metal3 (a ratio of 211.6) once the change stage routed it
again. The change stage traces every chain on the changed layout and writes
its chain report, which the scan shift check reads.

**Revision.** At each level, ``u_metal_rev``'s bit 0 net moves from
``rev0_lo/L_LO`` to ``rev0_hi/L_HI``. The top is changed only there and in
the channels' new views and GDS.

Risks
-----

* Utilization of 56% around four macros whose pins face into the logic,
  feeding 2*TAPS multipliers (six at TAPS = 3). It is judged at global placement with the
  congestion map.
* The reorder buffer's pointer and window select, and the guard's reference
  update, each close a loop within one cycle. Both are written for timing
  first and judged at placement.
* The fixed latency uses nine of the 14 allowed stages, so at most five spare
  stages can be added, equally on all channels.
* The BIST bus shares the east strip with the 176-bit output bus.
* The channels are 80% of the die, so the top's global Metal2 and Metal3
  density follows theirs, about 27% with the kit's fill against the kit's
  35%. A second fill pass must fill the gaps between their routed wires.
* The port registers at both ends of a partition are 2.18 mm apart, and the
  tree must bring both into the port skew window.
* The hold margin of the tables' ``A_DIN`` and ``A_BM`` is about 0.1 ns after
  on-chip variation at the slow corner (an estimate). If the early branch
  falls short of 0.9 ns, hold repair on 128 data and mask bits per table will
  grow the placed count.
