# The tile's 1.65 GHz grade: the same layout as signoff/mma_tile.toml,
# signed off at the grade's period with the constraints' GRADE set to 1650.
include = "signoff/mma_tile_1650.limits.toml"
design = "designs/mma_tile.json"

[files]
synth = "build/mma_tile/synth.v"
def = "build/mma_tile/final.def"
gds = "build/mma_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mma_tile/func.sdc"]
vars = { GRADE = "1650" }

[[mode]]
name = "shift"
sdc = ["constraints/mma_tile/shift.sdc"]

# Budgets of the tile's ports, taken from the block's one-cycle paths between
# its broadcast register, the tile registers at the pins and its row mux
# register over about 200 um of M7 (Figwort-MMA plan, Timing budgets). At
# the grade each maximum keeps its share of the period, and each minimum is
# the shortest path on the block's final layout less a margin.
# The clock pin is driven by a riser buffer of the top's clock distribution,
# here the strongest cell that a port's driver may be.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_SL"

[[timing.port]]
name = "bc_*"
input_ns = [0.030, 0.404]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "rst_n"
input_ns = [0.030, 0.404]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "rd_*"
output_ns = [0.0, 0.387]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "scan_en"
input_ns = [0.030, 0.615]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "scan_in*"
input_ns = [-0.010, 0.352]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains on the layout database"

[[allow]]
what = "unread_input"
names = ["bc_phase[1]"]
reason = "at 32 lanes an INT16 operation takes two phases, so only bc_phase[0] is read; the tile keeps the two-bit port of the 16-lane build"

# The tile's own bench, at its ports, is the main bench of this level (design
# description). The block's bench reaches the tile only through the top, which
# never broadcasts at the edge where the tile leaves reset and takes rd_data only
# with rd_valid, so faults in the tile's reset and clock-gate override logic can't
# show at the block's ports. An extra bench can't name an instance, so the block's
# bench tests the tile where it stands in the top's sign-off alone.

# The tile's rails are fed from the block's grid over its M5 straps, which
# are its power pins, so the drop is taken from those pins and held to the
# tile's share of the limit.
[power]
mode = "func"
workload = "test=workload +period_ns=0.6060"
