# Residual entropy encoder

`entropy_encoder` is the LCEVC residual entropy encoder of a live contribution encoder. It takes quantized residuals
of the 4x4 transform, one chunk (one layer of one 512x256 tile) at a time on each lane, codes each chunk with its own
length-limited canonical prefix codes, and returns the enhancement layers' payload on one 128-bit AXI4-Stream output
with a size-per-tile field for every layer. It is built for ASAP7 at the long-life grade, 900 MHz at the SS corner,
with OpenROAD-flow-scripts and the project's own Tcl hooks.

The trial synthesis set `LANES` to 3 (17 macros). The RTL was frozen at commit cb95555, and the outline that 52%
utilization gives for its netlist is fixed at a die of 316.656 x 197.910 um (62,670 um2 bounding box, 1.6:1). Four
RTL changes came after the freeze: at commit 786339f the table builder's length counts read zero outside their
index range, at commit 26bad0d the lanes pack ahead of the grant, for the throughput goal, at commit ed5af50 the
payload and register ports hold their handshakes low in reset, and at commit 3c08d65 the register clock divider
restarts from a known value after an unknown start (see Closed and open).

The block is **not signed off**. The last finished layout is run full-pass-m, of the flow of commit e76269a and
the RTL of commit 3c08d65 (`make final` at 12 threads from an empty build folder, 3 h 56 min), then the sign-off
run (`signoff run -j 8 --record`) and the project's checks side by side (`runs/full_pass_m.rst`). It lacks the two
mends made since for its clock and transition misses: lane 2's macros stand at the west edge of their column with
their pins facing east, so that the lane's logic lies on one side of them (commit 4fd50ff), and the tree stage gives
each trunk the fewest buffers, runs the core trunks on to the tree builder's first buffer and pulls in the leaves
that end late (commits d971336 and b813629). Run full-pass-o (`runs/full_pass_o.rst`) took the first of them
through global routing with no overflow: 183 of its 23,144 nets with a box of 10 um or more have guides over twice
their box, against 3,042 of 22,127 on run full-pass-m by a similar count. Run full-pass-p, `make signoff
SIGNOFF_ARGS=--record` from an empty build folder at commit b813629 on a 48 GB machine without swap, makes the
layout of both; it has not finished, so every layout figure below is still run full-pass-m's.

Run full-pass-m's sign-off run reads
**SIGNOFF FAIL** (24 checks pass; `clocks` fails only because its pending row for clock pin slew was left
while nothing failed under it any more, and the row is removed now; `crossings`, `electrical` and `goals` are open): setup (+11.9 ps in `func` at SS), hold (+5.6 ps at FF in `func`, +0.8 ps in `shift`), DRC, LVS, IR,
`rtl`, equivalence, gate-level simulation and the testbench pass. What fails stands in `signoff/pending`: data
transition on 120 pins at SS, worst 184.9 ps (141 pins in run full-pass-l, 2 in run full-pass-i), 644
unlisted crossings in each shift mode from functional inputs that the shift constraints cut by a false path while
`scan_en` is free, and the mixed-layer rate goal. The project's clock check fails `core_clk` insertion at SS in
`func` and `shift` (356.1 ps against 350 ps), clock slew (6 trunk buffer inputs, worst 53.6 ps) and trunk layers
(all 475 trunk nets have wire below M6); the design check, scan shift and the reset simulation pass, the last from
unknown, all-0 and all-1 flop states.

Run full-pass-n (`runs/full_pass_n.rst`) built run full-pass-m's stage inputs from an empty build folder on a 48 GB
machine without swap, to take the route stage's memory guard through a full-size route: the guard found 46 GB free
against 56 GB, added a 48 GB swap file, and the detailed route ran. That run was stopped in the router's third
pass, so it gives no layout figures.

Run full-pass-d, of the RTL
before packing ahead, is routed to zero router violations, streamed to GDS and put through the whole sign-off run.
Its latest sign-off run, with the pending list of commit 35e3a51, reads **SIGNOFF OPEN**: 26 checks pass, and what
fails is on the pending list, namely data transition (24 pins over 80 ps at SS, worst 87.46 ps) and the throughput
goal. Setup and hold are met in every mode and corner, DRC and LVS pass, and static IR drop reads 1.66% on VDD and
1.55% on VSS. The project's clock check fails on clock slew (26 tree pins over 45 ps at SS) and trunk layers (46 of
400 trunk nets leave M6 and M7). Since then:

