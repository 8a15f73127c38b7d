Residual entropy encoder specification
======================================

The residual entropy encoder is the only entropy coder of the live contribution
encoder. It takes quantized residuals of the 4x4 transform from the
transform/quantizer, one chunk at a time on each of its lanes, and returns the
entropy-coded payload of the enhancement layers to the bitstream muxer. A chunk
is one layer of one 512x256 tile, which is 128 x 64 = 8,192 coefficients for a
full tile and fewer for a tile at the right or bottom edge of a plane.

The block is one flat level, ``entropy_encoder``, with the parameter ``LANES``
(4 by default, 3 accepted). It runs at 900 MHz on ``core_clk``. The register
port runs on ``cfg_clk``, which is ``core_clk`` divided by two inside the block
and forwarded on ``cfg_clk_out``.

Function
--------

Each lane codes its chunks in two passes. While a chunk streams in, the
run-length coder turns its coefficients into 8-bit symbols, which are written
to the lane's symbol buffer and counted in one of the lane's two histogram
banks. After the last coefficient the table builder turns the bank's counts
into length-limited canonical prefix codes and writes each code over its count.
When the arbiter grants the chunk, the lane sends a header, the code-length
table and the packed codes of the buffered symbols. The next chunk meanwhile
fills the other bank and the rest of the buffer.

A chunk with more than 2,048 symbols is sent RLE-only: its symbols go out raw,
16 to a beat, with no table.

The size unit records the size of every chunk sent, reports it to rate control
and, when the last tile of a layer has been sent, codes that layer's
size-per-tile field with the same method and sends it as a chunk of its own.

Coefficient symbols
-------------------

Symbols are formed from the chunk's coefficients :math:`x_0 \ldots x_{N-1}` in
order. A coefficient outside the codable range of -8,192 to 8,192 is first
saturated to the nearer end of the range, and each saturated coefficient is
counted in ``SATURATED_COEFFICIENTS``.

A non-zero coefficient *c* is mapped to the magnitude code *u*, which is
``2c - 2`` for a positive and ``-2c - 1`` for a negative *c* (0 to 16,383). The
run flag *r* is 1 when the next coefficient of the chunk is zero and 0 for the
last coefficient of the chunk.

============  ====================  ====================  ======================
case          LSB symbol            MSB symbol            meaning
============  ====================  ====================  ======================
u < 64        ``{0, r, u[5:0]}``    none                  short coefficient
u >= 64       ``{1, u[6:0]}``       ``{r, u[13:7]}``      long coefficient
============  ====================  ====================  ======================

A maximal run of *z* zero coefficients (1 to 8,192) gives one run symbol
``{0, z[6:0]}`` when *z* is below 128, and otherwise the two run symbols
``{1, z[6:0]}`` and ``{0, z[13:7]}``. A run follows a coefficient whose run flag
is set, or starts the chunk. Symbols are in coefficient order.

The symbols fall in three contexts of 256 bins each: LSB symbols, MSB symbols
and run symbols (both run symbols of a long run are in the run context). A
decoder recovers the context of each symbol from the one before it:

==========================  ============================================
previous symbol             context of the next symbol
==========================  ============================================
start of chunk              run if the header's run-start flag is set,
                            else LSB
LSB with bit 7 set          MSB
LSB with bit 7 clear        run if bit 6 is set, else LSB
MSB                         run if bit 7 is set, else LSB
run with bit 7 set          run (second symbol of a long run)
run with bit 7 clear        LSB
==========================  ============================================

A chunk therefore has between 1 and 2 symbols a coefficient for dense
residuals, and a full chunk of 8,192 coefficients at most 16,384 symbols.

Code construction
-----------------

Each context with at least one occupied bin gets its own prefix code, built
from the bin counts *n* of the chunk as follows. The result is exact: the model
and the RTL give the same code lengths and codes.

1. The leaves are the occupied bins, sorted by count, and by bin number among
   equal counts, smallest first.
2. With one leaf, its length is 1. With more, the two-queue merge runs on the
   leaf list *L* and an empty node queue *Q*. Each of the leaves - 1 merges
   takes the smaller of the two heads twice, the head of *L* whenever *L* is
   not empty and its weight is at most that of the head of *Q*. The sum is
   appended to *Q*, and the number of nodes taken from *Q* (0, 1 or 2) is
   recorded for the merge.
