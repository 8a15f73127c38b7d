Run full-pass-h
===============

Run full-pass-h is the closure run on the netlist of the packing change (150,016
synthesized cells), with the die of RTL freeze (316.656 x 197.910 um), the
fanout limit of 28 in the placement repair and the tree stage of run
clock-tree-f. It was made from commit ca2f9b1 in the build folder
``/var/cache/araratin-g``, whose synthesis and pin placement came from run
full-pass-g, with ``make place NUM_CORES=4`` and ``make cts NUM_CORES=6``. It
has reached the global route.

Placement
---------

The floorplan was made again, since the outline script had changed since run
full-pass-g. Its report gives the frozen die and the L core of 50,275 um2 at
52.7% utilization::

    outline: die 316.656 x 197.910 um, core 314.496 x 195.750 um
    outline: notch from x 189.972 y 108.810, L core 50275.0 um2, utilization 52.7%

The placement repair found 185 fanout violations and 121 slew violations and
inserted 474 buffers in 306 nets, and its setup repair ended at +0.17 ps.
Global placement took 22 min 41 s of the 30 min of the stage (2.95 GB peak).

Clock tree
----------

The tree stage grouped the sinks at the memories as in run clock-tree-f (four
core groups, six groups below each lane's clock gate) and ended with no tree
net over 45 ps of slew on the M6 estimate and one buffer net across a memory
(``clock_region_net_10`` in lane 1). The branches' latest arrivals on the
estimate, after balancing::

    cts_finish: branch core/clock_region_2 at 333.5 ps
    cts_finish: branch g_lane\[1\].g_used.u_lane/u_lane_clock_gate.u_icg at 338.0 ps
    cts_finish: branch divider at 359.2 ps

The timing repair after the tree started at -95.45 ps of setup and -130.05 ps
of hold. Setup repair reached +0.23 ps with 51 buffers and 242 resized cells
(223 of them threshold-voltage swaps). Hold repair inserted 4,439 buffers
(+1.1% area), and after legalization setup read -1.92 ps (TNS -3.37 ps), hold
+6.10 ps. The stage took 41 min at 3.6 GB peak.

=================================  ===============  ================  ===============
figure                             full-pass-f      clock-tree-f      full-pass-h
=================================  ===============  ================  ===============
netlist                            run full-pass-d  run full-pass-d   packing change
fanout violations at placement     194              n/a               185
placement buffers                  492              n/a               474
setup after placement              +0.306 ps        n/a               +0.17 ps
setup after the tree's repair      n/a              +1.08 ps          -1.92 ps
hold after the tree's repair       +10.0 ps         +6.97 ps          +6.10 ps
hold buffers                       n/a              5,113             4,439
=================================  ===============  ================  ===============

Global route alone
------------------

Before the long stages, the tree database was routed globally alone (the
scratch method of run clock-tree-f, with M6 and M7 at adjustment 0 as the route
stage now sets them; 56 s), and the project's clock check read it in the
``func`` mode at both corners, once on the tree stage's estimate and once on
the global route's parasitics. Trunk layers need detailed wires and read
"unrouted" here.

=============================  ==================  ==================
figure, SS                     estimate            global route
=============================  ==================  ==================
core_clk latest, mean          352.1, 321.9 ps     355.1, 325.1 ps
core_clk skew                  58.7 ps             58.7 ps
cfg_clk latest                 363.2 ps            368.0 ps
tree pins over 45 ps           0 (worst 41.7)      9 (worst 50.4)
tree pins over 45 ps, FF       0                   4 (worst 47.1)
=============================  ==================  ==================

Two findings stop the run at the tree:

- ``core_clk`` insertion exceeds the specification's 350 ps at SS by 2.1 ps on
  the estimate and 5.1 ps on the global route (clock check, ``FAIL
  slow/func/core_clk/insertion``). The latest sinks are in lane 1's large
  group under its clock gate. The lanes' branches set the balancing target:
  the root reaches lane 1's gate through four trunk buffers (141 ps at the
  gate's output on the estimate without derates), and the other branches are
  delayed to match, the size unit's group by five delay buffers (125 ps).
  Shortening the lanes' branches (their trunks and their largest groups of
  2,680 to 3,508 sinks) lowers the whole tree.
