Run full-pass-b: the frozen netlist to GDS and sign-off
=======================================================

This run takes the placement of run place-cb95555 (the frozen RTL, commit
cb95555) through the reworked clock tree of commit 3c6cd42 with ``make cts
NUM_CORES=8``, in 31 min 21 s with a peak of 3.5 GB, and then through global
routing (``make grt``, 29.5 min, 4.8 GB), detailed routing, the final report,
the GDS and the whole sign-off run.

.. image:: full_pass_b_routed.png

The routed block, drawn by ``runs/tools/placement_picture.py`` from a dump of
``6_final.odb`` made by ``runs/tools/dump_placement.tcl``, filler cells left
out.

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

The picture shows the global-route guides of M2 to M7 that cover each 2 um
bin (peak 48.9 guides a bin, mean 12.8), drawn by
``runs/tools/congestion_picture.py`` from ``route.guide``; the densest areas
are the lane logic between the macro columns and the size unit under the
notch.

.. image:: congestion_full_pass_b.png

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

Final report, GDS and sign-off run
----------------------------------

``make signoff NUM_CORES=12`` (commit b78e956) took the routed database
without the ECO through the final report (13 min 51 s, 5.3 GB, with OpenRCX
extraction and the flow's own drop analysis) and the GDS merge (263 MB), then
ran ``signoff run signoff/entropy_encoder.toml``. Each check as the command
printed it:

===========  ==============================  ===========
check        result                          time (s)
===========  ==============================  ===========
lock         PASS, 2 of 2                    0
design       PASS, 14 of 14                  115
size         PASS, 2 of 2                    150
placement    PASS, 4 of 4                    159
structure    PASS, 7 of 7                    175
grid         PASS, 7 of 7                    221
bench        PASS, 13 of 13                  429
coverage     PASS, 3 of 3                    495
equiv        PASS, 6 of 6                    952
gatesim      PASS, 20 of 20                  1,432
lvs          PASS, 7 of 7                    1,542
mutants      PASS, 2 of 2                    1,668
drc          PASS, 3 of 3                    2,019
power        PASS, 3 of 3                    2,179
crossings    PASS, 6 of 6                    2,287
rtl          FAIL, 5 of 6                    2,313
macros       PASS, 19 of 19                  2,423
parasitics   PASS, 3 of 3                    2,608
electrical   FAIL, 12 of 25                  2,609
ir           FAIL, 0 of 2                    2,631
slack        FAIL, 63 of 72                  2,632
corners      PASS, 17 of 17                  2,636
===========  ==============================  ===========

DRC ran the flow's KLayout deck on 128 of the die's 640 windows; 55,133
markers lie in 19 rules that stock blocks break too and are not judged. LVS
traced the GDS's metal and vias to every pin; the four memories are black
boxes taken as their LEF pins.

The misses::

    FAIL  rtl          5 of 6 items passed, 2313 s
            fail registers: 776 of 22473 registers' next states differ from the RTL: g_lane[0].g_used.u_lane.u_builder.u_lengths.count[10][0], ...
            note: 17 registers of the final netlist have no partner: g_lane[0].g_used.u_lane.u_builder._28362_, ...
    FAIL  electrical   12 of 25 items passed, 2609 s
            fail slew/func/SS: 981 pins over; worst scan_out[15] 0.635 ns (at most 0.08), u_config_registers/aw_address[3]$_DFFE_PP_/SI 0.5975 ns (at most 0.08)
            fail slew/func/TT: 256 pins over; worst scan_out[15] 0.5543 ns (at most 0.08), scan_out[8] 0.4954 ns (at most 0.08)
            fail slew/func/FF: 177 pins over; worst scan_out[15] 0.5127 ns (at most 0.08), scan_out[8] 0.466 ns (at most 0.08)
            (the same figures in func_unaged, shift and shift_unaged)
    FAIL  ir           0 of 2 items passed, 2631 s
            fail drop/VDD: 44.468 % (at most 2.5), 311 mV at g_lane[0].g_used.u_lane/u_histogram/g_bank[0].u_small_ram.g_words64.u_macro (59.486, 182.736)
            fail drop/VSS: 48.402 % (at most 2.5), 339 mV at g_lane[2].g_used.u_lane/u_histogram/u_large_updater.write_count[8]$_DFF_P_ (187.785, 131.22)
    FAIL  slack        63 of 72 items passed, 2632 s
            fail setup/func/SS: -0.065893 ns (at least 0), g_lane[1].g_used.u_lane/u_builder/in_table$_SDFF_PP0_/QN to g_lane[1].g_used.u_lane/u_builder/u_lengths.count[3][0]$_DFFE_PP_/D; 219 of 24618 endpoints miss, by 4.584 ns in all
            fail hold/func/FF: -0.004605 ns (at least 0), g_lane[2].g_used.u_lane/u_output/beat_data[2]$_DFFE_PP_/QN to u_payload_arbiter/g_lane[2].u_lane_register.spare_data[2]$_DFFE_PP_/D; 14 of 24616 endpoints miss, by 0.02516 ns in all
            fail setup/func_unaged/SS: -0.00513 ns (at least 0), ... 2 of 24618 endpoints miss, by 0.008434 ns in all
            fail hold/shift/SS: -0.024668 ns (at least 0), scan_in[15] to g_lane[1].g_used.u_lane/u_builder/u_buckets.g_bucket[50].count[1]$_SDFFE_PP0P_/SI; 2 of 46761 endpoints miss
            fail hold/shift/TT: -0.015212 ns, the same path; 2 endpoints miss
            fail hold/shift/FF: -0.013063 ns (at least 0), g_lane[0].g_used.u_lane/u_histogram/u_small_updater.data_stage_word[24]$_DFF_P_/QN to g_lane[1].g_used.u_lane/u_histogram/u_small_updater.write_count[8]$_DFF_P_/SI; 37 of 46761 endpoints miss
            fail hold/shift_unaged/SS: -0.01154 ns; hold/shift_unaged/TT: -0.005668 ns; hold/shift_unaged/FF: -0.005502 ns

Causes, as far as they were traced:

- rtl: two causes, both in the table builders. Yosys's FSM pass re-encodes
  each builder's four-bit ``state`` to one-hot and merges the nine registered
  state decodes ``in_*`` into it, so the registers no longer match the RTL's
  by name; and ``table_builder_lengths`` reads its length counts
  ``count[1:16]`` with indices that the table steps run up to 23 and down to
  0, which are unknown values in the RTL. With FSM extraction switched off in
  synthesis and every read outside 1 to 16 returning zero, a scratch sign-off
  run (``--only rtl,equiv``, the new synthesized netlist in place of the
  final one) passed rtl 7 of 7 (14 of 69,586 compare points rest on random
  cycles) and equiv 6 of 6, and the bench passed 13 of 13 on the changed RTL.
  Before the RTL change, FSM extraction off alone still left 756 registers
  that differ.
- electrical: the scan chains are stitched in the clock tree's first hook,
  after placement's design repair, and the flow ran no design repair after
  that (repair after global routing was off), so scan links and the
  ``scan_out`` ports keep slews of up to 635 ps.
- slack: the setup misses run from ``in_table`` through the length counts'
  read multiplexers into ``count``, the same paths as in the ECO's reading;
  the hold misses are scan links and the arbiter's lane registers at FF, by
  up to 24.7 ps.
- ir: with the sign-off resistances (M8 and M9 0.401 ohm a square, a V8 or V9
  cut 6.3 ohm, V1 to V3 17.2 ohm) and 137 mW at TT, the drop over most cells
  is 2.5% to 7.5% and reaches 13% to 25% in a band across the lane area from
  y = 80 to 120 um and 30% to 44% at the register files of the top row. Each
  bump is one 0.8 um square on a single M9 strap, current spreads to the next
  straps only through the 0.12 um M8 straps (3.3 ohm/um), and a register file
  is joined to the grid only where one strap of each net crosses it. The grid
  passes the sign-off's connectivity check; it needs the bump's footprint as
  its feed, wider straps and more via stacks into the memories.

The worst setup path at SS in ``func`` (sign-off's report, data path)::

    0.2926 ^ g_lane[1].g_used.u_lane/u_builder/in_table$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    0.3654 v g_lane[1].g_used.u_lane/u_builder/in_table$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    0.4416 v g_lane[1].g_used.u_lane/u_builder/place77352/Y (BUFx10_ASAP7_75t_SL)
    0.6760 v g_lane[1].g_used.u_lane/u_builder/_20369_/Y (AOI221x1_ASAP7_75t_L)
    0.9569 v g_lane[1].g_used.u_lane/u_builder/_25627_/Y (AO221x2_ASAP7_75t_L)
    1.2570 v g_lane[1].g_used.u_lane/u_builder/place60066/Y (BUFx6f_ASAP7_75t_L)
    1.3828 v g_lane[1].g_used.u_lane/u_builder/u_lengths.count[3][0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    1.3169   data required time (capture clock 1.3407, uncertainty 33 ps, CRPR +30.1 ps, setup 20.9 ps)

Power in ``func`` on the workload run (68.5 us at 900 MHz, TT): 137.2 mW, of
which 84.6 mW in the memories (Liberty and the specification's macro powers),
25.9 mW in the clock network, 24.9 mW in registers and 2.8 mW leakage.

The checks that ran after those above::

    PASS  exceptions   3 of 3 items passed, 4939 s
    PASS  constrained  33 of 33 items passed, 4942 s
    FAIL  clocks       22 of 26 items passed, 4942 s
            fail slew/func/TT: 45.941 ps (at most 45), u_size_unit/u_msb_bins.pending_mask[54]$_DFF_P_/CLK; 6 of 22295 pins over
            (the same in func_unaged, shift and shift_unaged)
    FAIL  sdc          40 of 42 items passed, 4944 s
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.4444] ns against the mean clock arrival at SS)
            fail output_delay/func_unaged: (the same)
    PASS  routing      6 of 6 items passed, 5482 s
    OPEN  goals        1 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL entropy_encoder (not signed off): 21 passed; failed: rtl, ir, slack, clocks, electrical, sdc, record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The routing check reran the router's checker over the block: no violation,
846,487 um of signal wire. ``record`` has no ``runs/signoff.csv`` to compare
with yet. The scan ports had no port budget in the functional modes in the
sign-off configuration; the entry is added (40% of the period each way, as the
constraints give them). A re-check with ``--only sdc`` on this layout was
started and stopped unfinished at the end of the session, so the entry is not
yet seen to pass.

The design check on ``6_final.odb``: 163,019 standard cells (192,899
physical-only cells left out), LVT 29.6%, RVT 52.0%, SLVT 18.4%, and 59.6% of
the L filled with cells and macros.

Not done in this run
--------------------

Repair after global routing was off and the ECO was stopped, so the setup and
hold misses above stand. The layout was not rebuilt after commit 786339f (the
RTL and synthesis fix for ``rtl``, repair after global routing, the ECO
stage), and the power grid is unchanged. The ECO's second detailed route has
not run.
