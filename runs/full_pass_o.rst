Run full-pass-o
===============

Run full-pass-o is the first layout with lane 2's macros at the west edge of
their column, pins facing east (commit 4fd50ff). Its tree stage is still the
one of run full-pass-m, and the tree experiments below (runs clock-tree-o1
and clock-tree-o2) start from its placement. It ran from an empty build folder
(``/var/cache/araratin-o``) on a 48 GB machine without swap, at 12 threads:
``make synth`` and ``make place`` from 12:03 on 2027-01-01, then ``make final``
from 12:50. The tree experiments ran beside it at 3 threads, so its stage times
are longer than run full-pass-m's.

Placement
---------

Synthesis gave the same netlist as run full-pass-m. The floorplan check passes
on ``3_place.odb``, and ``signoff run --early`` on it passes lock, placement,
exceptions, constrained and sdc. Lane 2's logic now lies in one piece east of
its macros, between them and the arbiter (``runs/full_pass_o_placed.png``).
The placement repair inserted 517 buffers in 357 nets for 143 slew and 214
fanout violations (617 in 385 on run full-pass-m), and its setup repair ended
at +0.25 ps.

.. image:: full_pass_o_placed.png

Clock tree of run full-pass-m's tree stage
------------------------------------------

The tree stage of run full-pass-m took 70 min 45 s here. With lane 2's symbol
buffer at x 126.3 um, every trunk that runs east from the root (x 95 um) turns
round that memory's top, and the site rule of that stage (a new site wherever a
memory spans the gap to the last one, and at every full 100 um) put a site at
the corner::

    cts_finish: branch core/clock_region_3, trunk of 5 buffers to (253.8 63.1), 3282 sinks
    cts_finish: branch g_lane\[2\].g_used.u_lane/u_lane_clock_gate.u_icg, trunk of 3 buffers to (167.0 101.0), 5313 sinks
    cts_finish: cfg_clk trunk of 5 buffers, 160 sinks

The branches came to 322.2 to 349.7 ps after balancing, and to 338.7 to 350.4
ps after the repairs on the judging global routes. On ``4_1_tree.odb``
(``runs/tools/clock_paths.tcl``, SS, ``func``, M6 estimate) the latest sinks
were region 1's payload arbiter flops at 368.4 ps, 19.8 ps past the region's
mean, on a leaf 60 um from its parent. The stage delays on that path show what
a trunk stage costs::

    clock_trunk_5/A        BUFx24   125.1 ps   net of 100 um to clock_trunk_3
    clock_trunk_3/A        BUFx24   163.2 ps   net of 105 um to the tree's first buffer
    clkbuf_0_.../A         BUFx16f  209.5 ps

