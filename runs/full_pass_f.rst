Run full-pass-f
===============

Run full-pass-f moves the fanout limit of 28 from the global-route preparation
into the placement repair, so that detailed placement, setup repair, the clock
tree and the global route all see the buffers that split large data nets. It
starts from run full-pass-d's global placement (``3_3_place_gp.odb``, whose
inputs this run leaves unchanged) in a copy of run full-pass-e's build folder
(``/var/cache/araratin-f``), on the RTL of commit cb95555 with the change of
786339f, 4 threads for placement and the tree.

Where the limit goes
--------------------

In run full-pass-e the limit applied only before global routing. There the
preparation found 195 fanout violations and put 1,605 buffers into 864 nets, and
the setup repair on global-route parasitics began at -197.0 ps (run
full-pass-d: -157.2) and ended at -2.88 ps with 37 endpoints under its 10 ps
margin (run full-pass-d: +7.86 ps with one).

The first try set the limit ahead of the timing-driven global placement as
well (``PRE_GLOBAL_PLACE_TCL``). That placement removes the synthesis buffers
(``RSZ-0026 Removed 15506 buffers``) and then runs a virtual repair on the bare
nets. With the limit, its first repair had not finished after 28 minutes on one
thread (the whole placement took 22 minutes in run full-pass-d), so it was
stopped. The limit now applies only in the repair step (``PRE_RESIZE_TCL``,
``flow/scripts/place_fanout.tcl``), where the nets already have the global
placement's buffer trees::

    [INFO RSZ-0034] Found 141 slew violations.
    [INFO RSZ-0035] Found 194 fanout violations.
    [INFO RSZ-0038] Inserted 492 buffers in 335 nets.

Placement
---------

The repair step took 5 minutes. Its setup repair began at the same worst path as
run full-pass-d's, with more endpoints behind it, and ended in the same place:

=================================  ==================  ==================
figure (flow, placement            full-pass-d         full-pass-f
parasitics, SS and FF)
=================================  ==================  ==================
fanout violations repaired         none                194
buffers of the design repair       111 in 141 nets     492 in 335 nets
setup repair start, WNS            -159.1 ps           -159.1 ps
endpoints under zero at its start  167                 1,425
endpoint TNS at its start          -7.68 ns            -45.28 ns
setup repair end, WNS              +0.261 ps           +0.306 ps
instances after the repair step    161,245             161,626
=================================  ==================  ==================

The fanout buffers therefore cost no setup that the placement repair could not
win back.

Clock tree
----------

The tree stage of commit fbc9c30 ran unchanged in 48 minutes (the machine
was shared). After its repair the flow reads +0.891 ps setup, and hold met at
its 10 ps margin with 5,017 hold buffers (run full-pass-e: 4,946). The
project's clock check on ``4_cts.odb`` with placement parasitics (SS,
``func``):

============================  =====================  =====================
figure                        full-pass-e            full-pass-f
============================  =====================  =====================
tree pins over 45 ps          3                      4 of 26,645
worst tree pin                50.2 ps                49.7 ps (lane 0 leaf
                                                     buffer input)
core_clk latest, mean         325.9, 292.2 ps        323.7, 292.5 ps
core_clk skew                 52.3 ps                47.9 ps
cfg_clk latest                294.5 ps               294.5 ps
============================  =====================  =====================

Global route
------------

``make grt NUM_CORES=6`` ran from this tree. Its preparation found 6 fanout
violations (run full-pass-e: 195) and put 1,326 buffers into 702 nets; the
global route has no overflow (22.61% of M2 to M7, 1,145,865 um). The setup
repair on global-route parasitics began nearer run full-pass-d's start, but
ended lower than both earlier runs::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -164.680 |   -71499.0 |  -142227.0 |   2446 | g_lane[2]...u_builder...
        final |      27 |    1441 |      145 |     13 |   132 |    +0.1% |  -12.149 |   -61001.1 |      -55.7 |     66 | u_size_unit/u_table_builder/u_lengths.count[3][8]/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

=================================  ==============  ==============  ==============
global-route setup repair          full-pass-d     full-pass-e     full-pass-f
=================================  ==============  ==============  ==============
fanout limit applied at            none            global route    placement
endpoints under zero at its start  n/a             3,147           2,446
WNS at its start                   -157.2 ps       -197.0 ps       -164.7 ps
WNS at its end                     +7.86 ps        -2.88 ps        -12.15 ps
endpoints under the 10 ps margin   1               37              66
=================================  ==============  ==============  ==============

The limit in the placement repair therefore takes most of run full-pass-e's
loss at the start of the repair, but not at its end. The worst endpoints at
the end are the size unit's table-builder counters, as in run full-pass-e.
Which of the three runs' differences (the 492 placement buffers, the tree that
followed them, the 1,400 iterations here against 2,400 there) costs the last
20 ps was not traced. The stage was not taken further in this run: the closure
run is made on the netlist of the packing change (run full-pass-g), with the
tree stage of run clock-tree-f.

Run full-pass-g: the netlist of the packing change
--------------------------------------------------

The netlist of the packing change (150,016 synthesized cells, 26,351 um2 with
the macros) went through floorplan and placement in its own build folder
(``/var/cache/araratin-g``). Its first floorplan recomputed the die from the
synthesized area, 319.302 x 199.530 um, and the floorplan check failed on the
frozen outline::

    floorplan_check: FAIL frozen_outline: die 319.302 x 199.530 um, frozen 316.656 x 197.910 um

The outline script now keeps the die of RTL freeze and reports the one that the
area alone would give (commit e8800f0); the L core is then 50,275 um2 at 52.7%
utilization. That first placement, on the wrong die, read +0.066 ps after its
setup repair (from -221.0 ps, 511 endpoints), with 172 fanout violations
repaired by 467 buffers. It is not taken further. The placement on the frozen
die, its tree and its routes are the closure run, and were not run here.
