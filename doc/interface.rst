SCONE-SDM interface
===================

SCONE-SDM takes the read planes of 2,048-cell wordline segments from the
channel read buffer on a 64-bit stream and returns four 5-bit LLRs for every
cell, two cells per ``core_clk`` cycle, on the LLR stream. Configuration
packets in the same input stream load the tables that the demapper uses. This
page gives everything that can be seen at the ports: the port list, the packet
formats, the table layouts, the arithmetic, the order in which requests take
effect, and what each reset does. The specification (Specification, all
sections) explains how the block is built.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - function
   * - ``buf_clk``
     - in
     -
     - stream clock, rated 600 MHz (1,666.7 ps)
   * - ``buf_rst_n``
     - in
     - async
     - stream-side reset, active low, asserted asynchronously
   * - ``core_clk``
     - in
     -
     - core clock, rated 1.0 GHz (1,000 ps), asynchronous to ``buf_clk``
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low, asserted asynchronously
   * - ``s_axis_tdata[63:0]``
     - in
     - ``buf_clk``
     - stream word
   * - ``s_axis_tvalid``
     - in
     - ``buf_clk``
     - stream word valid
   * - ``s_axis_tlast``
     - in
     - ``buf_clk``
     - last word of a packet
   * - ``s_axis_tready``
     - out
     - ``buf_clk``
     - the block accepts the word; a transfer is a rising ``buf_clk`` edge
       with ``s_axis_tvalid`` and ``s_axis_tready`` both high
   * - ``llr_data[39:0]``
     - out
     - ``core_clk``
     - LLRs of two cells, see `LLR format`_
   * - ``llr_valid``
     - out
     - ``core_clk``
     - ``llr_data`` and ``llr_last`` are valid
   * - ``llr_last``
     - out
     - ``core_clk``
     - beat 1,023 of a segment (cells 2,046 and 2,047)
   * - ``llr_ready``
     - in
     - ``core_clk``
     - the LDPC decoder takes the beat; a transfer is a rising ``core_clk``
       edge with ``llr_valid`` and ``llr_ready`` both high
   * - ``err_packet``
     - out
     - ``core_clk``
     - high for one cycle for each dropped packet
   * - ``scan_en``
     - in
     - both
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - both
     - test mode, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - both
     - scan chain inputs, chain 0 on ``buf_clk``, chains 1 to 7 on ``core_clk``
   * - ``scan_out[7:0]``
     - out
     - both
     - scan chain outputs, 0 while ``test_mode`` is 0

Either clock may run below its rated frequency. The rates and costs on this
page, and the twelve-edge bound after a reset, hold at the rated frequencies.

Both streams follow the AXI4-Stream handshake. Once ``llr_valid`` is high it
stays high, with ``llr_data`` and ``llr_last`` unchanged, until the beat is
taken or ``core_rst_n`` is asserted. ``s_axis_tready`` may rise and fall at any
``buf_clk`` edge. It is low only while the input FIFO is full, as the stream
side sees it, or from a reset until it rises after the release. Every output
is driven by a register, except that ``s_axis_tready`` and ``llr_valid`` are
also forced low while the logic behind them is in reset (see `Resets`_).

The parameter ``NUM_CLASSES`` (3 or 4) sets the number of coupling classes.
Every table keeps the layout of four classes, and with three classes the
fourth class is stored and never read.

Packets
-------

Every packet is one header word followed by its payload words. The last
payload word, and only that word, has ``s_axis_tlast`` high.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:60
     - packet type
   * - 59:16
     - reserved, write 0, ignored
   * - 15:0
     - payload length in words

.. list-table:: Packet types
   :header-rows: 1
   :widths: 10 20 15 55

   * - type
     - packet
     - length
     - payload
   * - 1
     - segment
     - 512
     - the 16 read planes of one segment
   * - 2
     - region table
     - 32
     - 256 region entries
   * - 3
     - prior table
     - 8
     - 16 x 4 log-priors
   * - 4
     - metric table
     - 512
     - 64 rows of 16 x 4 scores
   * - 5
     - control word
     - 1
     - LLR scale shift in bits 1:0, other bits ignored

