include = "signoff/mma_tile.limits.toml"
design = "designs/mma_tile.json"

[files]
synth = "build/mma_tile/synth.v"
def = "build/mma_tile/final.def"
gds = "build/mma_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mma_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mma_tile/shift.sdc"]

# Budgets of the tile's ports, taken from the block's one-cycle paths between
# its broadcast register, the tile registers at the pins and its row mux
# register over about 200 um of M7 (Figwort-MMA plan, Timing budgets).
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "bc_*"
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "rd_*"
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains on the layout database"
