# Gate-level simulation of the netlist

Two runs check the final netlist in Icarus: a scan shift through every chain, and the
control outputs after reset. Both take the netlist that OpenROAD writes from a database,
by default `build/flow/results/asap7/entropy_encoder/base/6_final.odb`. You can name another
database, or a Verilog netlist, as the first argument or in `NETLIST_DB`. Results go to
`build/netlist/` unless `NETLIST_WORK` names another folder.

```
bash tests/netlist/scan_shift.sh [--negative] [DATABASE.odb | NETLIST.v]
bash tests/netlist/reset_x.sh [--negative] [DATABASE.odb | NETLIST.v] [+reset_cycles=N] [+core_hold=N]
```

## Models

Yosys builds the standard cells from the typical Liberty files of the three threshold
flavors. It models the flops and latches, but not the clock gates, so `cell_models.sh`
writes those as a latch that is open while CLK is low and an AND gate. Every flop output
changes 0.1 ns after its clock edge. The clock buffers have no delay, so without it a flop
on a deep branch of the clock tree would take the new value of a flop on a shallow branch.
Flops start unknown, or at 0 or 1 with `+state_init=0` or `1`.

The register files use the models in `rtl/macro_models/`. The RAMs use the models shipped
with the platform, without their `specify` blocks, which Icarus cannot parse. Taps,
fillers and decaps have no signal pins and are left out of the netlist.

## Scan shift

`scan_chains.py` follows each `scan_in` port through the SI pins of the scan flops, and
through buffers, inverters and lock-up latches, to its `scan_out` port. It fails on a chain
that ends early, forks, loops or reaches another chain's port, and on a scan flop whose SE
pin is not driven by `scan_en`. For each chain it reports the flops, latches and buffers
and whether the chain inverts. Each flop inverts because it has only QN.

The testbench holds `test_mode` and `scan_en` high and shifts all 16 chains at once on
`core_clk`. Each input stream starts with as many zeros as the longest chain has flops,
then a marker of 1011 and the chain number, then 0011 repeated. Every `scan_out` bit is
compared with the stream delayed by the traced length and inverted where the chain
inverts. The resets are released for the first half of the shifts and asserted for the
second, because the flops have synchronous resets only and must shift at either level.
The run stops after 64 wrong bits.

## Outputs after reset

The testbench drives every input to a known value, runs three cycles, asserts both resets
for 4 `core_clk` cycles and releases them. From 8 cycles after the release it samples every
cycle, for 400 cycles, 1 ns before the rising edge. Every control output must be 0 or 1,
and a data output must be known whenever its valid is high:

| control output | data outputs |
|---|---|
| `coef0_tready` to `coef3_tready` | |
| `payload_tvalid` | `payload_tdata`, `payload_tkeep` |
| `payload_tlast` | |
| `size_report_valid` | `size_report_bytes`, `size_report_tag` |
| `cfg_awready`, `cfg_wready`, `cfg_arready` | |
| `cfg_bvalid` | `cfg_bresp` |
| `cfg_rvalid` | `cfg_rdata`, `cfg_rresp` |
| `cfg_clk_out` | |

The data outputs may be unknown while their valid is low, and `scan_out` is not checked.
VERSION and STATUS are read once each.

The run is then repeated twice with every flop starting at 0 and at 1. Those runs must hold
no unknown value and must agree at every sampled cycle. An unknown value in the first run
that is absent from both of them comes from pessimism of the gate models, for example a
synchronous reset that synthesis folded into a term such as `Q & ~Q`. A difference between
them is state that the resets leave out.

When the first run fails, `trace_unknown.py` dumps the run and follows the first unknown
output back through the netlist to the flop, macro or floating net where it starts.

## Negative runs

`--negative` shows each check failing once. For the scan shift, one chain is expected 4
flops longer than traced, and the SI pin of the middle flop of chain 5 is left floating,
which the tracer and the shift must both reject. For the reset run, the D pin of the flop
behind `payload_tvalid` is left floating.
