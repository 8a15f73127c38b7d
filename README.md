# Residual entropy encoder

`entropy_encoder` is the LCEVC residual entropy encoder of a live contribution encoder. It takes quantized residuals
of the 4x4 transform, one chunk (one layer of one 512x256 tile) at a time on each lane, codes each chunk with its own
length-limited canonical prefix codes, and returns the enhancement layers' payload on one 128-bit AXI4-Stream output
with a size-per-tile field for every layer. It is built for ASAP7 at the long-life grade, 900 MHz at the SS corner,
with OpenROAD-flow-scripts and the project's own Tcl hooks.

The trial synthesis set `LANES` to 3 (17 macros). The RTL is frozen at commit cb95555, and the outline that 52%
utilization gives for its netlist is fixed at a die of 316.656 x 197.910 um (62,670 um2 bounding box, 1.6:1).
The block is **not signed off**. Run full-pass-a (the netlist before the freeze) reached the second pass of
detailed routing, which needs about 46 GB. Run full-pass-b (the frozen netlist) has the reworked clock tree, within
its insertion and skew limits, and a global route without overflow. No layout has been routed to the end, so the GDS and the full sign-off run have not
run, and the open items below stand.

![frozen netlist after the clock tree](runs/full_pass_b.png)

The picture shows run full-pass-b after the clock tree: the three lane columns (blue, green, orange) with their
register files at the head and symbol buffers at the foot, the arbiter (cyan) by the inner corner, the size unit (red)
and the register slave (yellow) under the notch (dark), which the rate-control block takes. It is drawn by
`runs/tools/placement_picture.py` from a dump made by `runs/tools/dump_placement.tcl`.

## Targets and results

Figures come from the sign-off run of the testbench, coverage and mutants on commit 695d38d (the CI target
`verify`, RTL of cb95555), from run place-cb95555 (placement of the frozen netlist), run full-pass-b (its clock tree)
and run full-pass-a (global and detailed routing of the netlist before the freeze), whose records are in `runs/`.

| target | specification | measured | from |
|---|---|---|---|
| throughput | 3.99 coefficients a cycle (four lanes) | 2.975 (three lanes, bound 3.0) | testbench, workload run |
| table build | 4,000 cycles after the last coefficient | 2,409 | testbench, table_build run |
| buffer read to packed word | 6 cycles | 6 | lane unit bench |
| coverage | 90% of lines and branches | 99.4% of lines, 98.1% of branches | signoff coverage |
| mutants | 85% caught (all), 70% (control) | 93% (28 of 30), 95% (19 of 20) | signoff mutants |
| size | about 50,000 placed cells, 22 macros | 146,155 synthesized, 153,626 placed, 163,019 after the tree; 17 macros | place-cb95555, full-pass-b |
| setup at SS, OCV and aging | met | +0.02 ps placed (flow, ideal clocks); -0.14 ps after the tree (flow, SS and FF, scan paths timed); -10.41 ps after global routing (`func` at SS, placement parasitics) | place-cb95555, full-pass-b |
| hold at SS and FF | met | +5.19 ps after the tree (flow, SS and FF, scan paths timed); +8.67 ps after global routing (`func` at SS) | full-pass-b |
| SLVT share | at most 25% | 18.4% of 163,019 cells after the tree | full-pass-b |
| core_clk insertion | about 300 ps, at most 350 ps | mean 285.6 ps, latest 312.8 ps at SS; latest 220.0 ps at FF | full-pass-b, `func` |
| cfg_clk insertion | at most 420 ps | latest 298.8 ps at SS | full-pass-b, `func` |
| skew per domain | 80 ps | core_clk 38.4 ps (memories included), cfg_clk 11.7 ps at SS | full-pass-b, `func` |
| clock slew | 45 ps | 2 of 26,622 tree pins over at SS, worst 46.1 ps; none at FF | full-pass-b, `func` |
| global route overflow | none | none, 21.3% of M2 to M7 used | full-pass-b |
| detailed routing | no violation | 53,145 after pass 0, 7,128 after pass 1; stopped in pass 2; 45.9 GB peak | full-pass-a |
| scan chains | 16, balanced | 15 of 1,394 flops and one of 1,381; shift simulation passes | full-pass-b |
| reset to known outputs | no unknown control output | passes (four-state netlist simulation) | full-pass-b |
| trunk layers, static IR drop, DRC, LVS | M6 and M7, 2.5% per rail, clean | not measured: not routed | |

## Closed and open

