Workload rate: lane 2 stalls behind an edge tile
================================================

The workload run of the testbench reads 2.975 coefficients a cycle over its
window of 46,200 cycles, against the goal of 2.99. Its whole loss is the 1,144
cycles in which lane 2 holds ``coef2_tready`` low, and all of them fall before
one chunk: sequence 14 (LoQ-1, column 2, row 1), which waits from cycle 28,946
to 30,089 for the histogram bank of sequence 8. The chunk between the two on
lane 2 is sequence 11, the 4,096-coefficient edge tile at column 7 of the
3840-wide LoQ-1 plane. Sequence 8 therefore has 4,096 cycles, not 8,192, to be
built, granted, packed and cleared (the specification's Bank-free deadline),
and it needs 5,240. The three lanes are fed in step, so lane 2, the last in the
rotation, waits for the grant while lanes 0 and 1 send sequences 6 and 7.

No other cause takes part. The table builder needs 851 cycles, far inside its
budget, no size-field chunk is sent in the wait (it is the two holds of lanes 0
and 1, 1,417 cycles each, and five cycles of arbitration), and the lane never
holds four chunk records. The bank is in ``READ`` for 1,014 and in ``CLEAR``
for 129 of the stalled cycles. The deadline is missed by 1,144 cycles, exactly
the stall.

The hold is longer than the specification's :math:`H_H = 25 + S`. Sequence 8
holds the arbiter for 1,421 cycles: 180 for the header and the 24 table beats
and 1,241 for its 1,237 codes. The table beats come at about one in 7.5
cycles, since each beat's 32 code lengths are 8 words of a histogram macro,
read one word a cycle, and the output takes the beats of one macro at a time.
That is 155 cycles more than the formula for every Huffman chunk. In step it
counts three times in lane 2's deadline (twice in the wait, once in the hold),
465 of the 1,144 cycles. With the hold as specified, the deadline would still be
missed: :math:`851 + 3 \times 1262 + 128 = 4765 > 4096`. The in-step bound of
the specification with :math:`N = 4096` and *B* = 851 is
:math:`(4096 - 851 - 128) / 3 - 25 = 1014` symbols, and the workload's chunks
have 1,231 to 1,241.

Lane 1 also gets an edge tile (sequence 19, row 1), but it is the last chunk of
the case, and lane 1 waits for one hold, not two: its sequence 16 needs 3,795
of its 4,096 cycles. The dense_in_step run (1,489 to 1,514 symbols) has no
edge tile, so every deadline there is 8,192 cycles and at least 2,126 cycles
are left.

The table gives lane 2's chunks in ``core_clk`` cycles. *B* runs from the last
coefficient to the codes written, *W* from then to the grant, the hold from the
grant to the last beat, and the clear from then to the bank's return to
``FREE`` (128 words and one cycle). The deadline is the sum of the four against
the next chunk's *N*, and the stall is the wait of the chunk after next.

=====  =====  =====  ===  =====  =====  =====  ==============  =====
chunk  N      S      B    W      hold   clear  deadline        stall
=====  =====  =====  ===  =====  =====  =====  ==============  =====
2      8,192  1,241  845  2,800  1,425  129    5,199 / 8,192   0
5      8,192  1,238  836  3,062  1,422  129    5,449 / 8,192   0
8      8,192  1,237  851  2,839  1,421  129    5,240 / 4,096   1,144
11     4,096  614    790  6,991  798    129    8,708 / 8,192   0
14     8,192  1,240  841  5,792  1,424  129    8,186 / 8,192   0
=====  =====  =====  ===  =====  =====  =====  ==============  =====

Sequence 11 misses its own deadline by 516 cycles, but the 1,144 stalled cycles
have already delayed the start of sequence 14, so sequence 17 does not wait. Its long wait is
the rotation: it is built at cycle 29,734 and must follow sequences 9 and 10 of
lanes 0 and 1, which end later.

The monitor's lines for the stall::

    stall_trace: lane 2 cycle 30089: seq 14 starts after 1144 stalled cycles from cycle 28946; bank 0 of the
      next chunk was FREE 1, COUNT 0, DRAIN_BUILD 0, BUILD 0, BUILT 0, READ 1014, DRAIN_CLEAR 0, CLEAR 129
      cycles; four records held 0
    stall_trace: lane 2 chunk seq 8 N 8192 S 1237 B 851 W 2839 hold 1421 (25+S = 1262) clear 129 deadline 5240
      against N_next 4096 (1144 over) stall 1144
    stall_trace:   cycles: last coefficient 24848, build 24855 to 25699, head ready 25700, grant 28539, bank free 30089
    stall_trace:   hold: grant to start 0, header and table 180, payload 1241 cycles for 1237 symbols
    case workload: lane 2 waited 1144 cycles for tready
    FIGURE coefficients_per_cycle 2.975

The figures come from Verilator 5.046 on the RTL of commit 77a4655. The bench
was built with the command of sign-off's bench check (its ``build.log.cmd``)
and one more source, a monitor bound into every ``encoder_lane`` that reads
the lane's chunk records, bank states and handshakes and prints the
``stall_trace`` lines. It ran as ``bench +verilator+seed+1 +test=workload
+period_ns=1.111``. The monitor is kept out of the repository, because the
testbench must not reach inside the design; the bench's own lines and figure
are the same with and without it.

Packing ahead of the grant would shorten the hold to the header, the table and
the payload beats (about 250 cycles for these chunks) and the in-step wait with
it. That estimate was not simulated. Neither was a layer with four lanes, where
the specification puts every edge tile of a 3840-wide plane on lane 3.

Mixed layer
-----------

The testbench's mixed_layer run (24 full tiles, RLE-only chunks of one symbol a
coefficient between Huffman chunks of 1,985 to 2,014 symbols) reads 2.141
coefficients a cycle over chunks 6 to 17, against 2.678 from the
specification's arbiter holds and the 8K60 target of 2.78::

    case mixed_layer: 2.141 coefficients a cycle over chunks 6 to 17, 98304 coefficients in 45924 cycles
    case mixed_layer: the specification's arbiter holds 1 + max(N - 4096 / d, S / 16) and 25 + S give 2.678, the 8K60 target is 2.78
    FIGURE mixed_layer_coefficients_per_cycle 2.141

