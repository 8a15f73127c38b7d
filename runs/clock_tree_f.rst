Run clock-tree-f: clock groups cut at the memories
==================================================

Run clock-tree-f builds the clock tree again on run full-pass-d's placed
database (``3_place.odb``, from a copy of run full-pass-e's build folder), with
the tree stage changed for two misses of the project's clock check: tree pins
over 45 ps on buffer nets that cross a memory, and trunk nets that leave M6 and
M7. Only the tree stage ran (``make cts NUM_CORES=4``, four tries). Each try was
judged by the clock check on its database at SS and FF in ``func``, first with
the platform's wire estimate and then with the parasitics of a global route of
that database alone (the flow's layer settings, no repair, no pin access). The
kept tree took 48 min 25 s on 4 threads (3.55 GB) on a shared machine.

Cause
-----

On run full-pass-d's routed wires every tree cell input over 45 ps sat on a
buffer net with a memory between its driver and a load, where the slew read up
to 2.1 times the tree stage's M6 estimate. Run full-pass-e held such nets to a
lower target on the estimate (``CTS_CROSSING_FACTOR``), which left them where
they were. On run full-pass-e's second tree, 33 buffer nets still have a memory
between driver and load (the stage's test: a memory spans the gap between the
two points in one direction and overlaps their range in the other), 21 of the
tree builder's nets and 12 of the stage's own:

==========================================  ====
memory in the way                           nets
==========================================  ====
lane 0 and lane 1 symbol buffers            9
lane 2 symbol buffer                        10
lane register files                         11
size unit memories                          3
==========================================  ====

The lane trees were built as one H-tree each over columns that their memories
split, and the core trunk ran from the root north and then east over lane 2's
symbol buffer. With the parasitics of the global route, run full-pass-e's tree
has 33 tree pins over 45 ps at SS: 12 tree cell inputs (worst 76.2 ps, four
leaf buffers of lane 2 on a net that crosses a register file) and 21 size unit
flops at 45.1 to 49.3 ps.

Fix
---

The tree stage now cuts each register tree at the memories before the tree
builder runs (``cts_prepare.tcl``). The sinks of the port net and of each lane
gate are split at the middle of a memory that stands between two of them, the
cut that leaves the larger smaller part first, until no memory lies between any
two sinks of a group. Each group gets a buffer and a clock of its own, so the
builder builds one tree for each group: 4 for the core and 6 for each lane, 22
in all. A lane gate moves to the cell, on a 4 um grid, that sees the most of
its sinks with no memory between (in the corridor above the symbol buffers for
all three lanes), and each group buffer is placed nearest the gate by path
where it sees both the gate and its whole group. A core group buffer is placed
nearest the root by path.

The finishing step (``cts_finish.tcl``):

- runs a trunk from the root to each core group along a path on a 2 um grid of
  the placeable area, around the memories and 4 um clear of them where it can,
  with a buffer every 100 um and wherever a memory would come between the last
  buffer and the path; a last trunk buffer beside a group buffer takes its
  place (the core's eastern group, 23 ps earlier);
- delays the early groups of each lane to its latest group (29 delay buffers),
  as it delays the branches (8), and marks the branches by the latest core_clk
  branch that took no delay buffer; the cfg_clk branch, whose trunk now runs
  around lane 2's symbol buffer, is delayed when early but sets no mark;
- times the tree again before it reads the first arrivals: on run full-pass-e
  they read 0 ps after the slew check's estimate, so no branch took a delay
  buffer, and the step that adds one more put it ahead of the branch's trunk
  from the root, cutting out the delay buffers already there;
- moves or copies a slow net's driver only to a site with no memory between it
  and its own driver or loads, and otherwise keeps it at its site;
- hangs memory buffers, bank gates and the forwarded clock only on nets that
  clock no register and cross no memory, where any is left;
- gives the registers on a net that also drives tree cells a buffer of their
  own (in this run the divider flop on the port net), and lists every buffer
  net left with a memory between driver and load.

The lower target for crossing nets (``CTS_CROSSING_FACTOR``) is removed.

Tries
-----

The clock check on each try's database, SS and FF in ``func``, clock wires
estimated on M6 (the platform's estimate for the other nets). Tries 1 to 3
were read on ``4_1_tree.odb``, written before the stage's setup and hold
repair, and stopped there; try 4 on its ``4_cts.odb``.

===============================  ==============  ==============  ==============  ==============  ==============
figure                           full-pass-e     try 1           try 2           try 3           try 4 (kept)
===============================  ==============  ==============  ==============  ==============  ==============
buffer nets across a memory      33              1               2               3               1
tree pins over 45 ps, SS         3 of 26,611     0 of 28,240     64 of 25,850    65 of 25,834    0 of 26,698
worst tree pin, SS               50.2 ps         42.2 ps         183.4 ps        183.4 ps        41.7 ps
core_clk latest, mean, SS        325.9, 292.2    372.0, 349.1    377.2, 313.1    359.6, 306.4    342.0, 318.0
core_clk skew, SS                52.3 ps         51.0 ps         188.4 ps        100.4 ps        44.4 ps
cfg_clk latest, SS               294.5 ps        382.1 ps        342.6 ps        341.2 ps        357.5 ps
core_clk latest, mean, FF        229.0, 200.8    259.3, 234.8    252.3, 210.5    not read        235.9, 214.8
core_clk skew, FF                42.1 ps         47.9 ps         127.9 ps        not read        37.9 ps
tree pins over 45 ps, FF         3               0               53              not read        0
===============================  ==============  ==============  ==============  ==============  ==============

- Try 1 cut the trees at the memories. Its step for registers on trunk nets
  counted the builder's dummy loads as tree cells and gave 766 leaf nets a
  buffer of their own, about 18 ps on most flops, and the cfg_clk branch
  (331.6 ps) and the core's eastern group (336.6 ps before delays) set the mark
  for every branch.
- Try 2 added the fixes for both, let each group buffer drive the first level
  of its tree in place of the builder's root buffer, and dropped the builder's
  dummy loads (``-dont_use_dummy_load``). The longer group nets were then split
  and their drivers moved across lane 2's symbol buffer (``clock_region_1``
  from its join point to (218.8 41.6) um), the step that adds one more delay
  buffer cut out the delay buffers of six branches, and the forwarded clock's
  port read 183.4 ps.
- Try 3 kept try 2's group buffers, with the trunk paths 4 um clear of the
  memories, the last trunk buffer in place of a group buffer beside it, and
  the mark taken from branches without delay buffers. The late splits still
  moved drivers across the memories, and memory clocks came up to 359.6 ps.
- Try 4, kept, returns to try 1's group trees (the builder's root buffers and
  dummy loads kept) with the fixes of tries 2 and 3 that held, the delay buffer
  step mended, and drivers kept at their site where a move would cross a
  memory. Its one net across a memory is ``clock_region_net_10``: lane 1's
  western group buffer at (63.8 95.2) um drives the builder's root buffer of
  its group, which the builder placed west of the lane 0 symbol buffer's top.

After the tree, try 4's repair ended at +1.08 ps setup and +6.97 ps hold with
5,113 hold buffers on the flow's estimate (run full-pass-e: -0.07 ps, +9.91 ps,
4,946); as on run full-pass-e, hold at the ``cfg_rdata`` ports held the repair
for some 3,500 iterations. core_clk's mean insertion is 318.0 ps at SS against
292.2 ps on run full-pass-e, with the latest flop at 342.0 ps: the trunks to
the core's eastern groups and to cfg_clk run over lane 2's symbol buffer's top
instead of across it, and the cfg_clk branch arrives 33 ps after the core_clk
branches.

Global route alone
------------------

A scratch script read each database, sourced the platform's ``fastroute.tcl``
(adjustment 0.25 on M2 to M7, clock nets M6 to M7 from the route stage's
``MIN_CLK_ROUTING_LAYER``, signals M2 to M7), ran ``global_route`` and
``estimate_parasitics -global_routing -spef_file``, and the clock check read
that SPEF. Trunk nets are the clock check's (nets that drive a tree cell, or no
sink); a guide off M6 and M7 counts where it is longer than 1.5 global-route
cells (0.570 um).

