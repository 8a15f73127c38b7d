# Residual entropy encoder

`entropy_encoder` is the LCEVC residual entropy encoder of a live contribution encoder. It takes quantized residuals
of the 4x4 transform, one chunk (one layer of one 512x256 tile) at a time on each lane, codes each chunk with its own
length-limited canonical prefix codes, and returns the enhancement layers' payload on one 128-bit AXI4-Stream output
with a size-per-tile field for every layer. It is built for ASAP7 at the long-life grade, 900 MHz at the SS corner,
with OpenROAD-flow-scripts and the project's own Tcl hooks.

The trial synthesis set `LANES` to 3 (17 macros). The block is **not signed off**: it has been taken through
placement only, and the open items below stand.

![placed block](runs/placed.png)

The picture shows run place-ci-aa184d3, the placement that CI made from a clean checkout: the three lane columns (blue,
green, orange) with their register files at the head and symbol buffers at the foot, the arbiter (cyan) by the inner
corner, the size unit (red) and the register slave (yellow) under the notch (dark), which the rate-control block
takes. It is drawn by `runs/tools/placement_picture.py` from a dump made by `runs/tools/dump_placement.tcl`.

## Targets and results

Figures come from the CI run on commit aa184d3 (all ten testbench runs pass, placement, checks) and from run
place-lanes3-a, whose records are in `runs/`.

| target | specification | measured | from |
|---|---|---|---|
| throughput | 3.99 coefficients a cycle (four lanes) | 2.975 (three lanes, bound 3.0) | testbench, workload run |
| table build | 4,000 cycles after the last coefficient | 2,408 | testbench, table_build run |
| buffer read to packed word | 6 cycles | 6 | lane unit bench |
| size | about 50,000 placed cells, 22 macros | 151,071 placed cells, 17 macros | place-ci-aa184d3 |
| setup at SS, OCV and aging | met | -0.6 ps placed, ideal clocks (-205.5 ps before the AXI4-Lite ready fix) | place-ci-aa184d3, place-lanes3-a |
| hold at SS and FF | met | +16.2 ps at SS, ideal clocks; FF not run | place-ci-aa184d3 |
| SLVT share | at most 25% | 26.6% of cells at synthesis | place-ci-aa184d3 |
| transition, skew, insertion, trunk layers | 80/45 ps, 80 ps, 350/420 ps, M6 and M7 | not measured: no clock tree yet | |
| static IR drop | 2.5% per rail | not measured | |

## Closed and open

Closed:
- The specification, interface, integration notes and design review, with the second review's six cases.
- The bit-exact reference model and decoder, with a self-check that round-trips every chunk kind.
- The RTL of every unit, with unit benches for the lane, the table builder and the shared units.
- The top-level testbench: ten runs, all passing on the RTL under `signoff run --only lock,design,bench`.
- Constraints for the four modes, the long-life grade script, and the flow through placement with the L outline,
  macro columns, pins by interface, power grid, taps and scan flops.

Open:
- Size. The block has about three times the planned cells. The five table builders are 40% of them. The trial
  synthesis therefore set `LANES` to 3, so the throughput goal, which assumes four lanes, is listed in
  `signoff/pending`.
- Packing still happens while a lane holds the arbiter (second review, case R2-1), which limits dense layers.
- The RTL as Yosys reads it fails the workload run under `signoff run --only mutants` (the header's payload length
  differs, with the same symbol count). The cause is not found yet: moving the bank clock gates onto the root clock
  did not change it. Mutants, coverage and gate-level simulation are therefore not yet in CI.
- A four-state Icarus run of the lane stops advancing at about cycle 2,535 on some cases, which Verilator runs clean.
- Clock tree, scan stitching, routing, GDS and the full sign-off have not been run.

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
make ci
```

It runs the model's self-check, the unit benches, `signoff run signoff/entropy_encoder.toml --only lock,design,bench`,
and the flow through placement (`make synth floorplan place`) followed by `make place-check`: the constraint check, the
early sign-off (`signoff run --early` on the placed database) and the floorplan and scan check.

Other targets: `make bench`, `make mutants`, `make synth`, `make floorplan`, `make place`, `make cases` (regenerates
the testbench cases from the model), `make model-test`, `make unit-test`.

Tools needed, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3.
The ASAP7 platform of OpenROAD-flow-scripts supplies the cells and the memory macros; nothing of it is copied here.
