Run full-pass-b: clock tree of the frozen netlist
================================================

This run takes the placement of run place-cb95555 (the frozen RTL, commit
cb95555) through the reworked clock tree of commit 3c6cd42 with ``make cts
NUM_CORES=8``, in 31 min 21 s with a peak of 3.5 GB, and then through global
routing (``make grt``, 29.5 min, 4.8 GB).

Clock tree
----------

In run full-pass-a the tree builder made one H-tree for ``core_clk`` whose
sinks included the three lane clock gates, then a tree behind each gate, so a
lane flop saw the whole core tree, its gate and its lane tree stacked (mean
545.7 ps at SS). The divider sat at the far end of the core tree, so
``cfg_clk`` started about 150 ps late and reached its flops at about 600 ps.

The tree is now built in three steps:

- Before the tree (``cts_prepare.tcl``): the scan chains are stitched, the
  lane and bank gates become ICGx8DC (SLVT), whose drive keeps the gated nets
  under 45 ps, and the divider, the clock mux and the forwarded-clock buffer
  are placed beside the ``core_clk`` pin. The gates, the memories that share a
  net with flops and the divider are taken off their clock nets.
- The tree builder makes each register tree alone, with BUFx16f (SLVT) buffers
  and sink clustering.
- After the tree (``cts_finish.tcl``): each branch (the core tree, the three
  lane gates and the divider) is driven from the port over a buffered trunk,
  the branches are balanced by their arrival, the memories and bank gates are
  hung on the tree net whose arrival matches theirs, and nets over the slew
  limit are split or their drivers upsized. The constraints are then read
  again and setup and hold are repaired at SS and FF as before.

The branches reached their register trees at nearly the same time::

    cts_finish: branch core, trunk of 2 buffers to (212.1 53.9), 7211 sinks
    cts_finish: branch g_lane\[0\].g_used.u_lane/u_lane_clock_gate.u_icg, trunk of 2 buffers to (70.1 96.8), 5259 sinks
    cts_finish: branch divider, trunk of 0 buffers to (97.8 4.5), 138 sinks
    cts_finish: branch core at 285.5 ps
    cts_finish: branch g_lane\[0\].g_used.u_lane/u_lane_clock_gate.u_icg at 285.8 ps
    cts_finish: branch g_lane\[1\].g_used.u_lane/u_lane_clock_gate.u_icg at 284.8 ps

The project's clock check on ``4_cts.odb`` in the ``func`` mode, with
placement parasitics:

==========================  ===============  ===============  ===============
item (limit)                full-pass-a, SS  full-pass-b, SS  full-pass-b, FF
==========================  ===============  ===============  ===============
core_clk insertion, mean    545.7 ps         285.6 ps         196.7 ps
core_clk insertion, latest  680.6 ps         312.8 ps         220.0 ps
(350 ps)
core_clk skew (80 ps)       190.9 ps         38.4 ps          32.0 ps
cfg_clk insertion, latest   598.1 ps (mean)  298.8 ps         200.4 ps
(420 ps)
cfg_clk skew (80 ps)        7.2 ps           11.7 ps          8.6 ps
tree pins over 45 ps        674, worst       2 of 26,622,     0, worst
                            159.9 ps         worst 46.1 ps    42.0 ps
==========================  ===============  ===============  ===============

The two pins over the limit at SS are the inputs of leaf buffers of lane 1.
The trunk-layer item of the check fails here because no net is routed yet.

Repair
------

The flow's own reading (its constraints keep scan paths timed, SS and FF
together) before and after the repair in the POST_CTS hook:

======================  ===========  ===========
figure                  before       after
======================  ===========  ===========
setup worst slack       -38.23 ps    -0.14 ps
hold worst slack        -95.05 ps    +5.19 ps
======================  ===========  ===========

Setup repair inserted 25 buffers and resized 236 cells (230 of them a Vt
swap). Hold repair found 3,926 endpoints and inserted 6,766 hold buffers. The
database of run full-pass-a holds 5,893 cells named ``hold*``, and its repair
had left hold misses of over 100 ps, so the count did not come down, but hold
is now met. Most hold endpoints are scan inputs at FF, where a direct link
from one flop's QN to the next one's SI falls short of the 10 ps margin and the
uncertainty even without skew, and memory data inputs.

The design check on ``4_cts.odb`` counts 163,019 standard cells (7,416
physical-only cells left out), LVT 29.6%, RVT 52.0% and SLVT 18.4%, and the
placed cells and macros fill 59.6% of the L.

Netlist simulations
-------------------

``make reset-x NETLIST_DB=.../4_cts.odb`` passes: every control output is known
from the first cycle after the resets are released, and the runs from all-zero
and all-one flop states agree at every cycle::

    PASS reset_x: no unknown control output in 392 cycles
    reset_x: outputs of the 0 and 1 starts agree at every cycle
    PASS reset_x

``make scan-shift NETLIST_DB=.../4_cts.odb`` passes. The 16 chains hold 22,158
``core_clk`` flops and 133 ``cfg_clk`` flops: 15 chains of 1,394 flops and one
of 1,381 flops behind the lock-up latch, traced through 3,908 buffers,
with 2,820 shifts and the resets asserted from shift 2,099::

    PASS scan_shift

Logic checks
------------

