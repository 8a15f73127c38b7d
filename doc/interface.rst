Residual entropy encoder interface
==================================

The block takes coefficients on one AXI4-Stream input for each lane and sends
the coded chunks on one AXI4-Stream payload output. It reports the size of
every lane chunk to rate control on a port without handshake, and it is
configured through an AXI4-Lite register port that runs on the forwarded
``cfg_clk_out``. The chunk, header and tag formats are given in the
Residual entropy encoder specification, sections Payload format and Chunk tag.

Ports
-----

*N* is the lane, 0 to 3. The budget is the external delay at the pin, which is
the part of the cycle that the logic outside uses before an input arrives or
after an output leaves. The ``core_clk`` budgets are taken against
``core_clk``, and the ``cfg_`` budgets against ``cfg_clk_out`` at its pin.
Every port is assumed to be driven by ``BUFx4_ASAP7_75t_L`` and loaded with
10 fF.

=======================  ===  =====  ===============  ========  ================================
port                     dir  width  clock            budget    description
=======================  ===  =====  ===============  ========  ================================
``core_clk``             in   1                                 clock, 900 MHz
``core_rst_n``           in   1      asynchronous               core domain reset, active low
``cfg_rst_n``            in   1      asynchronous               register domain reset, active
                                                                low
``coefN_tdata``          in   16     ``core_clk``     500 ps    coefficient, two's complement
``coefN_tvalid``         in   1      ``core_clk``     500 ps    beat valid
``coefN_tlast``          in   1      ``core_clk``     500 ps    last coefficient of the chunk
``coefN_tuser``          in   32     ``core_clk``     500 ps    chunk tag, taken on the first
                                                                beat
``coefN_tready``         out  1      ``core_clk``     500 ps    lane accepts the beat
``payload_tdata``        out  128    ``core_clk``     445 ps    header, table or payload beat
``payload_tkeep``        out  16     ``core_clk``     445 ps    valid bytes
``payload_tvalid``       out  1      ``core_clk``     445 ps    beat valid
``payload_tlast``        out  1      ``core_clk``     445 ps    last beat of a chunk
``payload_tready``       in   1      ``core_clk``     445 ps    muxer accepts the beat
``size_report_valid``    out  1      ``core_clk``     390 ps    one-cycle report of a lane chunk
``size_report_bytes``    out  16     ``core_clk``     390 ps    chunk size in bytes
``size_report_tag``      out  32     ``core_clk``     390 ps    chunk tag as received
``cfg_clk_out``          out  1                                 ``cfg_clk`` forwarded, 450 MHz
``cfg_awaddr``           in   8      ``cfg_clk_out``  1,110 ps  write byte address
``cfg_awvalid``          in   1      ``cfg_clk_out``  1,110 ps  write address valid
``cfg_awready``          out  1      ``cfg_clk_out``  1,110 ps  write address accepted
``cfg_wdata``            in   32     ``cfg_clk_out``  1,110 ps  write data
``cfg_wstrb``            in   4      ``cfg_clk_out``  1,110 ps  write byte strobes
``cfg_wvalid``           in   1      ``cfg_clk_out``  1,110 ps  write data valid
``cfg_wready``           out  1      ``cfg_clk_out``  1,110 ps  write data accepted
``cfg_bresp``            out  2      ``cfg_clk_out``  1,110 ps  write response
``cfg_bvalid``           out  1      ``cfg_clk_out``  1,110 ps  write response valid
``cfg_bready``           in   1      ``cfg_clk_out``  1,110 ps  write response accepted
``cfg_araddr``           in   8      ``cfg_clk_out``  1,110 ps  read byte address
``cfg_arvalid``          in   1      ``cfg_clk_out``  1,110 ps  read address valid
``cfg_arready``          out  1      ``cfg_clk_out``  1,110 ps  read address accepted
``cfg_rdata``            out  32     ``cfg_clk_out``  1,110 ps  read data
``cfg_rresp``            out  2      ``cfg_clk_out``  1,110 ps  read response
``cfg_rvalid``           out  1      ``cfg_clk_out``  1,110 ps  read data valid
``cfg_rready``           in   1      ``cfg_clk_out``  1,110 ps  read data accepted
``scan_en``              in   1      ``core_clk``     4 ns      scan enable, and test enable of
                                     in shift                   the clock gates
``test_mode``            in   1      static                     1 selects ``core_clk`` as
                                                                ``cfg_clk``
``scan_in``              in   16     ``core_clk``     4 ns      scan chain inputs
                                     in shift
``scan_out``             out  16     ``core_clk``     4 ns      scan chain outputs, low until
                                     in shift                   the chains are stitched
=======================  ===  =====  ===============  ========  ================================

The scan budgets are 40% of the 10 ns shift period. The ports of a lane at or
above ``LANES`` exist, and their ``tready`` is tied low.

Coefficient inputs
------------------

