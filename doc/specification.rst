Residual entropy encoder specification
======================================

The residual entropy encoder is the only entropy coder of the live contribution
encoder. It takes quantized residuals of the 4x4 transform from the
transform/quantizer, one chunk at a time on each of its lanes, and returns the
entropy-coded payload of the enhancement layers to the bitstream muxer. A chunk
is one layer of one 512x256 tile, which is 128 x 64 = 8,192 coefficients for a
full tile and fewer for a tile at the right or bottom edge of a plane.

The block is one flat level, ``entropy_encoder``, with the parameter ``LANES``
(3, set by the trial synthesis; the ports of a fourth lane stay in the
interface). It runs at 900 MHz on ``core_clk``. The register
port runs on ``cfg_clk``, which is ``core_clk`` divided by two inside the block
and forwarded on ``cfg_clk_out``.

Function
--------

Each lane codes its chunks in two passes. While a chunk streams in, the
run-length coder turns its coefficients into 8-bit symbols, which are written
to the lane's symbol buffer and counted in one of the lane's two histogram
banks. After the last coefficient the table builder turns the bank's counts
into length-limited canonical prefix codes and writes each code over its count.
The second pass then reads the buffered symbols, looks up their codes and packs
them into 128-bit words, which it writes back into the symbol buffer over the
words it has already read. It does this as soon as the tables are built, ahead
of the grant. When the arbiter grants the chunk, the lane sends a header, the
code-length table and the packed words at one a cycle. The next chunk
meanwhile fills the other bank and the rest of the buffer.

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

The bytes of the last beat that ``payload_tkeep`` leaves out are zero. For an
RLE-only chunk the header's length error bit is always 0, because the header
leaves before the chunk ends; its length error shows in ``STATUS`` and
``LENGTH_ERRORS`` only. The header's code-length limit of an RLE-only chunk is
the chunk's snapshot of ``CODE_LIMIT``, although no code is used.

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
enabled lane. A write that leaves the enables unchanged does not restart the
rotation. The lane is chosen by this rotation alone, never from the
sequence number, so the wrap of the 12-bit number changes nothing.

The arbiter follows the same rotation. It expects sequence number 0 after a
core reset, and after each chunk the number of that chunk plus one. When the
lane that it expects to serve presents a chunk with another sequence number,
it sets ``STATUS.SEQUENCE_ERROR``, counts the event in ``SEQUENCE_ERRORS`` and
serves the enabled lane whose head chunk carries the expected number. When
every enabled lane presents a head chunk and none carries it, the arbiter takes
the head chunk whose number follows the expected one most closely (modulo
4,096) and continues counting from it. A chunk taken out of rotation carries
the header's sequence error bit, and the rotation continues from its lane. The
chunk taken by the closest-number rule carries the bit, also on the lane that
was expected. With more than one lane enabled, a number that repeats, or lies
behind the expected one, is passed over while another lane presents a chunk
numbered ahead of the expected one, and once the other lanes run dry the block
waits until a core reset.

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

The size store holds 256 tile sizes a layer, which covers every geometry up to
7680x4320 (255 tiles). The geometry registers allow up to 16 x 32 = 512 tiles,
but only a layer of at most 256 tiles gets a complete field. The 257th chunk of
an open layer is a layer order error in the same way: the 256 sizes are dropped
without a field, and that chunk opens a new layer, whose field covers the tiles
from the 257th on and carries the tag of the layer's last chunk. Every chunk
still gets its size report.

A size-field chunk has the header fields above with kind 2. Its tag holds the
stream, plane and layer of the layer, zero tile fields, the last-tile flag set
and the sequence number of the layer's last chunk. Its 12 table beats hold the
256 LSB lengths and then the 128 MSB lengths, in the same packing as a lane
chunk's table, and its payload follows in the same bit stream form. The field is built with
the value of ``CODE_LIMIT`` at the time the build starts.

Units
-----

============================  ==============================================
unit (module)                 function
============================  ==============================================
``coefficient_input``         AXI4-Stream port register and three-beat
                              buffer, chunk tag, beat count check,
                              configuration snapshot at chunk start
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
``packed_store``              packed words into the symbol buffer behind the
                              reader, drain of the stored words on the grant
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
                                  symbols, and the packed words of the
                                  head chunk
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

Size
----

