Brezice-GDR interface
=====================

This document gives what is seen at the ports and in the registers, fully
enough to verify the block from. The function behind it is in the
specification (*Brezice-GDR specification*). Every interface is
valid/ready: a beat moves in a cycle in which both are high at the rising
clock edge, and a valid beat is held unchanged until it moves.

Ports
-----

=====================  =====  ======  =====  ==========  ================================================
port                   dir    bits    edge   clock       budget and use
=====================  =====  ======  =====  ==========  ================================================
``clk``                in     1       south              core clock, 1.111 ns
``rst_n``              in     1       south  async       core reset, low active
``scan_en``            in     1       south              scan shift enable and clock-gate test enable
``scan_in``            in     16      south  ``clk``     core scan chain inputs
``scan_out``           out    16      south  ``clk``     core scan chain outputs
``fetch_valid``        in     1       north  ``clk``     555 ps
``fetch_ready``        out    1       north  ``clk``     555 ps
``fetch_data``         in     256     north  ``clk``     555 ps, 16 reference samples
``cur_valid``          in     1       north  ``clk``     445 ps
``cur_ready``          out    1       north  ``clk``     445 ps
``cur_data``           in     128     north  ``clk``     445 ps, one current block row
``seed_valid``         in     1       west   ``clk``     500 ps
``seed_ready``         out    1       west   ``clk``     500 ps
``seed_data``          in     96      west   ``clk``     500 ps, seed stream beat
``result_valid``       out    1       east   ``clk``     445 ps
``result_ready``       in     1       east   ``clk``     445 ps
``result_data``        out    128     east   ``clk``     445 ps, result beat
``filter_valid``       out    1       east   ``clk``     555 ps
``filter_ready``       in     1       east   ``clk``     555 ps
``filter_data``        out    32      east   ``clk``     555 ps, filter flag beat
``ring_clk``           in     1       west               ring clock, 8 ns
``ring_rst_n``         in     1       west   async       ring reset, low active
``ring_in_valid``      in     1       west   ring_clk    4 ns
``ring_in_ready``      out    1       west   ring_clk    4 ns
``ring_in_start``      in     1       west   ring_clk    4 ns, first byte of a frame
``ring_in_data``       in     8       west   ring_clk    4 ns
``ring_out_valid``     out    1       west   ring_clk    4 ns
``ring_out_ready``     in     1       west   ring_clk    4 ns
``ring_out_start``     out    1       west   ring_clk    4 ns
``ring_out_data``      out    8       west   ring_clk    4 ns
``ring_scan_in``       in     1       west   ring_clk    ring scan chain input
``ring_scan_out``      out    1       west   ring_clk    ring scan chain output
=====================  =====  ======  =====  ==========  ================================================

Every input is registered at the port and every output leaves from a
register. Samples are 10-bit luma in 16-bit lanes, lane 0 in the low bits.
Only bits [9:2] of a lane are used. The scan ports are declared in the RTL,
with the outputs tied low, and the chains are stitched after placement.

Reference fetch
---------------

The fetch stream delivers strips in order, strip 0 first after a core
reset. A strip is 128 rows, top row first, and each row is two beats:
columns 0 to 15, then 16 to 31. Lane ``i`` of a beat is column
``16 * beat + i``. A strip is 256 beats.

``fetch_ready`` falls when the port's two-beat input buffer is full, which
happens while the fill guard of the specification holds the next strip back
and while the four-beat write buffer waits for a free bank cycle. The port
may therefore take up to two beats of a held strip before ``fetch_ready``
falls, and writes them when the guard opens. The source may run ahead of
the seed stream by as much as the guard allows. It must never make the
seed stream wait for a fetch beat to be accepted, since the guard itself
may wait for a ``SEED`` beat.

Current block
-------------

Each ``SEED`` beat takes the next eight ``cur_data`` beats as its block,
row 0 first. Lane ``i`` of a beat is column ``i``. The two streams are
paired by order alone. A ``SEED`` beat waits in the seed port's buffer
while the block before it lacks its rows, and the port then stops taking
beats, so a block's rows must not wait for any later seed-stream beat to
be taken.

Seed stream
-----------

Bits [95:93] of ``seed_data`` give the beat type. Unused bits are ignored
and should be 0. Vectors are signed 12-bit two's complement, in whole
samples.

