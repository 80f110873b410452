Thyone-JPE interface
====================

This note defines what is seen at the ports and registers of ``jpe_top`` and
of the channel partition ``jpe_channel``. It is written so that a testbench
can be built from it alone. The processing itself (formats, interpolation,
guard) is defined in the Thyone-JPE plan, sections Number formats and Edge
processing. Pin positions, port budgets, clock rates and power are in the
Thyone-JPE integration notes.

Top ports
---------

Every port is a scalar or a packed vector.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     - west
     -
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - west
     - asynchronous
     - core domain reset, active low
   * - ``pat_in``
     - in
     - 80
     - west
     - ``clk_core``
     - pattern vector, channel c on bits ``20c+19:20c``
   * - ``edge_out``
     - out
     - 176
     - east
     - ``clk_core``
     - output edges, channel c on bits ``44c+43:44c`` (vernier order)
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - ring clock, asynchronous to ``clk_core``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - ring domain reset, active low
   * - ``ring_in``
     - in
     - 10
     - north
     - ``ring_clk``
     - ring words into the top stop
   * - ``ring_out``
     - out
     - 10
     - north
     - ``ring_clk``
     - ring words from the last channel stop
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - bypasses the reset synchronizers for scan
   * - ``scan_en``
     - in
     - 1
     - south
     - static in functional and MBIST use, both clocks in scan
     - scan shift enable, also the clock gates' test enable
   * - ``mbist_en``
     - in
     - 1
     - south
     - asynchronous, synchronized inside
     - starts the memory BIST run while high
   * - ``scan_in``
     - in
     - 23
     - south
     - the chain's clock, shift mode only
     - chain inputs (see Scan chains)
   * - ``scan_out``
     - out
     - 23
     - south
     - the chain's clock, shift mode only
     - chain outputs
   * - ``mbist_done``
     - out
     - 1
     - south
     - ``clk_core``, registered
     - memory BIST finished
   * - ``mbist_fail``
     - out
     - 1
     - south
     - ``clk_core``, registered
     - at least one macro failed

Scan chains
~~~~~~~~~~~

Bit ``5c+k`` of ``scan_in`` and ``scan_out`` (c = 0 to 3, k = 0 to 4) is
chain k of channel c. Chains 0 to 3 of a channel hold its ``clk_core`` flops
and chain 4 its ``ring_clk`` flops. Bits 20 and 21 are the top's two
``clk_core`` chains and bit 22 its ``ring_clk`` chain. In the RTL the
``scan_out`` bits are driven low and ``scan_in`` is not read. The chains are
stitched in the layout flow.

Channel ports
-------------