- The lanes pack Huffman chunks ahead of their grant (commits f579b3a to 26bad0d, reviewed as R3-1 to R3-3): the
  workload run reads 3.000 coefficients a cycle against the goal of 2.99. Mixed layers stay at 2.14 at one symbol a
  coefficient, below the 2.78 that 8K60 needs (the mixed_layer run, a listed miss).
- Data nets of more than 28 loads are split in the placement repair (run full-pass-f, `runs/full_pass_f.rst`).
- The tree stage cuts each register tree at the memories (run clock-tree-f, `runs/clock_tree_f.rst`).
- The transition ECO no longer extracts ahead of its detailed route (run eco-route, `runs/eco_route.rst`); its
  buffers stay off, since the router reports DRT-1231 at full size.
- The closure run on the packing change's netlist (run full-pass-h, `runs/full_pass_h.rst`) has reached the clock
  tree on the frozen die: setup -1.92 ps and hold +6.10 ps after the first tree's repair, on the flow's estimate. The
  first tree's `core_clk` insertion read 355.1 ps on a global route alone, over the 350 ps limit. The tree stage now
  takes delay buffers off branches that end late (commit 7f39611), and the second tree reads 346.3 ps there, with nine
  tree pins still over 45 ps (six in the `cfg_clk` tree, worst 50.4 ps).

Each miss stands in `signoff/pending` with its figure, and `runs/` holds the records.

![run full-pass-m routed](runs/full_pass_m_routed.png)

The routed block of run full-pass-m as the flow's final report draws it (its routing view, scaled down): the L core
with the notch at the top right, which the rate-control block takes.

## Targets and results