=======  ==========  ============================================================================
type     name        fields
=======  ==========  ============================================================================
0        PICTURE     none: a new picture starts
1        ROW         [11:0] ``BAND_Y``, [19:12] ``FIRST``
2        COLLOC      [7:0] position ``p`` in the CTU, [19:8] ``mv_x``, [31:20] ``mv_y``, [32] valid
3        SEED        [11:0] ``bx``, [23:12] ``by``, [35:24] ``seed_x``, [47:36] ``seed_y``,
                     [55:48] tag ``T``, [58:56] merge count ``n`` (0 to 7, ``MERGE`` beats
                     beyond the fifth are dropped)
4        MERGE       [11:0] ``src_x``, [23:12] ``src_y``, [35:24] ``mv_x``, [47:36] ``mv_y``
5 to 7   reserved    taken and dropped
=======  ==========  ============================================================================

A ``SEED`` beat with merge count ``n`` is followed by its ``n`` ``MERGE``
beats. A ``MERGE`` beat outside such a list is taken and dropped. A beat
of another type that arrives while ``MERGE`` beats are due ends the list
early, and is then handled as usual. The stream after a core reset starts
with a ``PICTURE`` beat and then a ``ROW`` beat.

Source rules, which the block relies on:

* tags never decrease and rise by at most 3 from one ``SEED`` beat to the
  next, and every tag is ``FIRST`` or later;
* every block's readable area lies within reach of a 12-bit vector, that
  is ``-1984 <= 32 * (T - FIRST) - bx <= 2016`` and
  ``-2016 <= BAND_Y - by <= 1959`` (a block in its own band meets the
  second);
* the first ``ROW`` beat after a core reset has ``FIRST`` = 0, and the
  ``FIRST`` of each later band follows the last strip of the band before;
* a ``COLLOC`` beat for a position of the next CTU comes after the
  current CTU's ``SEED`` beat for that position;
* ``WIDTH``, ``HEIGHT`` and ``STEP`` are 1 to 30, 1 to 17 and 1 to 30.

A source whose blocks lie more than three strips apart lets the tags fall
behind the blocks and catch up by 3 at each ``SEED`` beat, within the
bounds above. Such a block is searched in the strips that its tag names.

Result beat
-----------

One result beat and one filter beat leave for every block, in block order.

==========  ======================================================================
bits        field
==========  ======================================================================
[11:0]      result vector x (signed)
[23:12]     result vector y (signed)
[37:24]     cost, the SAD of the result (16383 with no legal position)
[42:38]     kept spatial merge candidates, bit ``j`` for the ``j``-th ``MERGE`` beat
[43]        temporal candidate kept
[55:44]     temporal vector x, as read from the store
[67:56]     temporal vector y, as read from the store
[68]        temporal store word valid
[69]        no legal inter vector (the result vector is then the seed)
[70]        seed clamped
[71]        block is clean
[80:72]     ``bx / 8``
[89:81]     ``by / 8``
[127:90]    0
==========  ======================================================================

Filter flag beat
----------------

==========  ======================================================================
bits        field
==========  ======================================================================
[8:0]       ``bx / 8``
[17:9]      ``by / 8``
[18]        left edge on the virtual boundary
[19]        right edge on the virtual boundary
[20]        deblocking off across the edge (edge flag and ``FILTER_ENABLE[0]``)
[21]        SAO off across the edge (edge flag and ``FILTER_ENABLE[1]``)
[22]        ALF off across the edge (edge flag and ``FILTER_ENABLE[2]``)
[23]        block is clean
[31:24]     0
==========  ======================================================================

Configuration ring
------------------

The ring carries frames of four bytes on ``ring_clk``: hop, address, data
high, data low. ``ring_in_start`` and ``ring_out_start`` mark the hop
byte.

=======  ==========================================================
byte     bits
=======  ==========================================================
hop      [7] done, [6:0] hop count
address  [7] write, [6:0] register address
data     data high byte, then data low byte
=======  ==========================================================

Each node passes a frame on byte by byte:

* a frame whose done bit is set passes unchanged;
* a frame whose count is not zero passes with the count decreased by one;
* a frame whose count arrives at zero is executed here and passes on with
  the done bit set. A read replaces the two data bytes with the register
  value. A write takes effect when the data low byte arrives and passes its
  data unchanged.

