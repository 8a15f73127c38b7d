Run full-pass-l
===============

Run full-pass-l is the layout of the reset-handshake mend (commit ed5af50), the
shift modes' timing of ``scan_en`` (commit 7bb0d12) and the strict trunk-layer
check (commit 9671b1c), with the global route's M6 capacity over each memory
cut by the share of tracks that the memory grid's stack pads block (commit
5816d13). It ran from an empty build folder (``/var/cache/araratin-l``) on a
machine that had none of the earlier runs' files, with a 48 GB swap file, every
stage at 12 threads: ``make cts NUM_CORES=12`` from commit df57496 at 04:39 on
2026-12-31, then ``make grt`` and ``make final`` with the change of
``grt_prepare.tcl`` (committed as 5816d13 while detailed routing ran; the
build's stage hashes are of file contents, so the committed file is the one
that ran), then the sign-off run and the project's checks as ``make signoff``
runs them.

Synthesis, placement and clock tree
-----------------------------------

The stages before global routing are those of run full-pass-k, from the same
files. Synthesis took 5 min 28 s (150,219 cells), placement 27 min 21 s (global placement
842 s, repair 641 s, detailed placement 102 s) and the tree stage 28 min 35 s
(5.1 GB). The placement repair inserted 544 buffers in 367 nets for 142 slew
and 225 fanout violations, and its setup repair ended at +0.10 ps (23 buffers).

The tree stage upsized 31 buffers and split 35 nets for slew on its M6
estimate, then judged the tree on a global route three times::

    cts_finish: global route 1, 17 nets over 42.0 ps of slew (one load: 45.0 ps), worst 56.1 ps on clknet_leaf_14_clock_region_net_21
    cts_finish: global route 2, 1 nets over 42.0 ps of slew (one load: 45.0 ps), worst 42.5 ps on clknet_leaf_50_clock_region_net_1
    cts_finish: global route 3, 0 nets over 42.0 ps of slew (one load: 45.0 ps), worst 42.0 ps on clock_trunk_net_38
    cts_finish: 3 buffer nets with a memory between driver and load

Its repair started at -173.39 ps of setup and -114.01 ps of hold; setup
repair ended at +0.10 ps (37 buffers, 487 resized cells) and hold repair
inserted 4,815 buffers (+1.2% area). After legalization setup read -0.90 ps and
hold +7.74 ps. These figures differ from run full-pass-k's (+0.27 and +6.45 ps,
4,561 hold buffers) although the inputs of these stages are the same files;
the cause was not looked into.

Global route
------------

The stage took 73 min 57 s (8.3 GB). Its preparation moved 174 output port
buffers to their ports, inserted 1,322 buffers in 710 nets for 1,525 slew and 9
fanout violations on placement parasitics and upsized 7 drivers of constant
nets. It then cut M6 over each macro by the share of M6 tracks at a stack pad
of the memory grid::

    grt_prepare: M6 over g_lane\[0\].g_used.u_lane/u_symbol_ram.u_macro: 438 of 1313 tracks at a pad, capacity cut by 0.33
    grt_prepare: M6 over g_lane\[0\].g_used.u_lane/u_histogram/g_bank\[0\].u_large_ram.g_words128.u_macro: 176 of 525 tracks at a pad, capacity cut by 0.34
    grt_prepare: M6 over g_lane\[0\].g_used.u_lane/u_histogram/g_bank\[0\].u_small_ram.g_words64.u_macro: 108 of 438 tracks at a pad, capacity cut by 0.25

and the same for the other lanes, the size memory and the size unit's bins.
Pin access took 635 s and the global route 185 s (27 s in run full-pass-k),
with no overflow::

    M5             1151476        128929           11.20%             0 /  0 /  0
    M6             1272416         92325            7.26%             0 /  0 /  0
    M7             1159787         45873            3.96%             0 /  0 /  0
    Total          7252792       1580030           21.79%             0 /  0 /  0