The planned size is about 150,000 standard cells and 17 macros. The trial
synthesis with three lanes gave 148,979 cells (run trial-synthesis), and the
frozen netlist 146,155 (run place-cb95555). Its table builders hold about 40% of
the cells. The sign-off ceiling is 300,000 cells, twice the planned size.

Cycle budgets
-------------

The budgets below are in ``core_clk`` cycles. A chunk has *N* coefficients
(8,192 for a full tile) and *S* symbols, and its symbol density is
:math:`d = S / N`. *L* is the number of enabled lanes and *B* the chunk's table
build time (see Table build time). A Huffman chunk packs into *P* words of 128
bits, :math:`P = \lceil b / 128 \rceil` for a payload of *b* bits. The
required rate of 2.5 G coefficients/s is 2.78 coefficients a cycle at 900 MHz.
The figures quoted below come from the testbench runs of the RTL (run record
Rate change) and from the formulas, whose steady-state values a cycle-stepped
schedule of lanes and arbiter reproduces to within 0.001.

Packing ahead of the grant
~~~~~~~~~~~~~~~~~~~~~~~~~~

As soon as a lane's oldest chunk (its head) is a Huffman chunk whose tables are
built, the second pass reads the chunk's symbol words in order and packs one
code a cycle, 6 cycles from buffer read to packed word. Each finished word *k*
of the packed stream is written into word *k* of the chunk's own symbol words,
and only once the second pass has read that word. Only the head chunk is
packed. A chunk built behind it waits, with its bank clock gated, until the head
has been sent. An RLE-only chunk is not packed and is streamed raw on its grant,
as before.

On the grant the lane sends the header and the 24 table beats, which are read
from the chunk's bank, and then the stored packed words at one a cycle. Words
that the packer finishes after the drain has caught up with it go straight to
the output. The table takes

.. math::

   T = 8\,(8 + 7 + 7) + 4 = 180

cycles from the header to the first payload beat. The last table beat leaves
178 cycles after the header, because the 128x64 macro gives the 16 beats of
the LSB and run contexts at eight words a beat, and the 64x64 macro's MSB beats
and the second half of the 128x64 macro's are read only one beat ahead. The
drain reads the first stored word in the cycle after the last table beat, and
the word leaves a cycle later. While the table is read, the bank's read ports
belong to it, and the second pass waits.

A code is up to 12 bits long and a symbol takes 8 bits of its word, so the
packed stream can run ahead of the symbol words read, and a whole chunk can pack
into more words than its symbols took. The packer therefore writes a word only
over a symbol word that has been read. When its next word would reach the
reader, the packer waits, and the second pass waits with it. Before the grant
the chunk then waits for its grant, and after it the words go straight to the
output once the stored words have been sent. No word is lost, and the payload
is the same. The second pass reads up to two words ahead of the symbol it
codes, and a code reaches the packer a few cycles after its symbol, so the
packer waits only where the packed stream leads the symbol words consumed by
more than those words and the codes in flight. The reference model's
worst-case bins at a code-length limit of 12, with the coefficients of the
longest codes first, reach the reader when the chunk waits some hundreds of
cycles for its grant (design review, R3-1), and a lead of three words already
does. No bound on the lead is proved, so the wait must stay. The lane's unit
bench exercises it by holding the packer's count of words read at three.

Symbol buffer port
~~~~~~~~~~~~~~~~~~

The symbol buffer has one port, which four users share in this order of
priority:

==========================  ==========================================
user                        worst-case rate, words a cycle
==========================  ==========================================
symbol writer               1/4 in a burst of four symbols a cycle,
                            1/8 sustained at two symbols a coefficient
packed writes               1/10.7, since a word holds at least 128/12
                            codes
drain of stored words       1, while stored words wait and the lane
                            output will have room for the word
second-pass reads           1/16, up to two words ahead of the coder
==========================  ==========================================

The symbol writer always wins, because its queue holds two words. Packed
writes come next, so that the packer's advance, which closes in one cycle, sees
only the writer's request, and they take at most one cycle in ten from the
drain. The second pass reads up to two words ahead and needs one word in 16
cycles, so it loses nothing to a packed write. While a chunk is packed ahead of
its grant the port is busy for at most :math:`1/4 + 1/10.7 + 1/16 < 0.42` of
the cycles, and packing keeps one code a cycle. On the grant the drain takes
the port until it has caught up with the stored words, so a chunk that is still
packing then pauses for as many cycles as there are stored words. During the
drain the symbol writer takes one cycle from it for each word that it stores,
at any symbol density, and at most one cycle in four.