A chunk is the run of beats on one lane from its first beat to its end. The
first beat after a reset, or after the end of the lane's previous chunk, is a
chunk's first beat, and its ``tuser`` is the chunk tag. ``tuser`` is ignored on
every other beat. A chunk ends at ``tlast`` or at the tile's size, whichever
comes first, as the specification gives in section Chunk tag. Coefficients
outside the codable range are saturated and counted, as given in section
Coefficient symbols.

``coefN_tready`` is low while the lane is disabled, in reset or clearing its
banks, and whenever the lane has no room for a coefficient. It can fall
between any two beats, also inside a chunk. Each lane is flow-controlled on its
own, and the lanes can drift apart by up to one chunk.

A lane takes ``tvalid``, ``tdata``, ``tlast`` and ``tuser`` straight into a
port register, and ``coefN_tready`` comes from a register too. Behind the port
register the lane buffers up to three beats, which keeps one beat a cycle
while its coder keeps pace. Because ``tready`` is decided before ``tvalid`` is
seen, the lane counts a beat on its way in every cycle in which ``tready`` is
high, and ``tready`` falls once two of the three places are taken and such a
beat could arrive. A beat reaches the run-length coder two cycles after it was
accepted at the earliest.

Payload output
--------------

Chunks leave one after another, each from a header beat to the beat with
``payload_tlast``, in the order given in the specification's section Chunk
order. ``payload_tkeep`` is all ones on every beat but the last of a chunk,
where it marks the low bytes that are valid. ``payload_tvalid`` can be low
between two beats of one chunk.

A lane packs a Huffman chunk before the arbiter reaches it. The header is
followed by the 24 table beats, which take 180 cycles from the header to the
first payload beat, and a chunk that was packed before its grant then sends
its payload at one beat a cycle, less one cycle for each symbol word that the
lane stores meanwhile. A chunk that is granted while it is still
being packed sends its payload as it is packed, at one code a cycle, with
``payload_tvalid`` low between beats. The specification gives these times in
section Cycle budgets. An RLE-only chunk's beats leave as its coefficients are
coded, as before.

You can hold ``payload_tready`` low for any length of time. The block then
holds its beat, the lanes go on packing, fill their symbol buffers and finally
hold ``coefN_tready`` low. Nothing is lost.

Size report
-----------

In the cycle after the last beat of a lane chunk has been accepted,
``size_report_valid`` is high for one cycle. ``size_report_bytes`` then holds
the chunk's size in bytes (header and table included) and ``size_report_tag``
the tag received on the chunk's first beat. Size-field chunks are not reported.
The report has no handshake, and the receiver must take it in that cycle.
Because a chunk has at least two beats, two reports are at least two cycles
apart.

Register port
-------------

The AXI4-Lite slave runs on ``cfg_clk``. Registers are 32 bits wide at the byte
addresses below, and the two low address bits are ignored. The responses are
OKAY (0) and SLVERR (2).

The slave takes one write and one read at a time, and a read and a write can be
in progress together. The write address and the write data can come in either
order or in the same cycle. The write is carried out when both have been
accepted, and the next write address and data are accepted after the write
response.
Bytes whose ``cfg_wstrb`` bit is clear keep their value. Bits that are not
given below read 0 and ignore writes.

A transfer gets SLVERR in these cases, and a write with SLVERR changes
nothing:

* an address with no register (the read data is then 0),
* a write to a read-only register,
* a write to ``LANE_ENABLE`` while ``STATUS.BUSY`` is 1,
* a write that would leave ``CODE_LIMIT`` outside 8 to 12.

Registers
---------

==========  ==========================  ======  ==================  ==========================================
address     name                        access  reset               fields
==========  ==========================  ======  ==================  ==========================================
0x00        ``VERSION``                 RO      0x0001 in [31:16]   [7:0] ``LANES``, [31:16] 0x0001
                                                and ``LANES`` in
                                                [7:0] (0x00010003
                                                with three lanes)
0x04        ``LANE_ENABLE``             RW      one bit for each    [LANES-1:0] one enable for each lane
                                                lane (0x00000007
                                                with three lanes)
0x08        ``CODE_LIMIT``              RW      0x0000000C          [3:0] code-length limit, 8 to 12
0x0C        ``STATUS``                  RO/W1C  0x00000000          see below
0x10        ``COUNTER_CLEAR``           WO      0x00000000          [0] write 1 to set every counter to zero.
                                                                    Reads 0.
0x14        ``LOQ0_GEOMETRY``           RW      0x0037FF0E          see below
0x18        ``LOQ1_GEOMETRY``           RW      0x001B7E87          see below
0x20        ``CHUNKS_IN``               RO      0                   chunks whose first beat a lane accepted
0x24        ``CHUNKS_OUT``              RO      0                   lane chunks whose last beat left on the
                                                                    payload port
0x28        ``SEQUENCE_ERRORS``         RO      0                   sequence errors found by the arbiter
0x2C        ``LENGTH_ERRORS``           RO      0                   chunks with a length error
0x30        ``RLE_ONLY_CHUNKS``         RO      0                   lane chunks sent RLE-only
0x34        ``SATURATED_COEFFICIENTS``  RO      0                   coefficients saturated to the codable
                                                                    range