On the global route's parasitics the stock repair inserted 2,996 buffers in
1,633 nets for 1,747 slew violations (33 min; 1,786 buffers in 14 min in run
full-pass-k). The setup repair started at -123.62 ps on 2,281 endpoints and
ended at +10.02 ps (231 buffers, 14 clones, 821 resized cells, 630 of them
threshold-voltage swaps); the hold repair inserted 298 buffers. The stage ended
with 170,567 cells, 29,244 of them SLVT (17.1%)::

    worst slack max 7.92
    worst slack min 10.00

The M6 guides that cross lane 2's symbol memory, counted in ``route.guide``
at three columns, per 5.7 um band of 89 M6 tracks from the memory's foot::

    x 174.00 um: 513 guides, bands 36 38 36 37 37 37 38 37 37 29 28 28 31 34 30
    x 179.25 um: 457 guides, bands 36 36 35 37 29 34 34 37 30 30 24 24 22 27 22
    x 186.00 um: 507 guides, bands 38 37 35 37 35 37 35 43 35 37 28 28 28 29 25

At x 179.25 um run full-pass-k had 705, with up to 65 in one band (y 51 to
63 um), where a third of the tracks are at a pad. No band now holds more than
43 guides, within the 59 or so tracks that the pads leave.

A second global route from the same tree cut the capacity by a further quarter
of what the pads leave (0.44 to 0.51), as margin. It read 22.52% usage with no
overflow and had inserted 3,569 buffers in its stock repair when it was
stopped, once the first had finished and its bands were read; it is not part
of the flow.

Detailed route
--------------

Detailed routing started at 06:58 at 12 threads and ended with no violation at
08:33, after 1 h 34 min, nine passes and a peak of 47.8 GB (up to 18 GB in
swap). The violations after each pass were::

    58,750  9,452  8,258  284  15  6  1  1  0

against run full-pass-k's 59,002, 9,171, 7,717, 459, 163, 128, 117, 114, 112
and 94 after its first ten passes, which then stayed over lane 2's symbol
memory. The routed block has 924,701 um of wire and 1,777,112 vias.

Timing ECO, transition ECO and final stage
------------------------------------------

On the flow's extraction the routed block read +1.98 ps of setup and -11.06 ps
of hold (-0.20 ns TNS). The timing ECO swapped 194 cells to a slower threshold
voltage for hold (four passes, three endpoints left under its 5 ps margin) and
126 to a faster one for transition, and ended at +9.60 ps of setup and +2.84 ps
of hold with 321 swapped cells, every net routed and no cell added::

    eco: 81 data nets left over the 80.0 ps limit on the extracted wires, test_mode free
    eco_slew: 89 data nets over 76.0 ps on the extracted wires, test_mode free

The transition ECO's buffers stay off (the eco_route row of the pending list),
so it wrote the database unchanged. The final stage (fill, report, GDS) ended
at 08:53, 4 h 14 min after the start.

Sign-off run
------------

``signoff run signoff/entropy_encoder.toml -j 8 --record --out build/signoff``
started at 08:53 on the final layout, beside the project's checks (below) at
3 threads; ``make signoff`` runs the same commands one after the other. It ended at
09:56 (63 min) and reads::

    SIGNOFF FAIL entropy_encoder (not signed off): 24 passed; failed: crossings, clocks; open: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The crossings and clocks misses were not on the pending list when it ran and
are listed now. What failed or stayed open::

    FAIL  crossings    8 of 10 items passed, 1427 s
            fail unlisted/shift: 644 crossings with no [[crossing]] entry: cfg_araddr[7] (asynchronous) to u_config_registers.ar_address[5] (core_clk), ...
    OPEN  electrical   13 of 25 items passed, 1766 s
            fail slew/func/SS: 141 pins over; worst u_payload_arbiter/wire90342/A 0.1938 ns (at most 0.08), g_lane[2].g_used.u_lane/wire91358/A 0.1867 ns (at most 0.08)
            fail slew/func/TT: 73 pins over; ...
            fail slew/func/FF: 51 pins over; ...
    FAIL  clocks       22 of 26 items passed, 3196 s
            fail slew/func/TT: 45.471 ps (at most 45), g_lane[2].g_used.u_lane/u_coder/run_length[11]$_SDFFE_PP0P_/CLK; 2 of 22446 pins over