``jpe_channel`` is placed four times as ``u_ch0`` to ``u_ch3``. Every port
other than the clocks, the resets, ``test_mode`` and ``scan_en`` is
registered next to its pin. The budget of each port group is given in the
Thyone-JPE integration notes, section Partition abstract.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1, 1
     - west
     -
     - core clock and its raw reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - west
     -
     - ring clock and its raw reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - west
     - as at the top
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - west
     - shift only
     - chains 0 to 3 on ``clk_core``, chain 4 on ``ring_clk``
   * - ``pat_in``
     - in
     - 20
     - west
     - ``clk_core``
     - the channel's pattern vector
   * - ``deskew``
     - in
     - 16
     - west
     - ``clk_core``
     - signed deskew, LSB = T/4096
   * - ``ld_req``
     - in
     - 1
     - west
     - ``clk_core``
     - load request, one cycle per access
   * - ``ld_we``
     - in
     - 1
     - west
     - ``clk_core``
     - 1 for a write, 0 for a read-back
   * - ``ld_sel``
     - in
     - 2
     - west
     - ``clk_core``
     - 0 records, 1 coefficient table A, 2 coefficient table B
   * - ``ld_addr``
     - in
     - 10
     - west
     - ``clk_core``
     - record word address, or {row[5:0], half} for coefficients
   * - ``ld_wdata``
     - in
     - 32
     - west
     - ``clk_core``
     - write data
   * - ``ld_rdata``
     - out
     - 32
     - west
     - ``clk_core``
     - read-back data. It holds the word of a read-back requested in cycle q
       from cycle q+5 until the next read-back.
   * - ``arm``
     - in
     - 1
     - west
     - ``clk_core``
     - level, high while the channel is armed or playing. When it falls in
       cycle a, the vector on ``pat_in`` in cycle a+8 is the first that is
       not played.
   * - ``start``
     - in
     - 1
     - west
     - ``clk_core``
     - one-cycle start pulse
   * - ``ready``
     - out
     - 1
     - west
     - ``clk_core``
     - armed and the first offsets are ready. It rises at most 48 cycles
       after ``arm`` rises, and falls two cycles after ``arm`` falls.
   * - ``playing``
     - out
     - 1
     - west
     - ``clk_core``
     - playback running, high from cycle s+2 for a ``start`` pulse in cycle
       s, until two cycles after ``arm`` falls
   * - ``ring_in``, ``ring_out``
     - in, out
     - 10, 10
     - west
     - ``ring_clk``
     - the channel's ring stop
   * - ``edge_out``
     - out
     - 44
     - east
     - ``clk_core``
     - guarded edges, edge A in bits 21:0
   * - ``bist_en``
     - in
     - 1
     - east
     - ``clk_core``
     - drives ``A_BIST_EN`` of all four macros
   * - ``bist_men``
     - in
     - 4
     - east
     - ``clk_core``
     - per-macro BIST memory enable (bank 0, bank 1, table A, table B)
   * - ``bist_we``, ``bist_re``, ``bist_cmp``
     - in
     - 1 each
     - east
     - ``clk_core``
     - write, read, and compare of that read
   * - ``bist_addr``
     - in
     - 9
     - east
     - ``clk_core``
     - row address (tables use bits 5:0)
   * - ``bist_bg``
     - in
     - 2
     - east
     - ``clk_core``
     - data background (bit 0 value, bit 1 checkerboard)
   * - ``bist_clr``
     - in
     - 1
     - east
     - ``clk_core``
     - clears the fail flags
   * - ``bist_fail``
     - out
     - 4
     - east
     - ``clk_core``
     - sticky fail flag per macro, set from cycle r+6 by a failing compared
       read in cycle r, and cleared from cycle c+4 by ``bist_clr`` in cycle
       c. A failing read in cycle c-2 wins over that clear.
   * - ``mbist_mode``
     - in
     - 1
     - east
     - ``clk_core``
     - the top's MBIST mode, high from MBIST mode's first cycle (from
       release 1.5). The edges of the vector on ``pat_in`` in cycle p set
       ``CH_FLAGS`` bit 3 only if this port is low in cycle p+7.

Clocks and resets
-----------------

``clk_core`` and ``ring_clk`` are asynchronous. Both run while their resets
are asserted. A cycle is the time between two rising edges of ``clk_core``.
An input "in cycle n" is sampled by the rising edge that ends cycle n, and an
output "in cycle n" changes just after the rising edge that starts it.

Each reset pin passes a two-flop synchronizer in each level, on both of its
edges, so that a domain enters and leaves reset on its own clock edge. The
core domain is in reset from the second rising edge of ``clk_core`` at which
``rst_core_n`` is sampled low until the second rising edge at which it is
sampled high. The ring domain follows ``ring_rst_n`` in the same way. A
reset pulse sampled low by one rising edge of its clock is a full reset of
its domain, however short. With ``test_mode`` high the pins act directly.

A reset of the core domain alone:

* clears every core register to its reset value, stops every channel and
  clears the MBIST result,
* drives ``edge_out``, ``mbist_done`` and ``mbist_fail`` low while the domain
  is in reset,
* keeps the contents of all 16 SRAMs, because the SRAM input registers are
  cleared on a clock edge like every other core register,