A BUFx24 stage took 34.6 ps for 49 um and 38 to 46 ps for about 100 um, so the
count of stages sets a branch's delay far more than its length. The judging
routes read ``clock_trunk_net_4`` (from the root's branch buffer, 97 um) at
45.9 ps of slew, against the 45 ps that a net with one load is held to, and the
repair could only leave its driver where it stood. The stage ended at -1.16 ps
of setup and +9.08 ps of hold, with 4,511 hold buffers.

Tree experiments
----------------

Three versions of the tree stage ran from ``3_place.odb`` of this run, each in
its own build folder at 3 threads (``make cts``):

=================  =============================================  ==========================================
run                tree stage                                     result on the tree stage's estimate
=================  =============================================  ==========================================
clock-tree-o1      sites only where both L-shaped routes from     trunks of 3 buffers to the size unit, 2 to
                   the last one pass through a memory             lane 2's gate, 3 for cfg_clk; branches 310.9
                                                                  to 330.1 ps; latest sink 343.6 ps (region 1,
                                                                  19.8 ps past its mean), region 3's 340.8 ps
clock-tree-o2      as o1, with equal segments and late leaves     the same trunks; branches 309.7 to 329.0 ps;
                   pulled in once no net is slow (commit          ``clock_region_net_1`` stayed at 47.8 ps on
                   d971336)                                       routes 2 to 5, so no leaf was pulled in;
                                                                  stopped before its ``4_1_tree.odb``
clock-tree-o3      as o2, with core trunks run on to the tree     trunks of 4 buffers to the size unit's first
                   builder's first buffer and the leaves pulled   tree buffer, 2 to lane 2's gate; 3 leaves
                   in by the last route but one (commit b813629)  pulled in at route 4; branches 309.1 to
                                                                  325.4 ps; latest sink 342.7 ps (region 1,
                                                                  20.4 ps past its mean), region 3's 335.9 ps;
                                                                  ``clock_trunk_net_36`` at 47.3 ps on routes
                                                                  2 to 5
=================  =============================================  ==========================================

In clock-tree-o2 the core group buffer of region 1 stood at the point nearest
the root that sees the whole group, (127.8, 87.1) um, and the tree builder put
its first buffer in the middle of the group, about 100 um away. That net can be
neither split nor shortened by the repairs. In clock-tree-o3 the trunk runs on
to the builder's first buffer instead; the size unit's group keeps its stage
count (four trunk buffers in place of three and the group buffer).

The trunk rule took about 20 ps off every branch, but the latest sink did not
follow: in clock-tree-o3 it is region 1's, 342.7 ps on the estimate, on a
leaf that the slew repair made (``clock_trunk_197``, five loads over a box of
64 um) in a branch that its one delay buffer left 6.5 ps past the latest
branch. The leaves were judged on the global route's timing, where the tree
reads lower than on the placement estimate that balances the branches (the
moved leaves' inputs at 292 to 296 ps), so only three were moved, and to nets
of about their own arrival. With run full-pass-m's routed layout reading 15 ps
past its tree stage's estimate, a tree like clock-tree-o3's would miss the 350
ps limit after routing. Still to try: judge the late leaves on the timing that
balances the branches, and keep the slew repair from making leaves that span
60 um or more. ``clock_trunk_net_36``, a trunk net with one load, stayed at
47.3 ps on the judging routes; its length was not read. clock-tree-o3 was
stopped after its ``4_1_tree.odb``, before the timing repair.

Global route
------------

The global route stage took 1 h 45 min 53 s (pin access 17 min 42 s, beside
the tree experiments). It routed with no overflow at 21.32% of M2 to M7 (run
full-pass-m: 21.66%), and with less M5 and M6 than before::

    M5             1151807        112153            9.74%             0 /  0 /  0
    M6             1273056         89706            7.05%             0 /  0 /  0
    M7             1158796         38028            3.28%             0 /  0 /  0
    Total          7251545       1546027           21.32%             0 /  0 /  0

Its preparation inserted 1,455 buffers in 780 nets for 1,551 slew violations
on placement parasitics. On the global route's parasitics the stock repair
inserted 2,778 buffers in 1,475 nets for 1,566 slew violations (2,975 in 1,620
for 1,725 on run full-pass-m), and the timing repair 346 hold buffers; the
stage ended at +5.98 ps of setup and +9.95 ps of hold.

Of the 23,144 signal nets with a box of 10 um or more, 183 have guides of over twice
that box (``runs/tools/detours.tcl`` on ``5_1_grt.odb``, which counts guides
longer than 2 um). Run full-pass-m's figure of 3,042 of 22,127 came from a
scratch script with a similar rule that was not kept, so the two counts are
close in kind, not exact. The tool stops with an error on a database without
guides (tried on ``4_cts.odb``). The longest detours left are lane 1's histogram nets
(4.5 times a box of 12 um) and payload arbiter nets (about 4 times a box of
24 um). The trunk nets' guides run about 10 um past their box (pin access
included), so the trunk nets take no detour on the global route.

The run was stopped at 15:48, once ``5_1_grt.odb`` was written, so that the
routed layout is made with the new tree stage (run full-pass-p). No detailed
route, extraction or sign-off run was made of this layout, so it gives no
figure of routed data transition, clock slew or insertion.

Run full-pass-p
---------------

Run full-pass-p is ``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` at commit
b813629 (the tree stage of clock-tree-o3) from an empty build folder
(``/var/cache/araratin-p``) on this 48 GB machine without swap, started at
15:23. Synthesis ended at 15:33 and placement at 16:12 (501 buffers in 340
nets, setup 0.00 ps, so its placement is not run full-pass-o's), and its tree
stage gave the same trunks as clock-tree-o3. Its leaf step pulled in 21 leaves
at route 4, and that made the tree worse. On its ``4_1_tree.odb`` (SS,
``func``, M6 estimate) the branches read 308.9 to 328.2 ps, but the latest
sinks are region 13's, a group of 93 flops of lane 1 between its register
files, at 364.3 ps on average and 366.3 ps at the latest::

    g_lane\[1\].g_used.u_lane/u_lane_clock_gate.u_icg/CLK   ICGx8DC   139.0 ps
    clock_trunk_131/A, clock_trunk_129/A                  BUFx12    168.3, 200.7 ps (the group's two delay buffers)
    clock_region_13/A                                     BUFx24    234.1 ps
    clkbuf_0_clock_region_net_13/A                        BUFx16f   269.0 ps
    clkbuf_3_4_0_clock_region_net_13/A                    BUFx16f   300.1 ps   fanout 16
    clkbuf_4_0__f_clock_region_net_13/A                   BUFx16f   340.2 ps   44.6 ps of slew

The group took two delay buffers at 254.4 ps, a bank gate was hung on its net,
and the slew repair moved its buffer 39 um north. The leaf step then moved four
of its last-level buffers onto ``clknet_3_4_0_clock_region_net_13``, whose
arrival matched, and so gave that net 16 loads; the last judging route read it
at 48.1 ps. The step chooses a net by its arrival alone and does not count the
load that it adds, and a group delayed at its buffer is never trimmed when it
ends late, as the branches are. Both are to be mended before a routed layout of
this tree stage can meet the insertion limit. The run was left going to the end
of the session, and it has its own record once it finishes.
