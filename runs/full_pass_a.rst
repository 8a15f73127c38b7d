Run full-pass-a
===============

The first pass of the three-lane block beyond placement: scan stitching, clock
tree, repair and global routing, from the placed database of run
place-ci-aa184d3's flow with the scan enable left free (commit b3c2825). The
netlist is that of commit b3c2825. The RTL change of commit 5ceb766 (fixed
slices for the histogram entries and merge records) is equivalent by a Yosys
SAT miter and is not in this layout. The stages after placement come from the
scripts of commit 75f5642 and later, run with eight threads.

Scan chains
-----------

The 21,793 scan flops were cut into 16 chains by placement: 15 of 1,363 flops
and one of 1,348 flops, whose last 133 flops are the ``cfg_clk`` flops behind
the lock-up latch ``scan_lockup_15``. The divider flop is left out of the
chains, because its output is a clock: a first attempt had it in chain 5, and
its successor's scan input then missed hold by 281 ps in a path that repair
cannot buffer.

The scan shift bench of the netlist (``tests/netlist/scan_shift.sh`` on
``4_cts.odb``) traced the 16 chains from ``scan_in`` to ``scan_out`` through
the hold buffers and shifted 2,758 bits through each, with the resets released
and then asserted: ``PASS scan_shift``.

Clock tree
----------

The tree builder made one tree below ``core_clk`` (7,473 register sinks, depth
5 to 6), one below each lane gate (about 5,300 sinks, depth 5 to 6) and one
below the clock mux (147 sinks, depth 2). Three earlier attempts of this run
showed what the hook scripts have to do:

=============================================  =====================================
seen                                           cause and fix
=============================================  =====================================
cfg_clk 91 ps ahead of core_clk, setup -555 ps  divider on the port net; moved to the
into the register slave                        tree net that balances the means
cfg_clk mean arrival unchanged after the move  a generated clock keeps its source
                                               latency; constraints read again
memory clock pins at 837 ps with 854 ps slew   bank gates drive the register files
                                               unbuffered once detached; memories
                                               behind a bank gate now stay on it
setup repair not converging after 700 passes   bounded to 200 iterations
=============================================  =====================================

After balancing, the mean sink arrival at SS was 500.2 ps for ``core_clk`` and
458.6 ps for ``cfg_clk``:

::

  cts_finish: divider on u_clock_reset/u_clock_mux/delaynet_3_core_clk, clock at 284.2 ps for 270.4 ps
  cts_finish: mean arrival core_clk 500.192274902417 ps, cfg_clk 458.6158250951875 ps

``flow/checks/clock_check.tcl`` on ``4_cts.odb`` (SS, ``func``, placement
parasitics, clock wires as M6):

=======================  ===============  ==========================================
item                     limit            measured
=======================  ===============  ==========================================
core_clk insertion       350 ps           mean 545.7 ps, latest 680.6 ps (size unit
                                          register file)
cfg_clk insertion        420 ps           mean 598.1 ps, latest 602.5 ps
core_clk skew            80 ps            190.9 ps, register files included
cfg_clk skew             80 ps            7.2 ps
clock slew               45 ps            674 of 28,168 tree pins over, worst
                                          159.9 ps at a size unit register file
=======================  ===============  ==========================================

The insertion delay is set by two levels of gating: the root tree reaches the
lane gates at about 200 ps, and each lane tree adds five to six BUFx12 levels.
The slew misses are the leaf buffers' inputs in lane 0 (536 pins, up to
106 ps), whose column spans the whole height, and the leaf nets that the size
unit's register files were hung on. Neither is fixed in this run.

Repair after the tree (SS and FF, 10 ps hold margin) took 32 minutes and
inserted about 9,000 hold buffers, most on scan paths (5,389 hold endpoints at
the start):

::

  worst slack max -101.45
  worst slack min -134.00
  tns max -5291.24

Read alone at SS with ``4_cts.sdc`` and placement parasitics, the worst setup
path is a lane's chunk tag input (``g_lane[0]...u_input/chunk_tag[13]``,
-46.6 ps), and hold is met at SS. The flow's figures above include the FF
corner.

Global routing
--------------

The globally routed block, drawn by ``runs/tools/placement_picture.py`` from
``5_1_grt.odb`` (lanes 0 to 2 blue, green and orange, size unit red, arbiter
cyan, register slave yellow, macros grey, notch dark):

.. image:: full_pass_a.png


Global routing (``make grt``) found no overflow on M2 to M7:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1056311        475484           45.01%             0 /  0 /  0
  M3             1501250        564879           37.63%             0 /  0 /  0
  M4             1156911        246718           21.33%             0 /  0 /  0
  M5             1210974        100821            8.33%             0 /  0 /  0
  M6              936798         93447            9.98%             0 /  0 /  0
  M7              902377          9766            1.08%             0 /  0 /  0
  Total          6764621       1491115           22.04%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1152568 um

Repair after global routing was switched off for this pass: after the tree,
setup repair had stopped gaining long before its passes ran out, and a pass at
global routing would have taken as long again. The Vt recovery hook found
nothing to swap:

