Run full-pass-d: the memory grid's four-cut stacks, branch-wise scan, clock and data transition repair
======================================================================================================

This run continues the build folder of run full-pass-c (its synthesis is
unchanged) from the floorplan on, since the floorplan's grid script changed:
``make place``, ``make cts`` and ``make route`` with ``NUM_CORES=8`` (14 for
global routing, 12 for detailed routing), then ``make signoff NUM_CORES=14
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``. The floorplan and placement ran at
commit 6d71791, the clock tree and global routing at commit e8c1e49, detailed
routing at commit 612f556, and the ECO, final stage and sign-off run at commit
023707a; the stages
before each are the same at the later commits, and the flow reruns a stage
only when the content of its inputs changes. It is the first layout with:

- the memory grid's M4 to M7 stacks at four cuts a row (commit 509a812), for
  sign-off DRC's M5.W.3 on run full-pass-c;
- scan chains stitched one clock branch at a time, with a lock-up latch at each
  change of branch (commit 2db2580);
- leaf clock nets judged for slew on the platform's clock wire estimate (commit
  e8c1e49);
- output port buffers at their ports and design repair with ``test_mode`` free
  before global routing (commit bc9cb30);
- threshold-voltage swaps for data transition in the timing ECO (commit
  023707a).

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

Detailed route
--------------

The first detailed route started at 13:50 on 14 threads from this run's
``5_1_grt.odb``. Pin access took about 15 minutes; the first pass ended with
58,885 violations after 39 min 32 s at a peak of 47.75 GB, and the second
with 9,213 after 40 min 35 s, with 13 to 16 GB in the 40 GB swap file. It
was stopped in its third pass, since it could not end before the record had
to be closed.

The second started from the same ``5_1_grt.odb`` at commit 612f556 (the
route stage's inputs unchanged, so ``make route NUM_CORES=12`` went straight
to detailed routing) on 12 threads with a 48 GB swap file. Fewer threads did
not lower the peak, which stayed at 47.8 GB with up to 12 GB swapped, and made
the first passes slower. It ended with no violation after 2 h 24 min of
routing (pin access 14 min 28 s); the passes repeat the first try's counts:

=====  ==========================  ==========================
pass   full-pass-d (12 threads)    full-pass-c (14 threads)
=====  ==========================  ==========================
0      58,885 (40 min 34 s)        56,983 (41 min 3 s)
1      9,213 (47 min 21 s)         9,164 (41 min 8 s)
2      7,512 (33 min 11 s)         7,477 (33 min 19 s)
3      247 (19 min 7 s)            280 (16 min 23 s)
4      9 (2 min 28 s)              13 (1 min 51 s)
5 to   1, 1, 0                     3, 3, 0
7
=====  ==========================  ==========================

Timing ECO
----------

The ECO stage first ran inside ``make route`` and stopped on a missing
setting, since that make had read the stage's settings before commit 023707a
added ``ECO_SLEW_MARGIN``; it ran again at commit 023707a inside ``make
signoff`` (7 min). On the extracted wires (flow constraints, SS and FF
together)::

    eco: routed: setup WNS 15.75 ps, TNS 0.00 ns; hold WNS 0.77 ps, TNS 0.00 ns
    eco: slew swaps, pass 1: 9 data nets over 76.0 ps, 9 cells swapped
    eco: slew swaps, pass 2: 3 data nets over 76.0 ps, 0 cells swapped
    eco: 2 data nets left over the 80.0 ps limit on the extracted wires, test_mode free
    eco: 9 cells swapped to a faster threshold voltage for transition
    eco: after slew swaps: setup WNS 15.75 ps, TNS 0.00 ns; hold WNS 0.77 ps, TNS 0.00 ns
    eco: no rerouting repair, since setup and hold are met (margins: setup 5 ps, hold 5 ps)

Setup met its margin and hold was above zero, so no cell was swapped for
timing. The transition pass is new in this run (commit 023707a): the driver of
each data net with a pin over 76 ps on the flow's extraction takes the next
faster threshold voltage of the same cell, kept only where the net's worst
transition falls and the cell's setup and hold slack stay at the margins or
at their old values. Before it, nine nets read over 76 ps, worst 96.66 ps at
a lane 1 histogram input; after the swaps three read over 76 ps and two over
80 ps, both with SLVT drivers: 24 pins, 14 of them on a lane 1 histogram net
(worst 87.46 ps) and 10 on ``u_size_unit/net79967``, 32 pins on one BUFx6f
(worst 84.57 ps). Mending those
needs a buffer, that is, the rerouting repair, which stays off.

Final stage and clock tree on the routed layout
-----------------------------------------------

The final stage (density fill, report, GDS) took 13 min 30 s.

.. image:: full_pass_d_routed.png

The routed block as the flow's final report draws it
(``final_routing.webp.png``, scaled to 720 pixels and 48 colours with
ImageMagick's ``convert -resize 720x -colors 48``).

The project's clock check on ``6_final.odb`` with the final SPEF (``make
clock-check``, every corner and mode; the figures are ``func``):

