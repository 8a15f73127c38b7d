Run full-pass-i
===============

Run full-pass-i is the closure run on the packing change's netlist with the
tree stage that judges clock slew on a global route (commit add6a31). It is a
``make signoff NUM_CORES=12 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from a
checkout of that commit with an empty build folder (``/var/cache/araratin-i``),
on a machine that had none of the earlier runs' files. Every stage ran at 12
threads. It started at 21:15 on 2026-12-28.

Synthesis and placement
-----------------------

Synthesis took 4 min 52 s and gave 150,033 cells. The floorplan is the frozen
one::

    outline: die 316.656 x 197.910 um, core 314.496 x 195.750 um
    outline: notch from x 189.972 y 108.810, L core 50275.0 um2, utilization 52.7%

Global placement took 10 min 52 s (2.96 GB). The placement repair found 200
fanout and 128 slew violations and inserted 544 buffers in 328 nets; its setup
repair started at -246.6 ps on 490 endpoints and ended at +0.02 ps (19
buffers, 181 resized cells, 171 of them threshold-voltage swaps), in 9 min 20 s.
The placement stage ended at 21:41, 22 min after it started.

Clock tree
----------

The tree stage took 24 min 6 s (5.0 GB). On the M6 estimate it upsized 28
buffers and split 33 nets for slew, took one delay buffer off lane 1's branch
(13.2 ps late) and gave the divider flop its own leaf buffer. Its new step then
routed the tree globally and judged every tree net on that route::

    cts_finish: global route 1, 19 nets over 42.0 ps of slew (one load: 45.0 ps), worst 50.8 ps on clknet_0_clock_region_net_18
    cts_finish: 18 buffers upsized for slew on the global route
    cts_finish: 12 nets split for slew on the global route
    cts_finish: global route 2, 2 nets over 42.0 ps of slew (one load: 45.0 ps), worst 43.9 ps on clknet_0_clock_region_net_21
    cts_finish: 2 nets split for slew on the global route
    cts_finish: global route 3, 0 nets over 42.0 ps of slew (one load: 45.0 ps), worst 43.2 ps on clock_trunk_net_36

Each global route took about 30 s and its timing about a minute. One buffer
net still has a memory between its driver and a load (``clock_region_net_10``,
as in run full-pass-h). The timing repair started at -128.23 ps of setup and
-120.95 ps of hold; setup repair reached +0.25 ps (27 buffers, 110 resized, 102
of them threshold-voltage swaps) and hold repair inserted 3,224 buffers (+1.1%
area). After legalization setup read -1.31 ps (TNS -3.47 ps) and hold
+7.89 ps.

=================================  ================  ================
figure                             full-pass-h       full-pass-i
=================================  ================  ================
threads                            4 (placement),    12
                                   8 (tree)
synthesized cells                  150,016           150,033
placement buffers                  474               544
setup after placement              +0.17 ps          +0.02 ps
setup after the tree's repair      -1.92 ps          -1.31 ps
hold after the tree's repair       +5.99 ps          +7.89 ps
hold buffers                       4,408             3,224
tree stage                         48 min            24 min
=================================  ================  ================

Global route
------------

The global route stage took 43 min 56 s (5.4 GB). Its preparation found 1,393
slew and 12 fanout violations on placement parasitics and inserted 1,215
buffers in 647 nets; pin access took 6 min 19 s and the global route 26 s,
with no overflow::

    M6             1354195        107563            7.94%             0 /  0 /  0
    M7             1159787         21593            1.86%             0 /  0 /  0
    Total          7334819       1496958           20.41%             0 /  0 /  0

On the global route's parasitics the stock repair inserted 1,827 buffers for
1,085 slew violations (17 min). The setup repair found 2,583 endpoints under
its 10 ps margin and ended at +10.02 ps with 179 buffers and 792 resized cells
(614 threshold-voltage swaps); the hold repair inserted 305 buffers. The stage
ended at +6.62 ps of setup and +10.01 ps of hold, with 17.97% of the 168,920
cells in SLVT::

    worst slack max 6.62
    worst slack min 10.01

Detailed route, ECO, final and sign-off
---------------------------------------

Detailed routing took 1 h 28 min at 12 threads and ended with 0 violations,
with a peak of 47.8 GB (48.9 GB for the process, with a 48 GB swap file on).
The timing ECO swapped 107 cells and ended at +12.47 ps of setup and +3.80 ps
of hold (its hold margin is 5 ps; three endpoints read 3.80 to 5.05 ps); its
transition swaps took 6 data nets over 76 ps down to 1 over 80 ps::

    eco: 1 data nets left over the 80.0 ps limit on the extracted wires, test_mode free
    eco: after slew swaps: setup WNS 12.47 ps, TNS 0.00 ns; hold WNS 3.80 ps, TNS 0.00 ns

The final stage took 9 min. The sign-off run (``signoff run`` at 8 jobs, about
67 min) read::

    SIGNOFF OPEN entropy_encoder (not signed off): 26 passed; open: electrical, goals

- ``electrical``: 2 pins over the 80 ps data transition at SS in every mode,
  ``wire89526/A`` at 100.1 ps and ``wire89529/Y`` at 87.8 ps, one net (against
  24 pins in run full-pass-d). Not yet traced.
- ``goals``: ``bench_mixed_layer_coefficients_per_cycle`` 2.14 against 2.78
  (the listed miss).
- slack, DRC, LVS, routing, ir, rtl, gatesim, clocks, sdc and the rest pass;
  sign-off's setup slack reads +12.5 ps and hold +3.8 ps.

The project's own checks on the final layout with its extraction:

- clock check: insertion and skew pass at both corners in every mode; clock
  slew fails on 1 of 26,938 tree pins, ``clock_trunk_13/A`` at 49.7 ps at SS
  (48.2 ps at FF), against 26 pins in run full-pass-d; trunk layers fail on 69
  of 489 trunk nets, with pieces off M6 and M7 of 1.75 to 2.24 um among the
  first listed.
- design check passes (SLVT 18.0% of 168,920 cells, L utilization 61.0% with
  the memories).
- scan shift passes (16 chains, 1,394 to 1,403 flops) and the four-state reset
  simulation passes.

The whole ``make signoff`` took 4 h 52 min from an empty build folder.

Global route against routed clock slew
--------------------------------------

A scratch clock check on this run's global route (``5_1_grt.odb`` with
global-route parasitics) read 19 tree pins over 45 ps at SS, worst 49.8 ps, all
on the size unit's leaf nets, whose guides ran on M2 and M3 (49.6 um and
20.5 um for ``clknet_leaf_67_clock_region_net_3``). After detailed routing none
of those pins is over; the one pin over is a trunk buffer input. The global
route of leaf nets is therefore pessimistic here, and a repair step that
judged them on it (a scratch step, not merged) split nets
without lowering their reading, since the timing was not brought up to date
after each split. It is not part of the flow.

.. image:: full_pass_i_routed.png