::

  vt_recover: 28310 SLVT of 167989 cells, 0 to swap
  worst slack max -119.04
  worst slack min -141.17

The picture shows the global-route guides of M2 to M7 that cover each 2 um
bin (black none, red about half the 99th percentile, white at it and over),
drawn by ``runs/tools/congestion_picture.py`` from ``route.guide``. The notch
(top right) and the macro columns are dark. The densest areas are the lane
logic between the columns and the size unit under the notch.

.. image:: congestion_full_pass_a.png

Worst paths
-----------

``5_1_grt.odb`` read with the ``func`` constraints, one corner a session and
placement parasitics. The first reading at SS showed the lock-up latch's path
into a ``cfg_clk`` flop's scan input at -408.9 ps and scan-input holds down to
-68.5 ps. The kit's scan flops put no condition on their SI checks, so holding
``scan_en`` at 0 had left every scan path timed in the functional modes. The
functional constraints now set those paths false (the flow's own constraints
keep them for hold repair), and the reading became:

=======  ====================================================  ==========
corner   worst path                                            slack (ps)
=======  ====================================================  ==========
SS       setup, ``coef0_tvalid`` to ``u_input/chunk_tag[13]``  -43.9
SS       hold, ``coef1_tuser`` to ``u_input/spare_user[13]``   -9.8
=======  ====================================================  ==========

SS setup TNS was -3.57 ns. The setup misses are the lanes' input stage:
``coefN_tvalid`` is the load enable of the skid buffer's flops, and after its
500 ps input budget it passes a 130 ps port buffer tree, the lane enable and
the skid logic. Lane 0's flops are also clocked 115 ps ahead of the register
that the budget refers to. Registering ``tvalid`` in the coefficient input
unit is open. The hold misses are coefficient inputs
captured by the late end of the lane trees against a hold budget that follows
the tree's mean arrival.

Detailed routing
----------------

Detailed routing (``make route``) was first started twice from ``5_1_grt.odb``
and stopped both times early in its first pass, because its memory had reached
17.7 GB at 10% and 30.3 GB at 20%. A straight line through those points pointed
at well over 100 GB. That was wrong, and the cause was looked for first:

- With jemalloc in place of the C library's allocator (``LD_PRELOAD``), memory
  grew the same way, so fragmentation is not the cause. jemalloc counted the
  memory as allocated, and a purge returned nothing.
- The block cropped to 60 x 60 um (7,710 instances, routed again from scratch
  with its own global route) grew from 0.6 to 2.1 GB. Cropped to 160 x 120 um
  (69,762 instances, 642,006 guides) it grew from 2.2 GB to 5.4 GB at 10%,
  8.2 GB at 20% and 9.6 GB at 30%, and then stayed at 9.6 GB. The growth comes
  early in the pass, where the dense lane logic is routed, and then stops.

The third start ran to the end of the second pass with eight threads, with a
90 GB swap file added to the machine as a margin. It was stopped in the third
pass to free the machine for the clock tree of the frozen netlist:

=========================  ==========  =============  ============  ==========
step                       elapsed     memory at end  peak memory   violations
=========================  ==========  =============  ============  ==========
pin access                 18 min 30 s 2.3 GB         2.4 GB
pass 0                     65 min 40 s 43.1 GB        44.2 GB       53,145
pass 1                     77 min 9 s  42.8 GB        45.9 GB       7,128
pass 2 (stopped at 30%)    13 min 41 s 41.9 GB                      6,399
=========================  ==========  =============  ============  ==========

Memory in pass 0 by progress (the router's own report): 18.0 GB at 10%, 29.5 at
20%, 33.8 at 30%, 34.0 at 40%, 37.2 at 50%, 38.0 at 60%, 38.1 at 70%, 40.4 at
80% and 43.1 at 100%. Swap held up to 22 GB while other jobs ran beside the
router, and pass 1 ran slower than pass 0 for it. After pass 1 the wires were
870,095 um long (M2 213,015, M3 342,537, M4 198,287, M5 57,618, M6 53,046 and
M7 5,589 um) with 1,714,301 vias. Its violations by kind:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
  CutSpcTbl            0      0      0      0     82      0     17      0      1      0      1
  EOL                  0    595      0     52      0     23      0      3      0      1      0
  Metal Spacing      159    115      0    987      0     11      0     10      0     12      0
  Recheck             14    379      0    349      0     52      0      0      0      0      0
  Short                0    250      4    852      1      6      0      1      0      0      0
  eolKeepOut           0   2826      0    212      0    101      0      9      0      3      0

Detailed routing of this block therefore needs about 46 GB, which is the
whole machine. From the first two passes, converging would take about three
hours on eight threads (an estimate, not measured). Where the markers lie has
not been examined.

Not done in this pass
---------------------

Detailed routing did not converge (stopped in pass 2), and fill, the final
report, the GDS and the sign-off run have not run on this layout. Repair after global routing, the
clock-tree fixes named above, the Vt and utilization checks on the final
layout, and the trunk-layer check (it needs the routed wires) are open.
