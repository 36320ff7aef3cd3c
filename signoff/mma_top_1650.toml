# The block's 1.65 GHz grade: the same layout as signoff/mma_top.toml,
# signed off at the grade's period and port budgets with the constraints'
# GRADE set to 1650, on the tile's grade run.
include = ["signoff/mma_top_1650.limits.toml", "signoff/mma_top.bumps.toml"]
design = "designs/mma_top.json"

# Folder of the tile's layout and timing views.
[vars]
tile = "build/mma_tile"

[files]
synth = "build/mma_top/synth.v"
def = "build/mma_top/final.def"
gds = "build/mma_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mma_top/func.sdc"]
vars = { GRADE = "1650" }

[[mode]]
name = "shift"
sdc = ["constraints/mma_top/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The tile is hardened once and placed eight times.
[[macro]]
name = "mma_tile"
lef = "$tile/mma_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/mma_tile_slow.lib", typical = "$tile/mma_tile_typical.lib", fast = "$tile/mma_tile_fast.lib" }
# The tile's own sign-off at the grade.
report = "build/signoff/mma_tile_1650/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into six chains on the layout database"

[power]
workload = "test=workload +period_ns=0.6060"

# The longest wait of a LOAD whose row is held, in edges beyond the other
# issue rules (interface note, Load staging).
[[goal]]
figure = "bench_load_wait_max"
max = 3

# The longest wait with ro_valid low and ro_ready high while the store
# staging holds a row, in edges (interface note, Store staging).
[[goal]]
figure = "bench_store_wait_max"
max = 10

# The grade's power goal of 270 mW stands in its limits: goals add up and
# can't be loosened, so the 1.55 GHz goal is not repeated here.
