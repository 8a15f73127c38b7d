Run full-pass-m
===============

Run full-pass-m is the layout of the register clock divider's restart term
(commit 3c08d65), with the tree stage judging the tree on a global route that
has the memories' M6 cut (commit e76269a). It ran from an empty build folder
(``/var/cache/araratin-m``) on a machine that had none of the earlier runs'
files, with a 48 GB swap file, every stage at 12 threads: ``make final
NUM_CORES=12`` from 15:37 on 2026-12-31. The make was stopped once, at the end
of placement, and started again from the same build folder so that the tree
stage would read the flow of e76269a; placement was not run again, since its
inputs had not changed.

Synthesis, placement and clock tree
-----------------------------------

Synthesis took 6 min (150,207 cells in Yosys's count, 150,190 in sign-off's) and placement 18 min 26 s. The placement
repair inserted 617 buffers in 385 nets for 158 slew and 227 fanout
violations, and its setup repair ended at +1.01 ps (22 buffers).

The tree stage took 37 min 30 s. On its M6 estimate it upsized 31 buffers and
split 34 nets for slew. Its global routes now carry the same M6 cut over the
memories as the global route stage (0.25 to 0.34), and each took about 3 min
(about 30 s without the cut)::

    cts_finish: global route 1, 16 nets over 42.0 ps of slew (one load: 45.0 ps), worst 58.0 ps on clknet_leaf_2_clock_region_net_21
    cts_finish: global route 2, 1 nets over 42.0 ps of slew (one load: 45.0 ps), worst 45.1 ps on clknet_5_30_0_clock_region_net_3
    cts_finish: global route 3, 0 nets over 42.0 ps of slew (one load: 45.0 ps), worst 43.2 ps on clock_trunk_net_34

With the cut the first route read about what run full-pass-l's first route
read without it (17 nets, worst 56.1 ps, also in region 21). The timing repair
started at -202.19 ps of setup and -124.32 ps of hold, inserted 4,580 hold
buffers and ended at -14.53 ps of setup and +6.18 ps of hold.

The clock check on ``4_cts.odb`` (SS, ``func``, M6 estimate) passed
insertion, skew and slew::

    clock_check: PASS slow/func/core_clk/insertion: 22342 sinks, latest 340.9 ps (limit 350.0) at u_size_unit/u_msb_bins.bin_words[1334]$_SDFFE_PP0P_/CLK, mean 315.3 ps
    clock_check: PASS slow/func/core_clk/skew: 46.3 ps (limit 80.0)
    clock_check: PASS slow/func/slew: 0 of 26855 tree pins over 45.0 ps, worst 41.7 ps at clock_trunk_31/A

Global route
------------

The stage took 66 min 52 s. Its preparation inserted 1,390 buffers in 744 nets
for 1,468 slew and 10 fanout violations on placement parasitics. Pin access
took 370 s and the global route 177 s, with no overflow::

    M5             1151476        124525           10.81%             0 /  0 /  0
    M6             1272416         93893            7.38%             0 /  0 /  0
    M7             1159787         43347            3.74%             0 /  0 /  0
    Total          7252454       1571197           21.66%             0 /  0 /  0

On the global route's parasitics the stock repair inserted 2,975 buffers in
1,620 nets for 1,725 slew violations (34 min). The setup repair started at
-160.00 ps on 2,885 endpoints, the worst at the divider flop's D pin, and ended
at +10.06 ps (148 buffers, 748 resized cells, 573 of them threshold-voltage
swaps); the hold repair inserted 464 buffers. The stage ended with 170,388
cells, 17.0% of them SLVT::

    worst slack max 8.37
    worst slack min 9.71

Where the detours come from
---------------------------

Over a memory M6 is the only horizontal layer, since the memories block M1 to
M4. With its capacity cut by a third over lane 2's symbol memory (x 172.2 to
188.9 um, y 1.1 to 85.1 um), the nets that cross that memory do not all fit,
and the global router sends the rest round its top end. Of the 22,127 signal
nets with a box of 10 um or more (half-perimeter), 3,042 have guides over
twice that length. The longest detours cross the memory between y 45 and 62
um, where lane 2's store sits on one side and its packer and the payload
arbiter's path on the other::

    ratio  guides  box (um)  net
    5.31   130.5   24.6      g_lane[2].g_used.u_lane/store_write_data[62]
    4.99   124.3   24.9      g_lane[2].g_used.u_lane/store_write_data[78]
    4.47   102.0   22.8      u_payload_arbiter/net90180
    4.37   131.1   30.0      u_payload_arbiter/net90431

