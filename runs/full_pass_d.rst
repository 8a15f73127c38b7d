Run full-pass-d: the memory grid's four-cut stacks, branch-wise scan, clock and data transition repair
======================================================================================================

This run continues the build folder of run full-pass-c (its synthesis is
unchanged) from the floorplan on, since the floorplan's grid script changed:
``make place``, ``make cts`` and ``make route`` with ``NUM_CORES=8`` (14 from
global routing on). The floorplan and placement ran at commit 6d71791, the
clock tree and global routing at commit e8c1e49; the stages
before each are the same at the later commits, and the flow reruns a stage
only when the content of its inputs changes. It is the first layout with:

- the memory grid's M4 to M7 stacks at four cuts a row (commit 509a812), for
  sign-off DRC's M5.W.3 on run full-pass-c;
- scan chains stitched one clock branch at a time, with a lock-up latch at each
  change of branch (commit 2db2580);
- leaf clock nets judged for slew on the platform's clock wire estimate (commit
  e8c1e49);
- output port buffers at their ports and design repair with ``test_mode`` free
  before global routing (commit bc9cb30).

.. image:: full_pass_d.png

The block after global routing (``5_1_grt.odb``), drawn by
``runs/tools/placement_picture.py`` from a dump made by
``runs/tools/dump_placement.tcl``: lanes 0, 1 and 2 in blue, green and orange,
the arbiter in cyan, the size unit in red, the register slave in yellow, the
notch dark.

Stage times: floorplan and placement 34 min on 8 threads (global placement
21 min, +11.45% of area from timing-driven inflation; repair inserted 111
buffers for 141 slew misses), clock tree 34 min (3.4 GB).

``make place-check`` on this run's ``3_place.odb`` passed the constraint
check in all five modes, the early sign-off (5 passed, the rest not run in the
early mode) and all items of the floorplan and scan check (utilization 51.9% of
the L core, supply on M1, M2, M7, M8 and M9).

Where the clock slew of run full-pass-c came from
-------------------------------------------------

A scratch script read run full-pass-c's ``6_final.odb`` with the slow Liberty
files and timed every clock tree pin five times with placement parasitics
(clock wires estimated on M6, M5, M4 and M3 and on the platform's clock wire
estimate of 51 ohm/um), then with sign-off's SS extraction. Over the 24,933
clock pins the extraction read 1.02 times the M6 estimate at the median and
1.09 times at the 90th percentile, but up to 2.16 times on single nets. Of the
52 pins over 45 ps on the extraction:

==================================================  ======  ========  =====
pin                                                 M6      platform  SS
                                                    est.    est.      SPEF
==================================================  ======  ========  =====
``clkbuf_6_16__f_core_clk/A`` (H-tree net, 66 um)   34.6    70.6      65.0
``clock_trunk_123/A`` (same net)                    33.2    63.5      61.8
``clkbuf_leaf_304_core_clk/A`` (6 leaf buffers)     28.2    41.4      60.7
``clkbuf_leaf_30_core_clk/A`` (trunk net, 7 loads)  41.6    53.0      50.1
size unit bin flops (leaf nets of 21 to 23)         40.1    40.1      49.7
==================================================  ======  ========  =====

The net of ``clkbuf_leaf_304_core_clk`` (``clknet_6_6__leaf_core_clk``, six
leaf buffers within 37 um of its driver) runs across the memory at x = 172 to
189 um, y = 1 to 85 um. Its routed wires (a DEF written from run full-pass-c's
``6_final.odb``) leave the driver at y = 29.6 um, climb on M7 to y = 65.2 um,
cross on M6 and come back down on M7 to y = 29.3 um: some 70 um of detour, and
2,297 ohm of wire resistance in the extraction. Its estimate, a Steiner tree
without the detour, read 28.2 ps on M6.

On the platform's estimate every pin over 45 ps on the extraction read
39.6 ps or more; on M6's, six of them read 38 ps or less. The size unit's leaf
pins read 40.1 ps on every wire setting.

By kind: the 22,288 register clock pins read 1.02 times the M6 estimate at the
median and at most 1.36 times, almost the same on every wire setting, and a
38 ps target on any of them would have caught every one that the extraction
put over 45 ps (114 pins over the target on M6). The 2,645 buffer and gate
inputs read 0.99 times at the median but up to 2.16 times; a 38 ps target
misses 6 of them on M6, 3 on M4 and none on the platform's estimate, which
puts 240 over the target.