Figures come from the sign-off run of the testbench, coverage and mutants on commit 695d38d (the CI target
`verify`, RTL of cb95555), the testbench runs named in each row, and run full-pass-m (the layout of the current RTL,
built from an empty build folder and put through the sign-off run and the project's checks, `runs/full_pass_m.rst`). Clock figures are the project's clock check on
the final layout with its extracted parasitics, in `func`.

| target | specification | measured | from |
|---|---|---|---|
| throughput | 2.99 coefficients a cycle (three lanes) | 3.000 (2.975 before packing ahead) | testbench, workload run, commit 26bad0d |
| table build | 4,000 cycles after the last coefficient | 2,409 | testbench, table_build run |
| buffer read to packed word | 6 cycles | 6 | lane unit bench |
| coverage | 90% of lines and branches | 99.4% of lines, 97.6% of branches | signoff coverage, commit 26bad0d |
| mutants | 85% caught (all), 70% (control) | 90% (27 of 30), 95% (19 of 20) | signoff mutants, commit 26bad0d |
| size | about 150,000 cells, 17 macros (trial synthesis) | 150,016 synthesized at commit 26bad0d; run full-pass-m: 150,190 synthesized, 170,388 standard cells in the final layout (without fill and taps), 17 macros | design check, full-pass-m |
| setup at SS, OCV and aging | met | +11.9 ps in `func` at SS, +67.7 ps in `func_unaged`; shift modes met | full-pass-m, signoff slack |
| hold at SS and FF | met | +5.6 ps at FF in `func`, +0.8 ps at FF in `shift` (a scan input) | full-pass-m, signoff slack |
| `scan_en` in shift, SS and FF | 4 ns budget, met | setup +2,655.73 ps at SS, hold +60.43 ps at FF in `shift`, 22,449 endpoints | full-pass-m, `make scan-en-paths` |
| data transition | 80 ps | **120 pins over** at SS (53 at TT, 31 at FF; 141 in run full-pass-l, 2 in run full-pass-i), worst 184.9 ps at a hold buffer and 178.5 ps at a payload arbiter repair buffer | full-pass-m, signoff electrical |
| static IR drop | 2.5% per rail | 1.87% on VDD, 1.56% on VSS (bumps on a 50 um checkerboard) | full-pass-m, signoff ir |
| RTL to netlist | proved equal | rtl and equiv pass (rtl: 14 of 70,171 compare points on 20,000 random cycles, not a full proof) | full-pass-m, signoff |
| DRC, LVS | clean | drc and lvs pass | full-pass-m, signoff |
| crossings | every crossing listed and bounded | **644 unlisted** in each shift mode (functional inputs under a full false path); the functional modes pass | full-pass-m, signoff crossings |
| SLVT share | at most 25% | 17.0% of 170,388 cells | full-pass-m, design check |
| core_clk insertion | about 300 ps, at most 350 ps | mean 308.1 ps, **latest 356.1 ps** at SS in `func` and `shift` (341.6 ps unaged); latest 260.5 ps at FF | full-pass-m, clock check |
| cfg_clk insertion | at most 420 ps | latest 365.8 ps at SS | full-pass-m, clock check |
| skew per domain | 80 ps | core_clk 70.2 ps (memories included), cfg_clk 7.2 ps at SS | full-pass-m, clock check |
| clock slew | 45 ps | **6 of 26,855 tree pins over** at SS (4 at FF), worst 53.6 ps, all trunk buffer inputs; sign-off's clock pin slew passes at every corner | full-pass-m, clock check, signoff clocks |
| trunk layers | no trunk wire below M6 apart from vias down to buffers | **all 475 trunk nets** have wire below M6: 7,624 pieces, 1,495.05 um | full-pass-m, clock check |
| global route overflow | none | none, 21.66% of M2 to M7 used | full-pass-m |
| detailed routing | no violation | 0 after six passes, 1 h 26 min on 12 threads, 47.8 GB | full-pass-m |
| scan chains | 16, balanced | longest 1,403 flops; shift simulation passes on the final netlist | full-pass-m |
| reset to known outputs | no unknown control output | every control output known from cycle 5 after the release from unknown flop states, and from cycle 0 from all-0 and all-1 starts; RTL from unknown flop states: register port known from the sixth edge after the `cfg_rst_n` release | full-pass-m, reset simulation; `tests/unit/reset_x` |

## Closed and open

Closed:
- The specification, interface, integration notes and design review, with the second review's six cases.
- The bit-exact reference model and decoder, with a self-check that round-trips every chunk kind.
- The RTL of every unit, with unit benches for the lane, the table builder and the shared units. RTL freeze at
  commit cb95555: each coefficient input takes its port straight into flops, the core enables every lane while both
  resets are asserted, and the symbol writer's BUSY term has a reset flag of its own. The outline of the frozen
  netlist is stated in the specification (Floorplan) and held by the floorplan check. One change after the freeze,
  at commit 786339f, for a failing sign-off check: `table_builder_lengths` reads its length counts as zero outside
  indices 1 to 16, where the table steps run past both ends and the RTL read unknown values. With it, and with
  Yosys's FSM extraction switched off so that each table builder keeps its own state encoding, `rtl` passed 7 of 7
  and `equiv` 6 of 6 on the new synthesized netlist, and the bench 13 of 13 (scratch sign-off runs).
- The top-level testbench: twelve runs, all passing on the RTL; coverage and mutants pass under
  `signoff run --only lock,design,bench,coverage,mutants`, which CI runs. The packing run's `rle_head` case holds a lane's RLE-only
  chunk back from its grant while the lane codes and builds the two chunks behind it, the second in the RLE-only
  chunk's histogram bank, whose tables must stay there until that chunk is packed.
- Constraints for the four modes, the long-life grade script, and the flow through placement with the L outline,
  macro columns, pins by interface, power grid, taps and scan flops.
- Scan chains stitched by placement, one clock gate's branch at a time, with a lock-up latch at each change of branch
  and at the clock mux branch (run full-pass-d: three chains change branch once; 4,844 hold buffers after the tree,
  against 6,384 on run full-pass-c, whose chains crossed between lane branches).
- The clock tree: register trees built alone, joined by trunks from the port and balanced by branch, with the
  divider and clock mux beside the root (run full-pass-b). On the routed layout insertion and skew meet their limits
  at SS and FF in every mode.
- The first full pass (run full-pass-b): detailed routing to zero violations, GDS, and the whole sign-off run, with
  DRC, LVS, routing, equivalence, gate-level simulation, crossings, exceptions and constraint coverage passing, and
  scan shift and the reset simulation passing on the final netlist.
- The scan ports' budgets in the functional modes: sign-off's `sdc` check passes them on run full-pass-b's layout.
- The second full pass (run full-pass-c) from a clean checkout: detailed routing to zero violations, the timing ECO
  (53 cells swapped to a slower threshold voltage for hold, no wire changed), GDS and the whole sign-off run. Setup
  and hold are met in every mode and corner, and `rtl`, `ir` (1.64% and 1.51%), LVS, equivalence, gate-level
  simulation, crossings, power and macros pass, as do scan shift, the reset simulation and the design check.
- The third full pass (run full-pass-d): the memory grid's four-cut stacks, branch-wise scan, leaf clock nets judged
  on the platform's clock wire estimate, output port buffers at their ports and design repair before global routing,
  and threshold-voltage swaps for transition in the ECO. DRC passes (M5.W.3 is gone), sign-off's clock pin slew at TT
  passes, and data transition fell from 342 pins over 80 ps to 24; setup, hold, LVS, `rtl`, `ir` and the rest pass.
- The lane unit bench's four-state Icarus run, which stopped advancing on some seeds: the bench declared a variable
  inside a loop left by `break`, and Icarus 13 jumped back into the loop body without advancing time (a 20-line
  reproduction runs clean in Verilator). The declaration moved out of the loop, and the four-state run takes seed
  12, which hung before, under a time-out.
- Hand-off views (`make handoff`, `runs/handoff_trial.rst`) and the integration notes as a placement guide.
- The project's own checks: clock tree by corner and mode (`flow/checks/clock_check.tcl`), Vt mix and utilization
  (`flow/checks/design_check.tcl`), scan shift and four-state reset simulation of the netlist (`tests/netlist/`).
  The reset simulation passes on the frozen netlist after the tree.

- Reset handshakes at the ports (commit ed5af50). `payload_tvalid` is held low while the arbiter's reset is
  asserted, so no beat is taken at the core_clk edge where the core reset acts, and a chunk whose last beat was taken
  before then is reported. Inside a reset the register clock divider stops only once the registered cfg reset is high and no
  response is pending, a condition read from the flops themselves, so `cfg_bvalid`, `cfg_rvalid` and the readies are
  low at every `cfg_clk_out` edge of the register-domain reset from any power-up state. The testbench's resets run
  cuts a payload tail with the core reset (`resets_payload_cut`) and brings both resets up in the integration notes'
  order, and the unit bench `tests/unit/power_up` starts the block from 16 forced power-up states; both fail on the
  RTL before that commit and pass on it.

- Register clock divider from unknown flop states (commit 3c08d65). The divider also stops while the delayed stop
  outlasts the resets, a term of `core_clk` flops alone, so it restarts low from a known value whatever the `cfg_clk`
  flops hold. Inside a reset it still waits for the registered cfg reset and the responses, and `power_up` passes
  from its 16 start states. `tests/unit/reset_x` (in `make unit-test`) runs the RTL, flattened by Yosys, in Icarus
  from unknown flop states through the integration notes' bring-up, with register accesses during the core reset;
  its negative run (`run.sh negative`) builds the divider of the commit before and fails. The clock-gate enables and
  the reset synchronizers were read for the same pattern (a flop whose clock, or whose only path to a known value,
  runs through flops that no reset defines) and none was found. Run full-pass-m is the layout of this RTL, and the
  netlist reset simulation passes on it from unknown, all-0 and all-1 starts.

- Packing ahead of the grant (commits f579b3a to 26bad0d, for the failing throughput goal and the second
  review's case R2-1). The workload lost 1,144 cycles on lane 2 because one chunk's bank was not free in time for
  the chunk after an edge tile: build 850, wait for the grant 2,839, hold 1,421 and clear 129 cycles against 4,096.
  The hold also carried 178 cycles of table beats that the specification had counted as 24. A lane now packs its
  head Huffman chunk as soon as its tables are built, writing each packed word back over a symbol word already
  read (`packed_store`), the arbiter drains the stored words at one a cycle, and the bank is cleared once the chunk
  is packed and its table sent. The workload run reads 3.000 coefficients a cycle, edge_dense 2.643 (2.438), and
  the other runs are unchanged. A lane grows by about 1,100 cells (3.2%, 150,016 synthesized in all). The size
  unit's MSB bin select is kept in four flop copies, since its net was over the transition limit on the routed
  layout. Record: `runs/rate_change.rst`.

Open:
- Size. The block has about three times the planned cells. The five table builders are 40% of them. The trial
  synthesis therefore set `LANES` to 3. The synthesized count (150,016 after packing ahead) is within the sign-off
  ceiling of 300,000.
- Mixed layers (second review, case R2-1). Packing ahead does not raise them: each RLE-only chunk must wait for the
  Huffman chunk before it in chunk order, which leaves only its build, table and packing time after its own last
  coefficient, while the RLE-only chunk can take in 4,096 symbols. At one symbol a coefficient with Huffman chunks
  of 2,000 symbols three lanes carry 2.14 coefficients a cycle (the testbench's new mixed_layer run reads 2.140 on
  this RTL, density_mix 2.266), and no
  hold can lift that above 2.67. Such layers keep 2.5 G/s only below about 0.52 symbols a coefficient, as the
  integration notes tell rate control.
- The power grid departs from the architecture's rule of straps on M8 and M9 only (the specification's section Power
  grid): a 1.6 um mesh on M8 and M9, thin M7 straps that join the rails and the memories to it, and feed points over
  each bump's 16 um pad on a 50 um checkerboard. Every trial grid on M8 and M9 alone read 9.5% or more; this one
  reads 1.66% and 1.55% at sign-off (run full-pass-d).
- The project's clock check on run full-pass-m fails `core_clk` insertion at SS in `func` and `shift` (latest
  356.1 ps against 350 ps, mean 308.1 ps; 363.0 ps on run full-pass-l), clock slew (6 tree pins over 45 ps at SS,
  worst 53.6 ps, all of them trunk buffer inputs; 15 pins and 61.1 ps on run full-pass-l) and trunk layers. The
  latest sinks are the size unit's bins, at the end of the longest trunk (four buffers to x 253.8 um) and of the
  region tree that the tree stage's slew repair splits most; on the tree stage's own estimate they already read 25.6
  ps past the mean (`runs/full_pass_m.rst`). With lane 2's macros moved, the old tree stage gave the size unit's
  trunk five buffers, and a trunk stage costs about 35 ps however short (run full-pass-o, 368.4 ps latest on its
  estimate). The tree stage now takes the fewest trunk buffers that keep each segment within 100 um and clear of
  the memories, and pulls in the leaves that end more than 10 ps past the latest branch (commits d971336 and
  b813629). On run full-pass-o's placement they gave branches of 309.1 to 325.4 ps and a latest sink of 342.7 ps
  on the tree stage's estimate (run clock-tree-o3), on a leaf that the slew repair made (five loads over 64 um);
  only three leaves were pulled in. Run full-pass-m's routed layout read 15 ps past its estimate, so such a tree is
  likely to miss 350 ps after routing. On run full-pass-p's placement the leaf step made things worse: it piled four
  buffers onto one net of lane 1's region 13 (16 loads), whose flops read 366.3 ps on the estimate. The step picks a
  net by arrival alone, without the load that it adds, and a lane group delayed at its buffer is not trimmed when it
  ends late; both are still to be mended. No routed layout of these changes exists yet. The trunk-layer item fails every non-via shape of a trunk net below M6, however short (commit 9671b1c),
  and reports each net's count and length of such wire (`build/checks/clock_trunks.txt`): every one of the 475
  trunk nets has some, 7,624 pieces and 1,495.05 um in all. Nothing yet removes them. The check's bad-input cases
  (`flow/checks/bad_inputs/run.sh`) passed on run full-pass-l and were not run again on run full-pass-m.