The words of a Huffman chunk stay held in the ring, and count against its 256
words, from the symbol writer's write until the chunk's last beat has been
sent. They are then freed together. The raw words of an RLE-only chunk are
freed as they are read. Addresses count modulo 256, so a chunk's symbol words,
and the packed words written over them, wrap at the end of the ring in the same
way.

A core reset in mid-pack clears the pointers, the chunk records and the store.
The stored words are left in the ring unread, and the chunk is dropped like
every chunk in flight. Lane enables change only while every lane and the
arbiter are idle, when no word is packed or stored. While ``payload_tready``
is low in mid-drain, the drain reads a word only when the lane output will
have room for it in the next cycle, since the word leaves the macro then (its
spare register is empty and its beat register is empty or taken). The
packer goes on over the words already read, and the next chunk's symbols fill
the ring until it is full.

Arbiter hold
~~~~~~~~~~~~

The arbiter carries one chunk at a time. A Huffman chunk that has been packed
before its grant holds it for the header, the table and its packed words:

.. math::

   H_H = 1 + T + P

A chunk that is granted with *s* symbols still to pack holds it for about
:math:`1 + T + s` cycles instead, because the table stops the packing. The
arbiter adds about *g* = 8 cycles between two chunks (the last beat leaves the
output register and the head pipeline settles).

An RLE-only chunk is ready as soon as it overflows, and it holds the arbiter
until its last coefficient has been coded and its last symbol word sent. If the
lane has coded *c* coefficients of the chunk when the grant arrives, the hold
is about

.. math::

   H_R = 1 + \max\left(N - c,\ \lceil S / 16 \rceil\right)

The second term counts the raw beats of 16 symbols, and it matters only when
the whole chunk is already in the buffer.

Bank-free deadline
~~~~~~~~~~~~~~~~~~

While a lane codes a chunk into one histogram bank, the chunk before it is
built, packed and sent from the other bank. That bank is cleared, which takes
128 cycles, once the chunk is packed and its table has been sent. The bank
must be free again when the lane starts the chunk after next, so for a Huffman
chunk followed by a chunk of :math:`N_{next}` coefficients

.. math::

   B + \max\left(S + 6,\ W\right) + 1 + T + 128 \le N_{next}

where *W* is the wait for the grant after the tables are built. The table
time counts whether the grant comes before or after the packing ends, because
a chunk granted early stops packing while its table is read (design review,
R3-2). The grant wait and the payload's hold count only where they exceed the
packing, and the
chunk's ring words, which are held until its last beat, count against the ring
and not against the deadline. When the sum is larger, the lane holds
``tready`` low for the difference. This costs rate but loses nothing. Note
that the deadline is the length of the next chunk, and a short edge tile
tightens it. On a plane 3,840 pixels wide each row has 8 tiles, the last of
them 4,096 coefficients, and with four lanes all of those fall on lane 3.

In step and after drift
~~~~~~~~~~~~~~~~~~~~~~~

When the lanes are fed in step, their chunks end in the same cycle and their
tables are ready together. The last lane in the rotation waits for the other
:math:`L - 1`, so :math:`W = (L - 1)(H_H + g)`, and the deadline with
:math:`N_{next} = N` gives the in-step bound

.. math::

   B + \max\left(S + 6,\ (L - 1)(1 + T + P + g)\right) + 1 + T + 128 \le N

With *P* at most 192 (12 bits a symbol) the second term of the maximum is at
most 1,143 cycles for four lanes. A full tile therefore meets the bound for
every Huffman chunk, since *B* is at most 4,000 and *S* at most 2,048, which
gives at most 6,363 cycles. Once the lanes have drifted apart, *W* is small,
and the limit is the arbiter itself, which must carry *L* chunks, and their
share of the size field, in the time one lane takes for one. A size-field chunk
takes about 206 cycles plus 7 for each tile of its layer from its header to its
last beat, because the size unit codes one tile in about seven cycles. For a
layer of *n* tiles

.. math::

   L\,\left(1 + T + P + g + 7 + \frac{206 + g}{n}\right) \le N

This holds up to *P* = 1,851 for four lanes on a layer of 255 tiles and up to
*P* = 1,638 on a layer of one tile, above any Huffman chunk.

Sustained rate
~~~~~~~~~~~~~~

