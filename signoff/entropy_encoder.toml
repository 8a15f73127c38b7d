include = "signoff/entropy_encoder.limits.toml"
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

# Scan lock-up latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latch where the last scan chain passes from core_clk flops to the cfg_clk branch behind the clock mux"