The trunk nets show why the M6 estimate reads low. In the same DEF the root
net ``clknet_0_core_clk`` runs east on M6 at y = 54.35 um from x = 213 to
247 um, and at every 4.32 um it steps down through M5 to a 0.48 um piece of
M4 and back: 13 M4 pieces against 16 of M6. The core grid joins the M2 rails
to the M7 straps by a stack of vias at every rail of the strap's net, 0.54 um
apart along the strap, so a strap stands on a wall of M3 to M6 landing pads;
the steps fall at the straps' 4.32 um pitch (which of the two nets' walls they
pass was not traced). On run full-pass-d's ``2_floorplan.odb`` (the same core
grid) each stack's M6 pad is 0.288 x 0.054 um; along a VDD strap they stand at
y = 53.163 + 0.54 k um and along a VSS strap 0.27 um off, so a straight M6 wire
that crosses both kinds of strap has bands of 0.216 um between pad rows, two or
three tracks of M6's 0.064 um pitch, and fewer for a net with the root's
double-spacing rule. ``clknet_4_4_0_core_clk``, the H-tree net behind the worst
pin, has 23 pieces on M6, 21 on M5, 10 on M4 and 66 vias. Over the 1,652
clock nets the DEF has 278 M4 pieces of 0.40 to 0.52 um. Each step adds four
vias to the wire, which the estimate leaves out, and each is a piece off M6 and
M7 for the trunk-layer check (51 of 401 trunk nets on run full-pass-c).

A first tree at commit 6be6442 judged every tree net on the platform's estimate
with a 38 ps target and repeated the last upsize and split up to four times. It
split 111 nets, then 66, 49, 34 and 28 in the four rounds, mostly trunk and
H-tree nets (routed on M6 and M7, where the platform's estimate reads far
high), and left 15 nets over 45 ps. Each split or moved driver loaded the net
above it, and the balance was lost: the branches spread from 340.8 to 377.6 ps
on M6 estimates (285.4 to 296.1 ps before), and memory clocks came up to
93.4 ps after the branches. It was stopped before its repair and not taken.

The tree that this run keeps (commit e8c1e49) judges buffer nets on M6 at
42 ps, as before, and only leaf nets on the platform's estimate at 38 ps, with
the last upsize and split run once. It upsized 30 buffers and split 31 nets,
then 8 and 5, balanced the branches at 285.4 to 298.4 ps and the memory clocks
within -24.6 to +13.4 ps of them, and left one net over 45 ps.

Clock tree
----------

The project's clock check on ``4_cts.odb`` in ``func``, with placement
parasitics:

==========================  ===============  ===============
item (limit)                SS               FF
==========================  ===============  ===============
core_clk insertion, mean    290.6 ps         199.5 ps
core_clk insertion, latest  325.9 ps         228.2 ps
(350 ps)
core_clk skew (80 ps)       53.3 ps          41.9 ps
cfg_clk insertion, latest   294.5 ps         195.7 ps
(420 ps)
cfg_clk skew (80 ps)        10.2 ps          7.5 ps
tree pins over 45 ps        3 of 26,583,     3, worst 49.1 ps
                            worst 50.5 ps
==========================  ===============  ===============

The trunk-layer item fails at this stage because no net is routed yet. After
the tree the flow read setup -131.39 ps and hold -91.85 ps (its own
constraints, SS and FF together); repair took them to +0.10 and +9.91 ps with
4,844 hold buffers (6,384 on run full-pass-c, whose chains crossed between lane
branches). Three chains change branch once, through a lock-up latch each.

Data transition before global routing
-------------------------------------