==========================  ===============  ===============  ===============
item (limit)                SS               FF               SS, full-pass-c
==========================  ===============  ===============  ===============
core_clk insertion, mean    287.7 ps         201.3 ps         285.7 ps
core_clk insertion, latest  317.7 ps         227.4 ps         323.7 ps
(350 ps)
core_clk skew (80 ps)       49.7 ps          41.9 ps          56.0 ps
cfg_clk insertion, latest   285.7 ps         193.6 ps         298.6 ps
(420 ps)
cfg_clk skew (80 ps)        9.4 ps           7.5 ps           9.5 ps
tree pins over 45 ps        **26** of        **23**, worst    **52**, worst
                            26,583, worst    60.4 ps          65.0 ps
                            63.1 ps
trunk nets with a piece     **46** of 400,   46               **51** of 401,
off M6 and M7               longest 9.96 um                   longest 3.96 um
==========================  ===============  ===============  ===============

The unaged and shift modes read the same slew and trunk figures. Of the 26
pins over 45 ps at SS, 20 are inputs of tree buffers on buffer nets, which the
tree still judges on M6 estimates (worst ``clkbuf_leaf_321_core_clk/A``
63.1 ps, ``clkbuf_leaf_305_core_clk/A`` 60.9 ps, the four ``clkbuf_6_*__f``
H-tree buffers 52.1 to 54.1 ps), one is a histogram bank's clock gate
(47.6 ps), and five are size unit flops at 45.1 to 45.8 ps (49.7 ps on run
full-pass-c), the leaf nets that the platform's estimate now judges. The
longest piece off M6 and M7 is 9.96 um on ``clknet_4_3_0`` of lane 1's
tree.

``make design-check``: 165,269 standard cells, LVT 30.3%, RVT 51.1%, SLVT
18.6% (limit 25%); 60.0% of the L core with the memories.

Sign-off run
------------

``signoff run signoff/entropy_encoder.toml -j 8 --record`` read the layout at
commit 023707a, with the pending list of commit 612f556. Its slack, from
sign-off's own extraction at each corner:

============  =============  =============  =============  =============
mode          setup SS       setup FF       hold SS        hold FF
============  =============  =============  =============  =============
func          +15.7 ps       +295.9 ps      +34.4 ps       +0.8 ps
func_unaged   +74.1 ps       +308.5 ps      +42.1 ps       +5.4 ps
shift         +1,076.6 ps    +1,094.2 ps    +23.0 ps       +0.8 ps
shift_unaged  +1,077.7 ps    +1,094.8 ps    +27.6 ps       +5.4 ps
============  =============  =============  =============  =============

The flow's ECO read +15.75 ps setup and +0.77 ps hold (SS and FF together).
The worst setup path in ``func`` at SS runs from lane 1's table builder
``in_table`` flag into its length count ``u_lengths.count[15][3]``
(+15.7 ps, 1.024 ns of data path after a 286 ps clock arrival; +5.4 ps on the
same kind of path in run full-pass-c). The worst hold path at FF, in
``func`` and ``shift`` alike, is ``u_size_unit/write_word[7]`` into the size
memory's data input (+0.8 ps); the next are the size unit table builder's
write address into the LSB bins memory and another write word bit (+2.5 ps).

