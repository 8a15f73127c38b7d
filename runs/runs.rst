Runs
====

Each row is a run of the flow that decided something. Slack is at the SS corner in
the ``func`` mode with the long-life grade, ideal clocks and placement parasitics,
unless the row says otherwise (run full-pass-b gives sign-off's figures on the
routed layout).

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - trial-synthesis, 4 and 3 lanes
     - Trial synthesis and the lane count
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 31,616 (4 lanes), 25,470 (3 lanes)
   * - place-lanes3-a
     - Run place-lanes3-a
     - detailed placement
     - -205.5
     - -0.61
     - +15.9
     - not routed
     - not routed
     - die 315.0 x 196.8
   * - place-ci-aa184d3
     - Run place-ci-aa184d3
     - detailed placement
     - -0.6 (flow: +1.2)
     - 0.00
     - +16.2
     - not routed
     - not routed
     - die 315.0 x 196.8
   * - full-pass-a
     - Run full-pass-a
     - detailed routing, stopped in pass 2
     - -43.9 (flow, scan paths timed, SS and FF: -119.0)
     - -3.57
     - -9.8 (flow, FF included: -141.2)
     - none
     - 7,128 router violations after pass 1
     - die 315.414 x 197.100
   * - place-cb95555
     - Run place-cb95555
     - detailed placement
     - flow: +0.02
     - 0.00
     - 
     - not routed
     - not routed
     - die 316.656 x 197.910
   * - full-pass-b
     - Run full-pass-b
     - GDS and the whole sign-off run (FAIL: rtl, ir, slack, clocks, electrical, sdc, record)
     - -65.9 (sign-off, extracted; at global route with placement parasitics: -10.41)
     - -4.58 (sign-off, 219 endpoints)
     - -4.6 in ``func`` at FF, -24.7 in ``shift`` at SS (sign-off)
     - none
     - router 0; DRC and LVS pass
     - die 316.656 x 197.910
   * - full-pass-c
     - Run full-pass-c
     - GDS and the whole sign-off run
     - +5.4 (sign-off, extracted; ``func_unaged`` +62.3)
     - 0.00
     - +1.6 in ``shift`` at FF, +5.1 in ``func`` at FF (sign-off)
     - none
     - router 0; LVS passes; DRC fails M5.W.3 (1,033 markers)
     - die 316.656 x 197.910
   * - full-pass-d
     - Run full-pass-d
     - GDS and the whole sign-off run (SIGNOFF OPEN with the pending list of commit 35e3a51)
     - +15.7 (sign-off, extracted; ``func_unaged`` +74.1)
     - 0.00
     - +0.8 in ``func`` and ``shift`` at FF (sign-off)
     - none
     - router 0; DRC and LVS pass
     - die 316.656 x 197.910
   * - full-pass-e
     - Run full-pass-e
     - clock tree; global route, whose setup repair ended at -2.88 ps with 37 endpoints under its 10 ps margin; stopped in the hold repair
     - -0.07 (flow, after the tree's repair)
     - 
     - +9.9 (flow, after the tree's repair)
     - not yet routed
     - not routed
     - die 316.656 x 197.910
   * - synth-26bad0d
     - Rate change: packing ahead of the grant
     - synthesis (``make synth``), with the bench, coverage and mutants
     - -127.5 (synthesis, ideal clocks and no wires; -173.0 at commit 77a4655)
     - 
     - 
     - 
     - 
     - 26,351 synthesized (25,919 at commit 77a4655)
   * - clock-tree-f
     - Run clock-tree-f
     - clock tree, four tries on run full-pass-d's placement; the fourth kept (commit 54b0672)
     - +1.08 (flow, after the tree's repair)
     - 
     - +6.97 (flow, after the tree's repair)
     - none (a global route alone)
     - not routed
     - die 316.656 x 197.910
   * - eco-route
     - Run eco-route
     - the transition ECO on ORFS's ``gcd`` (routed to zero violations) and on run full-pass-d's database (stopped at 20% of the first pass, DRT-1231)
     - 
     - 
     - 
     - 
     - gcd: 0 after the ECO route
     - 
   * - handoff-trial
     - Hand-off trial on run full-pass-d
     - hand-off views of run full-pass-d's final layout, 38 view checks passed
     - 
     - 
     - 
     - 
     - 
     - die 316.656 x 197.910
   * - full-pass-f
     - Run full-pass-f
     - global route of run full-pass-d's netlist with the fanout limit in the placement repair; setup repair ended at -12.15 ps with 66 endpoints under its 10 ps margin; not taken further
     - +0.306 (flow, after placement); -12.15 (flow, global-route parasitics)
     - 
     - +10.0 (flow, after the tree's repair)
     - none (22.61%)
     - not routed
     - die 316.656 x 197.910
   * - full-pass-g
     - Run full-pass-f (last section)
     - pins placed for the netlist of the packing change (commit ee1a1eb's flow), pin check
     - 
     - 
     - 
     - not routed
     - not routed
     - die 316.656 x 197.910 (the synthesized area alone would give 319.302 x 199.530)
   * - full-pass-h
     - Run full-pass-h
     - global route of the packing change's netlist on the frozen die (second tree of commit 7f39611, global route at 6b56f90); its detailed route was stopped in the first pass with the machine, whose build folder was lost
     - +0.17 (flow, after placement); -1.92 (flow, after the tree's repair); +6.55 (flow, global route parasitics)
     - not read
     - +5.99 (flow, after the tree's repair); +10.00 (flow, global route)
     - none
     - not routed in detail
     - die 316.656 x 197.910
   * - clock-slew-grt
     - Run clock-slew-grt: the tree judged on a global route
     - tree stage alone on run full-pass-h's second tree (scratch), then in run full-pass-i
     - 
     - 
     - 
     - 
     - not routed
     - die 316.656 x 197.910
   * - full-pass-i
     - Run full-pass-i
     - make signoff from an empty build folder (commit add6a31, 12 threads): SIGNOFF OPEN on electrical (2 pins, one net) and the mixed-layer goal
     - +0.02 (flow, after placement); -1.31 (flow, after the tree's repair); +6.62 (flow, global route parasitics); +12.5 (signoff)
     - 0.00 (signoff)
     - +7.89 (flow, after the tree's repair); +10.01 (flow, global route); +3.8 (signoff)
     - none
     - 0 router violations; signoff drc passes
     - die 316.656 x 197.910
   * - full-pass-k
     - Run full-pass-k
     - make signoff from an empty build folder (commit 66daa00, 12 threads), stopped in detailed routing at pass 19 with 62 to 157 violations left over lane 2's symbol memory; a trial global route with M6 reduced over the memories, not taken
     - +0.06 (flow, after placement); +0.27 (flow, after the tree's repair); +6.80 (flow, global route parasitics)
     - not read
     - +6.45 (flow, after the tree's repair); +10.00 (flow, global route)
     - none (20.50%)
     - 62 router violations after pass 16, 157 after pass 17; not finished
     - die 316.656 x 197.910
   * - full-pass-l
     - Run full-pass-l
     - make signoff from an empty build folder (flow of commit 5816d13, 12 threads; the sign-off run and the project's checks side by side): SIGNOFF FAIL on crossings (644 unlisted in each shift mode) and clocks (2 pins at 45.471 ps at TT), open on electrical (141 pins at SS) and the mixed-layer goal; own checks: core_clk insertion 363.0 ps, clock slew 15 pins, trunk layers 470 nets and the reset simulation's unknown start fail, design check and scan shift pass
     - +0.10 (flow, after placement); -0.90 (flow, after the tree's repair); +7.92 (flow, global route parasitics); +9.60 (flow, after the ECO); +9.6 (signoff)
     - 0.00 (signoff)
     - +7.74 (flow, after the tree's repair); +10.00 (flow, global route); +2.84 (flow, after the ECO); +4.6 (signoff, FF)
     - none (21.79%)
     - 0 router violations after nine passes; signoff drc passes
     - die 316.656 x 197.910
   * - full-pass-m
     - Run full-pass-m
     - make final from an empty build folder (commit e76269a, 12 threads), then the sign-off run and the project's checks side by side: SIGNOFF FAIL on a stale pending row of clocks (sign-off's clock pin slew passes), open on electrical (120 pins at SS), crossings (644 unlisted in each shift mode) and the mixed-layer goal; own checks: core_clk insertion 356.1 ps, clock slew 6 pins and trunk layers 475 nets fail, design check, scan shift and the reset simulation (unknown, 0 and 1 starts) pass
     - +1.01 (flow, after placement); -14.53 (flow, after the tree's repair); +8.37 (flow, global route parasitics); +9.16 (flow, after the ECO); +11.9 (signoff)
     - 0.00 (signoff)
     - +6.18 (flow, after the tree's repair); +9.71 (flow, global route); -0.28 (flow, after the ECO); +0.8 (signoff, FF, shift)
     - none (21.66%)
     - 0 router violations after six passes; signoff drc passes
     - die 316.656 x 197.910
   * - full-pass-n
     - Run full-pass-n
     - make grt, then make final (commits 401a477 and 17cbf63, same stage inputs, 12 threads) from an empty build folder on a 48 GB machine without swap: the route stage's memory guard found 46 GB free against 56 GB, added a 48 GB swap file and the detailed route ran; stopped in its third pass for the landing (59,571 and 9,869 violations after two passes, peak 47.8 GB)
     - +0.41 (flow, after placement); -0.38 (flow, after the tree's repair); +8.24 (flow, global route parasitics)
     - not read
     - +7.39 (flow, after the tree's repair); +9.56 (flow, global route)
     - none (21.77%)
     - not reached (stopped in the third pass)
     - die 316.656 x 197.910
   * - full-pass-o
     - Run full-pass-o
     - make synth, make place and make final from an empty build folder (commit 4fd50ff, lane 2's macros facing east, run full-pass-m's tree stage, 12 threads) on a 48 GB machine without swap; stopped after global routing for the new tree stage
     - +0.25 (flow, after placement); -1.16 (flow, after the tree's repair); +5.98 (flow, global route parasitics)
     - not read
     - +9.08 (flow, after the tree's repair); +9.95 (flow, global route)
     - none (21.32%)
     - not routed
     - die 316.656 x 197.910
   * - clock-tree-o1, clock-tree-o2, clock-tree-o3
     - Run full-pass-o, Tree experiments
     - make cts from run full-pass-o's placement, 3 threads: trunk sites by L-shaped routes (o1), with equal segments and late leaves pulled in (o2, commit d971336), with core trunks run on to the tree builder's first buffer (o3, commit b813629); core_clk branches 310.9 to 330.1 ps and latest sink 343.6 ps on the tree stage's estimate in o1, against 338.7 to 350.4 ps and 368.4 ps with run full-pass-m's tree stage
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - die 316.656 x 197.910
   * - full-pass-p
     - Run full-pass-o, Run full-pass-p
     - make signoff SIGNOFF_ARGS=--record from an empty build folder (commit b813629, 12 threads) on a 48 GB machine without swap, from 15:23 on 2027-01-01; placement done at 16:12; its tree reads a latest core_clk sink of 366.3 ps on the tree stage's estimate (lane 1's region 13, see the record); not finished
     - 0.00 (flow, after placement)
     - not read
     - not read
     - not reached
     - not routed
     - die 316.656 x 197.910
