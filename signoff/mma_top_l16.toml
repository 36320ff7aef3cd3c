include = ["signoff/mma_top_l16.limits.toml", "signoff/mma_top_l16.bumps.toml"]
design = "designs/mma_top_l16.json"

# Folder of the tile's layout and timing views.
[vars]
tile = "build/mma_tile_l16"

[files]
synth = "build/mma_top_l16/synth.v"
def = "build/mma_top_l16/final.def"
gds = "build/mma_top_l16/final.gds"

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
name = "mma_tile_l16"
lef = "$tile/mma_tile_l16.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/mma_tile_l16_slow.lib", typical = "$tile/mma_tile_l16_typical.lib", fast = "$tile/mma_tile_l16_fast.lib" }
# The tile's own sign-off at 1.45 GHz.
report = "build/signoff/mma_tile_l16/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into six chains on the layout database"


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
