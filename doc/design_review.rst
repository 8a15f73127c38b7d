Design review
=============

The architecture of the block was reviewed before design work started. Each
case below was worked step by step through the plan, with its budgets
recomputed, and shows a fault. The plan was then fixed, and the fixes are part
of the Residual entropy encoder specification. Findings DR-1 to DR-13 come from
the first review, R2-1 to R2-6 from a second reading of the plan, and R3-1 to
R3-3 from a review of the change that packs Huffman chunks ahead of their grant,
made after RTL freeze. That review took the requirements and the change's
plan, worked port contention, the ring's wrap, resets, enable changes,
backpressure and chunk sizes through the plan and the RTL, and showed each
fault below by simulation. The covering runs are runs of the testbench unless
a unit bench or a flow step is named.

.. list-table::
   :header-rows: 1
   :widths: 7 33 14 30 16

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A plane 3,840 pixels wide has 8 tiles a row, the last one 4,096
       coefficients. With four lanes they all fall on lane 3, whose chunk
       before each needs about 5,300 cycles of build, wait and clear but gets
       4,096.
     - costs rate
     - The bank-free deadline is the length of the lane's next chunk. Empty
       histogram words are skipped, and the build time scales with the
       occupied bins.
     - workload with edge-tile geometry, edge_tiles, table_build
   * - DR-2
     - Four lanes in step with chunks of 1,500 symbols and a 3,000-cycle
       build. The last lane frees its bank about 1,000 cycles after its
       next-but-one chunk should start.
     - costs rate
     - The deadline includes the wait for the grant. The bounds in step
       (about 1,100 symbols) and after drift (about 1,900) are stated, and
       the transform/quantizer must allow the lanes to drift by one chunk.
     - dense_in_step
   * - DR-3
     - Chunks of 4,096 symbols (0.5 a coefficient) fill their half after
       4,096 coefficients, and each then holds the arbiter about 4,100 cycles
       while its coder runs. The block carries 2.0 coefficients a cycle
       (1.8 G/s).
     - breaks 2.5 G/s on dense layers
     - An overflowing chunk takes in the other half of the ring once the
       older chunk there has been sent. The lane stalls only with 4,096
       symbols waiting.
     - density at 0.5 symbols a coefficient, backpressure
   * - DR-4
     - A counter on ``cfg_clk`` misses a one-cycle core event that falls
       between two ``cfg_clk`` edges, and a one-cycle ``cfg_clk`` strobe acts
       on two core cycles.
     - wrong register values
     - Counters count on ``core_clk`` beside their events, with adders for
       several events in one cycle. Strobes into the core are qualified with
       the divider phase.
     - registers
   * - DR-5
     - ``fakeram7_256x32`` has no write mask. With two layers in the halves
       of one word, tile 0 of layer L+1 overwrites tile 0 of layer L while
       that layer's field is coded.
     - corrupts the payload
     - Each layer has 128 words of two consecutive tiles. The even tile's size
       waits in a register for the odd one.
     - size_field
   * - DR-6
     - Enables changed from 1111 to 1011 with chunks in flight send chunk
       *s* - 1 ahead of *s* - 2 and lose lane 2's beats behind a closed clock
       gate. A geometry write in mid-stream closes a layer at the wrong tile.
     - loses data, misorders
     - The tag carries plane, layer, tile, last-tile flag and sequence number,
       and the size unit closes a layer on the flag. Enable writes are taken
       only while the block is idle (SLVERR otherwise). Geometry is sampled
       at each chunk's first beat. ``tready`` falls before a lane's clock
       gate closes.
     - workload with LoQ-0 and LoQ-1 layers in turn, registers, edge_tiles
       with a lane disabled
   * - DR-7
     - ``tlast`` at beat 4,000 of an 8,192-coefficient chunk makes the rest a
       chunk of its own, and each later chunk of that lane leaves one place
       late without an error. A core reset alone restarts the rotation while
       the source carries on.
     - misorders without error
     - The lane checks the beat count at ``tlast``. The arbiter compares each
       head's sequence number with the one it expects, flags and counts a
       mismatch and realigns. After a core reset both sides start at number 0
       on the lowest enabled lane.
     - framing, resets
   * - DR-8
     - A reset edge asserted asynchronously on the divider inside its setup
       window gives a runt ``cfg_clk`` pulse (about one reset in 60 at SS).
       A stopped ``cfg_clk`` keeps the host from programming the block while
       the core is held in reset.
     - corrupts registers, blocks bring-up
     - Both edges of each reset are synchronized. The divider is reset only
       while both resets are asserted, so ``cfg_clk`` runs through a core
       reset alone.
     - resets
   * - DR-9
     - At 1 and 2 symbols a coefficient each chunk is RLE-only and holds the
       arbiter while it is coded, giving 2.0 and 1.33 coefficients a cycle
       (1.8 and 1.2 G/s). Three lanes are no better.
     - misses a requirement unseen
     - No change to the design, because the rate follows from RLE-only
       coding. The specification gives the rate as a formula of the symbol
       density, and rate control is given the density that keeps 2.5 G/s.
     - density at 1 and 2 symbols a coefficient
   * - DR-10
     - A 256-bin context needs a node store of 256 entries while both banks
       are full of counts. Five builders of about 5,000 flops exceed the whole
       standard-cell estimate.
     - wrong size and outline
     - The trial synthesis counted cells per unit and set ``LANES`` to 3. It
       gave 148,979 cells, so the planned size is about 150,000 cells
       (specification, Size).
     - trial synthesis report per unit
   * - DR-11
     - With three lanes the outline at 52% utilization is about 144 um high,
       less than 84 + 61.6 um and a corridor.
     - no floorplan for three lanes
     - The column scheme needs a core at least 156 um high. Below that the
       register files are placed beside the symbol buffers.
     - floorplan check in CI
   * - DR-12
     - With the divider as an ordinary core sink, ``cfg_clk`` insertion is
       the core insertion plus about 160 ps, over 420 ps once the core tree
       uses its 350 ps.
     - misses 420 ps
     - The divider and the clock mux are placed by the clock root on an early
       branch, and the core tree is built to about 300 ps.
     - clock-tree script after the tree, per domain and corner
   * - DR-13
     - The ``tready`` register of lane 3 lies about 135 um from its pin and
       needs about 120 ps of wire, and port registers had no planned place.
     - costs port margin
     - The ``coefficient_input`` skid buffers are placed in a strip along the
       west edge.
     - sign-off port budgets and port-register skew in ``func``
   * - R2-1
     - A Huffman chunk packs only while it holds the grant. On a layer that
       mixes RLE-only chunks with Huffman chunks of 2,000 symbols the block
       falls to 2.42 G/s, below the 8K60 rate.
     - misses 2.5 G/s on mixed layers
     - Packing ahead of the grant is built: a lane packs a Huffman chunk once
       its tables are built, into its own symbol words already read, and the
       arbiter drains the packed words at one a cycle. The hold falls to
       1 + 180 + *P* cycles and the grant wait leaves the bank-free deadline,
       which lifts the workload run from 2.975 to 3.000 coefficients a cycle.
       The mixed-layer loss stays, because it comes from chunk order and not
       from the hold. Each RLE-only chunk waits for the Huffman chunk before
       it, which leaves :math:`\Lambda = B + 1 + 180 + S + 8` cycles after
       its own last coefficient, and meanwhile takes in only 4,096 symbols.
       The rate is :math:`2N / (N - 2048/d + \Lambda/2)`, 2.14 coefficients
       a cycle at one symbol a coefficient and never above 2.67. Such a layer keeps
       2.5 G/s only below about 0.52 symbols a coefficient, as the
       integration notes tell rate control. Open above that.
     - density (density_mix), mixed_layer
   * - R2-2
     - Four 4K60 streams interleaved chunk by chunk would mix layers in the
       size store and corrupt the size-per-tile fields.
     - corrupts the payload
     - The chunks of one stream, plane and layer must be consecutive. The
       size unit checks the tags, drops the open layer and counts a layer
       order error.
     - size_field
   * - R2-3
     - The size unit's single histogram cannot hold the two contexts of a
       16-bit size.
     - size field cannot be coded
     - A size is coded as an LSB and an MSB symbol. The 256 LSB bins are in
       the 64x64 macro and the 128 MSB bins in flops beside it.
     - size_field
   * - R2-4
     - A sequence number that never arrives makes the arbiter wait for it
       forever.
     - hangs the block
     - When every enabled lane presents a head chunk and none carries the
       expected number, the arbiter takes the one that follows it most
       closely.
     - framing
   * - R2-5
     - With three lanes a lane chosen as the sequence number modulo 3 and the
       rotation disagree at the wrap of the 12-bit number, since 4,096 is not
       a multiple of 3.
     - misorders with three lanes
     - The lane is the next enabled lane after the one of the previous chunk,
       whatever the number.
     - unit test of the arbiter, edge_tiles with three lanes enabled
   * - R2-6
     - The 16-bit coefficient port takes values whose magnitude code does not
       fit the 14 bits of the symbols.
     - wrong payload without error
     - The codable range is -8,192 to 8,192. The run-length coder saturates
       other values and ``SATURATED_COEFFICIENTS`` counts them.
     - framing

   * - R3-1
     - The packer takes its word on the port's grant alone, while it asks
       for the port only below the reader. A chunk whose longest codes come
       first (code-length limit 9 to 12) and that waits about 250 cycles or
       more for its grant reaches the reader, and its words are counted as
       stored but never written. The drain then sends the chunk's own symbol
       words as payload, with the right beat count and size.
     - corrupts the payload without error
     - The packer's word is taken only when its ring write is granted, and the
       packer waits at the reader as specified.
     - lane unit bench, cases that hold the count of words read at three (fail
       without the fix); packing (packing_in_step, which fails without the fix)
   * - R3-2
     - A chunk granted before it is packed stops packing while its table is
       read. The bank-free deadline left this pause out, so a 2,048-symbol
       chunk with a long build ahead of an edge tile stalls its lane by 91
       cycles where the formula promised none.
     - costs rate where none was stated
     - The deadline counts the table time once whether the grant comes early
       or late: :math:`B + \max(S + 6, W) + 1 + T + 128 \le N_{next}`.
     - packing (packing_edge prints the lane's stall, 89 cycles, beside the
       deadline, 94)
   * - R3-3
     - The mixed-layer formula gives 2.80 coefficients a cycle at 0.53 symbols
       a coefficient, and the layer was said to keep 2.78 up to there. A
       steady mix of 48 tiles at that density reads 2.767.
     - states a rate the RTL does not reach
     - The specification marks the figure as the formula's and gives about
       0.52 as the density up to which 2.5 G/s holds. No run of the testbench
       measures a mix at that density; mixed_layer measures it at one symbol
       a coefficient.
     - none (mixed_layer at *d* = 1 only)

Later work that changes the architecture gets the same review before it is
built, and its findings are added to this table.