and the same in every mode; the mixed-layer goal read 2.14 (at least 2.78). Slack passed its 72 items; the worst slack in the
timing reports (``build/signoff/timing/MODE/CORNER/``) is::

    mode          setup SS    hold SS    setup FF    hold FF
    func          +9.6 ps     +28.0 ps   +266.2 ps   +4.6 ps
    func_unaged   +64.3 ps    +40.6 ps   +279.7 ps   +9.4 ps
    shift         met         +20.9 ps   met         +4.6 ps
    shift_unaged  met         +29.4 ps   met         +7.1 ps

(in the shift modes the smallest setup slack in the reports is the reset
synchronizers' 1.07 ns set_max_delay path). Static IR drop read 1.86% on VDD
and 1.56% on VSS. DRC, LVS, rtl, equiv, gatesim, exceptions, constrained, sdc,
corners, macros, power, parasitics, routing, bench, coverage and mutants passed.
The run wrote its 22 figures to ``runs/signoff.csv`` (150,219 synthesized cells,
924,701 um of wire, 142.382 mW).

The crossings in the shift modes are new with commit 7bb0d12: ``shift_mode.sdc``
cuts every path from the functional inputs with ``set_false_path -from``, which
was harmless while ``scan_en`` was held at 1 (the inputs reached only the
flops' unselected D pins) and now leaves the capture paths through D unbounded.

Project's checks
----------------

``make -k clock-check design-check scan-en-paths scan-shift reset-x
NUM_CORES=3`` from 08:53:

- Clock check, every corner and mode: tree, clock loads, skew, cfg_clk
  insertion and unclocked pass; core_clk insertion fails at SS in func and
  shift (latest 363.0 ps, mean 321.5 ps; 348.0 ps in the unaged modes, 264.3 ps
  at FF); slew fails on 15 of 26,909 tree pins at SS (12 at FF), worst 61.1 ps at
  ``clkbuf_leaf_33_clock_region_net_21/A``; trunk layers fail on all 470 trunk
  nets, 7,638 pieces and 1,262.24 um below M6 (M2 203.1, M3 407.3, M4 362.4,
  M5 289.7 um), a net's longest piece 0.53 um at the median, over 1 um on 107
  nets, up to 20.61 um on ``clock_trunk_net_4`` (M3). Skew: core_clk 74.3 ps,
  cfg_clk 6.7 ps at SS in func.
- Design check: passes; 170,567 standard cells, SLVT 17.2%, 61.2% of the L
  with macros.
- Paths from ``scan_en`` (22,449 endpoints)::

      slow/shift:          setup +2,231.51 ps, hold +63.69 ps
      slow/shift_unaged:   setup +2,432.71 ps, hold +74.52 ps
      fast/shift:          setup +3,820.93 ps, hold +46.56 ps
      fast/shift_unaged:   setup +3,927.38 ps, hold +54.83 ps

  The setup path runs through 69 buffers in series that the placement repair
  built (3.66 ns at SS from the port to the farthest flop's SE).
- Scan shift: passes, 16 chains, longest 1,403 flops, every bit as expected.
- Reset simulation: the all-0 and all-1 starts pass and agree; the start from
  unknown flop states fails, with cfg_awready, cfg_wready, cfg_bvalid,
  cfg_arready, cfg_rvalid and cfg_clk_out unknown from cycle 8 after the
  release to the end (3,159 unknown samples) and no register read completed.

Bad-input runs of the clock and design checks
---------------------------------------------

``flow/checks/bad_inputs/run.sh`` on this run's ``4_cts.odb`` and
``5_2_route.odb`` first failed three cases, since on this tree and layout their
generators did not make a valid case (a BUFx12 net of two pins, the divider
flop's leaf buffer taken as the trunk, no trunk net free of wire below M6).
After the generators were mended (commit 6f3d760) the run
passed weak_clock_buffer (slew 0 to 35 pins over), sink_on_root (skew 62.8 to
149.0 ps), trunk_on_m3 (0 to 16 pieces, 112.55 um), and slvt_heavy (SLVT 17.2
to 40.0%); trunk_step_down, after a further indexing fix in its generator, was
run alone through the script's own case function and passed (0 to 1 piece,
0.32 um).

.. image:: full_pass_l_routed.png