For a layer of Huffman chunks (:math:`dN \le 2048`) the rate *R* in
coefficients a cycle is set by the lanes or by the arbiter:

.. math::

   R_H = \min\left(L,\ \frac{N}{1 + T + P + g}\right)

For a full tile :math:`R_H = L` for every Huffman chunk. A layer of Huffman
chunks therefore keeps 2.5 G/s.

For a layer of RLE-only chunks, a lane that waits for the grant keeps coding
into its ring until 4,096 symbols wait, which is :math:`4096 / d`
coefficients. The chunk then holds the arbiter for the rest of its
coefficients:

.. math::

   R_R(d) = \min\left(L,\ \frac{N}{\max\left(N - 4096 / d,\ dN / 16\right)}\right)

This rate falls to 2.78 coefficients a cycle at

.. math::

   d = \frac{4096}{N\,(1 - 1 / 2.78)} = 0.78

for a full tile, which is about 6,400 symbols a chunk. The figure holds for
three lanes and for four.

A layer whose chunks alternate between RLE-only chunks of density *d* and
Huffman chunks of :math:`S_H` symbols is limited by chunk order. With three
lanes each lane alternates too. The arbiter is waiting for each Huffman chunk
when its tables are built, so the chunk leaves

.. math::

   \Lambda = B + 1 + T + S_H + g

cycles after its last coefficient, and only then can the RLE-only chunk behind
it, on the next lane, be granted. That chunk has taken in :math:`4096 / d`
coefficients and stalled, and it codes the rest while it holds the arbiter. In
the steady state two chunks take
:math:`N - 2048 / d + \Lambda / 2` cycles on the arbiter, so for three lanes

.. math::

   R_M(d) = \min\left(3,\ \frac{2N}{N - 2048 / d + \Lambda / 2}\right)

With :math:`S_H` = 2,000, *B* = 860 (the build time measured for such chunks)
and *d* = 1, :math:`\Lambda` = 3,049 and :math:`R_M` = 2.14 coefficients a cycle
(1.92 G/s). Packing ahead does not change this rate, because the arbiter is
already waiting when the tables are built. Even with :math:`\Lambda` = 0 the
bound is :math:`2N / (N - 2048 / d)` = 2.67 at *d* = 1, so a mixed layer at one
symbol a coefficient stays below 2.78 whatever the Huffman chunks cost. With
:math:`\Lambda` = 3,049 the formula keeps 2.78 up to *d* = 0.53. It is
about 1% optimistic there: a steady mix of 48 tiles at *d* = 0.53 read 2.767
coefficients a cycle in the design review's own simulation (R3-3), so such a
layer keeps 2.5 G/s only below about 0.52.

=============================  ================  ===================
layer                          coefficients a    G coefficients/s
                               cycle, 3 lanes    at 900 MHz
=============================  ================  ===================
Huffman, 2,048 symbols         3.00              2.70
RLE-only, *d* = 0.5            3.00              2.70
RLE-only, *d* = 0.78           2.78              2.50
RLE-only, *d* = 1              2.00              1.80
RLE-only, *d* = 2              1.33              1.20
mixed, *d* = 0.53 and 2,000    2.80 (formula)    2.52
mixed, *d* = 1 and 2,000       2.14              1.92
=============================  ================  ===================

The density run of the testbench measures the rate at 0.5, 1 and 2 symbols a
coefficient and on a short mix of eight chunks fed in step, the mixed_layer
run on the steady-state mix, and the dense_in_step run measures it with the
lanes fed in step.

Symbol buffer ring
~~~~~~~~~~~~~~~~~~

The symbol buffer is a ring of 256 words of 16 symbols. A chunk of at most
2,048 symbols stays in one half of 128 words. A chunk that overflows continues
into the other half as soon as the older chunk there has been sent, so it can
take in the whole ring (4,096 symbols) while it waits for the grant. The lane
holds ``tready`` low only while 4,096 symbols are waiting.

Table build time
----------------

The table builder handles the contexts in order. For context *c* it reads the
context's :math:`w_c` words (64 words of four bins each), sorts its
:math:`n_c` occupied bins, runs :math:`m_c = n_c - 1` merges at one a cycle,
and then derives the lengths and writes the codes back. Its time from start to
done is

.. math::

   B = \sum_c \left( a\,(n_c + w_c) + m_c + k \right)