A packet is dropped when its type is not listed, when its length is not the
one listed for its type, when ``s_axis_tlast`` is high on any word before the
last payload word (the header included), or when it is low on the last
payload word. A dropped packet is consumed through the word that has
``s_axis_tlast`` high, and ``err_packet`` is high for exactly one
``core_clk`` cycle for it. The pulse comes when the core side reads the faulty
word from the input FIFO: the header for a bad type or length, the word with
the early ``s_axis_tlast``, or the last payload word when its ``s_axis_tlast``
is low. Its delay after the transfer of that word is not specified, because
the word can wait in the input FIFO behind a header that is held. Packets that
a reset cuts short are dropped without a pulse, and a packet whose faulty word
was transferred before the reset may give its pulse or not. A dropped segment
produces no output, and a dropped configuration packet changes no table that
any segment uses.

Segment payload
~~~~~~~~~~~~~~~

Payload word ``k`` (0 to 511) holds plane ``k / 32``, plane word ``k % 32``.
Plane word ``w`` holds cells ``64w`` to ``64w + 63``, cell ``64w + i`` in bit
``i``. The planes are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - planes
     - content
   * - 0 to 3
     - hard bits ``h[p]`` of pages 0 to 3
   * - 4 to 7
     - first soft bits ``a[p]`` of pages 0 to 3
   * - 8 to 11
     - second soft bits ``b[p]`` of pages 0 to 3
   * - 12 to 15
     - hard bits ``g[p]`` of pages 0 to 3 of the neighbour wordline

Region table
~~~~~~~~~~~~

The table has 256 entries of 6 bits, each a region number from 0 to 63.
Payload word ``w`` (0 to 31) holds entries ``8w`` to ``8w + 7``, entry
``8w + j`` in bits ``8j + 5`` to ``8j``. Bits ``8j + 7`` and ``8j + 6`` are
ignored.

Prior table
~~~~~~~~~~~

The table holds an unsigned 8-bit log-prior ``P[n][c]`` for each neighbour
state ``n`` (0 to 15) and class ``c`` (0 to 3). Payload word ``w`` (0 to 7)
holds neighbour state ``2w`` in bits 31:0 and ``2w + 1`` in bits 63:32. Within
each half, class ``c`` is in bits ``8c + 7`` to ``8c``.

Metric table
~~~~~~~~~~~~

The table holds an unsigned 8-bit score ``M[r][s][c]`` for each region ``r``
(0 to 63), state ``s`` (0 to 15) and class ``c`` (0 to 3). Payload word ``k``
(0 to 511) belongs to region ``r = k / 8`` and holds states ``2j`` and
``2j + 1`` for ``j = k % 8``: state ``2j`` in bits 31:0 and state ``2j + 1``
in bits 63:32, class ``c`` at bits ``8c + 7`` to ``8c`` of each half. Both
lanes receive the same table.

Control word
~~~~~~~~~~~~

Bits 1:0 are the LLR scale shift ``q`` (0 to 3). The value after both resets
at power-on is undefined until the first control packet, as are the region,
prior and metric tables. You must load all four before the first segment.

LLR computation
---------------

Each cell is decoded on its own. The steps below are exact, and every
intermediate value is an unsigned integer unless noted.

State and region index
~~~~~~~~~~~~~~~~~~~~~~

The four hard bits form the code ``h = 8 h[3] + 4 h[2] + 2 h[1] + h[0]``,
which is the binary-reflected Gray code of the cell's state ``s``:
``h = s XOR (s >> 1)``. The block inverts it:
``s[3] = h[3]``, ``s[2] = s[3] XOR h[2]``, ``s[1] = s[2] XOR h[1]``,
``s[0] = s[1] XOR h[0]``. The neighbour state ``n`` is found the same way from
``g[3:0]``.

State ``s`` is bounded below by the read threshold of page ``lo(s)`` and
above by that of page ``hi(s)``. For ``s`` from 1 to 15, ``lo(s)`` is the
number of trailing zeros of ``s``, and for ``s`` from 0 to 14, ``hi(s)`` is
the number of trailing zeros of ``s + 1``. ``lo(0)`` and ``hi(15)`` are 0.
The soft value of page ``p`` is ``t(p) = 2 b[p] + a[p]``. The region table
index is

``index = 16 s + 4 t(hi(s)) + t(lo(s))``

and the region is ``r = R[index]``.

Scores and max*
~~~~~~~~~~~~~~~

For each state ``s`` and class ``c`` the score is
``x[s][c] = M[r][s][c] + P[n][c]`` (0 to 510). The operator max* is

``max*(u, v) = max(u, v) + k(|u - v|)``

with the correction ``k(d)`` equal to 3 for ``d = 0``, 2 for ``d`` from 1 to
3, 1 for ``d`` from 4 to 8, and 0 for ``d`` of 9 or more. The correction is
the natural log of ``1 + exp(-d/4)`` in quarter nats, rounded to the nearest
step.

