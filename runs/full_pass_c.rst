Run full-pass-c: the reworked power grid, from a clean checkout
================================================================

This run builds the block from a clean clone of main with an empty build
folder: ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` (``NUM_CORES=8``
from the ECO on). Synthesis ran at
commit e761009; the floorplan and every later stage ran at commit 443a55a,
where the synthesis inputs (the RTL, the configuration and the synthesis script)
are the same, and the flow reruns a stage only when the content of its inputs
changes. Commits 4dd2a5a and fff2eff, which change only the timing ECO script,
were pulled into the checkout while global and detailed routing ran; the ECO
stage is to run at fff2eff, where every earlier stage's inputs are unchanged. It is
the first layout of the RTL of commit 786339f (the length counts read zero
outside 1 to 16) and of the reworked power grid.

.. image:: full_pass_c.png

The block after global routing (``5_1_grt.odb``), drawn by
``runs/tools/placement_picture.py`` from a dump made by
``runs/tools/dump_placement.tcl``: lanes 0, 1 and 2 in blue, green and orange,
the arbiter in cyan, the size unit in red, the register slave in yellow, the
notch dark.

Stage times on 14 threads: floorplan 3 min 15 s, placement 41 min, clock tree
27 min 33 s (3.5 GB), global route with repair 1 h 18 min 39 s (5.2 GB).

Power grid
----------

Sign-off read 44.47% of drop on VDD and 48.40% on VSS on run full-pass-b. Its
voltage files (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv`` of that sign-off
run) showed a band from y = 75 to 125 um at 100 to 240 mV, and the register
files at the top of the upper arm at 200 to 340 mV. That grid had 0.8 um M9
straps, each bump fed one 0.8 um square of one strap, the M8 straps were
0.12 um wide along the rails of their own net, and the rails and memory pins
were stacked to M9 through M8.

The grid was worked out on run full-pass-b's database (``4_cts.odb``, whose
cells are placed and named as in the final netlist but for the fill, and
``6_final.odb``), by a scratch script: remove the grid, build a trial grid with
pdngen, then solve each net with OpenROAD's ``analyze_power_grid``, the
sign-off resistances (as in that run's ``ir/VDD.tcl``: M8 and M9 0.401 ohm a
square, V1 to V3 17.2 ohm a cut), the power of each instance from that run's
``power/instances.tsv`` plus the specification's memory powers (137 mW in all),
and the feed points as pins. These are trial figures, not sign-off's:

========================================================  ===========  ===========
grid (feed points)                                        VDD          VSS
========================================================  ===========  ===========
full-pass-b as built (one point a bump), sign-off         44.47%       48.40%
0.8 um M9 replaced by 1.6 um at 5.4 um, M8 as before      19.32%       37.32%
M8 0.12 or 0.36 um on every third rail of its net         34.82%       37.27%
M9 straps alone, no M8                                    27.86%       30.24%
M8 0.12 um between the rails, M9 1.6 um                   10.33%       9.49%
M7 straps 0.288 um every 4.32 um, M8 and M9 1.6 um        1.64%        1.51%
the same with M7 every 8.64 um                            1.67%        2.07%
========================================================  ===========  ===========

The second to fifth rows keep every strap on M8 and M9, as the architecture
asks. Where an M8 strap lies along a rail of its own net, pdngen joined that
rail to the mesh through the M8 strap only, and the rails under it drew their
current along M1 (10 to 37%). With M8 between the rails, the logic read 2.4% and
3.4%, but the M8 straps over the memories cut the stacks from their M4 pins
(127 VDD and 76 VSS stacks removed, PDN-0195), and the register files read 72
mV. The chosen grid (the sixth row, ``flow/scripts/pdn.tcl``) takes the rails
and the memory pins to thin M7 straps, which cross them, and the M7 straps up
to a 1.6 um mesh on M8 and M9; the memories get M7 straps of their own. The
specification's section Power grid gives the figures and states the departure
from the architecture.

The feed points changed too. On run full-pass-b's ``6_final.odb`` with a 1.6 um
mesh, the specification's first bump arrays (VDD at four rows from y = 25 um,
VSS at three rows from y = 50 um) with one point a bump read 1.76% and 2.61%;
points along every strap under each bump's 16 um pad, 1.34% and 1.65% (on a 2.0
um mesh). The VSS array then left the top of the upper arm 48 um from a bump. A
checkerboard that reaches every edge, VDD at (12.5 + 50 i, 12.5 + 50 j) um and
VSS 25 um off in both directions, read 1.55% and 1.32%, and is now the
specification's (``flow/scripts/power_sources.py`` writes the points into
``signoff/power_sources.toml``).

pdngen built the grid of this run in 26 s. It removed 12 stacks between M4 and
M7, one at the bottom VSS pin of each register file that stands on another
(PDN-0195). The project's floorplan check now holds the supply to M1, M2, M7, M8
and M9; on run full-pass-b's placement it fails (``supply_layers: rails and
straps on M1 M2 M8 M9``), and on this run's it passes, as do its other 19 items.

Placement and clock tree
------------------------

Global placement ended at +11.56% of area from timing-driven inflation; repair
inserted 99 buffers for 127 slew misses. The project's clock check on
``4_cts.odb`` in ``func``, with placement parasitics:

==========================  ===============  ===============
item (limit)                SS               FF
==========================  ===============  ===============
core_clk insertion, mean    288.8 ps         198.6 ps
core_clk insertion, latest  317.8 ps         224.5 ps
(350 ps)
core_clk skew (80 ps)       40.9 ps          35.4 ps
cfg_clk insertion, latest   296.7 ps         197.6 ps
(420 ps)
cfg_clk skew (80 ps)        11.8 ps          9.0 ps
tree pins over 45 ps        3 of 26,591,     0, worst 40.1 ps
                            worst 47.2 ps
==========================  ===============  ===============

The trunk-layer item fails at this stage because no net is routed yet. After
the tree the flow read setup -42.03 ps and hold -94.96 ps (its own constraints,
SS and FF together); repair took them to +0.02 and +6.34 ps, with 6,384 hold
buffers, mostly on scan links.

Clock slew on run full-pass-b's routed layout
---------------------------------------------

On run full-pass-b, 2 tree pins were over 45 ps at the tree stage and 27 on the
routed layout. A listing of the 27 from its ``6_final.odb`` with its SPEF (a
scratch copy of the clock check) gives three kinds:

- the two inputs of ``clkbuf_4_0_0_core_clk`` and ``clkbuf_4_1_0_core_clk``,
  76.5 and 77.0 ps, on an 82 um net of the core tree's H-tree from one BUFx16f;
- five leaf buffers of lane 0 at 56 to 59 ps, all on one BUFx16f;
- flops of the size unit's bins at 45.0 to 47.6 ps, on leaf nets of 23 and 24
  flops over 32 to 34 um.

A trial tree on run full-pass-b's placement with ``-distance_between_buffers
50 -sink_clustering_size 16 -sink_clustering_max_diameter 25`` made 1,012
buffers in the core tree instead of 421, and read 21 pins over 45 ps (worst
56.2 ps, on the trunk from the port to the divider), core_clk insertion of
328.3 ps latest and a skew of 57.3 ps at the tree stage. It was not taken: the
fix belongs to the routed parasitics of the trunk and H-tree nets, which this
run measures again.

Global route
------------

No overflow, 22.54% of M2 to M7 in use (M2 44.68%, M3 37.83%, M7 2.74%),
1,141,916 um. With global-route parasitics the flow read setup -108.43 ps at
first; repair with a 10 ps margin took 34 min (618 cells resized, 139 buffers,
7 clones, then 643 hold buffers) and left setup +7.73 ps and hold +9.42 ps after
the power recovery. No antenna violation. 164,258 cells, 18.49% SLVT.

Timing ECO, tried on run full-pass-b
------------------------------------

The ECO stage now swaps threshold voltages on the setup paths before any
repair that needs routing. On run full-pass-b's ``5_3_fillcell.odb``
(extracted by OpenRCX, both corners):

::

    eco: routed: setup WNS -65.89 ps, TNS -4.58 ns; hold WNS -31.48 ps, TNS -0.16 ns
    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
    [INFO RSZ-0051] Resized 87 instances: 0 up, 0 up match, 0 down, 87 VT
    eco: 87 cells swapped to another threshold voltage
    eco: after threshold swaps: setup WNS 5.13 ps, TNS 0.00 ns; hold WNS -31.48 ps, TNS -0.16 ns

The first try crashed in the swap (signal 11 in
``grt::GlobalRouter::addDirtyNet``, called from ``odb::dbInst::swapMaster``):
the global router's database callback needs its incremental mode, so the swaps
now run between ``global_route -start_incremental`` and ``-end_incremental``.
The repair that routes the whole block again (about two hours here) now runs
only for a slack below zero after the swaps.

Hold swaps, tried on run full-pass-b
------------------------------------

Hold misses are now mended the same way, by swapping cells to a slower
threshold voltage (SLVT to LVT, LVT to RVT) on each failing hold path, from its
start up to the cell ahead of the capturing register. A swap is kept only if it
raises the path's slack and leaves the cell's own setup slack at 5 ps or more
and its own hold slack no worse. On run full-pass-b's ``5_route.odb`` with its
extracted SPEF (a scratch copy of the stage, commit ed8afb3)::

    eco: after threshold swaps: setup WNS 5.13 ps, TNS 0.00 ns; hold WNS -31.48 ps, TNS -0.16 ns
    eco: hold swaps, pass 1: 183 endpoints under the margin, 185 cells swapped
    eco: hold swaps, pass 2: 34 endpoints under the margin, 2 cells swapped
    eco: hold swaps, pass 3: 32 endpoints under the margin, 0 cells swapped
    eco: after hold swaps: setup WNS 5.13 ps, TNS 0.00 ns; hold WNS -31.48 ps, TNS -0.05 ns

The worst endpoint, the first link of chain 15 from its port, did not move. The
next two in the stage's report are scan links from lane 0 into lane 1, each
through RVT hold buffers from an LVT flop that the swap did not take (its own
setup or hold slack would have fallen below the limits above). Such links need
more buffers, and so a route. The
repair that adds them routes the whole block again, since the flow's router did
not keep untouched wires in run full-pass-b; it is now off unless
``ECO_REROUTE`` is set, and a miss that the swaps leave goes to sign-off.

Scan port budgets, re-checked on run full-pass-b
------------------------------------------------

Sign-off's ``sdc`` check, run alone on run full-pass-b's layout with the
configuration of this run's commit (``signoff run ... --only sdc -j 1``, a
scratch copy of the configuration pointed at that layout, 3 h 8 min on one
core), passed 42 of 43 items. The 43rd asked to remove the pending row for the
scan outputs' port budget in the functional modes, since nothing fails under
it any more: the ``[[timing.port]]`` entry for the scan ports holds. The row is
removed.

Detailed route
--------------

The detailed route was started a second time, with a 90 GB swap file, in the
same build folder, and ran to the end in 2 h 33 min (pin access 17 min), with a
peak of 47.7 GB. The router's passes repeat the first try's exactly, and
against run full-pass-b's:

=====  ==========================  ==========================
pass   full-pass-c                 full-pass-b
=====  ==========================  ==========================
0      56,983 (41 min 3 s)         53,464 (33 min 23 s)
1      9,164 (41 min 8 s)          7,087 (38 min 32 s)
2      7,477 (33 min 19 s)         5,102 (23 min 42 s)
3      280 (16 min 23 s)
4      13 (1 min 51 s)
5 to   3, 3, 0
7
=====  ==========================  ==========================

Timing ECO
----------

The ECO stage ran at commit ed8afb3. On the extracted wires (flow constraints,
SS and FF together)::

    eco: routed: setup WNS 5.42 ps, TNS 0.00 ns; hold WNS -3.04 ps, TNS -0.01 ns
    eco: hold swaps, pass 1: 50 endpoints under the margin, 52 cells swapped
    eco: hold swaps, pass 2: 5 endpoints under the margin, 1 cells swapped
    eco: hold swaps, pass 3: 4 endpoints under the margin, 0 cells swapped
    eco: 53 cells swapped to a slower threshold voltage
    eco: after hold swaps: setup WNS 5.42 ps, TNS 0.00 ns; hold WNS 0.98 ps, TNS 0.00 ns

Setup was met above its margin, so no cell was swapped for it. The worst setup
path runs from lane 2's table builder ``in_table`` flag into its length counts
(+5.42 ps at SS); the worst hold path is ``scan_in[1]`` into a size unit flop
(+0.98 ps at FF).

The database that this stage wrote failed sign-off's LVS: 226 nets open, every
one on a swapped cell. ``global_route -end_incremental``, which the swaps need
against a crash, had dropped the detailed wires of every net that it marked
dirty, while the session kept timing them from the SPEF. The stage now makes
the swaps again on a fresh copy of the routed database, which no router
watches, and writes that copy; it stops if any net of two pins or more has no
wires. On the first ``5_route.odb`` this check fails with the 226 nets. The ECO
stage, the final stage and the sign-off run were started again at commit
e4e9410, where only the ECO script changed.

Scan stitching by clock branch, tried at the tree stage
-------------------------------------------------------

In run full-pass-b the hold misses that the ECO could not mend were scan links
from lane 0's tree into lane 1's. The chains are now stitched one clock gate's
branch at a time, with a lock-up latch at each change of branch (commit
2db2580). The clock tree stage was run on this run's ``3_place.odb`` in a
scratch build folder (6 threads, 32 min): the stitching added three branch
lock-up latches, and hold repair after the tree found fewer misses.

=======================================  ===============  ===============
after the tree (flow constraints)        full-pass-c      branch stitching
=======================================  ===============  ===============
endpoints with hold misses               3,738            3,132
hold buffers inserted                    6,384            5,068
setup before repair                      -42.03 ps        -136.81 ps
setup and hold after repair              +0.02, +6.34 ps  +0.02, +9.07 ps
=======================================  ===============  ===============

The worse setup before repair comes from the new links between branches, which
are long and not yet buffered; repair met it. No layout has this stitching yet.

Clock tree on the routed layout
-------------------------------

The project's clock check on ``6_final.odb`` with the final SPEF (``make
clock-check``, every corner and mode):

==========================  ===============  ===============
item (limit)                SS               FF
==========================  ===============  ===============
core_clk insertion, mean    285.7 ps         200.0 ps
core_clk insertion, latest  323.7 ps         233.3 ps
(350 ps)
core_clk skew (80 ps)       56.0 ps          48.2 ps
cfg_clk insertion, latest   298.6 ps         203.4 ps
(420 ps)
cfg_clk skew (80 ps)        9.5 ps           7.7 ps
tree pins over 45 ps        **52** of        **34**, worst
                            26,591, worst    63.9 ps
                            65.0 ps
trunk nets with a piece     **51** of 401    51
off M6 and M7
==========================  ===============  ===============

(figures in ``func``; the unaged and shift modes read the same slew and trunk
figures.) A listing of the 52 pins over 45 ps at SS (a scratch copy of the
check that prints each pin's net, driver, loads and the loads' spread) gives
four kinds:

- ``clknet_4_4_0_core_clk``, an H-tree net of 66 um from one BUFx16f to four
  tree buffers and a trunk buffer (BUFx24) hung on it: 61.8 to 65.0 ps;
- ``clknet_6_6__leaf_core_clk``, six leaf buffers over 46 um on one BUFx16f:
  60.2 and 60.7 ps;
- ``clock_trunk_net_124``, a trunk buffer driving seven leaf buffers over
  120 um: 47.0 to 50.1 ps;
- leaf nets of the size unit's bins, 21 to 23 flops over 33 to 37 um: 45.1 to
  49.7 ps.

At the tree stage, with M6 wire parasitics, the same check read 3 pins over
45 ps (worst 47.2 ps), and the tree's slew repair had aimed every net at 42 ps.
The routed extraction reads the worst net 55% above that target, so the repair
needs either a lower target or an estimate nearer the extraction; that is not
done yet.

Final stage and sign-off run
----------------------------

The final stage (density fill, report, GDS) took 16 min 29 s. The sign-off run
(``signoff run signoff/entropy_encoder.toml -j 8 --record``) read the layout
at commit e4e9410. Its slack, from sign-off's own extraction at each corner:

============  =============  =============  =============  =============
mode          setup SS       setup FF       hold SS        hold FF
============  =============  =============  =============  =============
func          +5.4 ps        +328.3 ps      +35.1 ps       +5.1 ps
func_unaged   +62.3 ps       +345.8 ps      +41.7 ps       +9.2 ps
shift         +1,076.4 ps    +1,094.2 ps    +23.6 ps       +1.6 ps
shift_unaged  +1,077.5 ps    +1,094.8 ps    +26.3 ps       +8.3 ps
============  =============  =============  =============  =============

The flow's ECO reading (+5.42 ps setup, +0.98 ps hold, SS and FF together)
was within 0.1 ps of sign-off's setup and 0.6 ps under its worst hold. Static
IR drop, with the feed points of the specification::

    Worstcase IR drop: 1.15e-02 V
    Percentage drop  : 1.64 %        (VDD)
    Worstcase IR drop: 1.06e-02 V
    Percentage drop  : 1.51 %        (VSS)

which are the trial analysis's figures to the hundredth. The checks that had
a pending row from run full-pass-b and now pass (``rtl``, ``slack``, ``ir``)
asked for their rows to be removed, and they are. DRC failed one rule::

    fail rule/M5.W.3: 1033 of 'M5 horizontal width may not be an even integer
      multiple of its minimum width' at (89.11, 137.93) ...; stock blocks have none

Each marker is an edge 480 nm long (88.866 to 89.346 um): the M5 pad of the
memory grid's ``VIA45_1_5_114_114``, five V4 cuts at a 114 nm pitch over a
memory's M4 pin. The memory grid now takes four cuts a row (366 nm pads,
commit 509a812), checked on a scratch floorplan; it needs a new layout.

The run ended ``SIGNOFF FAIL entropy_encoder (not signed off): 21 passed;
failed: rtl, ir, drc, slack, record; open: clocks, electrical, goals`` after
1 h 44 min. ``rtl``, ``ir``, ``slack`` and ``record`` failed only on their
pending rows, which are removed; ``drc`` is the rule above. Under their pending
rows stay:

- ``electrical``: 342 pins over the 80 ps data transition at SS (164 at TT,
  126 at FF), worst ``scan_out[15]`` at 676 ps and ``u_clock_reset/_39_/A`` at
  590 ps; run full-pass-b had 981. The repair after global routing took most
  of them; what is left has not been traced pin by pin.
- ``clocks``: 25 of 22,248 clock pins over 45 ps at TT, worst 48.061 ps, on the
  size unit's leaf nets.
- ``goals``: 2.975 coefficients a cycle with three lanes.

``--record`` wrote ``runs/signoff.csv`` (21 figures). The project's checks ran
beside it on the same build folder (``make clock-check design-check
scan-shift reset-x NUM_CORES=2``): the clock check fails as above, and the
design check, scan shift and reset simulation pass.
