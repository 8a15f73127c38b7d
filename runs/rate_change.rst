Rate change: packing ahead of the grant
=======================================

Before this change a lane packed a Huffman chunk only while it held the
arbiter, one code a cycle after the header and the table. The workload run read
2.975 coefficients a cycle against the goal of 2.99, and the second review's
case R2-1 put mixed layers below the 8K60 rate.

Cause
-----

The workload's whole loss is 1,144 cycles in which lane 2 holds
``coef2_tready`` low, from cycle 28,946 to 30,089, before sequence 14. That
chunk needs histogram bank 0, which sequence 8 still holds, and the chunk
between them on lane 2 is sequence 11, the 4,096-coefficient edge tile of the
3840-wide LoQ-1 plane. Sequence 8 therefore had 4,096 cycles, not 8,192, to
free its bank (the specification's Bank-free deadline):

======================  ======  ==========================================
step                    cycles  from the lane's bank states and handshakes
======================  ======  ==========================================
table build *B*         850     last coefficient 24,850, built 25,700
wait for the grant *W*  2,839   the holds of sequences 6 and 7 on lanes 0
                                and 1, which were fed in step
hold                    1,421   grant 28,539 to the last beat at 29,960
bank clear              129     free at 30,089
total                   5,239   against 4,096, so 1,143 short
======================  ======  ==========================================

The hold has a second cause beside the packing. The header and the 24 table
beats take 178 cycles, not 24, because each beat is eight words of a histogram
macro read one a cycle and the lane output takes one macro's beats at a time
(8 x (8 + 7 + 7) + 2). The specification's :math:`H_H = 25 + S` left these
cycles out, and with the lanes in step they count three times in lane 2's
deadline. The table builder (850 cycles) and the chunk records play no part.
The verification record Workload rate: lane 2 stalls behind an edge tile,
made at the same time on the same commit, gives the same figures.

Fix
---

A lane now packs its head chunk as soon as the tables are built
(``packed_store``): each finished word goes back into the chunk's own symbol
words, only over a word the second pass has read, and the arbiter's grant
drains the stored words at one a cycle. The bank is cleared once the chunk is
packed and its table sent, and the chunk's ring words are freed after its last
beat. The table time is left as it is, and the specification now gives it.

On the same run sequence 8 is built at 25,700, packed from 25,701, granted at
27,345 (*W* = 1,645, since the other lanes' holds are short now), holds the
arbiter for 221 cycles (1 + 178 + 40 words + 2) and frees its bank at 27,655,
1,291 cycles before sequence 14 starts. No lane stalls in the run.

Mixed layers are not helped. Each RLE-only chunk waits for the Huffman chunk
before it in chunk order, and that chunk leaves only
:math:`\Lambda = B + 1 + T + S + g` cycles after its own last coefficient,
whether it is packed ahead or not, because the arbiter is already waiting for
it when its tables are built. The RLE-only chunk takes in 4,096 symbols
meanwhile and stalls. Two chunks then take :math:`N - 2048/d + \Lambda/2`
cycles, which for one symbol a coefficient and Huffman chunks of 2,000 symbols
gives 2.14 coefficients a cycle (the specification's Sustained rate). A
cycle-stepped schedule of three lanes and the arbiter (a scratch script, not
kept) reproduces the formula to within 0.001 at 0.5 to 2 symbols a coefficient,
with and without packing ahead.

Results
-------

"Model" is the specification's formulas in the reference model; for the
workload it is the bank deadline of sequence 8 with the hold and wait that the
run shows.

=================  ======================  =======  ======================  =======
run                model, before           before   model, after            after
=================  ======================  =======  ======================  =======
workload           deadline 5,239 / 4,096  2.975    deadline 2,802 / 4,096  3.000
                   (1,144 stalled)                  (none stalled)
dense_in_step      3.00                    3.000    3.00                    3.000
density_mix        2.14 in steady state    2.266    2.14 in steady state    2.266
edge_dense                                 2.438                            2.643
mixed_layer        2.14                    2.141    2.14                    2.140
=================  ======================  =======  ======================  =======

The testbench figures before come from ``make bench`` on commit 77a4655 (its
report in ``build/signoff_bench``), and those after from the bench items of
``signoff run signoff/entropy_encoder.toml --only lock,design,bench,mutants -j
2 --out build/signoff_mutants`` on commit 891ef01 (the same figures as on
commit 5e786e6 and on commit 26bad0d). density_mix is eight chunks
fed in step, so its figure is a start-up figure, above the steady state. The
mixed_layer run is being added to the testbench and is not in this commit: its
figure before is the testbench's own record, and the figure after comes from
that run as it stood, built against this RTL in a scratch folder
(``+test=mixed_layer +period_ns=1.111``). The cycle traces come from a monitor
bound into each lane of a scratch build of the same bench (``+test=workload``),
which is not kept, because the testbench must not reach inside the design.

Synthesis (``make synth NUM_CORES=2``, cells per unit from
``synth_units.txt``):

==================  ===============  ===============
figure              commit 77a4655   commit 26bad0d
==================  ===============  ===============
lane 0 cells        33,985           35,039
lane 1 cells        33,958           35,190
lane 2 cells        34,154           35,168
size unit cells     18,086           18,427
block cells         146,219          150,016
block area (um2)    25,918.8         26,350.9
==================  ===============  ===============

A lane grows by about 1,100 cells (3.2%): the store's pointers and the
symbol buffer's write-data and address multiplexers. A first version with a
two-word drain queue in the store added 2,750 cells a lane. The synthesized
area fills 52.4% of the L core, within the floorplan check's 1% of the 52%
target.

Timing was read on the synthesized netlists with OpenSTA (ideal clocks, no
wires, the flow's SDC at SS). Commit 5e786e6 had a new path from the lane
output's state through the drain's room check, the port grant and the packer's
advance into the second pass's code queue: 1,126 ps, -64.5 ps of slack, where
the same endpoint read 648 ps before the change. Commit 891ef01 gives packed
writes the port ahead of drain reads and takes the push out of the room check,
and the path reads 737 ps (+325 ps). On commit 26bad0d the packer's ready also
waits on the store's compare of words stored and read, and the worst path into
the second pass's code queue starts there and reads 811 ps (+251 ps). Outside
the table builders no lane endpoint has less than 148 ps of slack (177 ps
before the change, on a histogram path that did not change); the table
builders' worst, -127.5 ps against -173.0 ps, is the synthesis's own
variation, since they did not change either. The size unit's four copies of the MSB bin select stand in the netlist
as 20 flops (``u_msb_bins.read_select_0`` to ``_3``, five bits each), so the
keep attribute holds through synthesis. No layout was built with this RTL, so
the transition of those nets is not measured.

A fault was found after commit 891ef01. The store took the packer's word
whenever the port was free, also when the word could not be written because it
had reached the reader, so that word was dropped and counted as stored. No run
of the testbench reaches the reader, so none saw it. The lane's unit bench now
holds the store's count of words read at three for two chunks (a ``force`` on
that input, capped by the real count), so that the packer waits at the reader
before a late grant, drains its stored words and sends the rest straight.
Without the fix those chunks fail on their payload beats; with it (commit
26bad0d) the bench passes, and the packer waits 6,122 cycles at the reader.

Tests on commit 26bad0d: ``make model-test`` and ``make unit-test`` pass, and
the sign-off run ``signoff run signoff/entropy_encoder.toml --only
lock,design,bench,coverage,mutants -j 2 --out build/signoff_verify`` gives:

==========  ================================================
item        result
==========  ================================================
bench       13 of 13 items pass, the figures of the table
            above
coverage    99.38% of lines (1,922 of 1,934), 97.62% of
            branches (942 of 965)
mutants     27 of 30 caught (all), 19 of 20 (control)
==========  ================================================

Of the four survivors, three are the ones listed before this change under other
numbers (an equal state compare, idle register-file reads, a clock gate held
open). The new one, mutant 9, resets the symbol writer's held-word count to 4,
which makes the lane stall with 252 ring words instead of 256 and loses
nothing. The testbench does not check the ring's size. The lane's unit bench
now checks that the ring fills to 256 words, and it fails with that change made
by hand.

Not checked: the packer reaches the reader only in the lane's unit bench with
the forced count, and in no run of the testbench. The gate-level simulation and
equivalence of the new netlist, and its timing with placement and wires, were
not run.
