Run full-pass-k
===============

Run full-pass-k is the layout of the reset-handshake mend (commit ed5af50), the
shift modes' timing of ``scan_en`` (commit 7bb0d12) and the strict trunk-layer
check (commit 9671b1c). It is a ``make signoff NUM_CORES=12 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` from a checkout of commit 66daa00 with an empty build
folder (``/var/cache/araratin-k``), on a machine that had none of the earlier
runs' files, with a 48 GB swap file. Every stage ran at 12 threads. It started
at 19:10 on 2026-12-30.

Synthesis and placement
-----------------------

Synthesis took 4 min 10 s (Yosys) and gave 150,219 cells (27,322 LVT, 85,634
RVT, 37,263 SLVT). The floorplan is the frozen one::

    outline: die 316.656 x 197.910 um, core 314.496 x 195.750 um
    outline: notch from x 189.972 y 108.810, L core 50275.0 um2, utilization 52.7%

Global placement took 12 min 16 s (2.9 GB). The placement repair found 200
fanout and 130 slew violations and inserted 510 buffers in 330 nets; its setup
repair started at -259.2 ps on 742 endpoints and ended at +0.06 ps (28
buffers, 247 resized cells, 210 of them threshold-voltage swaps). The repair
took 6 min 44 s and detailed placement 80 s. Placement ended at 19:43, 23
minutes after the start.

Clock tree
----------

The tree stage took 23 min 16 s (5.1 GB). On the M6 estimate it upsized 29
buffers and split 35 nets for slew, and gave the divider flop its own leaf
buffer. It then routed the tree globally and judged every tree net on that
route::

    cts_finish: global route 1, 16 nets over 42.0 ps of slew (one load: 45.0 ps), worst 50.0 ps on clknet_leaf_2_clock_region_net_21
    cts_finish: 12 buffers upsized for slew on the global route
    cts_finish: 13 nets split for slew on the global route
    cts_finish: global route 2, 5 nets over 42.0 ps of slew (one load: 45.0 ps), worst 44.2 ps on clknet_5_31__leaf_clock_region_net_3
    cts_finish: 3 buffers upsized for slew on the global route
    cts_finish: 5 nets split for slew on the global route
    cts_finish: global route 3, 0 nets over 42.0 ps of slew (one load: 45.0 ps), worst 43.3 ps on clock_trunk_net_34

One buffer net still has a memory between its driver and a load
(``clock_region_net_10``). The timing repair started at -69.98 ps of setup and
-118.83 ps of hold; setup repair ended at +0.48 ps (39 buffers, 453 resized,
423 of them threshold-voltage swaps) and hold repair inserted 4,561 buffers
(+1.1% area). After legalization setup read +0.27 ps and hold +6.45 ps.

The hold buffers are 1,337 more than run full-pass-i's 3,224. The flow's
constraints now give transfers from ``cfg_clk`` to ``core_clk`` 50 ps more
hold uncertainty (commit 7bb0d12); how many of the added buffers that margin
takes was not measured.

Global route
------------

The global route stage took 39 min 21 s (5.5 GB). Its preparation moved 144
output port buffers to their ports, found 1,419 slew and 12 fanout violations
on placement parasitics, inserted 1,272 buffers in 679 nets and upsized 7
drivers of nets held constant; no data net was left over the transition limit
on placement parasitics. Pin access took 5 min 49 s and the global route 27 s,
with no overflow::

    M6             1354195        106186            7.84%             0 /  0 /  0
    M7             1159787         22002            1.90%             0 /  0 /  0
    Total          7334516       1503380           20.50%             0 /  0 /  0

On the global route's parasitics the stock repair inserted 1,786 buffers for
1,059 slew violations (14 min 24 s). The setup repair started at -154.10 ps on
2,119 endpoints and ended at +9.98 ps with 176 buffers, 11 clones and 749
resized cells (555 threshold-voltage swaps); the hold repair inserted 290
buffers. The stage ended at +6.80 ps of setup and +10.00 ps of hold, with 17.2%
of the 169,083 cells in SLVT::

    worst slack max 6.80
    worst slack min 10.00

=================================  ================  ================
figure                             full-pass-i       full-pass-k
=================================  ================  ================
synthesized cells                  150,033           150,219
placement buffers                  544               510
setup after placement              +0.02 ps          +0.06 ps
setup after the tree's repair      -1.31 ps          +0.27 ps
hold after the tree's repair       +7.89 ps          +6.45 ps
hold buffers after the tree        3,224             4,561
tree stage                         24 min            23 min
global route stage                 44 min            39 min
setup, global route                +6.62 ps          +6.80 ps
hold, global route                 +10.01 ps         +10.00 ps
cells after global route           168,920           169,083
=================================  ================  ================

Detailed route, stopped
-----------------------

Detailed routing started at 20:46 at 12 threads and was stopped at 23:20, in
its 19th pass, with a peak of 47.8 GB (about 14 GB in swap). The violations
after each pass were::

    passes 0 to 9 (optimization):    59,002  9,171  7,717  459  163  128  117  114  112  94
    passes 10 to 16 (guides and stubborn tiles):    82  82  69  69  65  65  62
    pass 17 (optimization):    157

Passes 0 to 9 took 1 h 19 min. From pass 10 on the router worked on one thread
(load 1.0 on 15 cores) and took about 70 minutes to go from 94 to 62; pass 17
then ripped up more and read 157. In run full-pass-i, on the RTL before the
reset mend, detailed routing ended with 0 violations after 1 h 28 min.

The router's reports after passes 5 and 10 (``5_route_drc.rpt-5.rpt``,
``-10.rpt``) put every violation in x 170 to 190 um, y 40 to 70 um: in pass 10,
73 on M6 (Metal Spacing and Short, most of them against VDD or VSS), 6 on M5
and 3 on V5. That window is lane 2's symbol memory (``fakeram_256x128`` at x
172.172 to 188.892 um, y 1.104 to 85.104 um) and its left edge; the M6 shapes
that the data wires hit sit at x 174.73, 179.05 and 187.69 um, 4.32 um apart,
the pitch of the memory grid's M7 straps, whose stacks from the memory's M4
pins to M7 put M6 pads there. The nets are lane 2's store write data, packer
and writer nets and payload arbiter nets.

The global route's guides (``route.guide`` of this run) count the nets with
guides across the inside of each symbol memory:

=====================  ===========  ===========  ===========
memory                 M5 guides    M6 guides    nets
=====================  ===========  ===========  ===========
lane 0 symbol memory   0            235          235
lane 1 symbol memory   0            235          235
lane 2 symbol memory   81           730          702
size memory            4            138          136
=====================  ===========  ===========  ===========

Of the 702 nets across lane 2's memory, 251 are payload arbiter nets and 312
lane 2 nets; the rest are 115 top-level buffer nets, 12 register nets and a
few others. They cross the memory on M6, where the flow gives M6 its full
capacity (``grt_prepare.tcl``, for the clock trunks). Which side of the memory
each net's pins lie on was not measured.

Global route with M6 reduced over the memories (trial)
------------------------------------------------------

A trial of the global route stage from this run's tree (the same
``4_cts.odb``) gave M6 over every memory 40% of its tracks
(``set_global_routing_region_adjustment`` with 0.6 over each macro's box, in
``grt_prepare.tcl``), not committed. The global route then took 245 s in
place of 27 s, still with no overflow, but moved wire off M6 onto M5 and
lengthened it::

    M5             1151476        184529           16.03%             0 /  0 /  0
    M6             1217386         88335            7.26%             0 /  0 /  0
    Total          7197707       1722160           23.93%             0 /  0 /  0

against 89,139 on M5, 106,186 on M6 and 1,503,380 in all (20.50%) without it.
The stock repair on its parasitics then found 2,388 slew violations and
inserted 4,640 buffers in 2,289 nets (53 min), against 1,786 in 1,008 nets
without the adjustment; the setup repair started at -434.4 ps and the stage
ended at -3.15 ps of setup and +10.00 ps of hold after 1 h 30 min, against
+6.80 ps in 39 min. An adjustment on every memory, at that value, costs about
15% more global wire and 10 ps of setup, so it was not taken into the flow; a smaller one
over the symbol memories alone, or a placement that keeps the nets' pins on one
side of the memory, are the next trials, each to
be judged at global route and then in detailed routing.

Not run
-------

With no routed layout there was no ECO, final stage, GDS, sign-off run, clock
check, design check, scan shift or reset simulation in this run. The trunk-layer
check's bad-input cases (``flow/checks/bad_inputs/run.sh``) need a routed
database and did not run either. The constraint check passed the modes
``shift`` and ``shift_unaged`` on this run's ``3_2_place_iop.odb``.
