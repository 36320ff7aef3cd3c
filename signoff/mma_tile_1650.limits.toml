kind = "block"
kit = "asap7"
cells = 72000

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

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[[goal]]
figure = "die_area_um2"
min = 4000
max = 4450