The state metric is ``L[s] = max*(max*(x[s][0], x[s][1]), max*(x[s][2],
x[s][3]))`` with four classes, and ``L[s] = max*(max*(x[s][0], x[s][1]),
x[s][2])`` with three. For page ``p``, let ``e0`` to ``e7`` be the eight
states whose code ``s XOR (s >> 1)`` has bit ``p`` at 0, in increasing order,
and ``f0`` to ``f7`` the eight with bit ``p`` at 1. Then

``A = max*(max*(max*(L[e0], L[e1]), max*(L[e2], L[e3])), max*(max*(L[e4], L[e5]), max*(L[e6], L[e7])))``

and ``B`` is the same over ``f0`` to ``f7``. Every value stays at or below 525,
so no step saturates before the difference.

LLR
~~~

The LLR of page ``p`` is the signed difference ``A - B``, shifted right
arithmetically by ``q`` (rounding towards minus infinity) and then limited to
the range -15 to +15. It is positive when the bit is more likely 0. For
example, a difference of 12 with ``q = 2`` gives 3, and -13 with ``q = 2``
gives -4.

LLR format
~~~~~~~~~~

Beat ``m`` (0 to 1,023) of a segment carries cell ``2m`` in bits 19:0 and cell
``2m + 1`` in bits 39:20. Within a cell's 20 bits, page ``p`` is in bits
``5p + 4`` to ``5p``, as a 5-bit two's complement number. Segments leave in
the order in which they arrived, and the beats of a segment in order.
``llr_last`` is high on beat 1,023 and low on every other beat.

Order of requests
-----------------

Wherever two requests meet on one table, buffer or port, the outcome is
fixed, as listed here.

Segments and table updates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every segment is decoded with exactly the tables that the input stream had
loaded when the segment's header arrived, counting only configuration packets
that were not dropped. A table update therefore never reaches a segment that
was sent before it, and always reaches every segment sent after it, whatever
the backpressure on either stream.

A region, prior or control packet is written into a shadow copy as it
arrives, so the stream keeps flowing. The shadow is copied into the live table
in one cycle, as soon as the last cell pair of every segment received before
the packet has been looked up (stage 1 of the pipeline), and at the latest in
the cycle in which the first pair of the next segment enters stage 1. The
scale shift is carried with each cell pair from its lookup to its LLR, so a
new shift never reaches cells of an earlier segment. A second packet for a
table whose shadow has not yet been copied waits in the block, holding back
the stream behind it, until the copy. Because the copy waits only for
segments that are already in the line buffers, it never waits for the
stream, and two updates of one table in a row never stop the stream for
longer than the drain of the segments before them. With nothing in flight an
update is applied within three ``core_clk`` cycles of its last word leaving
the input FIFO.

A metric-table packet is staged in a free segment buffer, exactly as a
segment is. Only when its ``s_axis_tlast`` has arrived on word 512 is it
queued, in stream order with the segments. When it reaches the head of that
queue and every cell of the segments before it has read the metric
memories, its 512 words are copied into both lanes, which takes 260
``core_clk`` cycles. Segments after it wait for the copy. A metric packet that
is dropped, or cut short by a reset, never reaches the metric memories.

Costs of a table update
~~~~~~~~~~~~~~~~~~~~~~~

Region, prior and control packets cost only their stream time. With the
stream at its full rate, a segment takes 855 ns to arrive and 1,024 ns to
leave, so a full set of region, prior and control packets (44 words, 73 ns)
fits between every two segments without a gap at the LLR port.

A metric packet takes a segment buffer for the time of one segment's arrival
(855 ns at the full stream rate), so the next segment can only start to
arrive once the buffer of the segment before the metric packet is free. At
the full stream rate the LLR port then idles for 900 ``core_clk`` cycles or
fewer between the segment before the packet and the segment after it. The
channel needs 1.8 Gcell/s, 90% of the block's 2.0 Gcell/s, so one metric
update in every eight segments keeps up with the channel, with nothing left
for read retries. Metric updates are expected far less often, at a change of
read temperature or retention class.

Line buffers and transpose
~~~~~~~~~~~~~~~~~~~~~~~~~~

The two segment buffers are used in turn. A buffer is filled by one packet at
a time and read by the transpose, or by the metric copy, only after the packet
has been completed, so a write and a read never meet in one memory. A buffer
is free again once its last word has been read. A segment or metric header
waits in the block, holding back the stream, while both buffers are in use.