Items (the tools' lines, shortened):

::

    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  power        3 of 3 items passed
    PASS  macros       19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   21 of 25 items passed
            fail slew/func/SS: 24 pins over; worst g_lane[1].g_used.u_lane/u_histogram/_4743_/A 0.08746 ns (at most 0.08)
            (the same in func_unaged, shift and shift_unaged)
    PASS  slack        72 of 72 items passed
    PASS  corners      17 of 17 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/rule/M5.W.3: nothing fails under the pending row entropy_encoder:drc:rule/M5.W.3: remove the row
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  33 of 33 items passed
    FAIL  clocks       26 of 27 items passed
            fail pending/slew/*: nothing fails under the pending row entropy_encoder:clocks:slew/*: remove the row
    PASS  sdc          42 of 42 items passed
    PASS  routing      6 of 6 items passed
    OPEN  goals        1 of 2 items passed
            fail bench_coefficients_per_cycle: 2.975 (at least 3.99) [open: ...]
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL entropy_encoder (not signed off): 24 passed; failed: drc, clocks; open: electrical, goals;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

The two failed checks failed only on pending rows with nothing left under
them: DRC found no marker and the clock pin slew at TT passes, so both rows are
removed. A sign-off run of ``drc`` and ``clocks`` alone with the new pending
list was started and stopped after 37 minutes, still in its DRC windows, so the
verdict under the new list is not read yet. The whole run took 1 h 33 min; power 137.7 mW on the
workload run (137.4 mW on run full-pass-c).
The memory grid's four-cut stacks ended M5.W.3, and judging leaf nets on the
platform's clock wire estimate brought the size unit's leaf nets under 45 ps
at TT. Static IR drop reads 1.66% on VDD and 1.55% on VSS (1.64% and 1.51% on
run full-pass-c). The data transition row now gives this run's 24 pins. The
project's own checks (``make clock-check design-check scan-shift reset-x``)
fail on clock slew and trunk layers as above; the 16 chains of 1,379 to 1,391
flops shift every bit as expected on the final netlist, and no control output
is unknown after reset in 392 cycles.

Sign-off under the current pending list
---------------------------------------

``signoff run signoff/entropy_encoder.toml -j 8 --record`` ran again on the
same layout, from a checkout at commit 35e3a51 (the pending list without the
M5.W.3 and clock pin slew rows), beside other runs; it took 1 h 53 min. Its
figures equal the first run's (``runs/signoff.csv`` unchanged). The tools' lines:

::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  macros       19 of 19 items passed
    OPEN  electrical   21 of 25 items passed
            fail slew/func/SS: 24 pins over; worst g_lane[1].g_used.u_lane/u_histogram/_4743_/A 0.08746 ns (at most 0.08)
            (the same in func_unaged, shift and shift_unaged)
    PASS  parasitics   3 of 3 items passed
    PASS  slack        72 of 72 items passed
    PASS  corners      17 of 17 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       26 of 26 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          42 of 42 items passed
    PASS  routing      6 of 6 items passed
    OPEN  goals        1 of 2 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN entropy_encoder (not signed off): 26 passed; open: electrical, goals;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

Everything that fails is on the pending list: data transition (24 pins) and the
throughput goal (three lanes). The project's own checks are unchanged from the
run above, since the layout is the same.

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

The ECO stages again (commits 787f652 and 8512b22)
--------------------------------------------------

``make final NUM_CORES=10`` ran the two ECO stages of commit 787f652 on this
run's routed database, in the same build folder, with the tree stage's files of
commit 35e3a51 put back in the checkout (and the tree stage's input hash with
them), so that nothing before the ECO was built again. The swap stage, which
now swaps for hold below the 5 ps margin and not only below zero, read on the
flow's extraction:

::

    eco: routed: setup WNS 15.75 ps, TNS 0.00 ns; hold WNS 0.77 ps, TNS 0.00 ns
    eco: hold swaps, pass 1: 16 endpoints under the margin, 14 cells swapped
    eco: hold swaps, pass 2: 1 endpoints under the margin, 0 cells swapped
    eco: after hold swaps: setup WNS 15.75 ps, TNS 0.00 ns; hold WNS 3.55 ps, TNS 0.00 ns
    eco: slew swaps, pass 1: 9 data nets over 76.0 ps, 9 cells swapped
    eco: 2 data nets left over the 80.0 ps limit on the extracted wires, test_mode free
    eco: wrote .../5_4_eco.odb with 23 swapped cells, every net routed

The transition stage (``eco_slew.tcl``) then split the three data nets over
76 ps, each with a buffer of its driver's cell for the far half of its loads:

::

    eco_slew: 3 data nets over 76.0 ps on the extracted wires, test_mode free
    eco_slew: g_lane\[1\].g_used.u_lane/u_histogram/net71352: BUFx5_ASAP7_75t_SL eco_slew_buf_1 takes 19 of 39 loads
    eco_slew: u_size_unit/net79967: BUFx6f_ASAP7_75t_SL eco_slew_buf_2 takes 15 of 31 loads
    eco_slew: u_size_unit/net80096: BUFx10_ASAP7_75t_SL eco_slew_buf_3 takes 16 of 33 loads
    eco_slew: guides of 165737 routed nets cleared
    eco_slew: 6 nets without wires go to the detailed router

The detailed router's pin access took 16 min 16 s on 10 threads and its track
assignment laid only the six nets' wires (177 vertical and 121 horizontal),
but its first pass read:

::

    Completing 10% with 0 violations.        elapsed time = 00:04:32, memory = 34331.34 (MB).
    Completing 20% with 0 violations.        elapsed time = 00:08:27, memory = 45139.37 (MB).
    Completing 30% with 1921646 violations.  elapsed time = 00:19:33, memory = 42912.67 (MB).
    Completing 50% with 1921646 violations.  elapsed time = 00:25:42, memory = 40397.79 (MB).

It was stopped there. The markers are pieces of M2 of 0.036 x 0.018 um on
untouched nets, and the count matches run full-pass-b's full ECO route
(1,828,939 at 30%), so the router does not route beside wires read back from
the database, with or without their guides (a first trial that kept every
guide assigned tracks to all nets again and held 30 GB at 10% on 6 threads; it
was stopped at 20% for memory). Commit 8512b22 switches the buffers off
(``ECO_SLEW_BUFFERS = 0``): the stage then lists the nets and writes the
database as it read it. The three nets had 31 to 39 loads, so the global-route
preparation now repairs with a fanout limit of 28 (run full-pass-e). No final
stage or sign-off ran on this ECO; the sign-off figures above stand for run
full-pass-d.
