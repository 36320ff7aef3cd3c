kind = "block"
kit = "asap7"
cells = 50000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6060
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# The vector unit runs on the same clock, so at 1.65 GHz its budgets keep
# the share of the period that they have at 1.45 GHz (276 and 310 ps),
# rounded up.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.243]
output_ns = [0.0, 0.273]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.245
max = 1.255

[[goal]]
figure = "bench_lanes"
min = 32
max = 32

[[goal]]
figure = "int8_rate_ratio"
value = "bench_int8_macs_per_cycle / (8 * bench_lanes)"
min = 1.0

[[goal]]
figure = "int16_rate_ratio"
value = "bench_int16_macs_per_cycle / bench_lanes"
min = 1.0

[[goal]]
figure = "die_area_um2"
min = 56000
max = 62000

[[goal]]
figure = "power_mw"
max = 270