- Data transition: 120 pins over 80 ps at SS on run full-pass-m (53 at TT, 31 at FF), worst 184.9 ps at a hold
  buffer's input and 178.5 ps at a payload arbiter repair buffer's input, against 141 pins and 193.8 ps on run
  full-pass-l and 2 pins on run full-pass-i; the flow's extraction after the timing ECO counted 72 data nets over
  the limit. The cause traced is the M6 cut over the memories (commit 5816d13), which detailed routing
  needs (run full-pass-k stalled without it); no global route of this placement without the cut was run to compare. Over a memory M6 is the only horizontal layer, and with a third of it
  cut over lane 2's symbol memory the global router sends the nets that cross that memory round its top end: on run
  full-pass-m's global route 3,042 of 22,127 nets with a box of 10 um or more have guides of over twice that, up to
  5.3 times for lane 2's store data, and the detours come back down the memory's right edge, where the payload
  arbiter's nets and region 21's clock tree lie. Lane 2's logic lay on both sides of its symbol memory. Its
  macros now stand at the west edge of their column with their pins facing east (commit 4fd50ff; the outline and
  pins are unchanged), and on run full-pass-o's global route 183 of 23,144 such nets have guides over twice their
  box. That layout was not routed, so no routed transition figure of the new floorplan exists yet. The ECO's
  transition buffers stay off (DRT-1231, below).
