Run full-pass-e
===============

Run full-pass-e takes run full-pass-d's placed database (``3_place.odb``, from
a copy of its build folder) through a new clock tree and global route. It
carries two answers to run full-pass-d's misses:

- The tree stage holds the tree builder's buffer nets that have a memory
  between their driver and a load to the slew target divided by 1.55 on its M6
  estimate, 29 ps in place of 42 ps (commits fd8fad4 and fbc9c30,
  ``CTS_CROSSING_FACTOR``). On run full-pass-d every tree cell input over 45 ps
  after routing sat on such a net.
- The global-route preparation repairs with a fanout limit of 28 (commit
  8512b22): run full-pass-d's three data nets over 76 ps on the routed wires had
  31 to 39 loads.

The run is not yet routed in detail. Its build folder is
``/var/cache/araratin-e`` on the build machine, from a checkout at commit
8512b22 (the tree stage ran at fbc9c30; the later commits change no input of
it).

First tree (commit fd8fad4, not taken)
--------------------------------------

The lower target at first applied to every buffer net of the tree, the
stage's own trunks included. On the trunks it moved or copied drivers, which
lengthened the nets above them, and nothing split those again. The project's
clock check on ``4_cts.odb`` with placement parasitics (SS, ``func``), against
run full-pass-d's tree:

============================  =====================  =====================
figure                        full-pass-d            full-pass-e, tree 1
============================  =====================  =====================
tree pins over 45 ps          3 of 26,583            2 of 26,611
worst tree pin                50.5 ps                77.3 ps (clock_trunk_23/A)
clock mux output              under 45 ps            76.0 ps
core_clk latest, mean         325.9, 290.6 ps        327.3, 293.1 ps
core_clk skew                 53.3 ps                53.7 ps
cfg_clk latest                294.5 ps               316.1 ps
hold buffers after the tree   4,844                  5,158
============================  =====================  =====================

Its global route was stopped early and the tree built again.

Second tree (commit fbc9c30)
----------------------------

Only the tree builder's nets (``clknet_*``) take the lower target. The stage
upsized 42 buffers and split 42 nets, then 12 and 12, balanced the branches
at 284.6 to 298.7 ps and left two nets over their targets; its repair
inserted 4,946 hold buffers and ended at -0.07 ps setup and +9.91 ps hold on
the flow's estimate. It took 34 min 40 s on 4 threads (3.2 GB). The clock
check on its ``4_cts.odb`` (placement parasitics, SS, ``func``):

::

    clock_check: PASS slow/func/core_clk/insertion: 22147 sinks, latest 325.9 ps (limit 350.0) ..., mean 292.2 ps
    clock_check: PASS slow/func/core_clk/skew: 52.3 ps (limit 80.0) ...
    clock_check: PASS slow/func/cfg_clk/insertion: 133 sinks, latest 294.5 ps (limit 420.0) ..., mean 286.3 ps
    clock_check: PASS slow/func/cfg_clk/skew: 10.2 ps (limit 80.0) ...
    clock_check: FAIL slow/func/slew: 3 of 26611 tree pins over 45.0 ps, worst 50.2 ps at clkbuf_leaf_218_g_lane[0].g_used.u_lane/lane_clock/A

The three pins over 45 ps are the inputs of one lane 0 net that run
full-pass-d's tree also left at 50.5 ps. On the pins that run full-pass-d's
routed wires took over 45 ps, the estimate now reads:

==========================================  ================  ================  ================
pin                                         d, estimate       d, routed         e, estimate
==========================================  ================  ================  ================
clkbuf_leaf_321_core_clk/A                  29.7 ps           63.1 ps           16.9 ps
clkbuf_leaf_305_core_clk/A                  28.5 ps           60.9 ps           16.6 ps
clkbuf_leaf_167_core_clk/A                  38.6 ps           54.2 ps           24.9 ps
clkbuf_6_0__f_core_clk/A (H-tree)           35.2 ps           54.1 ps           24.1 ps
clkbuf_leaf_34_core_clk/A                   37.1 ps           51.9 ps           23.8 ps
clkbuf_leaf_184 of lane 2's tree            25.3 ps           52.9 ps           25.3 ps
clkbuf_0_core_clk/A (trunk)                 33.6 ps           46.8 ps           33.6 ps
==========================================  ================  ================  ================

At run full-pass-d's ratios of routed to estimated slew the first five would
read 35 to 37 ps after routing. Lane 2's leaf net (2.1 times the estimate on
run full-pass-d, and under 29 ps on the estimate already) and the root's trunk
net (not held to the lower target) are not changed, so run full-pass-e is
expected to keep a few pins over 45 ps; the routed layout will tell.

Global route
------------

``make grt NUM_CORES=12`` started from the second tree at commit 8512b22. Its
preparation found 195 fanout violations beside 1,376 slew violations and
inserted 1,605 buffers in 864 nets (run full-pass-d: 1,251 in 666 nets); the
global route has no overflow (22.64% of M2 to M7 used, 1,146,984 um; run
full-pass-d 22.47%, 1,139,293 um), and the design repair after it inserted
2,307 buffers in 1,283 nets (2,000 in 1,126). Its setup repair on global-route
parasitics then started from a worse point and moved more slowly than run
full-pass-d's:

::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -197.046 |   -77986.9 |  -226503.6 |   3147 | g_lane[2]...u_buckets...
         2400+|      22 |    1330 |      266 |     21 |   242 |    +0.1% |  -30.016 |   -61822.8 |     -903.7 |    712 | u_size_unit/u_table_builder/hold_two/D

The last iteration line is not where the repair stopped. Read again, the log
goes on with the repair's own summary, after which the stage was stopped in the
hold repair that follows it::

        final |      22 |    2155 |      266 |     21 |   242 |    +0.1% |   -2.881 |   -61115.0 |       -2.9 |     37 | u_size_unit/u_table_builder/u_lengths.count[4][7]/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The setup repair therefore ended at -2.88 ps with 37 endpoints under its 10 ps
margin, against run full-pass-d's +7.86 ps with one endpoint (which began at
-157.16 ps). An earlier version of this record, and of the README, gave the
-30.0 ps of the last iteration line as the standing figure. ``5_1_grt.odb`` is
not written. The fanout limit's extra buffers at this stage cost about 10.7 ps
of the repair's end point, so the limit moves to the placement repair (run
full-pass-f).
