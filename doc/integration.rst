Residual entropy encoder integration
====================================

The block sits between the transform/quantizer and the bitstream muxer of the
contribution encoder. Rate control takes its size reports, and a register
master on the forwarded ``cfg_clk_out`` configures it. On the chip the block is
an L, and the rate-control block fills its notch. The ports and registers are
given in the Residual entropy encoder interface, and the formats, budgets and
floorplan in the Residual entropy encoder specification.

Transform/quantizer
-------------------

You feed each lane independently. A lane stalls through its ``tready`` at
times of its choosing, and the lanes can drift apart by up to one chunk. Your
output must therefore let one lane run a whole chunk (8,192 coefficients) ahead
of another, and it must not wait for the ``tready`` of one lane before feeding
another.

Chunks go to the lanes in rotation. Chunk *s* + 1 goes to the next enabled lane
after the one that had chunk *s*, in increasing lane order and wrapping round.
After a core reset and after a change of lane enables the rotation starts at
the lowest enabled lane. Choose the lane from the rotation alone, never from
the sequence number.

Number the chunks over all lanes, starting at 0 after a core reset and counting
modulo 4,096. A change of lane enables does not restart the numbers.

Send a layer as one block. All chunks of one stream, plane and layer must carry
consecutive sequence numbers, in tile order, and the last of them carries the
last-tile flag. Streams change only between layers. Four 4K60 streams are
therefore interleaved layer by layer, not chunk by chunk. End each chunk with
``tlast`` on the tile's last coefficient, with the tile size given by the
geometry register of its plane.

Keep the quantized coefficients within -8,192 to 8,192. A value outside is
saturated and counted in ``SATURATED_COEFFICIENTS``, and the decoder then sees
another value than the one your reconstruction used.

After a core reset, drop any chunk that was in progress and wait for
``tready``, which rises once the lane has cleared its histogram banks. Then
start with sequence number 0 on the lowest enabled lane. To change the lane
enables, stop at a chunk boundary, wait until ``STATUS.BUSY`` reads 0, have the
register master write ``LANE_ENABLE`` and start the rotation again at the
lowest enabled lane.

Rate control
------------

Each lane chunk gives one size report, one cycle long and without handshake,
in the cycle after its last beat has left the block. Sample
``size_report_valid`` in every cycle. The reports come in payload order, and
the tag tells you which chunk each belongs to. The byte count includes the
chunk's header and table. Size-field chunks are not reported.

The block keeps 2.5 G coefficients/s as long as the symbol density allows it,
as derived in the specification's section Cycle budgets. A chunk's symbol count
is about the number of its non-zero coefficients plus the number of its zero
runs, with one more for each magnitude code of 64 or more and for each run of
128 or more zeros.

* A layer in which no chunk has more than 2,048 symbols (0.25 symbols a
  coefficient on a full tile) is coded with prefix codes and keeps the rate.
  Its short edge tiles cost a little rate, which the workload run of the
  testbench measures.
* A layer of RLE-only chunks keeps the rate up to 0.78 symbols a coefficient.
* A layer that mixes RLE-only chunks with Huffman chunks is limited by chunk
  order. With Huffman chunks of 2,000 symbols it keeps the rate only while its
  RLE-only chunks stay below about 0.53 symbols a coefficient, and at one
  symbol a coefficient it falls to about 1.9 G coefficients/s on three lanes.
  Avoid such layers or keep their dense chunks sparse.

Register master
---------------

Clock the master from ``cfg_clk_out`` (450 MHz) and time its ports against it
at the pin, with 1,110 ps for inputs and outputs. ``cfg_clk_out`` stops while
both resets are asserted and starts again when either is released.

To bring the block up, hold ``core_rst_n`` low, release ``cfg_rst_n`` and
program the geometry, ``CODE_LIMIT`` and ``LANE_ENABLE`` while the core is still
in reset. The registers can be written then because ``cfg_clk`` keeps running
through a core reset. Then release ``core_rst_n`` and start traffic when
``STATUS.CORE_RESET`` reads 0.

A register-domain reset alone sets the geometry and ``CODE_LIMIT`` back to
their reset values, and the lanes take those values at their next chunk. It
also sets ``LANE_ENABLE`` to all ones, which the core takes the next time it is
idle. Reset the register domain together with the core, or write the registers
again before the next chunk, unless the reset values are the ones you use.

Write ``LANE_ENABLE`` only while ``STATUS.BUSY`` reads 0. A write at any other
time gets SLVERR and changes nothing. Writes to ``CODE_LIMIT`` and the geometry
registers are taken at any time and apply from the next chunk of each lane.
Clear the sticky ``STATUS`` bits by writing 1 to them, and the counters by
writing 1 to ``COUNTER_CLEAR``. The counters wrap at 32 bits.

Bitstream muxer
---------------

The payload port carries one chunk after another in the format of the
specification's section Payload format. The header's kind field tells Huffman,
RLE-only and size-field chunks apart, and its tag places the chunk in the
stream. The size-field chunk of a layer is sent at the first chunk boundary
after it has been coded, so lane chunks of the next layer that had already
started can come before it. A header with the length-error or sequence-error
bit set marks a chunk that the source framed wrongly or sent out of order.

You can hold ``payload_tready`` low whenever you need to. The block keeps its
beat and, once its buffers are full, stops taking coefficients. A core reset
can cut a chunk off without ``payload_tlast``. Drop the beats received since
the last ``payload_tlast`` when the block is reset.

Physical integration
--------------------

The block is an L whose bounding box is 1.6 times as wide as it is high. The
northeast notch, 40% of the width by 45% of the height, belongs to the
rate-control block. The block puts no row, pin, wire, via or strap in the
notch. The outline is derived in the specification's section Floorplan, and the
final figure comes from the floorplan script and is fixed at RTL freeze.

The pins face their neighbours. The coefficient inputs are on the west edge,
the payload output and ``core_clk`` on the south edge, the size report on the
south-facing edge of the notch, where the rate-control block can take it over
a short distance, and the register port with ``cfg_clk_out`` and ``cfg_rst_n``
on the east edge of the lower arm. ``core_rst_n`` and the test ports are on the
south edge.

The block routes signals on M1 to M7, and its power on M8 and M9 with thin M7
straps that join the rails to them. Route chip
wires round it and not over it. Its supply is fed from bumps over its M9
straps at the pitch and origin given in the specification's section Power grid. The
block's IR-drop limit counts from those bumps, so any drop in the package and
bumps comes on top and must be budgeted at chip level.