Output
~~~~~~

The LLR port has a 16-entry FIFO, and a cell pair leaves the transpose only
when the FIFO has room for it and for every pair already in the pipeline. With
``llr_ready`` held high the port delivers two cells every ``core_clk`` cycle
for as long as segments are loaded. The first LLRs of a cell pair reach the
port 11 ``core_clk`` cycles after the pair leaves the transpose (stage 0),
when nothing waits ahead of it.

Resets
------

The two resets are independent, and either may be asserted at any time, alone
or with the other. Each is asserted asynchronously and released
synchronously inside the block, so any pulse on the reset pin that the
reset flip-flops see is acted upon, however short.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``core_rst_n`` alone
     - ``buf_rst_n`` alone
   * - ``s_axis_tready``
     - low from the third ``buf_clk`` edge after assertion at the latest,
       until the stream side has seen the release
     - low at once, until released
   * - ``llr_valid``
     - low at once, until released
     - unchanged
   * - input FIFO
     - emptied, and every packet in it is lost, complete or not, including an
       update held while its table's shadow waits
     - emptied, and every packet in it is lost, complete or not, including an
       update held while its table's shadow waits
   * - packet in progress
     - dropped: the stream side discards the rest of it, through its
       ``s_axis_tlast`` word, after the release
     - dropped; the read buffer upstream restarts on a header
   * - segments in the buffers and pipeline, output FIFO
     - discarded
     - decoded and delivered as normal
   * - region, prior or control update written into its shadow, not yet
       applied
     - applied at once
     - applied as normal
   * - completed metric packet not yet copied
     - copied after the release, from its first row, before any new segment
     - copied as normal
   * - tables, shadows and memories
     - kept
     - kept
   * - ``err_packet``
     - low from the second ``core_clk`` edge after assertion (the third when
       the assertion comes just before the first), until released
     - no pulse for the dropped packet

Both resets together act as a power-on reset. They do what each does alone,
except that a completed metric packet not yet copied in full is lost: its
copy does not run, or stops where it was, and the metric tables keep the
rows that they held, old and new, until a metric packet is sent again. The
other tables are kept, updates written into their shadows are applied, and
the input FIFO pointers are cleared as well. Two resets act together when
they overlap, or when the later is asserted no more than three ``core_clk``
periods after the earlier is released. They act each alone when the later
is asserted at least twelve ``core_clk`` periods plus six ``buf_clk`` periods
(22 ns at the rated frequencies) after the earlier is released, and a completed metric packet is then copied
before the next segment, as each reset alone does. Between the two they
act either way. A host that resets the block with a metric packet sent
and not known to be copied sends that packet again after the release.

No transfer completes on ``s_axis`` while the stream side is in reset, nor on
the LLR port while the core is in reset. A core reset reaches the stream side
through a chain of three ``buf_clk`` flip-flops, the first set asynchronously
by the pin, so ``s_axis_tready`` falls on a ``buf_clk`` edge and the stream
side's count of packet boundaries always agrees with the read buffer's.
Words that the stream side accepts before it sees the reset (at
most three) are discarded with the packet they belong to. Either reset holds the other
side of the input FIFO until that side has seen it too, so no word written
before a reset is read after it.

The minimum length of each reset is the longer of six ``buf_clk`` and ten
``core_clk`` periods, 10 ns at the rated frequencies. At power-on both resets
must be asserted together for at least that long, with both clocks running, because the input FIFO pointers are
cleared only while both are asserted. A pulse shorter than the minimum on a
running block is still acted upon in full.
After the release:

- ``s_axis_tready`` rises within twelve ``buf_clk`` edges after the
  release, counted from the later release where the two resets overlap or
  follow each other closely, once both sides of the input FIFO have seen it,
  and the word offered at the first edge with ``s_axis_tready`` high is taken.
- ``llr_valid`` stays low until a segment has been received after the
  release.
- The first transfer in the first cycle after a reset ends is handled like
  any other.

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` are 0, and ``scan_out`` is 0.
In scan shift mode both are 1 and both clocks run at 100 MHz. ``scan_in`` and
``scan_out`` pass through AND gates with ``test_mode`` at the boundary. While
``test_mode`` is 1 the reset ports drive the internal resets directly, without
their synchronizers. Chain 0 holds the ``buf_clk`` flip-flops and chains 1 to
7 the ``core_clk`` flip-flops. The chains invert, because the scan flip-flop
has only an inverting output, and their lengths and parities are in the chain
report of each layout run.