* leaves the ring running. Every stop still forwards frames and answers an
  access to a core register with ``NOT_READY``.

A reset of the ring domain alone:

* clears the ring stops and drives ``ring_out`` idle (zero), so a frame in
  flight is lost,
* leaves the core domain running with all its settings, and playback goes on,
* never tears a register write. A write whose handshake has begun is
  performed whole or not at all.

Each domain learns of the other's reset through synchronizers. After its
own reset, a domain takes part in register accesses again only once the
other domain has answered that it has seen the reset and holds no request or
acknowledge from before it. So a reset neither replays nor invents a
transfer, and a write is made before a core reset or not at all, at any core
clock period up to that of the ring clock.

Ring protocol
-------------

The ring carries 10-bit words on ``ring_clk``. It enters the top stop (node
0), passes channel 0 to 3 (nodes 1 to 4) and leaves on ``ring_out``. The top
stop and each channel stop take two ring cycles, and the top adds one output
register, so a word appears on ``ring_out`` 11 ring cycles after it entered
``ring_in``.

.. list-table:: Ring word
   :header-rows: 1

   * - bits 9:8
     - kind
     - bits 7:0
   * - 0
     - idle
     - zero
   * - 1
     - header
     - node (7:5), write (4), zero (3:0)
   * - 2
     - payload
     - one byte
   * - 3
     - status
     - status byte

A frame is 13 words in consecutive ring cycles. It holds the header, the
register address as a payload byte, six wait words (payload 0), four data
bytes with the most significant byte first, and a status word. The host sends
the data bytes of a read and the status word as zero. Frames may follow each
other directly or with idle words between them.

The host writes the number of the target node into the header. Every stop
subtracts 1 from the header's node field (modulo 8) as it passes the header
on, and takes the frame whose node field is 0 when it arrives. So the
channel partition needs no number of its own, and a frame returns with its
node field 5 below the one sent. A stop passes every other word on
unchanged, except in the frame that it takes. There it replaces the status
byte, and for a read that it performs it replaces the four data bytes with
the register value. A frame for a node that does not exist returns with
status 0.

.. list-table:: Status byte
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``ACK``
     - the frame reached its node (set in every status that a node writes)
   * - 1
     - ``NOT_READY``
     - an access to any address other than ``ID`` and ``RING_STATUS`` while
       the core domain is in reset, and no access was made
   * - 2
     - ``LATE``
     - read data was not ready in time, or the last write was still in its
       handshake. No access was made and the data bytes are unchanged.
   * - 3
     - ``NO_REG``
     - no register at that address. A read returns 0 and a write is ignored.

A write is performed in the core domain after its status word has passed
the node, and a status of ``ACK`` alone means that it will be, unless a core
reset begins before the write is made, which drops it. Accesses take effect
in the order of their frames, at one node or at different nodes. A read or a
write that follows a write, or a read answered ``LATE``, at the same node
with fewer than eight idle words between the frames may be answered
``LATE``, because the earlier access's handshake must first return to idle
(for a write, about nine ring cycles after its status word at the worst
clock phase). Eight idle words between them are always enough.
These counts hold with the core clock at 115 MHz. A read of a core register can be answered only with
a core clock period of at most 30 ns, and with a slower core clock it may be
``LATE`` every time. The other outcomes hold for any core clock period up to
that of the ring clock. The bench checks writes once with the core clock at
a quarter of its rate, where a write can still be in its handshake when the
next frame's data arrive.
The value of a read is sampled between the header and the first data byte.
Registers ``ID`` and ``RING_STATUS`` live in the ring domain and answer
while the core domain is in reset.

Registers
---------

Every register is 32 bits wide. Unlisted bits read 0 and are ignored on a
write. RO registers ignore writes (the status is ``ACK``), WO registers read
0, and W1C bits clear where a 1 is written. A W1C bit that is set in the
cycle in which a write clears it stays set. The reset value is that of the
field after a reset of its domain. Registers of the ring domain are ``ID``
and ``RING_STATUS`` at every node, and every other register is in the core
domain.