A start marker drops any partial frame: its bytes already sent stay sent,
and a write in it has no effect. A byte outside a frame is taken and
dropped, so after a complete frame or a ring reset the node ignores bytes
until a start marker arrives. ``ring_in_ready`` is low during a ring reset
and while the output holds a byte that ``ring_out_ready`` has not taken.

Registers
---------

Registers are 16 bits, in the ring domain. Reads of an unused address
return 0, and writes to it or to a read-only register have no effect.

=======  =================  ======  =========  ======================================================
addr     name               access  reset      bits
=======  =================  ======  =========  ======================================================
0x00     ``ID``             R       0x6D47     block identifier
0x01     ``WIDTH``          RW      30         [4:0] picture width in CTU columns
0x02     ``HEIGHT``         RW      17         [4:0] picture height in CTU rows
0x03     ``STEP``           RW      1          [4:0] CTU columns the boundary advances per picture
0x04     ``FILTER_ENABLE``  RW      7          [0] deblocking, [1] SAO, [2] ALF
0x05     ``COMMIT``         RW      1          write: commit the set, read: [0] commit flag, [15:1] 0
0x06     ``STATUS``         R       0          [4:0] ``CUR``, [9:5] ``REF``, [15:10] pictures mod 64
=======  =================  ======  =========  ======================================================

Registers 0x01 to 0x04 are shadow registers: reads return what was
written. A write to ``COMMIT`` copies them into the committed set and sets
the commit flag, whatever data it carries. A ring reset sets the flag, so
``COMMIT`` reads 1 until a pull copies the defaults after the reset. A
``PICTURE`` beat applies the set that the core last pulled before the beat
moved through the seed port (specification, *Configuration*).

``STATUS`` is refreshed by a continuous status handshake from the core, so
it lags the core by a few ring cycles. Its picture count is the number of
``PICTURE`` beats since the last core reset. ``STATUS`` counts a
``PICTURE`` beat once the core has processed it, which waits for the beats
ahead of it in the seed stream.

Where requests meet
-------------------

======================================================  ===========================================================================================================
requests                                                outcome
======================================================  ===========================================================================================================
fill write and search read on the banks                 the read wins, and the write waits for a cycle with no read
fill of strip ``F`` and blocks still reading ``F-4``    the fill waits (fill guard of the specification)
strip tag of a block and the fill                       the block's search waits until strip ``T`` is complete
tracker map rewrite and gate map reads                  the rewrite runs at the ``PICTURE`` beat, with the seed port not ready
``COLLOC`` write and ``SEED`` read of the store         stream order: a ``SEED`` reads the latest earlier ``COLLOC`` beat
ring frame write and ``COMMIT``                         frame order: a ``COMMIT`` commits the writes of the frames before it
a pull in flight and a new ``COMMIT``                   the flag is set again and a second pull follows
a ring reset and a pull in flight                       the pull completes with the set it took, and the flag set by the reset brings the defaults in a second pull
result or filter output not ready                       the beat is held, and blocks wait for output room before they start
result and filter of one block                          each stream keeps block order, and the two may leave in different cycles
transfer in the first cycle after a core reset          fetch and cur may be accepted, and seed is not ready until the first pull
transfer in the first cycle after a ring reset          ring bytes may be accepted and are ignored until a start marker
======================================================  ===========================================================================================================

Unit ports for the latency benches
----------------------------------

The unit benches measure two figures at the window buffer's ports.

=========================  =====  ====================================================================
``window_buffer`` port     dir    use
=========================  =====  ====================================================================
``read_enable``            in     a read request, registered into the bank addresses at the next edge
``read_first``             in     first read of a pass
``read_last``              in     last read of a pass
``read_context``           in     context of the read (0 or 1)
``read_row``               in     [6:0] window row
``read_group``             in     [3:0] first group of the segment
``read_data_valid``        out    registered segment valid
``read_data_first``        out    the segment of a first read
``read_data_last``         out    the segment of a last read
``read_data_context``      out    context of the segment
``read_data``              out    [511:0] 64 samples, the first group's samples in the low bits
=========================  =====  ====================================================================

The window read latency is the number of rising edges from the edge that
registers a request to the edge that registers its data: 2. The pass loop
is the number of edges from the edge that registers the last data of a
pass of a context to the edge that registers the first request of that
context's next pass: at most 9.