=====================================  ===============  ===============  ===============  ================
figure                                 full-pass-e      try 1            try 4            try 4, M6 and M7
                                                                                          at adjustment 0
=====================================  ===============  ===============  ===============  ================
tree pins over 45 ps, SS               33 of 26,611     22 of 28,240     25 of 26,698     22 of 26,698
tree cell inputs among them            12, worst        none, worst      3, worst         none, worst
                                       76.2 ps          43.5 ps          50.0 ps          42.5 ps
tree pins over 45 ps, FF               27               14               14               11
core_clk latest, mean, SS              334.9, 297.2     379.4, 353.0     347.9, 322.5     346.6, 321.3
core_clk skew, SS                      57.0 ps          54.4 ps          45.6 ps          44.6 ps
trunk nets with a guide off M6 and M7  8 of 414         8 of 1,233       7 of 462         2 of 462
=====================================  ===============  ===============  ===============  ================

The other pins over 45 ps are the size unit's ``u_msb_bins`` flops (45.0 to
46.3 ps on try 4, up to 49.3 ps on run full-pass-e's tree). Try 4's three tree
cell inputs are the loads of one net, ``clknet_0_clock_region_net_18`` (lane
2's group under its register files), among them lane 2's bank 1 clock gate
beside the register file's west edge (50.0 ps); they read 42.5 ps or less with
M6 and M7 at full capacity. Run full-pass-e's two trunk nets with a register
still have their leaf-net guides on M2 and M4 with M6 and M7 at full capacity
(5 of 414 nets off M6 and M7). Tries 2 and 3 left 6 of 449 and 4 of 441 trunk
nets with a guide off M6 and M7. Every guide run left on try 4 lies beside a
memory or at a port: five trunk nets of the stage at lane 2's symbol buffer's
west edge (x 171.3 to 171.9 um, up to 14.3 um on M3) and beside the size unit's
memory, one net of lane 2's eastern group at its east edge (12.0 um on M5), and
0.88 um at the ``cfg_clk_out`` port. The trunk paths keep 4 um from the
memories, but the global router still takes the edge where M7 is full.

Every global route ended without overflow.

Trunk layers after detailed routing
-----------------------------------

Run full-pass-d's routed database and its ``route.guide`` show where the 46
trunk nets leave M6 and M7. Of their 71 pieces off M6 and M7 longer than the
net's widest cell:

- 18 lie inside the net's own guides: the two nets that also clock a register
  (the port net with the divider flop, lane 2's ``clknet_6_10_0`` with one
  input flop), which the global router routes as leaf nets on the signal
  layers, and M5 runs of three nets beside lane 1's and lane 2's symbol
  buffers;
- 53 lie outside the guides, 1.21 to 6.42 um long, 49 of them within 0.5 um of
  a tree cell of the net: the detailed router's climbs from an M1 pin to M6,
  which leave the pin's global-route cell. Eleven are at dummy loads of the
  tree builder, and 9 of the 46 nets leave M6 and M7 only there.

Neither the distance from the pin to the nearest M7 supply strap (2,195 tree
pins of trunk nets, 0 to 1.25 um, the pins with a piece in every bin at the
same 2 to 3%) nor the number of pins around it sets those pins apart.

The tools offer no layer range for one net. ``help`` in this OpenROAD build
lists ``set_routing_layers [-signal min-max] [-clock min-max]`` for the global
router, and ``detailed_route [-bottom_routing_layer layer]
[-top_routing_layer layer]`` for the whole design; ``set_net_layer_range``
does not exist (``no commands match 'set_net_layer_range'``). A non-default
rule carries width, spacing and vias only (``create_ndr -name name [-spacing
val] [-width val] [-via val]``, ``assign_ndr -ndr name (-net name |
-all_clocks)``). The global router keeps its clock range for nets that drive
no register (the build carries a ``GlobalRouter::isNonLeafClock``), which is why the stage
now gives those registers a buffer. ORFS's documentation describes
``set_routing_layers`` as setting "the minimum and maximum routing layers for
signal nets by using the -signal option" (Platform Bring Up, global route), and
``ROUTING_LAYER_ADJUSTMENT`` as "High values ease detailed routing but risk
excessive detours" (Flow Variables).

The next full run should carry:

- this tree stage: no trunk net now clocks a register, so the global router
  keeps every trunk net to its clock range;
- ``set_global_routing_layer_adjustment M6-M7 0`` after the platform's
  ``fastroute.tcl`` in the global-route stage. On try 4 it left 2 trunk nets
  with a guide off M6 and M7 in place of 7 and took the three tree cell inputs
  under 45 ps, with no overflow and M6 and M7 at 8.4% and 2.1% of their
  capacity; the detailed router then has no reserve on M6 and M7, which no run
  has tried;
- ``-dont_use_dummy_load`` in ``CTS_ARGS`` is worth a separate tree: it takes
  the dummy loads' pins off the trunk nets, but tries 2 and 3 changed too much
  else to judge what it does to skew.

The pieces at M1 pins remain: neither tool has a setting that keeps a net on
M6 and M7 down to a standard cell pin, and whether fewer pins on trunk nets,
or more room around tree buffer pins, brings them under the widest-cell limit
can only be read after a detailed route.

What was not run
----------------

Global routing with the flow's preparation and repair, detailed routing and
sign-off were not run on this tree. Pin access was not run before the scratch
global routes. The clock check's trunk-layer item fails on every tree database
here because nothing is routed. The size unit's ``u_msb_bins`` flops read
45.0 to 46.3 ps on global-route parasitics (21 to 22 flops at SS, 11 at FF, as
on run full-pass-e's tree); their leaf nets are judged on the platform's clock
wire estimate at 38 ps and were not changed. The forwarded clock's buffer
hangs 38.8 ps after the core_clk branches, with the cfg_clk branch. The scripts
committed with this record differ from the ones that built try 4 in comments
only, so ``make cts`` will build the tree again.
