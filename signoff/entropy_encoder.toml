include = ["signoff/entropy_encoder.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/entropy_encoder/base/1_2_yosys.v"
odb = "build/flow/results/asap7/entropy_encoder/base/6_final.odb"
gds = "build/flow/results/asap7/entropy_encoder/base/6_final.gds"

# Register files: own models, since the shipped ones have other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "func_unaged"
sdc = ["flow/constraints/func_unaged.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "shift_unaged"
sdc = ["flow/constraints/shift_unaged.sdc"]

# Scan chains are stitched in the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; scan ports stand in the RTL with scan_out tied low"

# Scan shift: every port gets 40% of the 10 ns shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift", "shift_unaged"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in the functional modes: scan_en is held at 0, but scan_out still shows
# the last flop of each chain, and the constraints give the scan ports 40% of the
# 1.111 ns period each way, as the shift modes give them 40% of theirs
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "func_unaged"]
input_ns = [0.0, 0.4444]
output_ns = [0.0, 0.4444]

# Scan lock-up latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latch where the last scan chain passes from core_clk flops to the cfg_clk branch behind the clock mux"

[[allow]]
what = "latch"
names = ["scan_branch_lockup_*"]
reason = "lock-up latches where a scan chain passes from one lane gate's clock branch to another's or to the ungated core_clk flops"

# Lane 3's ports stay in the interface when LANES is 3
[[allow]]
what = "unread_input"
names = ["coef3_tdata", "coef3_tvalid", "coef3_tlast", "coef3_tuser"]
reason = "lane 3 is not built with LANES = 3, so nothing reads its coefficient port"

[[allow]]
what = "constant_output"
names = ["coef3_tready"]
reason = "lane 3 is not built with LANES = 3, so its tready is held low"

# Register slave
[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[3]"]
reason = "no register has a writable bit above bit 21, so the top data bits and the strobe of their byte are not stored"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the register slave answers OKAY or SLVERR only, so the low bit of each response is always 0"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset_sync.stage1"]
reason = "asynchronous core reset, synchronized on core_clk by two flops before any other register sees it"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clock_reset.u_cfg_reset_sync.stage1"]
reason = "asynchronous register reset, synchronized on core_clk by two flops, because cfg_clk stops while both resets are asserted"

# Supply feed points: signoff/power_sources.toml, written by flow/scripts/power_sources.py
# (one bump a rail every 50 um, VDD and VSS staggered by 25 um in both directions, each
# bump's 16 um pad on the M9 straps of its net under it; the specification's power grid section)
[power]
mode = "func"

# Testbench's mixed layer at the 8K60 rate of the specification (second review, case R2-1)
[[goal]]
figure = "bench_mixed_layer_coefficients_per_cycle"
min = 2.78