- Crossings in the shift modes: `shift_mode.sdc` cuts every path from the functional inputs by a false path, written
  while `scan_en` was held at 1; with `scan_en` free the capture paths through the flops' D pins are live, and
  sign-off lists 644 unbounded crossings in each shift mode. Those inputs are to be timed against their shift budget
  instead, which needs a sign-off run of its own; not yet changed.
- The timing ECO mends setup and hold only by threshold-voltage swaps on the routed wires. On run full-pass-c they
  took hold from -3.04 to +0.98 ps on the flow's reading; on run full-pass-b's database they met setup (-65.89 to
  +5.13 ps) but left hold at -31.48 ps on 32 scan links, where a buffer is needed. The 1.9 million router
  violations of the ECOs that add cells (runs full-pass-b and full-pass-d) came from the stage's own extraction
  ahead of its detailed route, which rewrites every wire in a form that the router misreads; the transition ECO
  now reads the timing ECO's SPEF instead, and on ORFS's `gcd` it adds and routes a buffer with zero violations
  and every other wire unchanged (commit c6c0100, `runs/eco_route.rst`). Its full-size trial on run full-pass-d's
  database took 39.1 GB at 20% of the first pass and reported `DRT-1231` (a scan flop pin without an access
  point), which the router also gives on a 9,059-instance block routed a second time with nothing changed
  (`tests/cases/drt_reroute`, a minimal reproduction listed as a `tool:` row), so the buffers stay off
  (`ECO_SLEW_BUFFERS`, `ECO_REROUTE`). Run again from scratch on 2026-12-30 with the same OpenROAD 26Q2, the case still
  stops on DRT-1231 in the plain second route, and the ECO's retries (`detailed_route_with_retries`) route its three
  prepared copies to 0 violations; the full-size ECO with buffers was not tried again.
