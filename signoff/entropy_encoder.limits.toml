# Residual entropy encoder: the specification's limits

kind = "block"
kit = "asap7"

# Planned size corrected by the trial synthesis to about 150,000 cells with
# three lanes; this is a ceiling at twice that
cells = 300000

[limits]
ir_drop_pct = 2.5
clock_slew_ps = 45

[timing]
max_slew_ns = 0.080

# Functional clocks, 900 MHz and its half
[[timing.clock]]
name = ["cfg_clk", "cfg_clk_out"]
modes = ["func", "func_unaged"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "func_unaged"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift", "shift_unaged"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Coefficient inputs from the transform/quantizer
[[timing.port]]
name = ["coef*"]
modes = ["func", "func_unaged"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Payload output to the bitstream muxer
[[timing.port]]
name = ["payload_*"]
modes = ["func", "func_unaged"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Chunk-size report to rate control
[[timing.port]]
name = ["size_report_*"]
modes = ["func", "func_unaged"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# AXI4-Lite register port, timed at the forwarded cfg_clk_out
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "func_unaged"]
input_ns = [0.0, 1.110]
output_ns = [0.0, 1.110]
against = "pin"

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 1.5
fakeram7_256x32 = 1.5

# Three lanes, each sustaining one coefficient per cycle (2.7 G/s at 900 MHz)
[[goal]]
figure = "bench_coefficients_per_cycle"
min = 2.99

# Tables built within 4,000 cycles of a chunk's last coefficient
[[goal]]
figure = "bench_table_build_cycles"
max = 4000

# Outline fixed at RTL freeze: the L's 316.656 x 197.910 um bounding box
[[goal]]
figure = "die_area_um2"
max = 62670
