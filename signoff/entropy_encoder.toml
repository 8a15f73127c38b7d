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

# Supply feed points: one bump a rail every 50 um, VDD and VSS staggered by 25 um,
# each on the nearest M9 strap of its net (the specification's power grid section)
[power]
mode = "func"
sources.VDD = [
    ["M9", 24.68, 25.0], ["M9", 24.68, 75.0], ["M9", 24.68, 125.0], ["M9", 24.68, 175.0],
    ["M9", 76.52, 25.0], ["M9", 76.52, 75.0], ["M9", 76.52, 125.0], ["M9", 76.52, 175.0],
    ["M9", 128.36, 25.0], ["M9", 128.36, 75.0], ["M9", 128.36, 125.0], ["M9", 128.36, 175.0],
    ["M9", 171.56, 25.0], ["M9", 171.56, 75.0], ["M9", 171.56, 125.0], ["M9", 171.56, 175.0],
    ["M9", 223.40, 25.0], ["M9", 223.40, 75.0], ["M9", 275.24, 25.0], ["M9", 275.24, 75.0],
]
sources.VSS = [
    ["M9", 46.28, 50.0], ["M9", 46.28, 100.0], ["M9", 46.28, 150.0], ["M9", 98.12, 50.0],
    ["M9", 98.12, 100.0], ["M9", 98.12, 150.0], ["M9", 149.96, 50.0], ["M9", 149.96, 100.0],
    ["M9", 149.96, 150.0], ["M9", 201.80, 50.0], ["M9", 201.80, 100.0], ["M9", 253.64, 50.0],
    ["M9", 253.64, 100.0], ["M9", 296.84, 50.0], ["M9", 296.84, 100.0],
]
