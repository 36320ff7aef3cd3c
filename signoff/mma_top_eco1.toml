# Release 1.4: release 1.3's top with the load staging's read turn made in
# metal on its spare cells, at 1.45 GHz.
# It reads the tiles' own release 1.3 runs.
include = ["signoff/mma_top_eco1.limits.toml", "signoff/mma_top.bumps.toml"]
design = "designs/mma_top_eco1.json"

# Folder of the tile's layout and timing views.
[vars]
tile = "build/mma_tile"

[files]
synth = "build/mma_top_eco1/synth.v"
def = "build/mma_top_eco1/final.def"
gds = "build/mma_top_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mma_top/func.sdc"]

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
# The tile's own sign-off at 1.45 GHz.
report = "build/signoff/mma_tile/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into six chains on the layout database"


# The change starts from release 1.3's final top, rebuilt byte for byte.
[frozen]
start = "build/mma_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_r2c6_*"]
reason = "the read turn's gates and register are spare cells of group r2c6, whose inputs leave their tie cells and whose flop joins the leaf clock_leaf_42_clk"

# The longest wait of a LOAD whose row is held, in edges beyond the other
# issue rules (interface note, Load staging).
[[goal]]
figure = "bench_load_wait_max"
max = 3