- Six of the nine pins over 45 ps on the global route are the inputs of the
  ``cfg_clk`` tree's third level (``clkbuf_3_*_0_net228``, 45.8 to 50.4 ps), the
  other three lane 2 flops at 45.2 to 45.3 ps.

Second tree: late branches trimmed
----------------------------------

The tree stage now takes delay buffers off a branch that ends late after the
slew splits, against the latest branch that took none (commit 7f39611). The
stage was run again on the same placement (``make cts NUM_CORES=8``)::

    cts_finish: branch core/clock_region_2 at 328.3 ps, 13.5 ps late, clock_trunk_167 taken off
    cts_finish: branch g_lane\[1\].g_used.u_lane/u_lane_clock_gate.u_icg at 331.7 ps, 16.9 ps late, clock_trunk_171 taken off

The branches then ended between 309.2 and 320.7 ps (315.2 to 338.0 ps before).
The same global route alone and clock check, on the tree before its timing
repair (``4_1_tree.odb``), read:

=============================  ==============  ==============  ==============  ==============
figure, SS                     first tree,     first tree,     second tree,    second tree,
                               estimate        global route    estimate        global route
=============================  ==============  ==============  ==============  ==============
core_clk latest                352.1 ps        355.1 ps        341.6 ps        346.3 ps
core_clk mean                  321.9 ps        325.1 ps        316.0 ps        319.1 ps
core_clk skew                  58.7 ps         58.7 ps         47.6 ps         50.3 ps
tree pins over 45 ps           0               9 (50.4)        0               9 (50.4)
=============================  ==============  ==============  ==============  ==============

Insertion and skew now pass the clock check with 3.7 ps to spare on the global
route. The nine pins over 45 ps are unchanged: six inputs of the ``cfg_clk``
tree's third level and three lane 2 flops. After the second tree's timing
repair (4,408 hold buffers, 48 min for the stage at 8 threads) setup read
-1.92 ps (TNS -3.29 ps) and hold +5.99 ps, as after the first.

Global route
------------

The global route stage ran from the second tree on main's head (commit
6b56f90, M6 and M7 at adjustment 0) with ``make grt NUM_CORES=8`` and took
1 h 18 min. Only its own inputs had changed (``flow: grt inputs changed``).
Its preparation split and resized data nets on placement parasitics (1,454
slew and 7 fanout violations, 1,288 buffers), pin access took 18 min 48 s, and
the global route itself 43 s with no overflow::

    M6             1354195        113120            8.35%             0 /  0 /  0
    M7             1159787         21816            1.88%             0 /  0 /  0
    Total          7334728       1500684           20.46%             0 /  0 /  0

On the global route's parasitics the stock repair then inserted 1,773 buffers
for 1,072 slew violations (23 min). The setup repair started at -13.56 ps
against its 10 ps margin on 2,432 endpoints and ended at +10.06 ps with 104
buffers and 863 resized cells (733 threshold-voltage swaps), and the hold
repair inserted 341 buffers. The stage ended at +6.55 ps of setup and
+10.00 ps of hold, with 17.99% of the 169,153 cells in SLVT::

    worst slack max 6.55
    worst slack min 10.00

Run full-pass-d's global route stage, whose setup repair started at
-157.2 ps, took 1 h 31 min on 14 threads.

Where it ended
--------------

The detailed route (``make route NUM_CORES=12``) started at 20:04 and was
stopped with everything else on the machine at about 20:50, in its first
pass at 60% with 23,378 violations and 39.8 GB. The build folder did not
survive the machine. The closure went on as run full-pass-i, from an empty
build folder and with the tree stage that judges clock slew on a global route
(``runs/full_pass_i.rst``).
