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
clock-tree-o3      as o2, with core trunks run on to the tree     see below
                   builder's first buffer and the leaves pulled
                   in by the last route but one (commit b813629)
=================  =============================================  ==========================================

In clock-tree-o2 the core group buffer of region 1 stood at the point nearest
the root that sees the whole group, (127.8, 87.1) um, and the tree builder put
its first buffer in the middle of the group, about 100 um away. That net can be
neither split nor shortened by the repairs. In clock-tree-o3 the trunk runs on
to the builder's first buffer instead; the size unit's group keeps its stage
count (four trunk buffers in place of three and the group buffer).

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