The holds are close to the specification's, except for the 155 extra table
cycles of every Huffman chunk: an RLE-only chunk is granted with 4,115
coefficients coded and holds the arbiter for about 4,090 cycles. The loss is
that the arbiter waits for Huffman chunks that are not yet coded. A lane codes
its chunks in order, and its RLE-only chunk takes its last 4,096 coefficients
only during its own hold. The lane's next chunk, a Huffman chunk, can then be
granted no earlier than *N* + *B* after that hold ends, and in that time the
arbiter has only the two chunks of the other lanes to send. Every four chunks
therefore take about :math:`N + B + H_H + H_R` cycles, which the monitor shows
on lane 0's sequence 6 and 9:

======================================  ======  ==============================
event                                   cycle   arbiter
======================================  ======  ==============================
sequence 6 (RLE-only, lane 0) sent      30,912  idle until 32,828
sequence 7 (Huffman, lane 1) granted    32,828  hold 2,198 (S = 2,014)
sequence 8 (RLE-only, lane 2) granted   35,032  hold 4,087
sequence 9 (Huffman, lane 0) coded      39,097  idle from 39,118
sequence 9 granted                      39,961  hold 2,169
sequence 10 (RLE-only, lane 1) sent     46,222  15,310 cycles after sequence 6
======================================  ======  ==============================

Four chunks in 15,310 cycles are 2.14 coefficients a cycle, the measured rate.
The specification's 2.42 G/s for such a layer, and the 2.678 that its holds
give here, assume that the arbiter always finds a chunk ready. With three lanes it
does not, so packing ahead of the grant alone would leave this layer at about
:math:`4 \times 8192 / (8192 + 860 + 300 + 4090) = 2.44` coefficients a cycle
(an estimate with a Huffman hold of about 300 cycles, not simulated). The
event cycles come from the same monitor, run as ``bench +verilator+seed+1
+test=mixed_layer +period_ns=1.111 +stall_lanes=7 +stall_events``.