Sign-off read 342 pins over 80 ps at SS on run full-pass-c, on 146 nets. A
scratch script timed them on the same layout with placement parasitics: 202
of them were over 80 ps on the flow's own estimate too, the worst ones among
them (``scan_out[15]`` 557 ps, the clock mux's select net 519 ps), so the
repair had skipped them rather than misjudged them. On run full-pass-c's ``5_1_grt.odb``, ``repair_design`` found
93 of them and left 213 pins over, of three kinds:

- output ports (16 ``scan_out``, 58 payload and size report ports, up to
  734 ps): the repair judges a port's net at its driver, whose own slew was
  41 ps, not at the far end of the wire;
- the clock mux's select net and the reset logic beside it (up to 519 ps):
  constant under the flow's ``set_case_analysis 0`` on ``test_mode``, which the
  repair skips;
- seven nets of the histograms (up to 203 ps) that the netlist holds constant
  through tie cells, which the repair skips too.

The global-route stage now prepares for this (``flow/scripts/grt_prepare.tcl``):
each output port's buffer moves to its port, ``repair_design`` runs with
``test_mode`` free and a 20% slew margin, and the drivers of nets still over the
limit are upsized. On run full-pass-c's ``4_cts.odb`` it moved 153 port
buffers, inserted 3,202 buffers on 1,312 nets (+0.8% of area), upsized the
seven histogram drivers, and left no data net over 80 ps on placement
parasitics. In this run it moved 161 port buffers.

Global route
------------

Global routing with its repair took 1 h 31 min on 14 threads (5.3 GB). The
preparation moved 161 port buffers, and its design repair (``test_mode`` free,
20% margin, placement parasitics) found 1,367 slew misses, resized 955 cells
and inserted 1,251 buffers on 666 nets in 106 s; it upsized the same seven
histogram drivers and left no data net over 80 ps. Pin access took 14 min 32 s
and the global route 3 min 46 s:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1064528        481764           45.26%             0 /  0 /  0
    M3             1458391        551005           37.78%             0 /  0 /  0
    M4             1147411        233505           20.35%             0 /  0 /  0
    M5             1151476         86365            7.50%             0 /  0 /  0
    M6              938086         98914           10.54%             0 /  0 /  0
    M7              793234         20793            2.62%             0 /  0 /  0
    Total          6553126       1472346           22.47%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1139293 um

The flow's design repair on global-route parasitics (same margin) found 1,208
slew misses, resized 162 cells and inserted 2,000 buffers on 1,126 nets in
28 min 32 s. Setup then read -157.16 ps on 2,480 endpoints (-108.43 ps on
run full-pass-c); repair took it to +7.86 ps, short of its 10 ps margin
(RSZ-0062), with 1,062 cells resized (887 of them to another threshold
voltage), 173 buffers, 13 clones and 30 buffers removed, and hold to +10.00 ps
with 535 hold buffers (35 min in all). After the power recovery the flow read
+6.84 ps setup and +9.48 ps hold; 165,269 cells, 18.56% SLVT.

.. image:: congestion_full_pass_d.png

Guides of M2 to M7 a 2 um bin, drawn by ``runs/tools/congestion_picture.py``
from ``route.guide``: peak 44.1, mean 12.9.

A scratch timing of ``5_1_grt.odb`` with placement parasitics at SS, the flow's
constraints and ``test_mode`` free counted 4 data pins over 80 ps, worst
80.17 ps; the same script counted 239 on run full-pass-c's ``5_1_grt.odb``.

Detailed route, started
-----------------------

Detailed routing started at 13:50 on 14 threads from this run's
``5_1_grt.odb``. Pin access took about 15 minutes; the first pass ended with
58,885 violations after 39 min 32 s at a peak of 47.75 GB (56,983 on run
full-pass-c), and the second with 9,213 after 40 min 35 s (9,164), with 13 to
16 GB in the 40 GB swap file and the kernel's swap daemon busy. At that pace
the last passes would have ended after the record had to be closed, so the run
was stopped in its third pass. It is to be run again from ``5_1_grt.odb``,
whose inputs are unchanged, with fewer threads or more swap: on this 48 GB
machine 14 threads swap from the first pass on.

A detailed route after an ECO, tried on run full-pass-c
-------------------------------------------------------

The timing ECO's rerouting repair stays off (``ECO_REROUTE``). A scratch
script tried the closing recipe once more on run full-pass-c's
``6_final.odb``: fill removed, ``global_route -start_incremental`` (18 s), 20
buffers inserted on two-pin data nets with every other cell locked,
``detailed_placement``, the touched nets' wires destroyed,
``global_route -end_incremental`` and ``detailed_route`` on 4 threads. Pin
access took 34 min; track assignment then laid 717,578 vertical and 508,832
horizontal wires from 1,542,247 guides, that is, for every net of the block,
as in run full-pass-b, where the same repair piled new wires on the old ones.
The run was stopped at the start of detailed routing, so whether its passes
would have kept the old wires was not seen; the rerouting repair stays off.