3. The merges are walked from the last (the root, depth 0) to the first. A
   first-in first-out list of depths starts with the root's 0. Each merge
   takes its depth *d* from the list, puts *d* + 1 on the list once for each
   node it took from *Q*, and adds one leaf of length *d* + 1 for each leaf
   that it took. This gives the number of leaves of each length, ``bl[1..16]``
   (a context of at most 2,048 symbols has no leaf deeper than 15).
4. The lengths are limited to the chunk's code-length limit *M* (8 to 12). For
   each length *i* from 16 down to *M* + 1, while ``bl[i]`` is not zero: find
   the largest *j* below *i* - 1 with ``bl[j]`` not zero, then subtract 2 from
   ``bl[i]``, add 1 to ``bl[i-1]``, add 2 to ``bl[j+1]`` and subtract 1 from
   ``bl[j]``.
5. The leaves, in the order of step 1, take the lengths from the longest
   down: the first ``bl[Lmax]`` leaves get the longest length *Lmax*, the next
   ones the next length present, and so on.
6. Codes are canonical. With ``next[1] = 0`` and
   ``next[k] = (next[k-1] + bl[k-1]) << 1``, the bins in increasing order each
   take ``next[length]`` and increment it.

After the build a bin holds its length in bits [15:12] (0 for an unused bin)
and its code, right-aligned, in bits [11:0].

Payload format
--------------

The payload output carries one chunk after another. Every chunk starts with a
header beat and ends with ``payload_tlast``. Every beat but a chunk's last has
all 16 bytes valid. The last beat has the low bytes valid, as ``payload_tkeep``
shows.

Header beat:

==========  ========================================================
bits        field
==========  ========================================================
[31:0]      chunk tag, as received on ``tuser`` (for a size field,
            see below)
[33:32]     kind: 0 Huffman, 1 RLE-only, 2 size field
[34]        run start: the first symbol is a run symbol
[35]        length error: the beat count at ``tlast`` was not the
            tile's size
[36]        sequence error: the arbiter found another sequence
            number at the lane it expected this chunk on
[39:37]     zero
[55:40]     symbol count (0 for RLE-only, whose count is not known
            when the header is sent)
[79:56]     payload length in bits (0 for RLE-only)
[83:80]     code-length limit used
[127:84]    zero
==========  ========================================================

A Huffman chunk then has 24 table beats: the 768 code lengths of the LSB, MSB
and run contexts in bin order, 4 bits each, entry *i* in bits
``[4(i mod 32)+3 : 4(i mod 32)]`` of table beat ``i / 32``. The payload beats
follow. The payload is one bit stream, whose bit *k* is bit ``k mod 128`` of
payload beat ``k / 128``. Each symbol adds its code, most significant bit
first, and the last beat is padded with zeros.

An RLE-only chunk has no table. Its symbols follow the header, symbol *i* in
byte ``i mod 16`` of beat ``i / 16``.

A chunk's size is its number of valid bytes, header and table included.

Chunk tag
---------

The chunk tag is taken from ``tuser`` on the first beat of a chunk. ``tuser``
is ignored on the other beats.

=========  ============================================================
bits       field
=========  ============================================================
[11:0]     sequence number, counting chunks over all lanes modulo 4,096
[13:12]    stream (0 to 3)
[14]       plane: 0 for LoQ-0, 1 for LoQ-1
[18:15]    layer (0 to 15)
[22:19]    tile column
[27:23]    tile row
[28]       last tile of the layer
[31:29]    zero
=========  ============================================================

The tile's size in coefficients comes from the geometry register of its plane:
a tile in the last column is ``LAST_WIDTH`` coefficients wide (128 elsewhere)
and a tile in the last row ``LAST_HEIGHT`` high (64 elsewhere). The lane checks
the beat count at ``tlast`` against it. A ``tlast`` before the tile's size
ends the chunk there. A chunk that reaches its size without ``tlast`` ends at
its size, and the lane takes and drops the beats up to and including ``tlast``.
Either case sets the header's length error, ``STATUS.LENGTH_ERROR`` and counts
once in ``LENGTH_ERRORS``.

Chunk order
-----------

