# Residual entropy encoder

`entropy_encoder` is the LCEVC residual entropy encoder of a live contribution encoder. It takes quantized residuals
of the 4x4 transform, one chunk (one layer of one 512x256 tile) at a time on each lane, codes each chunk with its own
length-limited canonical prefix codes, and returns the enhancement layers' payload on one 128-bit AXI4-Stream output
with a size-per-tile field for every layer. It is built for ASAP7 at the long-life grade, 900 MHz at the SS corner,
with OpenROAD-flow-scripts and the project's own Tcl hooks.

The trial synthesis set `LANES` to 3 (17 macros). The block is **not signed off**. Its first pass beyond
placement (run full-pass-a) has a clock tree, 16 scan chains, hold repair and a global route without overflow;
detailed routing ran out of memory, so the GDS and the full sign-off run have not completed, and the open items
below stand.

![globally routed block](runs/full_pass_a.png)

The picture shows run full-pass-a after global routing: the three lane columns (blue, green, orange) with their
register files at the head and symbol buffers at the foot, the arbiter (cyan) by the inner corner, the size unit (red)
and the register slave (yellow) under the notch (dark), which the rate-control block takes. It is drawn by
`runs/tools/placement_picture.py` from a dump made by `runs/tools/dump_placement.tcl`.

## Targets and results

Figures come from the sign-off run of the testbench, coverage and mutants on commit b21920b (the CI
target `verify`), from run place-ci-aa184d3 (placement) and from run full-pass-a (clock tree and global route),
whose records are in `runs/`.

| target | specification | measured | from |
|---|---|---|---|
| throughput | 3.99 coefficients a cycle (four lanes) | 2.975 (three lanes, bound 3.0) | testbench, workload run |
| table build | 4,000 cycles after the last coefficient | 2,408 | testbench, table_build run |
| buffer read to packed word | 6 cycles | 6 | lane unit bench |
| coverage | 90% of lines and branches | 99.4% of lines, 97.7% of branches | signoff coverage |
| mutants | 85% caught (all), 70% (control) | 90% (27 of 30), 80% (16 of 20) | signoff mutants |
| size | about 50,000 placed cells, 22 macros | 151,071 placed cells, 17 macros | place-ci-aa184d3 |
| setup at SS, OCV and aging | met | -0.6 ps placed, ideal clocks; -43.9 ps at SS after global routing (`func`, placement parasitics); the flow read -119.0 ps with scan paths timed, SS and FF | place-ci-aa184d3, full-pass-a |
| hold at SS and FF | met | -9.8 ps at SS after global routing (`func`); the flow read -141.2 ps with scan paths timed, FF included; FF alone not read with `func` | full-pass-a |
| SLVT share | at most 25% | 16.9% of 167,989 cells after global routing | full-pass-a |
| core_clk insertion | about 300 ps, at most 350 ps | mean 545.7 ps, latest 680.6 ps | full-pass-a, SS |
| cfg_clk insertion | at most 420 ps | mean 598.1 ps | full-pass-a, SS |
| skew per domain | 80 ps | core_clk 190.9 ps (register files included), cfg_clk 7.2 ps | full-pass-a, SS |
| clock slew | 45 ps | 674 tree pins over, worst 159.9 ps | full-pass-a, SS |
| global route overflow | none | none, 22% of M2 to M7 used | full-pass-a |
| scan chains | 16, balanced | 15 of 1,363 flops and one of 1,348; shift simulation passes | full-pass-a |
| trunk layers, static IR drop, DRC, LVS | M6 and M7, 2.5% per rail, clean | not measured: not routed | |

## Closed and open

Closed:
- The specification, interface, integration notes and design review, with the second review's six cases.
- The bit-exact reference model and decoder, with a self-check that round-trips every chunk kind.
- The RTL of every unit, with unit benches for the lane, the table builder and the shared units.
- The top-level testbench: ten runs, all passing on the RTL; coverage and mutants pass under
  `signoff run --only lock,design,bench,coverage,mutants`, which CI runs.
- Constraints for the four modes, the long-life grade script, and the flow through placement with the L outline,
  macro columns, pins by interface, power grid, taps and scan flops.
- Scan chains stitched by placement, with a lock-up latch at the clock mux branch; the clock tree with the memories,
  the divider and the bank gates balanced by script; global routing without overflow.
- The project's own checks: clock tree by corner and mode (`flow/checks/clock_check.tcl`), Vt mix and utilization
  (`flow/checks/design_check.tcl`), scan shift and four-state reset simulation of the netlist (`tests/netlist/`).

Open:
- Size. The block has about three times the planned cells. The five table builders are 40% of them. The trial
  synthesis therefore set `LANES` to 3, so the throughput goal, which assumes four lanes, is listed in
  `signoff/pending`.
- Packing still happens while a lane holds the arbiter (second review, case R2-1), which limits dense layers.
- Clock tree: insertion, skew and slew are over their limits (see the table). Two levels of gating and lane columns
  that span the whole height set the insertion; the size unit's register files load the leaf nets they hang on.
- Timing after global routing misses setup by 43.9 ps at SS (a lane's `tvalid` into its skid buffer, with lane 0
  clocked early) and hold by 9.8 ps. Repair after global routing is switched off in this pass; a bounded repair
  there and an ECO stage on the routed database are not written yet.
- The four-state reset simulation fails: `coef0_tready` to `coef2_tready` and STATUS bits read unknown from cycle
  131 after reset. The core takes its copy of LANE_ENABLE from the register slave while `cfg_clk` is still stopped,
  and a reset folded into a lane counter's logic keeps BUSY unknown in the gate models. An RTL fix (load all ones
  while both resets are asserted) is drafted, not applied.
- Detailed routing stops short: its memory grows about 1.2 GB for each percent of the first pass, whatever the
  thread count, and it was stopped at 20% with 30 GB in use (run full-pass-a). The cause is not found. GDS, the full
  sign-off run and `make signoff` end to end have therefore not completed, and RTL freeze is not declared.
- A four-state Icarus run of the lane stops advancing at about cycle 2,535 on some cases, which Verilator runs clean.
- Three mutants survive that no legal input reveals (an equal state compare, idle register-file reads, a clock gate
  held open), and three more (a length-limit bit on lane 1, the size unit's slot choice, its builder's third queue
  slot) are not caught yet. A layer of more than 256 tiles has no stated outcome in the specification.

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
reset-x`. Each stage reruns only when the content of its inputs changed.

Other targets: `make bench`, `make coverage`, `make mutants`, `make synth`, `make floorplan`, `make place`, `make
cases` (regenerates the testbench cases from the model), `make model-test`, `make unit-test`.

Tools needed, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.
The ASAP7 platform of OpenROAD-flow-scripts supplies the cells and the memory macros; nothing of it is copied here.