where *a* is the builder's cycles for each word and bin it handles (about 2)
and *k* its fixed cost per context. Both are properties of the implementation.
The histogram drain adds at most 4 cycles, and the codes of each chunk must be
written within 4,000 cycles of its last coefficient. The builder's target
is 3,600 cycles. The table_build run of the testbench measures the worst case
and reports it as ``table_build_cycles``.

*B* grows with the occupied bins. The three contexts have 768 bins, but
coefficients cannot fill the run context. Run bin 0 never occurs. The run bins
of 1 to *k* zeros need :math:`k (k + 1) / 2` zeros and a non-zero coefficient
between each two runs, and each bin of a run of 128 or more needs at least 128
zeros. A chunk of 8,192 coefficients therefore occupies at most 127 run bins
and fewer than 640 bins in all. The worst-case chunk of the reference model
occupies all 256 LSB and 256 MSB bins and 118 run bins (630 in all) with
2,048 symbols. The table_build run must include a chunk at least as hard.

Resets
------

Both reset inputs are asynchronous and active low. Each is synchronized on
``core_clk`` by a two-stage synchronizer of its own, and all other flops have a
synchronous reset. You must hold each reset low for at least 4 ``core_clk``
cycles (4.44 ns). The resets can be asserted and released in any order.

==================  ==========================  ===========================
reset               clears                      keeps running
==================  ==========================  ===========================
``core_rst_n``      lanes, arbiter, size unit,  ``cfg_clk``,
                    counters, sticky status     ``cfg_clk_out``, register
                    bits                        port and its registers
``cfg_rst_n``       ``LANE_ENABLE``,            the core domain, with the
                    ``CODE_LIMIT``, geometry,   enables it is using
                    register transactions in
                    flight
both                all of the above, and the   nothing
                    divider
==================  ==========================  ===========================

After a core reset each lane clears both histogram banks, writing every word to
zero in 128 cycles, and keeps ``coefN_tready`` low until the clear has
finished. ``STATUS.CORE_RESET`` reads 1 from the reset until every lane has
finished. The arbiter then expects sequence number 0 on the lowest enabled
lane, and the core takes its enables from ``LANE_ENABLE``. Because
``cfg_clk`` keeps running, you can program the registers while the core is
held in reset.

The register-domain reset is held until 4 ``core_clk`` cycles after the
synchronized ``cfg_rst_n`` has been released and the divider is running, so
that the register flops see at least two ``cfg_clk`` edges in reset. A
transaction in flight is dropped without a response, unless its response was
raised before the reset reached the register flops. A reset of the register
domain alone does not stop the core. The lanes take the reset geometry and
code-length limit at the first beat of their next chunk, and the core keeps the
enables it is using until every lane and the arbiter are idle and then takes
the reset value (all ones).

The divider is stopped only while both synchronized resets are asserted, and
only once the register flops have seen a ``cfg_clk`` edge in reset and hold no
response. A reset of either domain alone therefore does not stop or shorten a
``cfg_clk`` pulse. When either reset of such a pair is released, the divider is
held low until it restarts, whether or not it had stopped, so it restarts low
from the core domain alone. In a four-state simulation from unknown flop states
``cfg_clk_out`` is therefore unknown while both resets are asserted, because the
stop waits on register flops that only ``cfg_clk`` can set, and known from the
release on.

At power-up the register flops start at any value, and ``cfg_clk`` can stop
before ``LANE_ENABLE`` has taken its reset value. While both resets are
asserted, the core therefore enables every lane without reading the
register. By the time the core takes ``LANE_ENABLE`` again, the register holds
its reset value, and after a reset of both domains every lane is enabled.

No port accepts a transfer while the logic behind it is in reset. Edges are
``core_clk`` rising edges, counted from the fall of the reset pin:

===========================================  ==================================================
port                                         held
===========================================  ==================================================
``coefN_tready``                             low from the second edge after ``core_rst_n``
                                             falls until the bank clear has finished
``payload_tvalid``                           low from the second edge after ``core_rst_n``
                                             falls until the core reset ends
``size_report_valid``                        low from the third edge after ``core_rst_n``
                                             falls until the core reset ends. A chunk whose
                                             last beat was accepted up to the second edge
                                             still gets its report, which can fall in the
                                             cycle after that edge, the first of the reset.
``cfg_awready``, ``cfg_wready``,             low from the fifth edge after ``cfg_rst_n``
``cfg_arready``, ``cfg_bvalid``,             falls at the latest, until the register-domain
``cfg_rvalid``                               reset ends. A response can still be raised up
                                             to the third edge, and it stays valid until the
                                             next ``cfg_clk_out`` edge, where the master can
                                             take it.