``store_write_data[62]`` runs from x 170 um at y 54 um up M3 to y 94 um, over
the memory's top on M4 and back down M5 at x 194 um, 130 um of guides for a
box of 25 um. ``net90180`` climbs the memory on M5, M6 and M7 in steps to y
77 um. The detours come back down the right edge of the memory (x 189 to 195
um), which is where region 21's clock tree hangs (x 179 to 215 um, y 41 to 133
um). Region 21's nets read worst on the tree stage's first route in this run
and in run full-pass-l, and held run full-pass-l's worst routed tree pin
(``clkbuf_leaf_33_clock_region_net_21/A``, 61.1 ps). Data nets of the payload
arbiter cross there too: a ``BUFx2`` repair buffer (``wire90020``) drives
135.7 um of guides to a load 32.3 um away, and another (``wire90402``) 104.9 um
to a load 29.1 um away.

Run full-pass-l's worst data pins were a payload arbiter and a lane 2 repair
buffer (``u_payload_arbiter/wire90342/A``, ``g_lane[2].g_used.u_lane/wire91358/A``),
the same places. So the rise in data transition and clock slew since run
full-pass-i comes, as far as these guides show, with the M6 cut of commit 5816d13
(no global route of this placement without the cut was run to compare), through the nets that
cross lane 2's symbol memory, and not with the tree stage. The cut itself is
what detailed routing needs there (run full-pass-k stalled without it). The
remedy is in the floorplan: lane 2's logic lies on both sides of its symbol
memory, where lanes 0 and 1 have theirs on one side. Moving that memory changes
the frozen floorplan and was not tried in this run.

The latest ``core_clk`` sinks have another cause. They are the size unit's
bins (``u_size_unit/u_msb_bins``), at the end of the longest trunk (four
buffers to region 3 at x 253.8 um) and of region 3's own tree, which the slew
repair splits most (19 of its nets in this run, against 15 in region 1 and
two or fewer elsewhere). On the tree stage's estimate the
latest sink is 25.6 ps past the mean. Run full-pass-l's routed layout read
363.0 ps there. This run made no change to it.

The detours were counted on ``5_1_grt.odb`` by a scratch script that sums
each net's guides longer than one global-route cell against the net's box (not
kept), and the two arbiter nets were found with ``runs/tools/slow_nets.tcl``,
whose slews on a global route are not the flow's figures: OpenROAD warns that
it estimates no parasitics from guides read back from a file (GRT-0008). The
tree figures are ``flow/checks/clock_check.tcl`` with ``CHECK_ODB`` on
``4_cts.odb``.

Detailed route, ECO and final stage
-----------------------------------

Detailed routing started at 17:48 and ended with no violation at 19:15, after
1 h 26 min, six passes and a peak of 47.8 GB (up to about 18 GB in swap). The
violations after each pass were::

    58,640  9,883  8,054  309  8  0

against run full-pass-l's 58,750, 9,452, 8,258, 284, 15, 6, 1, 1 and 0. The
routed block has 918,884 um of wire and 1,773,684 vias.

On the flow's extraction the routed block read +9.16 ps of setup and
-0.28 ps of hold. The timing ECO swapped 8 cells to a slower threshold voltage
for hold (one endpoint left under its 5 ps margin, the worst at -0.28 ps) and
105 to a faster one for transition, with every net routed and no cell added::

    eco: 72 data nets left over the 80.0 ps limit on the extracted wires, test_mode free
    eco_slew: 86 data nets over 76.0 ps on the extracted wires, test_mode free
    eco: MISS left for sign-off: setup 9.16 ps, hold -0.28 ps, and the rerouting repair is off (ECO_REROUTE)

The transition ECO's buffers stay off (the eco_route row of the pending list).
The final stage (fill, report, GDS) ended at 19:33, 3 h 56 min after the
start.

Sign-off run
------------

``signoff run signoff/entropy_encoder.toml -j 8 --record --out build/signoff``
started at 19:33 on the final layout, beside the project's checks (below) at
3 threads, and ended at 20:32 (59 min)::

    SIGNOFF FAIL entropy_encoder (not signed off): 24 passed; failed: clocks; open: crossings, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