Closed:
- The specification, interface, integration notes and design review, with the second review's six cases.
- The bit-exact reference model and decoder, with a self-check that round-trips every chunk kind.
- The RTL of every unit, with unit benches for the lane, the table builder and the shared units. RTL freeze at
  commit cb95555: each coefficient input takes its port straight into flops, the core enables every lane while both
  resets are asserted, and the symbol writer's BUSY term has a reset flag of its own. The outline of the frozen
  netlist is stated in the specification (Floorplan) and held by the floorplan check.
- The top-level testbench: ten runs, all passing on the RTL; coverage and mutants pass under
  `signoff run --only lock,design,bench,coverage,mutants`, which CI runs.
- Constraints for the four modes, the long-life grade script, and the flow through placement with the L outline,
  macro columns, pins by interface, power grid, taps and scan flops.
- Scan chains stitched by placement, with a lock-up latch at the clock mux branch.
- The clock tree: register trees built alone, joined by trunks from the port and balanced by branch, with the
  divider and clock mux beside the root (run full-pass-b). Insertion and skew meet their limits at SS and FF in
  `func`; two tree pins are 1.1 ps over the slew limit at SS.
- The project's own checks: clock tree by corner and mode (`flow/checks/clock_check.tcl`), Vt mix and utilization
  (`flow/checks/design_check.tcl`), scan shift and four-state reset simulation of the netlist (`tests/netlist/`).
  The reset simulation passes on the frozen netlist after the tree.

Open:
- Size. The block has about three times the planned cells. The five table builders are 40% of them. The trial
  synthesis therefore set `LANES` to 3, so the throughput goal, which assumes four lanes, is listed in
  `signoff/pending`. The synthesized count (146,155) is within the sign-off ceiling of 150,000.
- Packing still happens while a lane holds the arbiter (second review, case R2-1), which limits dense layers.
- Detailed routing needs about 46 GB, all of the 48 GB machine, and on eight threads about an hour a pass at the
  start (run full-pass-a: 53,145 violations after pass 0, 7,128 after pass 1). It was stopped in pass 2, so no
  layout has a GDS yet, the full sign-off run and `make signoff` end to end have not run, and trunk layers, IR drop,
  power, DRC and LVS are not measured. Give the machine swap before `make route` (the run used a 90 GB swap file).
- Repair after global routing is switched off, and an ECO stage on the routed database is not written yet.
- Two clock tree pins are over 45 ps at SS (`signoff/pending`).
- A four-state Icarus run of the lane stops advancing at about cycle 2,535 on some cases, which Verilator runs clean.
- Three mutants survive that no legal input reveals (an equal state compare, idle register-file reads, a clock gate
  held open); for each the reason is:
  - Mutant 9 (`lane_output`, `state == TABLE`): the large-table turn is always set in the payload state, so the extra
    state never raises the small take.
  - Mutant 21 (a histogram register file's read enable held at 1): every reader uses read data only in the cycle after
    an enabled read.
  - Mutant 97 (a lane clock gate held open): the gate closes only while the lane is disabled, idle and not ready, when
    no control register changes with a running clock.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (formats, code construction, budgets, resets, clocking, floorplan, power grid), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds the register-file models |
| `model/` | bit-exact reference model and decoder (Python), with its self-check |
| `tb/` | self-checking top-level testbench; its cases are in `tests/cases/`, made by `tests/make_cases.py` |
| `tests/unit/` | unit benches of the lane, the table builder and the shared units |
| `flow/` | constraints by mode, long-life grade script, ORFS configuration and hooks, checks on the placed design |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `runs/` | runs table, run records, layout picture |

## Running it

The test command, which CI runs from a clean checkout, is:

```
make -j2 ci NUM_CORES=8
```

It runs the model's self-check and the unit benches, then, side by side, `signoff run
signoff/entropy_encoder.toml --only lock,design,bench,coverage,mutants` (`make verify`) and the flow through placement
(`make synth floorplan place`) followed by `make place-check`: the constraint check, the early sign-off (`signoff run
--early` on the placed database) and the floorplan and scan check. It takes about an hour on eight threads.

`make signoff` builds the layout (`make cts grt route final`) and runs the whole sign-off, `signoff run
signoff/entropy_encoder.toml`, followed by the project's own checks: `make clock-check design-check scan-shift
reset-x`. Each stage reruns only when the content of its inputs changed. Detailed routing (`make route`) reached
45.9 GB in run full-pass-a, so on a machine of 48 GB it needs swap (that run had a 90 GB swap file) and nothing else
large running beside it.

Other targets: `make bench`, `make coverage`, `make mutants`, `make synth`, `make floorplan`, `make place`, `make
cases` (regenerates the testbench cases from the model), `make model-test`, `make unit-test`.

Tools needed, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.
The ASAP7 platform of OpenROAD-flow-scripts supplies the cells and the memory macros; nothing of it is copied here.