``cfg_clk_out``                              stopped low from the fifth or sixth edge after
                                             the second of the two resets falls. It rises
                                             again at the sixth edge after either reset is
                                             released.
===========================================  ==================================================

A transfer offered in the first cycle after a port's hold ends is accepted
normally.

Clocking
--------

=================  ==========  ============================================
clock              period      source
=================  ==========  ============================================
``core_clk``       1.111 ns    port on the south edge, 900 MHz
``cfg_clk``        2.222 ns    divider flop in ``clock_reset``, divide by 2,
                               synchronous to ``core_clk``
``cfg_clk_out``    2.222 ns    ``cfg_clk`` forwarded to its port
``core_clk``,      10 ns       scan shift with ``test_mode`` = 1, which
shift                          makes the clock mux pass ``core_clk`` as
                               ``cfg_clk``
=================  ==========  ============================================

``cfg_clk`` clocks only the AXI4-Lite slave and its registers. Paths between
the two clocks are ordinary single-cycle paths with no synchronizer. Clocks are
gated per lane and per histogram bank. The gates are ASAP7 integrated clock
gates behind the ``clock_gate`` wrapper, with ``scan_en`` on their test
enable. A lane drops ``tready`` before its gate closes.

Full scan has 16 chains, shifted at 100 MHz on ``core_clk`` with ``test_mode``
and ``scan_en`` at 1. The reset synchronizer flops are kept out of the
chains.

===========================================  ====================
clock tree target                            limit
===========================================  ====================
``core_clk`` insertion delay                 350 ps (built to
                                             about 300 ps)
``cfg_clk`` insertion delay                  420 ps
skew per domain, macro clock pins included   80 ps
transition on clock nets                     45 ps
trunk layers, root to last buffer level      M6 and M7
===========================================  ====================

The ``cfg_clk`` insertion delay is the ``core_clk`` insertion up to the
divider, plus the divider's clock-to-output of about 66 ps, the mux of about
25 ps and the ``cfg_clk`` tree of about two buffer levels:

.. math::

   t_{cfg} = t_{div} + t_{cq} + t_{mux} + t_{tree} \approx t_{div} + 160\ \mathrm{ps}

A divider clocked at the end of a 350 ps core tree would give about 510 ps.
The divider and the mux are therefore placed beside the clock root and clocked
from an early branch, which keeps :math:`t_{div}` short. Because the two
domains exchange single-cycle paths, the ``cfg_clk`` sinks must still arrive
close to the ``core_clk`` sinks. The core tree is built to about 300 ps, so
that the ``cfg_clk`` tree can be balanced to it within 420 ps.

The tree is built in three steps. Before the tree builder runs, the scan
chains are stitched, the lane and bank gates are sized to ICGx8DC (SLVT),
which keeps their outputs under 45 ps, and the divider, its output cells and
the clock mux are placed beside the ``core_clk`` pin. The clock pins of the
gates, the memories and the divider are then detached, because the builder
would otherwise treat the gates as sinks and pad the register tree to meet
them. The builder makes each register tree alone: the shared core tree, one
below each lane gate and one below the clock mux, with SLVT BUFx16f buffers.

After it, a root buffer at the pin drives buffered trunks (BUFx24, SLVT) to the
core tree, to each lane gate and to the ``cfg_clk`` tree, and the divider hangs
on the port net. A trunk stage costs about 35 ps at SS however long its
segment, so each trunk takes the fewest buffers that keep its segments within
100 um and give every segment an L-shaped route clear of the memories, and its
segments are made equal. The branches are balanced by
their arrival with delay buffers where needed. Each bank gate is placed beside
its memories, and every memory clock pin gets a buffer of its own, hung on the
net of its tree whose arrival matches the flops'. The tree is balanced and
timed on M6 wire estimates. Buffer nets over 42 ps on them, and leaf nets over
38 ps on the platform's clock wire estimate of 51 ohm/um (leaf nets reach their
registers on the lower layers), are then split, or their drivers are upsized or
moved toward the far loads. Those repairs are judged again on global routes
with the memories' M6 cut. Once no net is slow there, every leaf whose
registers end more than 10 ps past the latest branch is moved to the net of
its branch whose arrival brings it nearest that branch, and the tree is routed
and judged once more. The
constraints are read again with the built tree, since a generated clock keeps
the source latency that it had when it was defined, and setup and hold are
repaired at SS and FF.