``clocks`` failed on a pending row alone: sign-off's clock pin slew at TT, over
on 2 pins in run full-pass-l, passes at every corner here, and the row that
listed it was still in the pending list::

    FAIL  clocks       26 of 27 items passed, 3307 s
            fail pending/slew/*: nothing fails under the pending row entropy_encoder:clocks:slew/*: remove the row

The row is removed. The sign-off run was not repeated, so no run of this
layout reads the verdict without it. What stayed open::

    OPEN  electrical   13 of 25 items passed, 1931 s
            fail slew/func/SS: 120 pins over; worst hold86183/A 0.1849 ns (at most 0.08), u_payload_arbiter/wire91130/A 0.1785 ns (at most 0.08)
            fail slew/func/TT: 53 pins over; ...
            fail slew/func/FF: 31 pins over; ...
    OPEN  crossings    8 of 10 items passed, 1417 s
            fail unlisted/shift: 644 crossings with no [[crossing]] entry: ...

and the same in every mode; the mixed-layer goal read 2.14 (at least 2.78).
Slack passed its 72 items; the worst slack in the timing reports
(``build/signoff/timing/MODE/CORNER/``) is::

    mode          setup SS    hold SS    setup FF    hold FF
    func          +11.9 ps    +26.4 ps   +261.7 ps   +5.6 ps
    func_unaged   +67.7 ps    +40.0 ps   +282.2 ps   +8.3 ps
    shift         met         +20.6 ps   met         +0.8 ps
    shift_unaged  met         +29.2 ps   met         +7.2 ps

(in the shift modes the smallest setup slack in the reports is the reset
synchronizers' 1.07 ns set_max_delay path; the 0.8 ps hold path runs from
``scan_in[2]``). Static IR drop read 1.87% on VDD and 1.56% on VSS. DRC, LVS,
rtl (14 of 70,171 compare points rest on 20,000 random cycles), equiv,
gatesim, exceptions, constrained, sdc, corners, macros, power, parasitics,
routing, bench, coverage and mutants passed. The run wrote its 22 figures to
``runs/signoff.csv`` (150,190 synthesized cells, 918,884 um of wire,
142.183 mW).

Project's checks
----------------

``make -k clock-check design-check scan-en-paths scan-shift reset-x
NUM_CORES=3`` from 19:33, beside the sign-off run:

- Clock check, every corner and mode: tree, clock loads, skew, cfg_clk
  insertion and unclocked pass; core_clk insertion fails at SS in func and
  shift (latest 356.1 ps at ``u_size_unit/u_msb_bins.bin_words[627]``, mean
  308.1 ps; 341.6 ps in the unaged modes, 260.5 ps at FF); slew fails on 6 of
  26,855 tree pins at SS (4 at FF), worst 53.6 ps at ``clock_trunk_15/A``, all
  of them trunk buffer inputs; trunk layers fail on all 475 trunk nets (7,624
  pieces, 1,495.05 um below M6). Skew: core_clk 70.2 ps, cfg_clk 7.2 ps at SS
  in func.
- Design check: passes; 170,388 standard cells, SLVT 17.0%, 61.2% of the L
  with macros.
- Paths from ``scan_en`` (22,449 endpoints)::

      slow/shift:          setup +2,655.73 ps, hold +79.25 ps
      slow/shift_unaged:   setup +2,832.43 ps, hold +92.27 ps
      fast/shift:          setup +4,057.28 ps, hold +60.43 ps
      fast/shift_unaged:   setup +4,152.58 ps, hold +68.65 ps

- Scan shift: passes, 16 chains, longest 1,403 flops, every bit as expected.
- Reset simulation: passes from unknown flop states (every control output
  known from cycle 5 after the release, both register reads returned) and
  from the all-0 and all-1 starts, which agree at every cycle.

Before and after
----------------

==================================  ================  ================
figure                              full-pass-l       full-pass-m
==================================  ================  ================
reset simulation, unknown start     fails             passes
core_clk latest insertion, SS       363.0 ps          356.1 ps
clock tree pins over 45 ps, SS      15, 61.1 ps       6, 53.6 ps
global route repair buffers         2,996             2,975
data nets over 80 ps after the ECO  81                72
data pins over 80 ps, sign-off, SS  141, 193.8 ps     120, 184.9 ps
sign-off clock pin slew at TT       2 pins over       passes
detailed route passes               9 (1 h 34 min)    6 (1 h 26 min)
==================================  ================  ================

The bad-input cases of the clock and design checks were not run on this
layout.

.. image:: full_pass_m_routed.png