Chunks are numbered over all lanes in the order in which they are sent. The
transform/quantizer gives chunk *s* + 1 to the next enabled lane after the one
that had chunk *s*, in increasing lane order and wrapping round. After a core
reset, and after a change of lane enables, the rotation starts at the lowest
enabled lane. The lane is chosen by this rotation alone, never from the
sequence number, so the wrap of the 12-bit number changes nothing.

The arbiter follows the same rotation. It expects sequence number 0 after a
core reset, and after each chunk the number of that chunk plus one. When the
lane that it expects to serve presents a chunk with another sequence number,
it sets ``STATUS.SEQUENCE_ERROR``, counts the event in ``SEQUENCE_ERRORS`` and
serves the enabled lane whose head chunk carries the expected number. When
every enabled lane presents a head chunk and none carries it, the arbiter takes
the head chunk whose number follows the expected one most closely (modulo
4,096) and continues counting from it. A chunk taken out of rotation carries
the header's sequence error bit, and the rotation continues from its lane.

A size-field chunk is sent at the first chunk boundary after it is ready,
ahead of any lane chunk not yet started.

Size report and size-per-tile field
-----------------------------------

In the cycle after the last beat of a lane chunk is accepted, ``size_report_valid``
is high for one cycle with the chunk's size in bytes and its tag. The report
has no handshake.

All chunks of one stream, plane and layer must carry consecutive sequence
numbers, the last of them with the last-tile flag, and streams change only
between layers. The size unit keeps the sizes of the open layer in tile order.
When the chunk with the last-tile flag has been sent, it codes the layer's
size-per-tile field: for each tile the LSB symbol ``size[7:0]`` and then the MSB
symbol ``size[15:8]``, in an LSB context of 256 bins and an MSB context of 128
bins, with codes built as above. A chunk of another stream, plane or layer
while a layer is open is a layer order error: the open layer is dropped without
a field, ``STATUS.ORDER_ERROR`` is set, ``LAYER_ORDER_ERRORS`` counts it, and
the chunk opens a new layer.

A size-field chunk has the header fields above with kind 2. Its tag holds the
stream, plane and layer of the layer, zero tile fields, the last-tile flag set
and the sequence number of the layer's last chunk. Its 12 table beats hold the
256 LSB lengths and then the 128 MSB lengths, in the same packing as a lane
chunk's table, and its payload follows in the same bit stream form.

Units
-----

============================  ==============================================
unit (module)                 function
============================  ==============================================
``coefficient_input``         AXI4-Stream skid buffer, chunk tag, beat count
                              check, configuration snapshot at chunk start
``run_length_coder``          coefficients to LSB, MSB and run symbols, up to
                              four symbols in a cycle
``symbol_writer``             16 symbols to a 128-bit word, ring writes,
                              symbol count, overflow
``histogram_unit``            read-modify-write of bins, two banks, bank
                              clear
``table_builder``             sort by count, one merge per cycle, lengths,
                              length limit, canonical codes written back
``second_pass``               buffer words to symbols, context recovery, code
                              look-up
``bit_packer``                one code a cycle into 128-bit words
``lane_output``               header, code-length table, packed or raw beats
``encoder_lane``              one lane: the units above and its macros
``size_unit``                 size store, size report, size-per-tile field
``payload_arbiter``           lanes in chunk order, size fields, output
                              register slice
``config_registers``          AXI4-Lite slave and registers on ``cfg_clk``
``clock_reset``               divider, test clock mux, reset synchronizers,
                              forwarded ``cfg_clk_out``
============================  ==============================================

Memories
--------

=========================  =====  ============================================
macro                      count  use
=========================  =====  ============================================
``fakeram_256x128``        LANES  symbol buffer, a ring of 256 words of 16
                                  symbols
``fakeregfile_128x64``     2 x    LSB bins in words 0 to 63, run bins in
                           LANES  words 64 to 127, one per bank
``fakeregfile_64x64``      2 x    MSB bins, one per bank; one more for the
                           LANES  size field's LSB bins
                           + 1
``fakeram7_256x32``        1      size store, 128 words for each of two
                                  layers, two tiles a word
=========================  =====  ============================================

A bin is 16 bits, four to a 64-bit word, bin *b* in bits ``[16(b mod 4)+15 :
16(b mod 4)]`` of word ``b / 4``. The size field's 128 MSB bins are in flops
beside the macro.