- Detailed routing needs more memory than a 48 GB machine has: on run full-pass-d, 12 threads peaked at 47.8 GB as
  14 had, with up to 12 GB in swap. The route stage adds a swap file for it where memory and swap fall short (root
  only, see Running it; run full-pass-n, stopped in the router's third pass). What in the router takes the memory
  has not been traced: in run full-pass-n it grew from 5 to 38 GB in the first 30% of the first pass, before the
  router first counted violations, and by 10 GB more over the rest of that pass.
- Shift-mode timing of `scan_en` (commit 7bb0d12). `shift` and `shift_unaged` hold only `test_mode` by case
  analysis and give `scan_en` its 4 ns budget (input delay 4 ns max and 0 min from the mean clock arrival, the
  integration notes' port table), so its setup and hold into every scan flop's SE and every clock gate's test enable
  are timed at SS and FF, and OpenSTA passes clock edges through the clock gates in those modes. The flow keeps
  `scan_en` free with a hold check and no setup check at the functional period, and gives transfers from `cfg_clk`
  to `core_clk` 50 ps more hold uncertainty, since in test mode the clock mux clocks the `cfg_clk` flops without the
  divider flop's delay. On run full-pass-m's final layout with its extraction `make scan-en-paths` reads setup slack
  +2,655.73 ps at SS and +4,057.28 ps at FF in `shift` (+2,832.43 and +4,152.58 ps in `shift_unaged`) and hold slack
  +79.25 ps at SS and +60.43 ps at FF (+92.27 and +68.65 ps), on 22,449 endpoints. The scan enable reaches them
  through a chain of buffers that the placement repair built (on run full-pass-l, 69 buffers in series and 3.66 ns at
  SS to the farthest flop; not counted on run full-pass-m). That meets the 10 ns shift period but is no balanced
  tree, and nothing in the flow builds one.
- The design review of the packing change (R3-1 to R3-3): R3-1 is fixed in the RTL; R3-2 and R3-3 are fixed in the
  specification, and no run of the testbench measures a mixed layer at 0.52 symbols a coefficient.
- Four mutants survive on commit 26bad0d. Three of them no legal input reveals (an equal state compare, idle
  register-file reads, a clock gate held open); for each the reason is:
  - Mutant 10 (`lane_output`, `state == TABLE`): the large-table turn is always set in the payload state, so the extra
    state never raises the small take.
  - Mutant 22 (a histogram register file's read enable held at 1): every reader uses read data only in the cycle after
    an enabled read.
  - Mutant 100 (a lane clock gate held open): the gate closes only while the lane is disabled, idle and not ready, when
    no control register changes with a running clock.
  - Mutant 9 (the symbol writer's held-word count reset to 4 instead of 0) makes the lane stall with 252 words in the
    ring instead of 256, which costs rate and loses nothing. The top-level testbench does not check the ring's size;
    the lane's unit bench now does and fails on it.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (formats, code construction, budgets, resets, clocking, floorplan, power grid), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds the register-file models |
| `model/` | bit-exact reference model and decoder (Python), with its self-check |
| `tb/` | self-checking top-level testbench; its cases are in `tests/cases/`, made by `tests/make_cases.py` |
| `tests/unit/` | unit benches of the lane, the table builder and the shared units, the top-level testbench's power-up from forced start states (`power_up`), the RTL's bring-up from unknown flop states in four-state simulation (`reset_x`), and the detailed route's memory guard (`route_memory`) |
| `flow/` | constraints by mode, long-life grade script, ORFS configuration and hooks, checks on the placed design |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | runs table, run records, layout picture |

## Running it

The test command, which CI runs from a clean checkout, is:

```
make -j2 ci NUM_CORES=8
```

It runs the model's self-check and the unit benches, then, side by side, `signoff run
signoff/entropy_encoder.toml --only lock,design,bench,coverage,mutants` (`make verify`) and the flow up to the placed
pins (`make synth floorplan pins`) followed by `make pin-check`: the constraint check, the early sign-off (`signoff
run --early`) and the floorplan and scan check, on the database whose pins are placed and whose cells have had their
first, untimed global placement. The check of legal placement is skipped there, since the cells are not legalized
yet. The timing-driven placement and its repair (40 minutes) are left to `make place`, whose database `make
place-check` checks the same way, legal placement included. The flow part took 36 minutes with `NUM_CORES=2` beside a
detailed route; the sign-off run of the testbench took 16 minutes at the last CI run.

`make signoff` builds the layout (`make cts grt route final`) and runs the whole sign-off, `signoff run
signoff/entropy_encoder.toml`, followed by the project's own checks: `make clock-check design-check scan-en-paths
scan-shift reset-x` (`scan-en-paths` only reports the worst setup and hold path from `scan_en` in the shift modes
at SS and FF, into `build/checks/`; sign-off's slack items judge those paths). Each stage reruns only when the content of its inputs changed. Before global routing
(`flow/scripts/grt_prepare.tcl`), each output port's buffer moves to its port, design repair runs with `test_mode`
free, a 20% slew margin and a fanout limit of 28, and the drivers of nets that the netlist holds constant, which the repair skips, are
upsized. The global router's M6 capacity over each memory is cut by the share of M6 tracks that the memory grid's
stack pads block (a third over the symbol memories), since the pads lie inside one global-route cell and its model
counts no track lost to them. The tree stage's own global routes, on which it judges clock slew, take the same cut
(`flow/scripts/memory_m6.tcl`). Global routing then repairs setup (10 ps margin) and hold on its own parasitics. `make route` runs detailed routing, then two ECO stages
on the routed database. The timing ECO (`flow/scripts/eco.tcl`) extracts the routed wires and times them at SS and
FF. Below 5 ps of setup it swaps cells on the failing paths to a faster threshold voltage, and below 5 ps of hold to
a slower one, keeping every wire; the driver of each data net within 5% of the transition limit takes a faster
threshold voltage too. The transition ECO (`flow/scripts/eco_slew.tcl`) then lists the data nets still within 5% of the limit. With
`ECO_SLEW_BUFFERS=1` it gives each a buffer of its driver's cell for the far half of its loads, places the buffers
with every other cell locked, takes up only the split nets' wires, clears the guides of every net that keeps its
wires and runs the detailed router; that is off, since on run full-pass-d the router counted 1,921,646 violations
from 30% of its first pass on (pin access 16 minutes, 45 GB on 10 threads). With it off, the stage writes the
database as it read it. The repair with buffers and sizing for setup and hold that routes the whole block again (`ECO_REROUTE=1`) stays
off. On run full-pass-b's routed database the swaps took setup from -65.89 to +5.13 ps (87
cells) and left hold at -31.48 ps (187 cells, 183 endpoints under 5 ps down to 32), a scratch run of the stage. Detailed routing took 1 h 50 min on 14 threads and 46.4 GB in run full-pass-b, so on a machine of
48 GB it needs swap (that run had a 90 GB swap file) and nothing else large running beside it. On run full-pass-d,
14 threads peaked at 47.75 GB in the first pass and kept 13 to 16 GB in swap through the second, which slowed it.

`make route` runs the detailed route through a memory guard (`flow/scripts/route_memory.sh`), which first checks
that free memory and swap together hold `ROUTE_MEMORY_GB` (56 GB). Where they don't, as on a 48 GB machine without
swap, it adds a swap file of `ROUTE_SWAP_GB` (48 GB) at `build/route.swap` for the length of the detailed route, then
takes it off and deletes it, and it reports the peak of memory and swap in use during the route. Adding swap needs
root and 52 GB free on the build folder's file system; without them, or with `ROUTE_SWAP=off`, the guard stops with
a message and routes nothing. To give the machine swap by hand instead:

```
fallocate -l 48G /var/cache/swapfile && chmod 600 /var/cache/swapfile
mkswap /var/cache/swapfile && swapon /var/cache/swapfile
```

`make -j3 handoff` writes the views for chip integration into `build/handoff` from the final layout, without
building it: the routed database and GDS, a LEF abstract, Liberty models (`func` at SS aged and unaged and at FF,
`shift` at SS and FF), netlists with and without physical cells, SPEF at SS, TT and FF, the SDC of each mode, the
grade scripts and a clock report. Each view is checked against the database as it is written, and the target fails
on a mismatch. `FLOW_RESULTS=...` takes another results folder. On run full-pass-d's database it took 33 minutes
with three jobs and at most 8 GB (`runs/handoff_trial.rst`), before the models were written without the input
driving cells. That change adds a session for each SDC view (147 to 239 s each), and a whole `make handoff` has not
been timed since. The integration notes describe the views; they are not signed off.

Other targets: `make bench`, `make coverage`, `make mutants`, `make synth`, `make floorplan`, `make place`, `make
cases` (regenerates the testbench cases from the model), `make model-test`, `make unit-test`.

Tools needed, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.
The ASAP7 platform of OpenROAD-flow-scripts supplies the cells and the memory macros; nothing of it is copied here.