0x38        ``LAYER_ORDER_ERRORS``      RO      0                   layers dropped for a layer order error
0x3C        ``SIZE_FIELDS``             RO      0                   size-field chunks sent
==========  ==========================  ======  ==================  ==========================================

The counters are 32 bits wide and wrap. They count on ``core_clk`` beside
their events, and all events are counted, also when several events of one
counter fall in the same cycle. ``cfg_rst_n`` resets ``LANE_ENABLE``,
``CODE_LIMIT`` and the geometry registers. ``core_rst_n`` resets the counters
and the sticky ``STATUS`` bits.

=====  ===================  ======  =========================================
bit    ``STATUS`` field     access  meaning
=====  ===================  ======  =========================================
0      ``BUSY``             RO      a lane, the arbiter or the size unit holds
                                    a chunk, a symbol or a beat. The sizes
                                    kept for an open layer do not count. 0
                                    while the core is in reset.
1      ``SEQUENCE_ERROR``   W1C     the arbiter found a sequence error
2      ``LENGTH_ERROR``     W1C     a chunk had a length error
3      ``ORDER_ERROR``      W1C     an open layer was dropped
4      ``SATURATED``        W1C     a coefficient was saturated
8      ``CORE_RESET``       RO      the core is in reset or clearing its
                                    histogram banks
=====  ===================  ======  =========================================

The two geometry registers have the same fields. Sizes are in coefficients,
and each field holds its value minus one.

=======  ===================  =================  =================
bits     field                ``LOQ0`` reset     ``LOQ1`` reset
=======  ===================  =================  =================
[3:0]    ``COLUMNS`` - 1      14 (15 tiles)      7 (8 tiles)
[8:4]    ``ROWS`` - 1         16 (17 tiles)      8 (9 tiles)
[15:9]   ``LAST_WIDTH`` - 1   127 (128)          63 (64)
[21:16]  ``LAST_HEIGHT`` - 1  55 (56)            27 (28)
=======  ===================  =================  =================

The reset values describe a 7680x4320 LoQ-0 plane and a 3840x2160 LoQ-1
plane.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - A read and a write of one register accepted in the same cycle
     - The read returns the value before the write.
   * - A write to ``LANE_ENABLE`` while ``STATUS.BUSY`` is 1
     - SLVERR, and the enables do not change.
   * - A write to ``LANE_ENABLE`` accepted while the core is idle, and a chunk
       that starts before the core has taken the new value
     - The write is accepted, and a read returns the new value. The core goes on
       with the old enables and takes the new value the next time every lane
       and the arbiter are idle.
   * - A read of a counter while it counts
     - The value of one ``core_clk`` cycle within the read. A value is not
       made of bits from two cycles.
   * - Several events of one counter in one cycle
     - All are counted.
   * - A write of 1 to ``COUNTER_CLEAR``
     - Every counter is set to zero once. Events in the cycle of the clear
       are counted from zero. A counter read accepted in the same cycle as the
       write returns the value before the clear, and one accepted after the
       write response returns the count since the clear.
   * - A write to ``STATUS`` with some of bits 1 to 4 set
     - Each of those bits is cleared once. A bit whose event falls in the
       cycle of the clear stays set. The read-only bits ignore the write,
       and the response is OKAY.
   * - A write to ``CODE_LIMIT`` or a geometry register while a layer is
       coded
     - Each chunk takes the values present at its first beat and keeps them
       to its end. A chunk whose first beat is accepted after the write response
       uses the new value. One whose first beat falls between the write's
       address and its response can use either.
   * - A size-field chunk and lane chunks ready together
     - The size-field chunk is sent at the next chunk boundary, ahead of any
       lane chunk not yet started.
   * - Chunks of several lanes ready together
     - The arbiter sends them in chunk order, which is fixed.

Resets at the ports
-------------------

The resets, their minimum length and what each clears are given in the
specification's section Resets. At the ports you see the following.

A core reset drops the chunk that each lane is taking. The transform/quantizer
must start again with a new chunk of sequence number 0 on the lowest enabled
lane once ``coefN_tready`` rises. A chunk that is leaving on the
payload port when the core reset comes is cut off without ``payload_tlast``,
and it gets no size report. The specification's section Resets gives the
edge from which each port is held. The register port keeps working through a
core reset alone. Counters then read 0 and ``STATUS.CORE_RESET`` reads 1.

A register-domain reset drops the transaction in flight without a response.
A response raised up to the third ``core_clk`` rising edge after ``cfg_rst_n``
falls stays valid until the next ``cfg_clk_out`` edge, where you can still
take it. From the fifth edge at the latest, ``cfg_awready``, ``cfg_wready``,
``cfg_arready``, ``cfg_bvalid`` and ``cfg_rvalid`` stay low until the reset
has ended. The coefficient and payload ports keep working through it.

With both resets asserted, ``cfg_clk_out`` stops low from the fifth or sixth
``core_clk`` rising edge after the second of them falls. It starts again at the
sixth edge after either reset has been released.