``signoff run --only size,structure,crossings`` on ``4_cts.odb`` (the final
netlist's place in the configuration pointed at it in a scratch copy) first
failed structure and crossings. The findings are by design, so each is now
listed with its reason in the sign-off configuration:

- constant outputs ``coef3_tready`` (lane 3 is not built) and ``cfg_bresp[0]``
  and ``cfg_rresp[0]`` (only OKAY and SLVERR are answered);
- 65 unread inputs: lane 3's coefficient port, the byte offset of the register
  addresses, and ``cfg_wdata[31:22]`` with ``cfg_wstrb[3]`` (no writable bit
  above bit 21);
- the two reset inputs, each into its two-flop synchronizer on ``core_clk``.

With those entries the same run passed: size (synth_cells 1.4614e+05, within
1.5 times the planned 100,000), structure 7 of 7 and crossings 6 of 6. The
shift modes are not searched by the crossing check.

Global routing
--------------

Global routing found no overflow after nine extra iterations, with 21.3% of M2
to M7 used and 1,125,631 um of wire:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1062651        475355           44.73%             0 /  0 /  0
  M3             1517047        552595           36.43%             0 /  0 /  0
  M4             1166867        223501           19.15%             0 /  0 /  0
  M5             1221078         81182            6.65%             0 /  0 /  0
  M6              943201         98032           10.39%             0 /  0 /  0
  M7              909925         19021            2.09%             0 /  0 /  0
  Total          6820769       1449686           21.25%             0 /  0 /  0

The Vt recovery hook found no SLVT cell to swap (18.4% of cells). The flow's
own reading there was -61.75 ps setup and -12.66 ps hold, with scan paths
timed at SS and FF. Read alone with the ``func`` constraints at SS and
placement parasitics, ``5_1_grt.odb`` gives:

=======  =============================================================  ==========
check    worst path                                                     slack (ps)
=======  =============================================================  ==========
setup    into lane 1's table builder, ``u_builder/run_mask[25]``        -10.41
hold     into the arbiter's lane 2 register, ``spare_data[31]``         +8.67
=======  =============================================================  ==========

Setup TNS is -0.26 ns, against -3.57 ns in run full-pass-a, and the coefficient
ports no longer appear among the worst paths.

Detailed routing
----------------

``make route NUM_CORES=14`` (commit b3791b0) routed ``5_1_grt.odb`` in
1 h 50 min with a peak of 46.4 GB, which the 48 GB machine held with a 90 GB
swap file beside it (up to 6.7 GB of it in use). The router's own lines::

    [INFO DRT-0267] cpu time = 02:43:49, elapsed time = 00:15:11, memory = 2301.85 (MB), peak = 2436.53 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 53464.
    [INFO DRT-0199]   Number of violations = 7087.
    [INFO DRT-0199]   Number of violations = 5102.
    [INFO DRT-0199]   Number of violations = 174.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 846487 um.
    [INFO DRT-0267] cpu time = 22:02:45, elapsed time = 01:50:03, memory = 40499.68 (MB), peak = 46426.81 (MB)

=========  ===========  ==========
pass       time         violations
=========  ===========  ==========
pin access 15 min 11 s
0          33 min 23 s  53,464
1          38 min 32 s  7,087
2          23 min 42 s  5,102
3          13 min 1 s   174
4          1 min 11 s   3
5          5 s          0
=========  ===========  ==========

Wire by layer: M2 210,582 um, M3 334,979 um, M4 187,300 um, M5 48,364 um,
M6 55,121 um, M7 10,137 um, nothing on M1, M8 or M9. The fill step placed
185,483 filler and decap cells.

Timing ECO attempt
------------------

A timing ECO script (``flow/scripts/eco.tcl``, not yet part of ``make``) was
run on the routed database with 14 threads. It extracts the wires with
OpenRCX, reads the SPEF into each corner and times the flow's constraints
(scan paths timed, SS and FF together). The routed layout read::

    Endpoint: g_lane[1].g_used.u_lane/u_builder/u_lengths.count[3][0]$_DFFE_PP_
             -65.89   slack (VIOLATED)
    Startpoint: scan_in[15] (input port clocked by core_clk)
    Endpoint: g_lane[1].g_used.u_lane/u_builder/u_buckets.g_bucket[50].count[1]$_SDFFE_PP0P_
             -31.48   slack (VIOLATED)

So setup was 4.1 ps worse than the flow's global-route reading (-61.75 ps),
and the -10.41 ps read in ``func`` with placement parasitics was far too
hopeful. The worst setup paths run from the table builder's ``in_table`` flag
into the length counts of lane 1; the worst hold path is the first link of
scan chain 15 at FF.

Repair on the extracted parasitics (setup margin 5 ps, hold margin 5 ps)
found 314 setup endpoints and 183 hold endpoints, and ended at +5.13 ps setup
and +3.77 ps hold::

    [INFO RSZ-0045] Inserted 1 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 123 instances: 12 up, 0 up match, 0 down, 111 VT
    [INFO RSZ-0043] Swapped pins on 10 instances.
    [INFO RSZ-0032] Inserted 110 hold buffers.
    eco: 687 nets to reroute on 300 new, resized or moved cells

The wires of those 687 nets were destroyed and detailed routing was started on
the database. The router did not keep the other nets' wires: it read all
1,531,490 guides, assigned tracks to every net again and reported 1,828,939
violations at 30% of its first pass, with 46 GB in memory and 33 GB in swap.
It was stopped, so the layout below has no ECO. The flow's detailed route
cannot serve as an ECO route on this block as it stands: repair has to happen
before detailed routing (on global-route parasitics, with margin), and an ECO
after it needs another full detailed route.

Not done in this run
--------------------

Repair after global routing is switched off, so the -10.41 ps stays. Detailed
routing, the final report, the GDS and the sign-off run have not run
on this layout, and the clock check has not run at the other modes.