Scan chains are stitched by placement, one clock branch at a time: the flops
of each lane gate and the ungated ``core_clk`` flops are taken as groups from
west to east, and within a group they are ordered along bands 3 um high that
are run west to east and east to west in turn. The order is cut into 16 chains
of equal length. Where a chain passes from one branch to the next, a lock-up
latch (DLLx1) clocked by the launching flop's clock holds the data for half a
cycle, because the trees of two lanes may differ by most of the skew limit
(three such latches for three lanes). The 133 flops behind the clock mux close
the last chain, behind a lock-up latch of their own, so that no other link
crosses between the two clocks. Each chain
starts at its ``scan_in`` pin and ends through a buffer on its ``scan_out``
pin. Because the scan flops have only an inverted output, every link inverts.

Data nets are held to 80 ps of transition at every corner. Before global
routing, each output port's buffer is moved to its port, so that the long wire
comes ahead of the buffer, where design repair judges it; the repair then runs
with ``test_mode`` free and aims 20% below the limit, and the drivers of nets
that the netlist holds constant, which the repair skips, are upsized.

Floorplan
---------

The outline is an L. Its bounding box has a width to height ratio of 1.6, and
the northeast corner, 40% of the width by 45% of the height, is left to the
rate-control block. The die is the bounding box. The notch holds no row,
cell, pin, wire, via or strap of this block. The starting utilization is 52%,
standard cells and macros over the core area of the L.

The L covers :math:`1 - 0.40 \times 0.45 = 0.82` of its bounding box, so a
core area *A* gives a core height *H* from :math:`0.82 \times 1.6\,H^2 = A`.
The floorplan script computes the outline from the synthesized netlist's area,
and the outline is fixed at RTL freeze.

The outline of the frozen netlist (three lanes, 26,092 um2 of standard cells
and macros after synthesis) is:

=============================  =====================
item                           value
=============================  =====================
die (bounding box)             316.656 x 197.910 um
bounding-box area              62,670 um2
core margin                    1.08 um on each side
notch (northeast corner)       from x 189.972, y 108.810 um
core area of the L             50,275 um2
utilization at synthesis       51.9%
=============================  =====================

The width of 316.656 um is 1.600 times the height. A later netlist must keep
this outline, and the floorplan check fails on any other die.

The three lanes have these macros:

=========================  ===============  =====  ==========
macro                      size (um)        count  area (um2)
=========================  ===============  =====  ==========
``fakeram_256x128``        16.72 x 84       3      4,213
``fakeregfile_128x64``     8.36 x 33.6      6      1,685
``fakeregfile_64x64``      8.36 x 28        7      1,639
``fakeram7_256x32``        8.36 x 42        1      351
total                                       17     7,888
=========================  ===============  =====  ==========

The west 60% of the width holds the lanes, one column of 62.6 um each. Lanes 0
and 1 stand back to back at x = 63.7 um, with their macros from x = 36.9 to
90.4 um. Lane 2 has no partner, so its macros stand at the west edge of its
column, from x = 126.3 to 153.0 um, with their pins facing east. Its logic then
lies in one piece between its macros and the shared units of the lower arm.
Each lane has its symbol buffer at the foot of its column, flush with the south
edge, and its four register files at the head, flush with the north edge. The
register files stand in two columns of 8.36 um, one for each bank, 10 um apart,
with the 128x64 (33.6 um) above the 64x64 (28 um). Between the symbol buffer
and the register files a corridor of at least 10 um carries the lane-to-arbiter
bus, so the core must be at least :math:`84 + 61.6 + 10 = 156` um high. In this
outline the corridor runs from y = 85.1 to 135.2 um. If the outline from the trial synthesis is
lower than 156 um, the register files are placed beside the symbol buffers in
the lower arm instead.

Macros are placed in R0 or MY only. Their pins are on M4 along one vertical
edge and their obstructions cover M1 to M4, so M5 to M7 pass over them. Lanes
are mirrored in pairs so that their macro walls stand back to back, and every
macro's pin edge faces the logic of its lane across a channel of about 10 um
for hold buffers.