Every node
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - field
     - access
     - reset
     - domain
   * - 0x00
     - ``ID``
     - 31:16
     - identifier
     - RO
     - 0x4A50
     - ring
   * -
     -
     - 15:8
     - version of the base layers (0x03 from release 1.6)
     - RO
     - 0x03
     - ring
   * -
     -
     - 7:4
     - metal revision of the node's level, set by its revision cells
       (all four channels read the channel's)
     - RO
     - 0
     - ring
   * -
     -
     - 2:0
     - kind (0 top, 1 channel)
     - RO
     - 0 or 1
     - ring
   * - 0x01
     - ``RING_STATUS``
     - 0
     - the core domain is out of reset and accepts accesses (as seen by the
       ring)
     - RO
     - 0
     - ring

The version field names the base layers and the metal revision field a
metal-only revision of that base. Each revision bit is joined in metal to a
tie-low or a tie-high cell of its level (plan, section Spare cells and metal
changes), and a new base starts again at revision 0 with every bit on its
tie-low. Software reads the pair at any node, since the top moves with the
channel in every revision so far:

.. list-table::
   :header-rows: 1

   * - release
     - version
     - metal revision
     - ``CH_FLAGS`` bit 3
   * - 1.3
     - 0x01
     - 0
     - not present, reads 0
   * - 1.4
     - 0x01
     - 1
     - set by every clamped enabled edge that is played, MBIST mode's first
       vectors included
   * - 1.5
     - 0x02
     - 0
     - set only by a clamped edge of a vector that the top drives on
       ``edge_out``, not by one that MBIST mode replaces with zeros
   * - 1.6
     - 0x03
     - 0
     - as release 1.5

A later metal revision of a base reads that base's version with a revision
of 1 or more. Version 0x01 with revision 1 is release 1.4 alone. Release 1.6
differs from release 1.5 only in the ring stops' return from a reset
(section Clocks and resets).

Top, node 0
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - field
     - access
     - reset
   * - 0x10
     - ``SEQ_ARM``
     - 3:0
     - arm channel c where bit c is 1
     - WO
     -
   * - 0x11
     - ``SEQ_STOP``
     - 3:0
     - stop channel c where bit c is 1
     - WO
     -
   * - 0x12
     - ``SEQ_START``
     - 31:0
     - start count
     - RW
     - 0
   * - 0x13
     - ``SEQ_COUNT``
     - 31:0
     - free-running cycle count
     - RO
     - 0
   * - 0x14
     - ``SEQ_STATUS``
     - 3:0
     - armed (stays set while playing), one bit per channel
     - RO
     - 0
   * -
     -
     - 7:4
     - ready (stays set while playing)
     - RO
     - 0
   * -
     -
     - 11:8
     - playing
     - RO
     - 0
   * -
     -
     - 12
     - MBIST mode
     - RO
     - 0
   * - 0x15
     - ``SEQ_FLAGS``
     - 3:0
     - start missed, one bit per channel
     - W1C
     - 0
   * -
     -
     - 7:4
     - arm refused, one bit per channel
     - W1C
     - 0
   * - 0x20 to 0x23
     - ``DESKEW0`` to ``DESKEW3``
     - 15:0
     - signed deskew of channel c, LSB = T/4096
     - RW
     - 0
   * - 0x30
     - ``LD_ADDR``
     - 9:0
     - address
     - RW
     - 0
   * -
     -
     - 13:12
     - select
     - RW
     - 0
   * -
     -
     - 17:16
     - channel
     - RW
     - 0
   * -
     -
     - 20
     - all channels (a read-back ignores it)
     - RW
     - 0
   * - 0x31
     - ``LD_WDATA``
     - 31:0
     - write data. A write to it starts a write access at ``LD_ADDR`` and
       then adds 1 to the address field (modulo 1024).
     - RW
     - 0
   * - 0x32
     - ``LD_CMD``
     - none
     - any write starts a read-back access at ``LD_ADDR`` of the channel in
       bits 17:16, and leaves ``LD_ADDR`` unchanged
     - WO
     -
   * - 0x33
     - ``LD_RDATA``
     - 31:0
     - data of the last read-back
     - RO
     - 0
   * - 0x34
     - ``LD_STATUS``
     - 0
     - busy
     - RO
     - 0
   * -
     -
     - 8
     - refused
     - W1C
     - 0
   * - 0x40
     - ``MBIST_STATUS``
     - 0
     - running: set in the first cycle of MBIST mode, cleared when done rises
       or the run is aborted
     - RO
     - 0
   * -
     -
     - 1
     - done
     - RO
     - 0
   * -
     -
     - 2
     - fail
     - RO
     - 0
   * - 0x41
     - ``MBIST_FAIL``
     - 15:0
     - fail flag of macro m of channel c at bit 4c+m
     - RO
     - 0

Macro m is 0 for bank 0, 1 for bank 1, 2 for table A and 3 for table B.

Channel c, node c+1
~~~~~~~~~~~~~~~~~~~

The settings take effect when the channel is armed. They may be written at
any time, and a write while the channel is armed or playing is kept for the
next arming. A read returns the value written, not the one in use.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - field
     - access
     - reset
   * - 0x10
     - ``RATE``
     - 31:0
     - phase step minus one
     - RW
     - 0xFFFFFFFF
   * - 0x11
     - ``LOOP``
     - 10:0
     - first record
     - RW
     - 0
   * -
     -
     - 26:16
     - last record
     - RW
     - 0x7FF
   * - 0x12
     - ``BASE_A``
     - 19:0
     - base time of edge A, LSB = T/4096
     - RW
     - 0
   * - 0x13
     - ``BASE_B``
     - 19:0
     - base time of edge B, LSB = T/4096
     - RW
     - 0
   * - 0x14
     - ``MIN_PULSE``
     - 11:0
     - minimum spacing of enabled edges, LSB = T/4096
     - RW
     - 0
   * - 0x18
     - ``CH_STATUS``
     - 0
     - armed (stays set while playing)
     - RO
     - 0
   * -
     -
     - 1
     - ready
     - RO
     - 0
   * -
     -
     - 2
     - playing
     - RO
     - 0
   * - 0x19
     - ``CH_FLAGS``
     - 0
     - the guard delayed an edge
     - W1C
     - 0
   * -
     -
     - 1
     - the guard dropped an edge
     - W1C
     - 0
   * -
     -
     - 2
     - loop refused
     - W1C
     - 0
   * -
     -
     - 3
     - an enabled edge of a played vector was clamped, and the top drove
       that vector on ``edge_out`` rather than MBIST mode's zeros, whether
       the guard then emitted, delayed or dropped the edge (plan, section
       Edge processing)
     - W1C
     - 0

Playback
--------

Records and coefficients are loaded through the top's loader while the
channel is stopped. ``LD_ADDR`` selects the channel, the target (select 0
for records, 1 for table A, 2 for table B) and the address. A record word
address is 10 bits. A coefficient address is {row[5:0], half} (bits 9:7 are
ignored), where half 0 is bits 31:0 of the 64-bit row and half 1 is bits
63:32. A coefficient write with select 1 or 2 writes that half of the row in
both tables. A read-back reads the selected table. Select 3 makes no access
and reads back 0. A ``LD_WDATA`` write with select 3 still adds 1 to the
address. A write with bit 20 of ``LD_ADDR`` set goes to all four channels, and is
refused if any of them is armed or playing. ``LD_STATUS.busy`` is high from
the register write until the access has finished, at most 16 cycles later,
and after a read-back ``LD_RDATA`` then holds the word.

A write of 1 to bit c of ``SEQ_ARM`` arms channel c. Arming copies the
settings into the channel, checks the loop and starts the record prefetch.
The channel reports ready once its first offsets can be produced, at most 48
cycles after it was armed.

Playback starts in every ready channel with the ``pat_in`` vector of the
cycle in which ``SEQ_COUNT`` equals ``SEQ_START``. ``SEQ_COUNT`` is 0 in the
first cycle after the core domain leaves reset and counts every cycle,
wrapping at 2^32. The decision is taken 15 cycles before that cycle, from
the channel's ready signal of the cycle before. A channel that is armed but
not ready then does not start. It is disarmed and its ``SEQ_FLAGS``
start-missed bit is set. A channel whose ``SEQ_ARM`` write reaches the core
domain 80 or more cycles ahead of the start always starts. A channel armed
after the decision waits for the next time the count equals ``SEQ_START``,
and a channel that is already playing is neither restarted nor flagged.

A write of 1 to bit c of ``SEQ_STOP`` stops channel c and disarms it. Every
channel named in one write stops on the same vector. The vector on which the
stop takes effect lies within 20 cycles of the write reaching the core
domain, and from it on the channel's ``edge_out`` bits are all zero.

The processed vector of cycle n appears at ``edge_out`` in cycle n+9 on every
channel. While a channel is not playing, and while the core domain is in
reset or in MBIST mode, its 44 ``edge_out`` bits are zero. An edge that is
disabled, by its pattern bit, by the guard or because its vector is not
played, is output as 22 zero bits.

Memory BIST
-----------

While ``mbist_en`` is high the engine is in MBIST mode. ``mbist_en`` passes a
two-flop synchronizer in the top. MBIST mode's first cycle, k, starts at
the third rising edge of ``clk_core`` at which ``mbist_en`` is sampled high.
In the first cycle of MBIST mode every channel is stopped on one vector and
disarmed, the loader refuses every request, ``mbist_done``,
``mbist_fail``, ``MBIST_FAIL`` and the channels' fail flags are cleared, and
``MBIST_STATUS.running`` is set. From the next cycle ``edge_out`` is all
zero. A load that is already in flight completes before any macro is enabled
for test.

The controller then waits at least 12 cycles and until no load is busy,
raises ``bist_en`` to every channel with every ``bist_men`` low, and waits two
cycles, so that ``A_BIST_EN`` changes only while both memory enables of every
macro are low. It tests the macros in two groups of eight:

#. the banks, bank 0 and bank 1 of every channel, rows 0 to 511,
#. the tables, table A and table B of every channel, rows 0 to 63.

Each group runs the nine march elements below, one operation a cycle, so a
row takes 15 operations. Within an element the rows are visited in the order
given. Every read is compared with the value that the element expects, and a
mismatch sets the sticky fail flag of that macro.

.. list-table::
   :header-rows: 1

   * - element
     - test
     - rows
     - operations
     - background
   * - 1
     - March C-
     - up
     - w0
     - solid
   * - 2
     - March C-
     - up
     - r0, w1
     - solid
   * - 3
     - March C-
     - up
     - r1, w0
     - solid
   * - 4
     - March C-
     - down
     - r0, w1
     - solid
   * - 5
     - March C-
     - down
     - r1, w0
     - solid
   * - 6
     - March C-
     - up
     - r0
     - solid
   * - 7
     - MATS+
     - up
     - w0
     - checkerboard
   * - 8
     - MATS+
     - up
     - r0, w1
     - checkerboard
   * - 9
     - MATS+
     - down
     - r1, w0
     - checkerboard

On the solid background 0 is a word of zeros and 1 a word of ones. On the
checkerboard, bit i of the word in row a is the parity of a + i for 0 and its
inverse for 1, so a 0 is 0xAAAAAAAA in even rows and 0x55555555 in odd rows
(the tables repeat the pattern over 64 bits). Every bit is written in full,
with no byte mask.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - banks, 15 x 512
     - 7,680
   * - tables, 15 x 64
     - 960
   * - from the rise of ``mbist_en`` to the rise of ``mbist_done``
     - under 8,750

After the last operation the controller drops every ``bist_men``, then
``bist_en``, waits until the last read has reached its fail flag and raises
``mbist_done``. At the same edge ``mbist_fail`` shows whether any flag is
set and ``MBIST_FAIL`` takes the 16 flags. ``MBIST_STATUS`` then reads done,
with fail where ``mbist_fail`` is high. The engine stays in MBIST mode, and
both pins and both registers hold the result, until ``mbist_en`` falls. They
keep it after that until the next run starts or the core domain is reset.
When ``mbist_en`` falls, the channels stay stopped until they are armed again.

A fall of ``mbist_en`` before ``mbist_done`` rises aborts the run. The
controller drops every ``bist_men``, then ``bist_en``, and leaves MBIST mode
within eight cycles of the synchronized fall. ``mbist_done`` and ``mbist_fail``
stay low and ``MBIST_STATUS`` and ``MBIST_FAIL`` read 0.

The SRAM contents after a run, whole or aborted, are not defined. Records and
coefficients must be loaded again before the next arming. (As built, a whole
run leaves the checkerboard 0 of element 9 in every row, but no test checks
it.)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - load to a channel that is armed or playing
     - refused, no access, ``LD_STATUS.refused`` set
   * - ``SEQ_ARM`` of a channel with a load in flight
     - arming refused, the arm-refused bit of ``SEQ_FLAGS`` set
   * - a load, then an arm of the same channel in the next frame
     - the load completes first, and playback reads the loaded word
   * - an arm, then a load to the same channel in the next frame
     - the load is refused
   * - ``SEQ_ARM`` of an armed or playing channel
     - no effect
   * - ``SEQ_ARM`` while in MBIST mode
     - refused, arm-refused bit set
   * - load or read-back while in MBIST mode
     - refused, ``LD_STATUS.refused`` set
   * - ``LD_WDATA`` or ``LD_CMD`` while ``LD_STATUS.busy``
     - refused, ``LD_STATUS.refused`` set
   * - a refused ``LD_WDATA`` write
     - no access and ``LD_ADDR`` is not advanced, but ``LD_WDATA`` reads
       back the new value
   * - a flag set by the logic in the cycle in which a W1C write clears it
     - the flag stays set (``SEQ_FLAGS``, ``CH_FLAGS``)
   * - ``mbist_en`` rises during playback
     - every channel stops on one vector and is disarmed
   * - ``mbist_en`` rises during a load
     - the load completes before any macro is enabled for test
   * - ``mbist_en`` falls
     - channels stay stopped, and the next arming plays normally
   * - core reset while ``mbist_en`` is high
     - the run is cleared, and a new run starts from the beginning once the
       domain has left reset
   * - settings written while armed or playing
     - kept, applied at the next arming
   * - ``DESKEW`` written while playing
     - applied from one vector on, never torn. Which vector is free.
   * - ``SEQ_START`` written while a channel is armed
     - the comparison uses either the old or the new value (free)
   * - loop shorter than 8 records, or last before first
     - arming sets ``CH_FLAGS.loop_refused``. The channel never gets ready,
       so it misses its start.
   * - access to a core register while the core domain is in reset
     - ``NOT_READY``, no access
   * - core reset after a write's ``ACK``
     - the write is made before the reset or dropped, never after it
   * - first frame after the ring domain leaves reset
     - ``LATE`` or a normal access (free) for up to 5 ring cycles (10 with a
       core clock slower than 115 MHz), normal after that
   * - first frame after the core domain leaves reset
     - ``NOT_READY`` or a normal access (free) for up to 8 ring cycles (11
       with a core clock slower than 115 MHz), normal after that
   * - ring reset during a write handshake
     - the write is performed whole or not at all
   * - core reset during playback
     - playback stops, SRAM contents survive, settings return to reset values
