Thyone-JPE plan
===============

Thyone-JPE is the digital core of a four-pin timing chip in a bench pattern
generator. Every core cycle it takes one pattern vector from the chip's
vector memory, adds a played-back timing-error waveform to each nominal
edge, and sends two edge times per pin to the delay verniers in the
neighbouring analog block. It is built in IHP SG13G2 for 115 MHz at the
slow corner (1.08 V, 125 C).

The design has two levels. ``jpe_channel`` is the channel partition,
hardened once and placed four times as ``u_ch0`` to ``u_ch3``. ``jpe_top``
holds the four channels and the shared logic. Ports and registers are
defined in the interface note (``doc/interface.rst``).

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
Because R never passes 1,048,575 + 4,095, 22 signed bits hold it.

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
     - channel transport
     - channel
   * - 4
     - edge accumulator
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
pin in cycle p+6. The offset path runs ahead of the pattern path. The
channel's ``start`` pulse at its pin in cycle s makes the vector on its
``pat_in`` pin in cycle s+8 the first played vector. The sequencer issues the
pulse so that this is the top's ``pat_in`` vector of the cycle in which
``SEQ_COUNT`` equals ``SEQ_START``.