The ``coefficient_input`` units, whose port registers take the inputs
straight from the pins, are placed in a strip along the west edge, each with
one register stage into its lane. The lower arm east of the columns holds the
shared units. The arbiter is placed by the inner corner, where the lane buses
arrive, with the payload pins on the south edge below it. The size unit and its
two macros are under the south edge of the notch, next to the size-report pins,
and the register slave is by the east edge. Each lane bus (about 140 wires)
runs east on M6 over the macros and through the corridor, with a register at
the lane and one at the arbiter.

=============================  ======================================
pins                           edge
=============================  ======================================
``coef0_`` to ``coef3_``       west
``payload_``                   south, below the arbiter
``size_report_``               south-facing edge of the notch
``cfg_``, ``cfg_clk_out``,     east edge of the lower arm
``cfg_rst_n``
``core_clk``                   south, near 0.3 of the width
``core_rst_n``, ``scan_``,     south
``test_mode``
=============================  ======================================

Signals are routed on M1 to M7. The ``core_clk`` trunk runs north from its pin
to the centre of the flop distribution.

Power grid
----------

The standard-cell rails are on M1 and M2. The supply is carried by a mesh on
M8 (east-west) and M9 (north-south): each strap is 1.6 um wide, at a pitch of
5.4 um for each net, so that each net's mesh reads about 1.35 ohm a square in
both directions at the sign-off resistance of 0.401 ohm a square. The notch
gets no strap.

The rails and the memories' M4 pins are not stacked up to the mesh through M8.
M8 runs along the rails and the memory pins, so a wide M8 strap of one net lies
over rails and pins of the other and would cut their stacks. Instead, thin M7
straps (0.288 um, one of each net every 4.32 um) cross every rail, take a two-cut
stack from each rail of their net, and meet the M8 straps every 2.7 um. Each
memory gets its own M7 straps (0.544 um, one of each net every 4.32 um from its
west edge), so that every memory is crossed by at least two straps of each net
wherever its column lies; they take its M4 pins up to M8, and the core's M7
straps give way over the memories. The M7 straps take about 16% of the M7
tracks in the core and 28% over the memories.

This departs from the architecture's rule of straps on M8 and M9 only. On run
full-pass-b, whose grid followed that rule (0.8 um M9 straps fed at single
points, 0.12 um M8 straps along the rails of their own net, rails and memory
pins stacked to M9), sign-off read 44.5% of drop on VDD and 48.4% on VSS. The
rails under each M8 strap reached the mesh only where that strap did, and many
memory pins had no stack. Trial grids on the placed database of that run,
without M7 straps, read 10 to 37%; the grid above read 1.64% on VDD and 1.51%
on VSS there (same solver and resistances as sign-off, that run's workload
power with the memory powers below). Those trials are no sign-off figure. On
run full-pass-d's routed layout, with this grid, sign-off read 1.66% on VDD and
1.55% on VSS.

The supply comes from the chip's bump array over the block: one bump of each
rail every 50 um in both directions, VDD at (12.5 + 50 i, 12.5 + 50 j) um and
VSS at (37.5 + 50 i, 37.5 + 50 j) um from the die's southwest corner, so that
the two rails form a checkerboard 25 um apart in both directions. Inside the
arrays no point is more than 35.4 um from a bump of each rail; at the edges the
farthest points are 44.2 um from a VDD bump (the upper arm's northeast corner)
and 53.0 um from a VSS bump (the die's southwest corner). The block meets 25
VDD and 20 VSS bumps. Each bump's pad is
16 um square and lands on every M9 strap of its net that lies wholly under it;
a bump whose pad lies partly beyond the block's edge feeds only the straps
inside it. The sign-off analysis feeds each such strap over the pad's length,
as a row of points one strap width apart (signoff/power_sources.toml, written
by flow/scripts/power_sources.py from these figures: 594 points for VDD and
480 for VSS). Feeding the whole length of every M9 strap instead would hide the
drop between bumps; a single point a bump would charge the pad's own spread to
the block.

The static IR drop must stay within 2.5% of the supply on each rail, at the
power of the workload run of the testbench plus the macro powers below.

=========================  ============  =====  ===========
macro                      power each    count  total
=========================  ============  =====  ===========
``fakeram_256x128``        4 mW          3      12 mW
``fakeregfile_128x64``     2 mW          6      12 mW
``fakeregfile_64x64``      1.5 mW        7      10.5 mW
``fakeram7_256x32``        1.5 mW        1      1.5 mW
total                                    17     36 mW
=========================  ============  =====  ===========
